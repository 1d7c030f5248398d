# ----------------------------------------------------------------------------
# route_repair.tcl  Plane partition timing repair on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

read_db $build_dir/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ============================================================================
# Extracted parasitics
# ============================================================================

# The kit's extraction rules, which sign-off reads too, one model for both
# corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_repair.spef
}
report_stage route_repair_routed

# ============================================================================
# Repair
# ============================================================================

# Pins of every net before the repair, to find the nets it changes. The pin
# name counts too, since the repair swaps the inputs of symmetric gates.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins]

# The repair works on placement estimates, which came within 0.02 ns of
# the extracted slack here. On the extracted parasitics every net that it
# touches loses its annotation and is timed as a bare pin (EST-0027), so the
# repair saw gains that routing took back. Sign-off's slow corner takes 12%
# more capacitance than the extraction rules, which cost the first routed
# run 0.42 ns on its worst path and left slew and capacitance just over
# their limits; the margins cover that.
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

# Nets that the repair changed get new guides.
set block [ord::get_db_block]
set changed 0
dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    incr changed
}
puts "route repair: $changed nets changed"

# Every wire is taken off, and the nets are routed afresh on their guides.
# Read back, the router's own wires come out broken at
# off-grid SRAM and port pins (DRT-1010) and at tie cells (DRT-0206), and an
# incremental route stops there.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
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
