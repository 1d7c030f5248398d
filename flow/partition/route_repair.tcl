# ----------------------------------------------------------------------------
# route_repair.tcl  Plane partition timing repair on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

load_stage 9_detail_route.odb 1
keep_eco_room

# ============================================================================
# Extracted parasitics
# ============================================================================

extract_as_signoff $build_dir/route_repair
report_stage route_repair_routed

# ============================================================================
# Repair
# ============================================================================

set pins_before [net_pins]

# The repair works on placement estimates, scaled per corner as sign-off
# scales extraction. On the extracted parasitics every net that it touches
# loses its annotation and is timed as a bare pin (EST-0027), so the repair
# saw gains that routing took back. Before the scaling, sign-off's 12% more
# capacitance at the slow corner cost the first routed run 0.42 ns on its
# worst path; the setup margin keeps the 0.10 ns aimed for at sign-off on
# top of the estimates' spread against extraction.
set electrical_margin 30
set setup_margin      0.45
set hold_margin       0.1
remove_fillers
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Nets that the repair changed get new guides, and every net is routed
# afresh on its guides.
set changed [llength [changed_nets $pins_before]]
puts "route repair: $changed nets changed"
destroy_signal_wires
global_route -end_incremental -congestion_report_file $build_dir/route_repair_congestion.rpt

# Diodes go in on the guides, as in the first route, since a second
# detailed route over the router's own wires stops as said above.
set diode_cell     sg13g2_antennanp
set antenna_margin 30
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $build_dir/route_repair_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build_dir/route_repair_antennas.rpt]

set report [open $build_dir/route_repair_route.rpt w]
puts $report [format "%-24s %d" "nets changed" $changed]
puts $report [format "%-24s %d" "router markers" [detailed_route_num_drvs]]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report

write_db $build_dir/10_route_repair.odb
