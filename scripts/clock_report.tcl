# ----------------------------------------------------------------------------
# clock_report.tcl  Clock latency, skew and slew across both levels
# ----------------------------------------------------------------------------

# Clock-path slew limits
# Every set_max_transition that the constraints make is recorded on its way
# in, so that a limit on clock paths, or on the whole design, is held
# against every pin of the tree below.
set slew_limits {}
rename ::sta::set_max_transition ::sta::constraint_set_max_transition
proc ::sta::set_max_transition {args} {
    global slew_limits
    set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
    set objects [lindex $args end]
    if {"-clock_path" in $args} {
        foreach clock $objects {
            lappend slew_limits [get_name $clock] $value
        }
    } elseif {"-data_path" ni $args && $objects eq [current_design]} {
        lappend slew_limits * $value
    }
    return [::sta::constraint_set_max_transition {*}$args]
}
rename ::set_max_transition {}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

source [file join [file dirname [info script]] flat_design.tcl]

set failures {}
set report_path $build_dir/clock_${mode}_$corner.rpt
set report [open $report_path w]
puts $report "Clock network of $top_module, mode $mode, corner $corner"
puts $report "top       $top_netlist  $top_spef"
puts $report "partition $partition_netlist  $partition_spef"
puts $report "capacitance scale $cap_scale, constraints $mode_sdc"
puts $report ""

# ============================================================================
# Clock networks
# ============================================================================

# Each clock is traced from its source through wires and cell arcs, on pins
# that carry a clock, down to the clock pins of registers and SRAMs.
sta::worst_slack_cmd max
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set queue [get_property $clock sources]
    set seen [dict create]
    foreach pin $queue {
        dict set seen [get_full_name $pin] 1
    }
    set sinks($name) {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        if {[dict exists $register_pins [get_full_name $pin]]} {
            lappend sinks($name) $pin
            continue
        }
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set next [$edge to_pin]
                if {[$edge role] ni {wire combinational} || ![sta::is_clock $next]} continue
                if {[dict exists $seen [get_full_name $next]]} continue
                dict set seen [get_full_name $next] 1
                lappend queue $next
            }
            $edges finish
        }
    }
    set network($name) $queue
}

# Registers that no clock reaches
set clocked [dict create]
foreach name [array names sinks] {
    foreach pin $sinks($name) {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
dict for {name pin} $register_pins {
    if {![dict exists $clocked $name]} {
        lappend unclocked $name
    }
}
puts $report [format "%-36s %d" "register and SRAM clock pins" [dict size $register_pins]]
puts $report [format "%-36s %d" "clock pins that no clock reaches" [llength $unclocked]]
foreach name [lrange $unclocked 0 19] {
    puts $report "  $name"
}
puts $report ""
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins have no clock"
}

# ============================================================================
# Latency
# ============================================================================

# The latency of a clock pin is that of its active edge, midway between the
# early and the late arrival, measured from the clock's source edge.
proc active_edge {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
                $edges finish
                return [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    error "no active clock edge at [get_full_name $pin]"
}

proc latency {pin clock_name {edge ""}} {
    set clock [sta::find_clock $clock_name]
    if {$edge eq ""} {
        set edge [active_edge $pin]
    }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> found source_mark]} continue
                if {$found ne $clock_name} continue
                set source_edge [expr {$source_mark eq "^" ? "rise" : "fall"}]
                lappend arrival($side) [expr {[$path arrival] - [$clock time $source_edge]}]
            }
            $paths finish
        }
    }
    if {![info exists arrival(min)] || ![info exists arrival(max)]} {
        error "no propagated arrival of $clock_name at [get_full_name $pin]"
    }
    set early [tcl::mathfunc::min {*}$arrival(min)]
    set late [tcl::mathfunc::max {*}$arrival(max)]
    return [sta::time_sta_ui [expr {($early + $late) / 2.0}]]
}

