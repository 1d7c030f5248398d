# ----------------------------------------------------------------------------
# route_guides.tcl  Top partition diodes, global route, repair, antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_stage 8_clock_tree
set_wire_parasitics
set block [ord::get_db_block]

# ============================================================================
# Diodes at the partitions
# ============================================================================

# The partition's abstract has no antenna values, so the router and the
# antenna check see neither the gates behind its inputs nor the wire behind
# its outputs. Every input pin of a partition gets a diode beside it, outside
# the keep-out on the strip side, and every gate that a partition output
# drives gets one beside the gate.
set diode      [[ord::get_db] findMaster $diode_cell]
set keepout    [to_dbu $macro_keepout]
set row_height [$diode getHeight]

proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode partition_diode_[incr diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set diodes 0
dict for {plane partition} [find_partitions] {
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] == [$outline yMin]} {
                set y [expr {[$outline yMin] - $keepout - $row_height}]
            } else {
                set y [expr {[$outline yMax] + $keepout}]
            }
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "partition diodes: $diodes"

global_connect
join_register_region
legalize

# ============================================================================
# Global route
# ============================================================================

# Metal2 and Metal3 keep room for pin access, the upper layers little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# The lower channel holds few cells and carries every net between the south
# band and the strip, so its vertical layers keep little in reserve.
set landmarks [floorplan_landmarks]
dict with landmarks {}
set lower_channel [list $channel_west $band_north $channel_east $strip_south]
set_global_routing_region_adjustment $lower_channel -layer Metal2 -adjustment 0.30
set_global_routing_region_adjustment $lower_channel -layer Metal4 -adjustment 0.05

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_guides_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route_guides_routed

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Every repair is legalized and its nets routed again at once.
proc legalize_and_reroute {} {
    global_route -start_incremental
    join_register_region
    legalize
    global_route -end_incremental -congestion_report_file $::report_dir/route_guides_congestion.rpt
}

# Sign-off's slow corner takes more capacitance than the extraction rules,
# so slew and capacitance keep a margin.
set electrical_margin 30
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
legalize_and_reroute

estimate_parasitics -global_routing
set setup_margin 0.1
set hold_margin  0.1
repair_setup -global_routing $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_and_reroute

# ============================================================================
# Antennas
# ============================================================================

# Diodes go in on the guides, each beside its pin, so that detailed routing
# sees them. The ratio keeps a margin, since every net that detailed routing
# leaves over the limit costs another routing pass.
set antenna_margin 20
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/route_guides_antennas.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage route_guides

save_stage 9_route_guides
