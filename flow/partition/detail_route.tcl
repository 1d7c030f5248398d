# ----------------------------------------------------------------------------
# detail_route.tcl  Plane partition fill and detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 8_route_guides.odb 1

# ============================================================================
# Fill
# ============================================================================

# Plain fill only: the kit's decap cells break the Metal1 spacing rule
# (M1.b) beside routed wires. Fill placed before detailed routing was clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================

# Wires run on Metal2 to Metal5, as the guides do, under the grid's
# TopMetal1; Metal1 serves the cells' pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set route_arguments [list -output_drc $build_dir/detail_route_drc.rpt -verbose 1]

detailed_route {*}$route_arguments

# Antennas left after routing get diodes, which need the fill's room, and
# their nets are routed again. On detailed routes the repair takes one
# iteration a round.
set diode_cell      sg13g2_antennanp
set antenna_margin  20
set antennas [antenna_rounds 3 $diode_cell $antenna_margin $fill_cells $build_dir/detail_route_antennas.rpt \
    $route_arguments]

set report [open $build_dir/detail_route.rpt w]
puts $report [format "%-24s %d" "router markers" [detailed_route_num_drvs]]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report

write_db $build_dir/9_detail_route.odb
