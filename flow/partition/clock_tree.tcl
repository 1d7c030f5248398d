# ----------------------------------------------------------------------------
# clock_tree.tcl  Plane partition clock tree, SRAM clock taps, repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

load_stage 5_detail_place.odb
keep_eco_room

# ============================================================================
# Clock tree
# ============================================================================

# The SRAMs leave the tree while it is built and join it afterwards on an
# earlier tap, so that the tree builder does not balance them with the
# registers.
set sram_names {u_l1_h u_l1_e u_l2 u_l3}
set sram_clock_nets {}
foreach name $sram_names {
    set clock_pin [[find_macro $name] findITerm A_CLK]
    dict set sram_clock_nets $name [[$clock_pin getNet] getName]
    $clock_pin disconnect
}

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. The tree builder takes the 152 clock gates as macro sinks and
# balances their branches against the free registers with delay buffers.
# Buffers 200 um apart on the trunk from the pin on the south edge held the
# registers' latency within 0.49 ns at the slow corner, where 300 um gave
# 0.69 ns and global route then missed setup by 0.125 ns against 0.026 ns
# (run 29); at 100 um the trunk took 13 levels.
set cluster_size      8
set cluster_diameter  60
set buffer_distance   200
set clock_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -buf_list $clock_buffers \
    -repair_clock_nets

# Clock input buffer
# The tree's first buffers sit where their sinks are, hundreds of microns
# from the pin, and the port's driver would see all that wire. A buffer at
# the pin takes it.
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
insert_buffer -buffer_cell sg13g2_buf_8 -net clk \
    -location [list [expr {double([$port_box xMin]) / $micron}] [expr {double([$port_box yMax]) / $micron + 5.0}]] \
    -buffer_name clock_input -net_name clock_root

# The tree builder's wide spacing rule would follow the port's net to its
# pin, which stands one track from its neighbours.
[$block findNet clk] setNonDefaultRule NULL

# ============================================================================
# Clock buffers off the SRAMs
# ============================================================================

# The tree builder puts some buffers on an SRAM's edge or halo, or on the
# core's edge beyond the last site. Legalization would then move them out of
# their channel, most often to the far side of the SRAM, where their wires
# must run round the stack through the gap. Each such buffer moves to the
# middle of its loads instead, onto the side of the SRAM that holds most of
# them.
set halo       [expr {round($macro_halo * $micron)}]
set core       [$block getCoreArea]
set sram_keepouts {}
set sram_cores    {}
foreach name $sram_names {
    set box [[find_macro $name] getBBox]
    lappend sram_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend sram_cores [list [expr {[$box xMin] + $halo}] [expr {[$box yMin] + $halo}] \
        [expr {[$box xMax] - $halo}] [expr {[$box yMax] - $halo}]]
}

proc keepout_at {x y} {
    global sram_keepouts
    foreach box $sram_keepouts {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $box
        }
    }
    return {}
}

proc is_stray {inst} {
    global core
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    expr {$x < [$core xMin] || $x + [$master getWidth] > [$core xMax] ||
          $y < [$core yMin] || $y + [$master getHeight] > [$core yMax] || [llength [keepout_at $x $y]]}
}

set strays {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [is_stray $inst]} {
        dict set strays $inst $output
    }
}

# A buffer moves once none of its loads is a stray buffer still to move.
set moved_buffers 0
while {[dict size $strays]} {
    set settled {}
    dict for {inst output} $strays {
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength [lmap load $loads { if {![dict exists $strays $load]} continue; set load }]]} continue
        lappend settled $inst
        if {![llength $loads]} continue

        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [$load getLocation] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        set height [[$inst getMaster] getHeight]
        set box [keepout_at $x $y]
        if {[llength $box]} {
            lassign $box left bottom right top
            set above 0
            foreach load $loads {
                if {[lindex [$load getLocation] 1] >= $top} {
                    incr above
                }
            }
            set y [expr {2 * $above > [llength $loads] ? $top : $bottom - $height}]
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        incr moved_buffers
    }
    if {![llength $settled]} {
        error "clock_tree: stray clock buffers drive each other"
    }
    foreach inst $settled {
        dict unset strays $inst
    }
}
puts "clock tree: $moved_buffers buffers moved off the SRAMs and the core's edge"

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ============================================================================
# SRAM clock branches
# ============================================================================

# Each SRAM is clocked ahead of the registers around it, which clears its
# input hold of about 1 ns at the slow corner and gives its read path the
# same margin. Its clock comes from the tree node that, through a chain of
# buffers evenly spaced on the way to the clock pin, arrives nearest to the
# target. A node within reach drives the pin directly. A stage takes about
# 0.21 ns at the slow corner, nearly all of it in the buffer, so the stages
# are long.
set sram_advance   0.7
set branch_buffer  sg13g2_buf_8
set stage_delay    0.21
set stage_length   500.0
set direct_reach   150.0

proc clock_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Registers that launch into the SRAM's inputs or capture its read data,
# through any logic and repair buffers between
proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}
proc sram_neighbours {macro} {
    set registers {}
    set pending {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend pending [list $net [expr {[$iterm isInputSignal] ? "back" : "ahead"}]]
    }
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net direction
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$direction eq "back"} {
            set iterms [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        } else {
            set iterms [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                lappend registers [$inst getName]
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                if {$direction eq "back" && [$other isInputSignal]} {
                    lappend pending [list $other_net back]
                } elseif {$direction eq "ahead" && [$other isOutputSignal]} {
                    lappend pending [list $other_net ahead]
                }
            }
        }
    }
    lsort -unique $registers
}

proc mean_arrival {registers} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival [get_pins $register/CLK]]}]
    }
    expr {$total / [llength $registers]}
}

