# ----------------------------------------------------------------------------
# route_repair.tcl  Top timing repair on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_stage 10_detail_route
set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics
# ============================================================================

# The kit's extraction rules, which sign-off reads too, one model for both
# corners
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_repair.spef
}
report_stage route_repair_routed

# ============================================================================
# Repair
# ============================================================================

# Pins of every net before the repair, to find the nets it changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins]

# Sign-off's slow corner takes more capacitance than these rules, so setup,
# slew and capacitance keep margins.
set electrical_margin 20
set setup_margin      0.3
set hold_margin       0.1
remove_fillers
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
join_register_region
legalize

# Wires of the changed nets are taken off and routed again.
set changed 0
dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "route repair: $changed nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/route_repair_antennas.rpt]

set report [open $report_dir/route_repair_route.rpt w]
puts $report [format "%-24s %d" "nets routed again" $changed]
puts $report [format "%-24s %d" "router markers" [detailed_route_num_drvs]]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report
puts [exec cat $report_dir/route_repair_route.rpt]

save_stage 11_route_repair
