# ----------------------------------------------------------------------------
# congestion_map.tcl  Routed congestion map and figures of one level
# ----------------------------------------------------------------------------

source flow/common/routing.tcl

set design     $::env(CONGESTION_DESIGN)
set database   $::env(CONGESTION_DATABASE)
set output_dir $::env(CONGESTION_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

if {![file isfile $database]} {
    error "congestion map: no database $database"
}
if {![gui::enabled]} {
    error "congestion map: run under openroad -gui for the picture"
}
set report_file $output_dir/congestion.rpt
set map_file    $output_dir/congestion.csv
set picture     $output_dir/${design}_routed_congestion.png
file mkdir $output_dir
file delete $report_file $map_file $picture

# ============================================================================
# Levels
# ============================================================================

# Layer range and global-route adjustments of each level's routing stages
# (route guides, route repair, route fix), and the map's pixels a gcell.
# The gcell edges alias at scales other than whole or half pixels, and the
# PNG then doubles in size.
set levels {
    idwt_plane {layers Metal2-Metal5    adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} gcell_pixels 2.0}
    largs_idwt {layers Metal2-TopMetal1 adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.05 TopMetal1 0.15} gcell_pixels 1.5}
}
if {![dict exists $levels $design]} {
    error "congestion map: no settings for design $design"
}
dict with levels $design {}

# ============================================================================
# Database
# ============================================================================

# The database is only read. Its guides and wires go in this session, so
# that every net is routed again on the level's routing grid.
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "congestion map: $database holds [$block getName], not $design"
}

foreach net [$block getNets] {
    $net clearGuides
}
destroy_signal_wires

set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set tech [ord::get_db_tech]
lassign [lmap name [split $layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
set route_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        lappend route_layers $layer
    }
}

# ============================================================================
# Global route
# ============================================================================

# Usage and capacity of every gcell on each routing layer, column by column
proc gcell_usage {} {
    global route_layers
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "congestion map: the global route left no gcell grid"
    }
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    set usage {}
    foreach layer $route_layers {
        set cells {}
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                lappend cells [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y]
            }
        }
        dict set usage [$layer getName] $cells
    }
    return $usage
}

# The router's grid counts blockages and reserved tracks as usage. A route
# without nets (each is over a fanout of 0) leaves only those, so the nets'
# own demand is the difference.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0
unsuppress_message GRT 280
set blocked [gcell_usage]

set largest_net 1
foreach net [$block getNets] {
    set largest_net [expr {max($largest_net, [llength [$net getITerms]] + [llength [$net getBTerms]])}]
}
tee -variable route_log [list global_route -congestion_iterations 50 -skip_large_fanout_nets $largest_net \
    -allow_congestion -verbose]
set routed [gcell_usage]

# ============================================================================
# Figures
# ============================================================================

# Router's final table
set table_start [string first "Final congestion report" $route_log]
if {$table_start < 0} {
    error "congestion map: no final congestion report in the global route log"
}
set figures {}
foreach line [split [string range $route_log $table_start end] \n] {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
            -> name resource demand percent worst_h worst_v overflow]} {
        dict set figures $name [list $resource $demand $percent $worst_h $worst_v $overflow]
    }
    if {[string match Total* $line]} break
}
foreach name [concat [lmap layer $route_layers {$layer getName}] Total] {
    if {![dict exists $figures $name]} {
        error "congestion map: no $name row in the final congestion report"
    }
}

# A gcell's usage is the nets' demand over the tracks that blockages and
# adjustments leave free, as in the router's table. The grid takes these
# figures in place of its own, so that the map shows the same, and a gcell
# with no free track and no demand is left out of both.
#
# Beside SRAM and partition pins the empty route also counts the pins as
# blockage, which their own nets may cross. The smaller blockage of the two
# routes is taken there.
set grid    [$block getGCellGrid]
set rows    [llength [$grid getGridY]]
set shares  {}
foreach layer $route_layers {
    set name      [$layer getName]
    set index     0
    set gcells    0
    set near_full 0
    set over_full 0
    foreach {blocked_usage capacity} [dict get $blocked $name] {routed_usage routed_capacity} [dict get $routed $name] {
        set blockage [expr {min($blocked_usage, $routed_usage)}]
        set demand   [expr {$routed_usage - $blockage}]
        set free     [expr {max($capacity - $blockage, 0)}]
        $grid setCapacity $layer [expr {$index / $rows}] [expr {$index % $rows}] $free
        $grid setUsage    $layer [expr {$index / $rows}] [expr {$index % $rows}] $demand
        incr index
        if {$free == 0 && $demand == 0} continue
        incr gcells
        if {$demand >= 0.9 * $free} {
            incr near_full
        }
        if {$demand > $free} {
            incr over_full
        }
    }
    dict set shares $name [list $gcells [expr {100.0 * $near_full / $gcells}] [expr {100.0 * $over_full / $gcells}]]
}

set report [open $report_file w]
puts $report "$design routed congestion: global route on $layers, adjustments $adjustments"
puts $report "database $database"
puts $report ""
puts $report [format "%-10s %9s %9s %7s %8s %6s %6s %8s %8s %8s" \
    layer resource demand usage overflow "max H" "max V" gcells ">=90%" ">100%"]
foreach layer $route_layers {
    set name [$layer getName]
    lassign [dict get $figures $name] resource demand percent worst_h worst_v overflow
    lassign [dict get $shares $name] gcells near_full over_full
    puts $report [format "%-10s %9d %9d %6.2f%% %8d %6d %6d %8d %7.2f%% %7.2f%%" \
        $name $resource $demand $percent $overflow $worst_h $worst_v $gcells $near_full $over_full]
}
lassign [dict get $figures Total] resource demand percent worst_h worst_v overflow
puts $report [format "%-10s %9d %9d %6.2f%% %8d %6d %6d" Total $resource $demand $percent $overflow $worst_h $worst_v]
puts $report ""
puts $report [format "total overflow %d, worst gcell overflow %d" $overflow [expr {max($worst_h, $worst_v)}]]
puts $report ""
puts $report "Usage is demand over the tracks left free by blockages and adjustments. The last"
puts $report "columns count the gcells with free tracks or demand on the layer, and the share"
puts $report "of them at or above 90% usage and above 100%."
close $report
puts [exec cat $report_file]

# ============================================================================
# Map
# ============================================================================

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $map_file
if {![file isfile $map_file] || [file size $map_file] == 0} {
    error "congestion map: the heat map dump $map_file is empty"
}

# Blocked gcells stay dark, with the SRAMs and partitions outlined. The
# legend takes a band of 120 pixels east of the die.
set die        [$block getDieArea]
set gcell_size [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
set resolution [expr {$gcell_size / $gcell_pixels}]
set area       [list 0 0 [expr {[ord::dbu_to_microns [$die xMax]] + 120 * $resolution}] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Alpha 255
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution $resolution $picture
if {![file isfile $picture]} {
    error "congestion map: no picture $picture"
}
