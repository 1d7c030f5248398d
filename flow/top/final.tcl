# ----------------------------------------------------------------------------
# final.tcl  Top final database, DEF, netlist, figures, picture
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_stage 11_route_repair
set block [ord::get_db_block]

# ============================================================================
# Hand-off files
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
save_stage final
write_def $build_dir/final.def

set physical_only [concat $fill_cells $diode_cell]
write_verilog -remove_cells $physical_only $build_dir/final.v
write_sdc $build_dir/final.sdc

# ============================================================================
# Figures
# ============================================================================

set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]

# Extracted parasitics, one model for both corners
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
report_stage final

set report [open $report_dir/final.rpt a]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report
report_design_area

# ============================================================================
# Picture
# ============================================================================

# The routed top at about 4 um a pixel, cells and wires, for the README
if {![gui::enabled]} {
    error "final: run under openroad -gui for the picture"
}
set die  [$block getDieArea]
set area [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 800 $build_dir/top_routed.png
