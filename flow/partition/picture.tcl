# ----------------------------------------------------------------------------
# picture.tcl  Plane partition routed layout picture
# ----------------------------------------------------------------------------

set build_dir build/partition
read_db $build_dir/final.odb

set die [[ord::get_db_block] getDieArea]
set whole [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Cells, wires and the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $whole -width 560 $build_dir/partition_routed.png
