# ----------------------------------------------------------------------------
# route_guides.tcl  Plane partition global route, repair and antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

load_stage 7_clock_tree.odb 1
keep_eco_room

# ============================================================================
# Channel groups off
# ============================================================================

# Every cell is placed by now. Repair puts repeaters on long wires, some of
# them over an SRAM, and the antenna repair places its own diodes; neither
# knows the channel groups, and legalization fails on their cells. The
# groups and their regions are taken off.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ============================================================================
# Global route
# ============================================================================

# Crowding Metal2 slows detailed routing most, so the guides leave it the
# most room; TopMetal1 belongs to the grid.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_guides_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route_guides_routed

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Every repair is legalized and its nets routed again at once. The
# incremental router has no overflow iterations of its own, and in run 14 it
# stopped on congestion after the repairs (GRT-0116), so it may leave some
# here, and the guides are made afresh once every repair is in.
proc legalize_and_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
}

# Slew and capacitance keep a margin over the estimates; the first routed
# run went over both on nets that this repair had left just inside.
set electrical_margin 30
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
legalize_and_reroute

estimate_parasitics -global_routing
set setup_margin 0.1
set hold_margin  0.1
repair_setup -global_routing $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_and_reroute

foreach net [$block getNets] {
    $net clearGuides
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_guides_congestion.rpt -verbose

# ============================================================================
# Antennas
# ============================================================================

# Diodes go in on the guides, each beside its pin, so that detailed routing
# sees them. The ratio keeps a margin, since every net that detailed routing
# leaves over the limit costs another routing pass.
set diode_cell     sg13g2_antennanp
set antenna_margin 20
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/route_guides_antennas.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage route_guides

write_db $build_dir/8_route_guides.odb
