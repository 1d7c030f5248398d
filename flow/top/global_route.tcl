# ----------------------------------------------------------------------------
# global_route.tcl  Top global route and congestion map
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_detail_place
set_wire_parasitics
set block [ord::get_db_block]

# Layer capacity
# As the route guides stage sets it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

# Route
# Congestion is allowed here, so the map shows where it is.
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/global_route_congestion.rpt

# Channel crossings
# Nets whose guides run in the channels between the partitions, lower and
# upper, counted as the design review's R10 counts the lower one.
set landmarks [floorplan_landmarks]
dict with landmarks {}
set channel(lower)   [list $channel_west $band_north $channel_east $strip_south]
set channel(upper)   [list $channel_west $strip_north $channel_east [to_microns [[$block getCoreArea] yMax]]]
foreach side {lower upper} {
    lassign [lmap value $channel($side) {to_dbu $value}] x0 y0 x1 y1
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr crossing
                break
            }
        }
    }
    puts [format "channel %-6s nets %5d" $side $crossing]
}

# Timing on global routes
estimate_parasitics -global_routing
report_slack

save_stage 7_global_route

# Pictures
# The layout viewer runs without a display (offscreen) for one placement
# picture and the congestion map, whose numbers go beside it. The viewer
# leaves out cells narrower than a pixel, so the pictures are drawn at
# about 2 um a pixel.
if {![gui::enabled]} {
    error "global_route: run under openroad -gui for the pictures"
}
set die  [$block getDieArea]
set area [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 $build_dir/top_layout.png

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $report_dir/global_route_congestion.csv
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1600 $build_dir/top_congestion.png
