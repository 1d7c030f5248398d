# ----------------------------------------------------------------------------
# detail_place.tcl  Plane partition repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

load_stage 4_global_place.odb
keep_eco_room

# ============================================================================
# Port buffers and electrical repair
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# ============================================================================
# Legal placement and setup repair
# ============================================================================

join_channels
detailed_placement
optimize_mirroring

# The margin is the loss between the tree's repair and sign-off in the
# routed runs with the 0.10 ns aimed for at sign-off, as the specification
# derives it.
set setup_margin 0.3
estimate_parasitics -placement
repair_setup -placement $setup_margin

join_channels
detailed_placement
check_placement -verbose

# Supplies of the cells that repair added
global_connect

write_db $build_dir/5_detail_place.odb
