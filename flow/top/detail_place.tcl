# ----------------------------------------------------------------------------
# detail_place.tcl  Top legalisation and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_global_place
set_wire_parasitics

# Port buffers
# Every output gets a buffer of its own beside its pin, so that the outside
# load sees one known cell rather than a register or its wire. With the
# register port and scan pins packed at the channel's foot, the south
# edge's 41 buffers put global routing over capacity there (overflow 132);
# those pins now keep clear of it. Inputs drive their port register
# directly, except quad_ready, which reaches the merger's logic, and the two
# resets, which reach their synchronizers' scan multiplexers: each gets a
# buffer beside its pin (run 15 left rst_n and reg_rst_n without one).
set block [ord::get_db_block]
buffer_ports -outputs -buffer_cell sg13g2_buf_2
set ready_pin [$block findBTerm quad_ready]
set ready_box [$ready_pin getBBox]
insert_buffer -buffer_cell sg13g2_buf_4 -net [[$ready_pin getNet] getName] \
    -location [list [to_microns [expr {[$ready_box xMin] - 5000}]] [to_microns [$ready_box yMin]]] \
    -buffer_name quad_ready_buffer -net_name quad_ready_buffered
foreach reset {rst_n reg_rst_n} {
    set reset_box [[$block findBTerm $reset] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $reset \
        -location [list [to_microns [$reset_box xMin]] [to_microns [expr {[$reset_box yMax] + 5000}]]] \
        -buffer_name ${reset}_buffer -net_name ${reset}_buffered
}

# The register port's output buffers join its region, so that legalization
# keeps each beside its pin. Left out of the fence, they stood at its ends,
# up to 250 um from their pins, and the read data nets overflowed the band's
# horizontal layers at the region's east end.
set region [$block findRegion register_units]
set group  [lindex [$region getGroups] 0]
set joined 0
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    $group addInst [[[$bterm getNet] getFirstOutput] getInst]
    incr joined
}
puts "register port  $joined output buffers joined its region"

# Legalisation
# A cell that global placement left over a partition may lie far from the
# nearest free row, so the search reaches half a partition each way.
set partition [[ord::get_db] findMaster $partition_master]
detailed_placement -max_displacement [list [expr {round([to_microns [$partition getWidth]] / 2.0)}] \
    [expr {round([to_microns [$partition getHeight]] / 2.0)}]]
optimize_mirroring
check_placement -verbose

# Supply connections of the placed cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Placed timing
# Ideal clocks and placement parasitics, worst over both corners.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/detail_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/detail_place_hold.rpt
report_slack
report_cell_usage

# Utilization
# The top's cells over its own rows; the partitions and buffers are left out.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "utilization  %.0f um2 of cells in %.0f um2 of rows, %.1f %%" \
    [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}] \
    [expr {$row_area / [$block getDbUnitsPerMicron] ** 2}] [expr {100.0 * $cell_area / $row_area}]]

save_stage 6_detail_place
