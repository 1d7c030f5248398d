# ----------------------------------------------------------------------------
# final.tcl  Plane partition final database, DEF, netlist, figures
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

load_stage 11_route_fix.odb 1

# ============================================================================
# Hand-off files
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Fill cells leave the netlist. The antenna diodes stay, since the extracted
# parasitics reach some loads through their pins.
set fill_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fill_only [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_only $build_dir/final.v
write_sdc $build_dir/final.sdc

# ============================================================================
# Figures
# ============================================================================

set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]

# Extracted parasitics as sign-off scales them: final.spef holds the
# extraction, final_slow.spef and final_fast.spef its corner copies.
extract_as_signoff $build_dir/final
report_stage final

set report [open $build_dir/final.rpt a]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report
report_design_area
