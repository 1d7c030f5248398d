# ----------------------------------------------------------------------------
# closure.tcl  Top repair and figures after each stage
# ----------------------------------------------------------------------------

# Late clock latency at one clock's register clock pins at one corner:
# earliest, mean, latest and count. Macros and partitions are left out.
proc register_latency {clock corner} {
    sta::worst_slack -max
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner} {
                lappend latencies [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {![llength $latencies]} {
        error "no register of $clock has a latency at the $corner corner"
    }
    set total 0.0
    foreach latency $latencies {
        set total [expr {$total + $latency}]
    }
    list [tcl::mathfunc::min {*}$latencies] [expr {$total / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies] \
        [llength $latencies]
}

# Late clock arrival at one pin and corner
proc pin_latency {pin corner} {
    sta::worst_slack -max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latency {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set latency [expr {[$path arrival] * 1e9}]
        }
    }
    $paths finish
    if {$latency eq ""} {
        error "$pin has no clock arrival at the $corner corner"
    }
    return $latency
}

# Slack at both corners, each clock's latency and skew, and the electrical
# misses, written to the stage's report. The caller has set the parasitics.
proc report_stage {stage} {
    global report_dir
    set file $report_dir/$stage.rpt
    set report [open $file w]
    puts $report [format "%-8s %10s %10s %10s %10s %8s %8s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" setup hold]
    foreach corner {slow fast} {
        puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f %8d %8d" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
            [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    }
    foreach clock {clk reg_clk} {
        foreach corner {slow fast} {
            lassign [register_latency $clock $corner] earliest mean latest
            puts $report [format "%-8s %-8s register clock latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
                $clock $corner $earliest $latest $mean [expr {$latest - $earliest}]]
        }
    }
    puts $report [format "%-24s %d" "max slew misses" [sta::max_slew_violation_count]]
    puts $report [format "%-24s %d" "max capacitance misses" [sta::max_capacitance_violation_count]]
    close $report

    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $file
        report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $file
    }
    puts [exec head -n 10 $file]
}

# Setup repair can thread a path through dozens of buffers in a row, each
# with one load, and then stop there. Every such run of four or more is
# removed, and the paths are repaired again without new buffers.
proc remove_threaded_buffers {} {
    set next_buffer {}
    set fed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next_buffer $inst [lindex $loads 0]
            dict set fed [lindex $loads 0] 1
        }
    }
    set threaded {}
    dict for {head follower} $next_buffer {
        if {[dict exists $fed $head]} continue
        set run [list $head]
        while {[dict exists $next_buffer [lindex $run end]]} {
            lappend run [dict get $next_buffer [lindex $run end]]
        }
        if {[llength $run] >= 4} {
            lappend threaded {*}[lmap inst $run { $inst getName }]
        }
    }
    puts "setup repair: [llength $threaded] threaded buffers removed"
    if {[llength $threaded]} {
        remove_buffers {*}$threaded
    }
    llength $threaded
}

# Setup repair with the threaded runs taken out again
proc repair_setup {parasitics margin} {
    repair_timing -setup -setup_margin $margin -skip_last_gasp
    if {[remove_threaded_buffers]} {
        estimate_parasitics $parasitics
        repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering
    }
}
