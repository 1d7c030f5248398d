# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed level against floorplan and scan targets
# ----------------------------------------------------------------------------

# The level comes from CHECK_LEVEL: idwt_plane, the default, or largs_idwt.
set level idwt_plane
if {[info exists ::env(CHECK_LEVEL)]} {
    set level $::env(CHECK_LEVEL)
}
switch $level {
    idwt_plane {}
    largs_idwt {
        source [file join [file dirname [info script]] check_floorplan_top.tcl]
        exit
    }
    default {
        puts "FAIL unknown level $level"
        exit 1
    }
}

source flow/partition/settings.tcl

set database $::env(CHECK_DATABASE)
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

read_db $database

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ============================================================================
# Utilization
# ============================================================================

# The starting figure counts the synthesized cells, read from the floorplan
# database; the placed figure adds what placement and repair inserted.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {$area / (double([$core dx]) * [$core dy])}
}

set start [odb::dbDatabase_create]
odb::read_db $start $build_dir/1_floorplan.odb
set starting [utilization [[$start getChip] getBlock]]
set placed   [utilization $block]
puts [format "utilization  starting %.2f %%  placed %.2f %%" [expr {100 * $starting}] [expr {100 * $placed}]]
# The outline was set to the target at the RTL freeze and is frozen since, so
# a later RTL change moves the figure. Above the target the frozen outline
# holds more than planned, which fails; below it the outline is kept and the
# figure is only reported.
lassign $frozen_core frozen_width frozen_height
if {abs([microns [$core dx]] - $frozen_width) > 0.005 || abs([microns [$core dy]] - $frozen_height) > 0.005} {
    fail [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" \
        [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]
}
if {$starting - $target_utilization > 0.005} {
    fail [format "starting utilization %.2f %% is over the target %.0f %%" [expr {100 * $starting}] [expr {100 * $target_utilization}]]
} elseif {$target_utilization - $starting > 0.005} {
    puts [format "note: starting utilization %.2f %% is below the target %.0f %% in the frozen outline" \
        [expr {100 * $starting}] [expr {100 * $target_utilization}]]
}
if {$placed < $starting} {
    fail "placed utilization is below the starting one: cells were lost"
}

# ============================================================================
# SRAM stacks
# ============================================================================

set north_west [find_macro $macro_north_west]
set south_west [find_macro $macro_south_west]
set north_east [find_macro $macro_north_east]
set south_east [find_macro $macro_south_east]

foreach {macro orientation} [list $north_west R0 $south_west MX $north_east R0 $south_east MX] {
    if {[$macro getOrient] ne $orientation} {
        fail "[$macro getName] is [$macro getOrient], the floorplan wants $orientation"
    }
}
foreach macro [list $north_west $north_east] {
    if {[[$macro getBBox] yMax] != [$core yMax]} {
        fail "[$macro getName] is not on the north edge of the core"
    }
}
foreach macro [list $north_west $south_west] {
    if {[[$macro getBBox] xMin] != [$core xMin]} {
        fail "[$macro getName] is not on the west edge of the core"
    }
}
foreach macro [list $north_east $south_east] {
    if {[[$macro getBBox] xMax] != [$core xMax]} {
        fail "[$macro getName] is not on the east edge of the core"
    }
}

set channel [microns [expr {[[$north_west getBBox] yMin] - [[$south_west getBBox] yMax]}]]
if {$channel < $level1_channel - 0.01} {
    fail [format "level-1 channel is %.2f um, narrower than its minimum of %.2f um" $channel $level1_channel]
}
if {[[$south_west getBBox] yMin] != [[$south_east getBBox] yMin]} {
    fail "the stacks do not end on one line"
}
set gap [microns [expr {[[$north_east getBBox] xMin] - [[$north_west getBBox] xMax]}]]
if {abs($gap - $stack_gap) > 0.01} {
    fail [format "gap between the stacks is %.2f um, the floorplan wants %.2f um" $gap $stack_gap]
}

# Each level's cells lie in its channel
foreach side {west east} north [list $north_west $north_east] south [list $south_west $south_east] {
    set bottom [[$south getBBox] yMax]
    set top    [[$north getBBox] yMin]
    set cells  [unit_cells [set ${side}_channel_units]]
    if {![llength $cells]} {
        fail "no cells of the $side channel's units"
    }
    set outside 0
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top} {
            incr outside
        }
    }
    if {$outside} {
        fail "$outside of [llength $cells] cells of the $side channel's units lie outside it"
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [expr {round($macro_halo * $micron)}]
foreach macro [list $north_west $south_west $north_east $south_east] {
    set box [$macro getBBox]
    set left   [expr {max([$box xMin] - $halo, [$core xMin])}]
    set bottom [expr {max([$box yMin] - $halo, [$core yMin])}]
    set right  [expr {min([$box xMax] + $halo, [$core xMax])}]
    set top    [expr {min([$box yMax] + $halo, [$core yMax])}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
            fail "row [$row getName] enters the keep-out of [$macro getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] < $right && $left < [$inst_box xMax] && [$inst_box yMin] < $top && $bottom < [$inst_box yMax]} {
            fail "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# The gap between the stacks holds no cell where it runs between two SRAMs
foreach {west east} [list $north_west $north_east $south_west $south_east] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set left   [$west_box xMax]
    set right  [$east_box xMin]
    set bottom [expr {min([$west_box yMin], [$east_box yMin])}]
    set top    [expr {max([$west_box yMax], [$east_box yMax])}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "the gap between [$west getName] and [$east getName] has no placement blockage"
    }
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] < $right && $left < [$inst_box xMax] && [$inst_box yMin] < $top && $bottom < [$inst_box yMax]} {
            fail "[$inst getName] lies in the gap between [$west getName] and [$east getName]"
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

set gap_left  [[$north_west getBBox] xMax]
set gap_right [[$north_east getBBox] xMin]
set placed_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
        fail "pin [$bterm getName] is not on the south edge"
    }
    if {[$box xMin] < $gap_left || [$box xMax] > $gap_right} {
        fail "pin [$bterm getName] lies outside the gap between the stacks"
    }
    lappend placed_pins [list [$box xMin] [$bterm getName]]
}
set placed_order [lmap pin [lsort -integer -index 0 $placed_pins] { lindex $pin 1 }]
set wanted_order {}
foreach pattern $pin_order {
    set group [lsort -dictionary [lmap pin $placed_order { if {![string match $pattern $pin]} continue; set pin }]]
    if {![llength $group]} {
        fail "pin order: $pattern matches no pin"
    }
    lappend wanted_order {*}$group
}
if {$placed_order ne $wanted_order} {
    fail "pins are not in the order of the floorplan"
}

