# ----------------------------------------------------------------------------
# closure.tcl  Plane partition repair and figures after each stage
# ----------------------------------------------------------------------------

# Late clock latency at the registers' clock pins at one corner: earliest,
# mean and latest
proc register_latency {corner} {
    sta::worst_slack -max
    set latencies {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match sg13g2_* [[[$pin instance] cell] name]]} continue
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
    set total 0.0
    foreach latency $latencies {
        set total [expr {$total + $latency}]
    }
    list [tcl::mathfunc::min {*}$latencies] [expr {$total / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]
}

# Slack at both corners, the clock tree's latency and skew, and the
# electrical misses, appended to the stage's report. The caller has set the
# parasitics.
proc report_stage {stage} {
    global build_dir
    set file $build_dir/$stage.rpt
    set report [open $file w]
    puts $report [format "%-8s %10s %10s %10s %10s %8s %8s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" setup hold]
    foreach corner {slow fast} {
        puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f %8d %8d" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
            [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    }
    foreach corner {slow fast} {
        lassign [register_latency $corner] earliest mean latest
        puts $report [format "%-8s register clock latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $corner $earliest $latest $mean [expr {$latest - $earliest}]]
    }
    puts $report [format "%-24s %d" "max slew misses" [sta::max_slew_violation_count]]
    puts $report [format "%-24s %d" "max capacitance misses" [sta::max_capacitance_violation_count]]
    close $report

    foreach corner {slow fast} {
        report_clock_latency -scenes $corner >> $file
        report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $file
        report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $file
    }
    puts [exec head -n 6 $file]
}

# Setup repair can thread a path through dozens of buffers in a row, each
# with one load, and then stop there. Every such run of four or more, each
# buffer within 20 um of the next, is removed, and the paths are repaired
# again without new buffers. Runs that span a long wire are its repeaters
# and stay: at global route in run 14 their removal took the worst path from
# -0.110 to -0.989 ns.
proc remove_threaded_buffers {} {
    set reach [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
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
        if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} continue
        lassign [$inst getLocation] x y
        lassign [[lindex $loads 0] getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) <= $reach} {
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