# Drivers of the tree below a net, each with its net, latency and location.
# Other SRAMs' branches are left out, and so is the clock port, whose pin
# stands between two others at the least spacing and takes one wire only.
proc tree_nodes {net} {
    global sram_names
    set nodes {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set pin [$inst getName]/[[$driver getMTerm] getName]
            lassign [$inst getLocation] x y
            lappend nodes [list $net $pin [clock_arrival [get_pins $pin]] $x $y]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[regexp {^(\w+)_clock_driver_\d+$} [$inst getName] -> owner] && $owner in $sram_names} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $nodes
}

# Corner of the way from a node to a pin, north-south leg first or east-west
# leg first, whichever crosses no SRAM; empty when both do
proc branch_corner {x0 y0 x1 y1} {
    global sram_cores
    foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
        set clear 1
        foreach box $sram_cores {
            lassign $box left bottom right top
            foreach {xa ya xb yb} [list $x0 $y0 {*}$corner {*}$corner $x1 $y1] {
                if {max($xa, $xb) > $left && min($xa, $xb) < $right && max($ya, $yb) > $bottom && min($ya, $yb) < $top} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return $corner
        }
    }
    return {}
}

# Point at a fraction of the way along two legs
proc along {x0 y0 corner x1 y1 fraction} {
    lassign $corner xc yc
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set total [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
    set distance [expr {$fraction * $total}]
    if {$distance <= $first && $first > 0} {
        set part [expr {$distance / $first}]
        return [list [expr {round($x0 + $part * ($xc - $x0))}] [expr {round($y0 + $part * ($yc - $y0))}]]
    }
    set rest [expr {$total - $first}]
    set part [expr {$rest > 0 ? ($distance - $first) / $rest : 1.0}]
    list [expr {round($xc + $part * ($x1 - $xc))}] [expr {round($yc + $part * ($y1 - $yc))}]
}

set report [open $build_dir/sram_clock.rpt w]
puts $report [format "%-8s %-10s %9s %9s %9s %7s %8s  %s" SRAM net registers mean target buffers length node]
foreach name $sram_names {
    set macro [find_macro $name]
    set clock_pin [$macro findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    set registers [sram_neighbours $macro]
    set mean [mean_arrival $registers]
    set target [expr {$mean - $sram_advance}]

    # Node and buffer count with the least error, then the fewest buffers
    set root [$block findNet [dict get $sram_clock_nets $name]]
    set best {}
    set best_cost inf
    foreach node [tree_nodes $root] {
        lassign $node net driver arrival x y
        set length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
        set corner [branch_corner $x $y $pin_x $pin_y]
        if {![llength $corner]} continue
        set fewest [expr {$length <= $direct_reach ? 0 : int(ceil($length / $stage_length))}]
        set stages [expr {max($fewest, round(($target - $arrival) / $stage_delay))}]
        set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
        set cost [expr {$error + 0.001 * $stages}]
        if {$cost < $best_cost} {
            set best [list $net $driver $arrival $x $y $corner $stages $length]
            set best_cost $cost
        }
    }
    if {![llength $best]} {
        error "clock_tree: no tree node of [$root getName] reaches $name"
    }

    # Chain of buffers from the node to the clock pin
    # A buffer and its net never share a name, since a SPEF reader takes
    # the net's nodes for the buffer's pins.
    lassign $best net driver arrival x y corner stages length
    set feed $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [along $x $y $corner $pin_x $pin_y [expr {double($stage - 1) / $stages}]] buffer_x buffer_y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] ${name}_clock_driver_$stage]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${name}_clock_$stage]
        $feed setSigType CLOCK
        [$buffer findITerm X] connect $feed
    }
    $clock_pin connect $feed

    puts $report [format "%-8s %-10s %9d %9.3f %9.3f %7d %8.0f  %s at %.3f" $name [$root getName] \
        [llength $registers] $mean $target $stages $length $driver $arrival]
}

# ============================================================================
# Clock fanout
# ============================================================================

# The tree builder leaves some branch buffers with 16 loads, over the kit's
# fanout limit of 8. Each such buffer gets a twin beside it on the same
# input, which takes the loads beyond the limit, those farthest to the
# north-east, so both halves keep the branch's latency.
set split_buffers 0
set pending [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= $cluster_size} continue

    set keyed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend keyed [list [expr {$x + $y}] $load]
    }
    set moved [lmap item [lrange [lsort -integer -index 0 $keyed] $cluster_size end] { lindex $item 1 }]

    incr split_buffers
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set input [[$inst findITerm A] getNet]
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load $moved {
        $load disconnect
        $load connect $twin_net
    }
    lappend pending $input $twin_net
}
puts "clock fanout: $split_buffers buffers split"

global_connect
join_channels
detailed_placement

# Advance each SRAM got, against the mean of its registers
estimate_parasitics -placement
puts $report ""
foreach name $sram_names {
    set macro [find_macro $name]
    set arrival [clock_arrival [get_pins [$macro getName]/A_CLK]]
    puts $report [format "%-8s clock at %.3f ns, %.3f ns ahead of its registers" $name $arrival \
        [expr {[mean_arrival [sram_neighbours $macro]] - $arrival}]]
}
close $report
puts [exec cat $build_dir/sram_clock.rpt]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
report_stage clock_tree_built

# Setup and hold are repaired at both corners with margin, since repair
# after global routing is slow. Sign-off's slow corner takes 12% more
# capacitance than the extraction rules, and the first routed run missed
# setup there by 0.29 ns on long level-2 nets.
set setup_margin 0.3
set hold_margin  0.1
repair_setup -placement $setup_margin
repair_timing -hold -hold_margin $hold_margin

join_channels
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage clock_tree

write_db $build_dir/7_clock_tree.odb