# ============================================================================
# Supply pins and routing layers
# ============================================================================

set top_signal [lindex $signal_layers end]
set tech [[ord::get_db] getTech]
if {[[$tech findLayer $top_signal] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    fail "signal routing reaches $top_signal, above Metal5"
}
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
        fail "supply pins of $net are on [lsort -unique $layers], not on $supply_pin_layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [list [$net getWire]] {
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
                fail "net [$net getName] has a wire above Metal5"
            }
        }
    }
}

# ============================================================================
# Scan
# ============================================================================

# Every flip-flop is a scan flop, its scan enable comes from the scan_en pin,
# and the chains run from each scan input to its scan output through every
# scan flop once.
proc driver_port {net} {
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
        if {[driver_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            fail "scan flop [$inst getName] takes its scan enable from elsewhere"
        }
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
if {![llength $scan_flops]} {
    fail "no scan flops"
}

# Loads of a net past any buffers
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[loads [[$inst findITerm X] getNet]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set next {}
        foreach load [loads $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                if {[$object getName] eq "scan_out\[$chain\]"} {
                    lappend next end
                }
            } elseif {[[$object getMTerm] getName] eq "SCD"} {
                lappend next [$object getInst]
            }
        }
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops"
            break
        }
        if {$next eq "end"} {
            break
        }
        incr length
        if {$length > [llength $scan_flops]} {
            fail "chain $chain loops"
            break
        }
        set net [[$next findITerm Q] getNet]
    }
    puts "scan chain $chain  $length flops"
    incr stitched $length
}
if {$stitched != [llength $scan_flops]} {
    fail "chains hold $stitched of [llength $scan_flops] scan flops"
}

# ============================================================================
# Room for the late change
# ============================================================================

# Free sites beside each dequantizer's cells, each gap in a row counted once
# and up to two sites. The late change adds about 4,100 um2 of cells to one
# dequantizer (synthesized alone); the room holds that and a fifth more for
# repair.
set eco_room_minimum 5000.0
set site_box [[lindex [$block getRows] 0] getSite]
set site_w   [$site_box getWidth]
set row_h    [$site_box getHeight]
set in_rows  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set box [$inst getBBox]
    dict lappend in_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set room {}
dict for {y cells} $in_rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 name
        if {![regexp {^g_decoder\[(\d+)\]\.u_dequant\.} [string map {\\ {}} $name] -> decoder]} continue
        if {![dict exists $room $decoder]} {
            dict set room $decoder 0
        }
        foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
            if {$neighbour < 0 || $neighbour >= $count} continue
            lassign [lindex $cells $neighbour] n0 n1 other
            set gap [expr {$neighbour < $index ? $x0 - $n1 : $n0 - $x1}]
            set gap [expr {min(max($gap, 0), 2 * $site_w)}]
            # a gap between two dequantizer cells is seen from both sides
            if {[regexp {^g_decoder\[\d+\]\.u_dequant\.} [string map {\\ {}} $other]]} {
                set gap [expr {$gap / 2.0}]
            }
            dict incr room $decoder [expr {round($gap)}]
        }
    }
}
if {[dict size $room] == 0} {
    fail "no dequantizer cell found for the late change's room"
}
dict for {decoder width} $room {
    set area [expr {double($width) * $row_h / ($micron * $micron)}]
    puts [format "late change room  dequantizer %s  %.0f um2 of free sites beside it" $decoder $area]
    if {$area < $eco_room_minimum} {
        fail [format "dequantizer %s has %.0f um2 of free sites beside it, the late change needs %.0f" \
            $decoder $area $eco_room_minimum]
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: pass, $database"
