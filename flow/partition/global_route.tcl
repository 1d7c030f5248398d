# ----------------------------------------------------------------------------
# global_route.tcl  Plane partition global route and congestion map
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_detail_place.odb

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route is kept even where it overflows, so that the map shows where;
# the report step judges the overflow.
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build_dir/congestion.rpt

write_db $build_dir/6_global_route.odb

# ============================================================================
# Pictures
# ============================================================================

# The pictures need the layout viewer, which runs without a display.
if {![gui::enabled]} {
    error "global_route: run under openroad -gui for the pictures"
}

set die [[ord::get_db_block] getDieArea]
set whole [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $whole -width 560 $build_dir/partition_layout.png

# Congestion of the global route, and its numbers for the report
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $build_dir/congestion_map.csv
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $whole -width 560 $build_dir/partition_congestion.png
