# ----------------------------------------------------------------------------
# floorplan.tcl  Plane partition outline from the synthesized netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}

read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Each stack is as wide as its wider SRAM
proc macro_width {name} {
    expr {double([[[find_macro $name] getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set west_width [expr {max([macro_width $macro_north_west], [macro_width $macro_south_west])}]
set east_width [expr {max([macro_width $macro_north_east], [macro_width $macro_south_east])}]

# Core outline
# The width holds both stacks and the gap between them; the height gave the
# target utilization at the RTL freeze and is held there since.
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_master $found
    }
}
set site_width  [expr {double([$site_master getWidth]) / $micron}]
set row_height  [expr {double([$site_master getHeight]) / $micron}]

set core_width [expr {$west_width + $stack_gap + $east_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
lassign $frozen_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.005} {
    error [format "floorplan: the stacks need a core %.2f um wide, the frozen outline is %.2f um" \
        $core_width $frozen_width]
}
set core_height $frozen_height

# The margins are one site and one row, so the core stays on the cells' grid.
set margin_x   [expr {$site_width * ceil($die_margin / $site_width)}]
set margin_y   [expr {$row_height * ceil($die_margin / $row_height)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Starting figures
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-24s %12.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.2f %%" "utilization" [expr {100 * $utilization}]]
close $report
puts [exec cat $build_dir/floorplan.rpt]

write_db $build_dir/1_floorplan.odb
