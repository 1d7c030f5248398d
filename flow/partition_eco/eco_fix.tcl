# ----------------------------------------------------------------------------
# eco_fix.tcl  Frozen drivers sized where the late change loaded them, and
#              hold repaired on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. partition settings.tcl]
source [file join [file dirname [info script]] .. partition closure.tcl]
source [file join [file dirname [info script]] .. common reroute.tcl]

set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $threads}]
load_stage 11_route_fix.odb 1
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
extract_as_signoff $build_dir/eco_fix_routed
set figures_before [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# ============================================================================
# Drivers
# ============================================================================

# The change reads the sign of each decoded coefficient, so the frozen
# out_q registers gained loads that their own repair buffers never saw. On
# run 14's database out_q[15] of decoder 2 then drove 294 fF at 1.85 ns of
# slew, and the dequantizer's product missed setup by 0.063 ns. The ECO's
# repair holds every frozen cell, so here a driver on a failing setup path
# whose output slew is over 1 ns takes the next stronger cell of its kind.
set drivers {}
foreach path_end [sta::find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        if {[[sta::sta_to_db_net [$pin net]] getSigType] eq "CLOCK"} continue
        if {[get_property $pin slew_max] > 1.0} {
            dict set drivers [get_full_name [$pin instance]] 1
        }
    }
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
set resized {}
foreach cell [dict keys $drivers] {
    set master [get_property [get_cells $cell] ref_name]
    set stronger [lindex [stronger_masters $master $dont_use_cells] 0]
    if {$stronger eq ""} continue
    puts "eco fix: $cell $master -> $stronger"
    replace_cell $cell $stronger
    lappend resized [sta::sta_to_db_inst [get_cells $cell]]
}

# Clock drivers over their slew targets on the extracted parasitics, with
# the partition's route fix targets, since the reroute below moves every
# clock wire. In run 36 a level-1 register's clock pin, on a branch net of
# the frozen tree, went from 148 to 156 ps at the typical corner so.
foreach name [size_clock_drivers 0.36 0.23 $dont_use_cells] {
    lappend resized [$block findInst $name]
}

# New nets over the fanout limit of 8 (the frozen design has none) drive
# their loads through buffers, each taking up to 8 loads nearest to each
# other, placed at their middle. The first sign-off run of the ECO found 29
# such pins, the worst each dequantizer's offset_negative with 30 loads.
set fanout_limit 8
set micron [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set iterm
    }]
    if {[llength $loads] <= $fanout_limit} continue
    set keyed [lmap iterm $loads { list {*}[lrange [$iterm getAvgXY] 1 2] $iterm }]
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {int(ceil(double([llength $keyed]) / $fanout_limit))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach member $members {
            lassign $member x y iterm
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
            -location [list [expr {double($sum_x) / [llength $members] / $micron}] [expr {double($sum_y) / [llength $members] / $micron}]] \
            -buffer_name eco_fanout_buffer -net_name eco_fanout_net]
        lappend resized [$block findInst [get_full_name $buffer]]
        incr split
    }
    puts "eco fix: [$net getName] with [llength $loads] loads split over $groups buffers"
}

# Only the sized cells and new buffers and their neighbours within 20 um may
# move, and each cell that moves is listed for the frozen placement check.
set reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
set places {}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set places [$inst getName] [$inst getLocation]
    lassign [$inst getLocation] x y
    set near 0
    foreach cell $resized {
        lassign [$cell getLocation] cell_x cell_y
        if {abs($x - $cell_x) + abs($y - $cell_y) <= $reach} {
            set near 1
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved {}
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
        lappend moved $name
    }
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

# Read back from the database the router's own wires come out broken
# (DRT-1010 on this database), so every wire goes and all nets are routed
# afresh on new guides, as the partition's route repair does.
set changed [changed_nets $pins_before]
global_route -end_incremental -allow_congestion
destroy_signal_wires
foreach net [$block getNets] {
    $net clearGuides
}
remove_fillers
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/eco_fix_congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
filler_placement $fill_cells
check_placement -verbose
global_connect
set route_arguments [list -output_drc $build_dir/eco_fix_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set diode_cell     sg13g2_antennanp
set antenna_margin 30
set antennas [antenna_rounds 3 $diode_cell $antenna_margin $fill_cells $build_dir/eco_fix_antennas.rpt $route_arguments]
set antennas [antenna_gates $build_dir/eco_fix_antennas.rpt $fill_cells $route_arguments]

# Hold round
# The full reroute above moves the clock and scan wires of frozen cells as
# well: in run 20 hold at the fast corner went from +0.007 ns to -0.017 ns
# on 5 frozen scan paths (g_band[7].u_fifo's entries, Q to SCD).
set hold_round_margin 0.05
set hold_buffers [hold_round $hold_round_margin $build_dir/11_route_fix.odb $build_dir/eco_fix_hold \
    $build_dir/eco_fix_antennas.rpt $fill_cells $route_arguments]
set antennas [check_antennas -report_file $build_dir/eco_fix_antennas.rpt]
set markers [detailed_route_num_drvs]
puts "hold round: [llength $hold_buffers] cells added"

# ============================================================================
# Figures
# ============================================================================

extract_as_signoff $build_dir/eco_fix
report_stage eco_fix
set report [open $build_dir/eco_fix_figures.rpt w]
puts $report [format "%-28s %10s %10s" figure before after]
puts $report [format "%-28s %10.3f %10.3f" "setup WNS slow (ns)" [lindex $figures_before 0] [sta::worst_slack -max -corner slow]]
puts $report [format "%-28s %10.3f %10.3f" "hold WNS fast (ns)" [lindex $figures_before 1] [sta::worst_slack -min -corner fast]]
puts $report [format "%-28s %10d" "cells sized or added" [llength $resized]]
puts $report [format "%-28s %10d" "fanout buffers" $split]
puts $report [format "%-28s %10d" "hold round cells" [llength $hold_buffers]]
puts $report [format "%-28s %10d" "nets routed" [llength $changed]]
puts $report [format "%-28s %10d" "router markers" $markers]
puts $report [format "%-28s %10d" "antenna nets" $antennas]
foreach cell $resized {
    puts $report "sized: [$cell getName]"
}
foreach cell $hold_buffers {
    puts $report "hold: [$cell getName]"
}
foreach name $moved {
    puts $report "moved: $name"
}
close $report
puts [exec cat $build_dir/eco_fix_figures.rpt]
