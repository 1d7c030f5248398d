# ----------------------------------------------------------------------------
# detail_route.tcl  Top fill and detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 9_route_guides
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Fill placed before detailed routing routes clean.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================

# Signals run on Metal2 to TopMetal1, as the guides do, under the chip's
# TopMetal2 feed; Metal1 serves the cells' pins.
set route_arguments [list -output_drc $report_dir/detail_route_drc.rpt -verbose 1]

detailed_route {*}$route_arguments

# Antennas left after routing get diodes, which need the fill's room, and
# their nets are routed again. On detailed routes the repair takes one
# iteration a round.
set antenna_margin  20
set antennas [antenna_rounds 3 $diode_cell $antenna_margin $fill_cells $report_dir/detail_route_antennas.rpt \
    $route_arguments]

set report [open $report_dir/detail_route.rpt w]
puts $report [format "%-24s %d" "router markers" [detailed_route_num_drvs]]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report
puts [exec cat $report_dir/detail_route.rpt]

save_stage 10_detail_route
