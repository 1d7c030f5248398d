# ----------------------------------------------------------------------------
# report.tcl  Plane partition figures after global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_global_route.odb

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $build_dir/partition.rpt w]

proc line {label value} {
    upvar report report
    puts $report [format "%-34s %s" $label $value]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ============================================================================
# Outline and cells
# ============================================================================

set core [$block getCoreArea]

# Starting utilization and channels, from the floorplan steps
foreach file {floorplan.rpt channels.rpt} {
    set source [open $build_dir/$file]
    puts $report [string trimright [read $source]]
    close $source
}
puts $report ""

set counts {}
set areas  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_sdf* $name]} {
        set kind "scan flop"
    } elseif {[string match sg13g2_slgcp* $name]} {
        set kind "clock gate"
    } elseif {[string match sg13g2_tie* $name]} {
        set kind tie
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
        set kind "buffer or inverter"
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set total_area 0.0
foreach kind {macro "scan flop" "clock gate" logic "buffer or inverter" tie} {
    if {![dict exists $counts $kind]} {
        dict set counts $kind 0
        dict set areas $kind 0.0
    }
    line $kind [format "%6d  %10.0f um2" [dict get $counts $kind] [dict get $areas $kind]]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
}
line "utilization, placed" [format "%.2f %%" [expr {100 * $total_area / ([microns [$core dx]] * [microns [$core dy]])}]]

# ============================================================================
# Timing at the slow corner
# ============================================================================

# Placement parasitics and ideal clocks, under the implementation constraints
# with their uncertainty and derates
estimate_parasitics -placement
line "constraints" $sdc_file
line "setup WNS, slow corner" [format "%.3f ns" [sta::worst_slack -max -corner slow]]
line "setup TNS, slow corner" [format "%.3f ns" [sta::total_negative_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/timing_setup.rpt

# ============================================================================
# Global route
# ============================================================================

# The router's own summary, read back from its log
set log [open $build_dir/global_route.log]
set lines [split [read $log] \n]
close $log
set first [lsearch -glob $lines "*Final congestion report:*"]
set last  [lsearch -start [expr {$first + 1}] -glob $lines "Total *"]
if {$first < 0 || $last < 0} {
    error "report: no congestion report in the global route log"
}
puts $report "\nGlobal route, final congestion"
puts $report [join [lrange $lines [expr {$first + 1}] $last] \n]
if {![regexp {(\d+)\s*$} [lindex $lines $last] -> overflow]} {
    error "report: no total overflow in [lindex $lines $last]"
}
puts $report ""
line "global route overflow" $overflow

# Congestion in the gap between the stacks, from the map of the global route
set north_west [[find_macro $macro_north_west] getBBox]
set north_east [[find_macro $macro_north_east] getBBox]
set south_west [[find_macro $macro_south_west] getBBox]
set gap_left   [microns [$north_west xMax]]
set gap_right  [microns [$north_east xMin]]
set gap_bottom [microns [$south_west yMin]]
set gap_top    [microns [$core yMax]]

set map [open $build_dir/congestion_map.csv]
gets $map header
if {$header ne "x0,y0,x1,y1,value (%)"} {
    error "report: congestion map has an unknown header: $header"
}
set gap_cells 0
set gap_sum   0.0
set gap_peak  0.0
set gap_over  0
set all_peak  0.0
set all_over  0
while {[gets $map row] >= 0} {
    lassign [split $row ,] x0 y0 x1 y1 value
    set all_peak [expr {max($all_peak, $value)}]
    if {$value > 100.0} {
        incr all_over
    }
    if {($x0 + $x1) / 2 < $gap_left || ($x0 + $x1) / 2 > $gap_right || ($y0 + $y1) / 2 < $gap_bottom || ($y0 + $y1) / 2 > $gap_top} continue
    incr gap_cells
    set gap_sum  [expr {$gap_sum + $value}]
    set gap_peak [expr {max($gap_peak, $value)}]
    if {$value > 100.0} {
        incr gap_over
    }
}
close $map
if {!$gap_cells} {
    error "report: the congestion map has no cell in the gap between the stacks"
}
line "congestion, whole partition" [format "peak %.0f %%, %d gcells over 100 %%" $all_peak $all_over]
line "congestion, gap between stacks" [format "mean %.0f %%, peak %.0f %%, %d of %d gcells over 100 %%" \
    [expr {$gap_sum / $gap_cells}] $gap_peak $gap_over $gap_cells]

close $report
puts [exec cat $build_dir/partition.rpt]

if {$overflow > 0} {
    puts "report: the global route overflows"
    exit 1
}