# Group of a clock pin: its level and whether it is an SRAM
proc sink_group {pin} {
    global partitions
    set instance [get_cells -of_objects $pin]
    set kind [expr {[string match RM_IHPSG13_* [get_property $instance ref_name]] ? "SRAMs" : "registers"}]
    set level top
    foreach partition $partitions {
        if {[string match $partition/* [get_full_name $pin]]} {
            set level $partition
        }
    }
    return "$level $kind"
}

proc statistics {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [format "%6d %8.3f %8.3f %8.3f %8.3f" $count $low $mean $high [expr {$high - $low}]]
}

set group_latencies [dict create]
foreach name [lsort [array names sinks]] {
    if {![llength $sinks($name)]} {
        puts $report "Clock $name reaches no register"
        puts $report ""
        continue
    }
    set groups [dict create]
    set all {}
    foreach pin $sinks($name) {
        set value [latency $pin $name]
        dict lappend groups [sink_group $pin] $value
        lappend all $value
        dict set latency_of [get_full_name $pin] $value
    }
    puts $report "Clock $name: latency (ns)"
    puts $report [format "%-22s %6s %8s %8s %8s %8s" group sinks min mean max skew]
    foreach group [lsort [dict keys $groups]] {
        puts $report [format "%-22s %s" $group [statistics [dict get $groups $group]]]
        dict set group_latencies $name $group [dict get $groups $group]
    }
    puts $report [format "%-22s %s" "all" [statistics $all]]
    puts $report ""
}

# Partition clock pins
# The arrival at a partition's clock pin is read at the cells that the pin
# drives inside the partition, since a hierarchical pin carries no timing.
# The insertion is the mean latency of the partition's registers past it.
puts $report "Partition clock pins (ns)"
puts $report [format "%-12s %-30s %8s %10s" instance "first cell behind the pin" arrival insertion]
foreach partition $partitions {
    set entry_net [get_nets $partition/clk]
    foreach pin [get_pins -of_objects $entry_net] {
        if {[get_property $pin direction] ne "input"} continue
        set arrival [latency $pin clk rise]
        if {![dict exists $group_latencies clk "$partition registers"]} {
            error "$partition has no register on clk"
        }
        set registers [dict get $group_latencies clk "$partition registers"]
        set insertion [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers]) - $arrival}]
        puts $report [format "%-12s %-30s %8.3f %10.3f" $partition [get_full_name $pin] $arrival $insertion]
    }
}
puts $report ""

# ============================================================================
# Slew
# ============================================================================

# The worst slew of every pin on each tree: cell pins, gates and clock pins
foreach name [lsort [array names network]] {
    set worst {}
    foreach pin $network($name) {
        lappend worst [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    set worst [lsort -real -decreasing -index 0 $worst]
    set limit ""
    foreach {limited value} $slew_limits {
        if {$limited eq $name || $limited eq "*"} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    puts $report "Clock $name: slew on [llength $network($name)] pins, limit [expr {$limit eq "" ? "none set by the constraints" : "$limit ns"}]"
    foreach entry [lrange $worst 0 9] {
        puts $report [format "  %8.3f  %s" {*}$entry]
    }
    # The constraints limit the slew on every clock path, so a clock without
    # a limit means that they were not read as written.
    if {$limit eq ""} {
        lappend failures "clock $name has no clock-path slew limit"
    } else {
        set over {}
        foreach entry $worst {
            if {[lindex $entry 0] > $limit} {
                lappend over $entry
            }
        }
        puts $report "  [llength $over] pins over the limit"
        foreach entry [lrange $over 0 49] {
            puts $report [format "  %8.3f  %s" {*}$entry]
        }
        if {[llength $over]} {
            lappend failures "[llength $over] pins of clock $name over the $limit ns slew limit"
        }
    }
    puts $report ""
    set slew_summary($name) [format "%s max slew %.3f ns" $name [lindex $worst 0 0]]
}
close $report

# ============================================================================
# Verdict
# ============================================================================

set summaries {}
foreach name [lsort [array names slew_summary]] {
    lappend summaries $slew_summary($name)
}
puts "clock report $mode $corner: [join $summaries {, }]; see $report_path"
if {[llength $failures]} {
    puts "FAIL clock report $mode $corner: [join $failures {; }]"
    exit 1
}
puts "PASS clock report $mode $corner"
