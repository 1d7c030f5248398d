# ----------------------------------------------------------------------------
# route_fix.tcl  Plane partition ECO fixes on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] .. common reroute.tcl]

load_stage 10_route_repair.odb 1
keep_eco_room
set block [ord::get_db_block]

# The global router stops on the guides kept in the database (GRT-0703), so
# they go first.
foreach net [$block getNets] {
    $net clearGuides
}

# Worst setup and hold slack, capacitance misses and antenna nets
proc fix_figures {} {
    list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::max_capacitance_violation_count] [check_antennas]
}

# ============================================================================
# Extracted parasitics
# ============================================================================

extract_as_signoff $build_dir/route_fix_routed
report_stage route_fix_routed
set figures_before [fix_figures]

# ============================================================================
# Changes
# ============================================================================

# The extraction carries sign-off's corner scaling. The margins keep the
# 0.10 ns aimed for at sign-off and cover the placement estimates that the
# sizing below works on.
set setup_margin 0.25
set cap_margin   20
set pins_before  [net_pins]
remove_fillers

# Delay-only buffers. Repair left runs of buffers with one load each, placed
# next to their driver and their load, on the decoders' bit-window loop.
# Each such buffer on a path below the margin goes, since it drives no wire.
set buffer_reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
set delay_buffers {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {[$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] || [llength [$input getBTerms]]} continue
        set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
        set drivers [lmap iterm [$input getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
        if {[llength $loads] != 1 || [llength $drivers] != 1} continue
        lassign [$inst getLocation] x y
        set near 1
        foreach neighbour [list [lindex $loads 0] [lindex $drivers 0]] {
            lassign [$neighbour getLocation] neighbour_x neighbour_y
            if {abs($x - $neighbour_x) + abs($y - $neighbour_y) > $buffer_reach} {
                set near 0
            }
        }
        if {$near} {
            dict set delay_buffers [$inst getName] 1
        }
    }
}
set delay_buffers [dict keys $delay_buffers]
puts "route fix: [llength $delay_buffers] delay-only buffers removed"

# Capacitance limits of the cells' outputs, from the slow library
set limits {}
set library [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach line [split [read $library] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit] && ![dict exists $limits $cell]} {
        dict set limits $cell [expr {$limit * 1e-12}]
    }
}
close $library

# Drivers over the margin of their limit on the extracted parasitics get the
# smallest stronger cell of their kind that meets it. Placement estimates
# put these nets well under the limit, so the repair missed them.
set scene [sta::find_scene slow]
set usable [expr {1.0 - $cap_margin / 100.0}]
set resized {}
foreach net [get_nets *] {
    set capacitance [$net capacitance $scene max]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} continue
        if {$capacitance <= $usable * [dict get $limits $master]} continue
        set family [regsub {_[0-9]+$} $master {}]
        set choice ""
        foreach {candidate limit} [lsort -stride 2 -index 1 -real $limits] {
            if {[regexp "^${family}_\[0-9\]+\$" $candidate] && $candidate ni $dont_use_cells
                    && $capacitance <= $usable * $limit} {
                set choice $candidate
                break
            }
        }
        if {$choice ne ""} {
            dict set resized [$pin instance] $choice
        }
    }
}
puts "route fix: [dict size $resized] drivers sized up for capacitance"

# Clock drivers over their slew targets on the extracted parasitics. The
# targets leave 0.04 ns below the clock-path limit of 0.40 ns and keep
# register clock pins below 0.23 ns at the slow corner, since the reroute
# below moves every clock wire.
set clock_sized [size_clock_drivers 0.36 0.23 $dont_use_cells]
foreach name $clock_sized {
    dict unset resized [get_cells $name]
}
puts "route fix: [llength $clock_sized] clock drivers sized up for slew"

# Every signal wire goes, and all nets are routed afresh on new guides, as
# in the route repair stage. With the other wires kept, the global router
# stopped here (GRT-0703), so the changed nets can't be routed alone.
destroy_signal_wires

# Guides with the route guides stage's adjustments
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
dict for {inst master} $resized {
    replace_cell $inst $master
}
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}

# The global router takes the buffers' removal only before its incremental
# mode, where merging their nets crashes it.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_fix_congestion.rpt
global_route -start_incremental

# Sizing and pin swaps on placement estimates, since extracted parasitics
# drop every net that a change touches (EST-0027). No new buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose

set changed_nets [changed_nets $pins_before]
puts "route fix: [llength $changed_nets] nets changed"
global_route -end_incremental -congestion_report_file $build_dir/route_fix_congestion.rpt

# ============================================================================
# Routing
# ============================================================================

# Diodes go in on the guides first, as in the route repair stage.
set diode_cell     sg13g2_antennanp
set antenna_margin 30
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

set route_arguments [list -output_drc $build_dir/route_fix_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

antenna_rounds 3 $diode_cell $antenna_margin $fill_cells $build_dir/route_fix_antennas.rpt $route_arguments
antenna_gates $build_dir/route_fix_antennas.rpt $fill_cells $route_arguments

# Hold round
# The hold repair above works on placement estimates. In run 30 a level-1
# scan hop held there and missed by 0.003 ns at the fast corner once
# extracted, in both modes.
set hold_round_margin 0.05
set hold_buffers [hold_round $hold_round_margin $build_dir/11_route_fix.odb $build_dir/route_fix_hold \
    $build_dir/route_fix_antennas.rpt $fill_cells $route_arguments]
puts "hold round: [llength $hold_buffers] cells added"
set router_markers [detailed_route_num_drvs]

# ============================================================================
# Figures
# ============================================================================

extract_as_signoff $build_dir/route_fix
report_stage route_fix
set figures_after [fix_figures]

set report [open $build_dir/route_fix_figures.rpt w]
puts $report [format "%-28s %10s %10s" figure before after]
foreach label {"setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS fast (ns)" "capacitance misses" "antenna nets"} \
        before $figures_before after $figures_after {
    puts $report [format "%-28s %10.3f %10.3f" $label $before $after]
}
puts $report [format "%-28s %10d" "delay-only buffers removed" [llength $delay_buffers]]
puts $report [format "%-28s %10d" "clock drivers sized" [llength $clock_sized]]
puts $report [format "%-28s %10d" "nets changed" [llength $changed_nets]]
puts $report [format "%-28s %10d" "hold round cells" [llength $hold_buffers]]
puts $report [format "%-28s %10d" "router markers" $router_markers]
close $report
puts [exec cat $build_dir/route_fix_figures.rpt]
