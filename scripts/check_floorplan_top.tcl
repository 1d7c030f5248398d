# ----------------------------------------------------------------------------
# check_floorplan_top.tcl  Placed top against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/top/settings.tcl

set database $::env(CHECK_DATABASE)
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A box against a zone given as {x0 y0 x1 y1}
proc inside_zone {box zone} {
    lassign $zone x0 y0 x1 y1
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

read_db $database
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$block getName] ne "largs_idwt"} {
    fail "$database holds [$block getName], not largs_idwt"
}

# Macros by query
set plane {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master && [regexp {(?:^|[./])u_plane([0-3])$} [$inst getName] -> index]} {
        dict set plane $index $inst
    } elseif {$master eq $sram_master} {
        foreach side {west east} {
            if {[string match $sram_pattern($side) [$inst getName]]} {
                dict set buffers $side $inst
            }
        }
    }
}
if {[dict size $plane] != 4 || [dict size $buffers] != 2} {
    fail "found [dict size $plane] of 4 partitions and [dict size $buffers] of 2 substream buffers"
    puts "check_floorplan: $failures failures in $database"
    exit 1
}

# Orientations
# Planes 0 and 1 above the strip in R0, 2 and 3 below it mirrored, both
# substream buffers with their pins facing south.
foreach {index orientation} [list 0 $macro_orient(upper) 1 $macro_orient(upper) 2 $macro_orient(lower) 3 $macro_orient(lower)] {
    set inst [dict get $plane $index]
    if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], the floorplan wants $orientation"
    }
}
dict for {side inst} $buffers {
    if {[$inst getOrient] ne $sram_orient} {
        fail "[$inst getName] is [$inst getOrient], the floorplan wants $sram_orient"
    }
}

# Rows, columns and channels
# Each row's two partitions share a line, and the channel between them is
# at most the specification's 40 um and no more than a site short of it.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach {west east row} {0 1 upper 2 3 lower} {
    set west_box [[dict get $plane $west] getBBox]
    set east_box [[dict get $plane $east] getBBox]
    if {[$west_box yMin] != [$east_box yMin]} {
        fail "the $row partitions do not share a line"
    }
    set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    puts [format "channel %-6s %6.2f um" $row $channel]
    if {$channel > 40.0} {
        fail [format "the %s channel is %.2f um, above the specification's 40 um" $row $channel]
    }
    if {$channel < $channel_width - $site_width} {
        fail [format "the %s channel is %.2f um, short of the planned %.2f um" $row $channel $channel_width]
    }
}
set upper_box [[dict get $plane 0] getBBox]
set lower_box [[dict get $plane 2] getBBox]
set strip [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
set band  [microns [expr {[$lower_box yMin] - [$core yMin]}]]
puts [format "strip %.2f um  band %.2f um  die %.2f x %.2f um" $strip $band [microns [$die dx]] [microns [$die dy]]]
if {abs($strip - $strip_height) > 0.01 || abs($band - $band_height) > 0.01} {
    fail [format "strip %.2f um and band %.2f um, the floorplan wants %.2f and %.2f" $strip $band $strip_height $band_height]
}

# Link pins face the strip
foreach index {0 1 2 3} {
    set inst [dict get $plane $index]
    set box  [$inst getBBox]
    set edge [expr {$index < 2 ? [$box yMin] : [$box yMax]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] != $edge && [$pin yMax] != $edge} {
            fail "[$inst getName] pin [[$iterm getMTerm] getName] does not face the strip"
        }
    }
}

# Substream buffers
# Both lie in the strip between the partitions' pin groups, with the gap
# between them over the channel.
set west_buffer [[dict get $buffers west] getBBox]
set east_buffer [[dict get $buffers east] getBBox]
if {[$west_buffer xMax] > [$upper_box xMax] || [$east_buffer xMin] < [[[dict get $plane 1] getBBox] xMin]} {
    fail "the gap between the substream buffers does not span the channel"
}
dict for {side inst} $buffers {
    set box [$inst getBBox]
    if {[$box yMin] < [$lower_box yMax] || [$box yMax] > [$upper_box yMin]} {
        fail "[$inst getName] is not in the strip"
    }
    foreach index {0 1 2 3} {
        foreach iterm [[dict get $plane $index] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]} {
                fail "[$inst getName] lies over the pin group of [[dict get $plane $index] getName]"
                break
            }
        }
    }
}

# Keep-outs
# No row and no cell within the keep-out of a partition or a buffer
set keepout [expr {round($macro_keepout * [$block getDbUnitsPerMicron])}]
foreach inst [concat [dict values $plane] [dict values $buffers]] {
    set box [$inst getBBox]
    set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    foreach row [$block getRows] {
        if {[inside_zone [$row getBBox] $zone]} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        if {[inside_zone [$cell getBBox] $zone]} {
            fail "[$cell getName] lies in the keep-out of [$inst getName]"
        }
    }
}

# Pins on their planned edges
set channel_west [$upper_box xMax]
set channel_east [[[dict get $plane 1] getBBox] xMin]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge none
    }
    if {$name in {clk rst_n reg_clk reg_rst_n}} {
        if {$edge ne "south" || [$box xMin] < $channel_west || [$box xMax] > $channel_east} {
            fail "pin $name is not on the south edge at the foot of the channel"
        }
    } elseif {[string match cs_* $name] || [string match quad_* $name]} {
        set wanted [expr {[string match cs_* $name] ? "west" : "east"}]
        if {$edge ne $wanted || [$box yMin] < [$lower_box yMax] || [$box yMax] > [$upper_box yMin]} {
            fail "pin $name is not on the $wanted edge beside the strip"
        }
    } elseif {[string match reg_* $name] || [string match scan_* $name]} {
        if {$edge ne "south"} {
            fail "pin $name is on the $edge edge, the floorplan wants south"
        }
        set clearance [expr {round($channel_foot_clearance * [$block getDbUnitsPerMicron])}]
        if {[$box xMax] > $channel_west - $clearance && [$box xMin] < $channel_east + $clearance} {
            fail "pin $name lies within $channel_foot_clearance um of the channel's foot"
        }
    } else {
        fail "pin $name has no planned edge"
    }
}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "supply pin of $net on [[$box getTechLayer] getName], not on $supply_layer"
                }
            }
        }
    }
}

# Port buffers
# Every output that switches is driven by a buffer, and quad_ready drives
# its buffer alone.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend unbuffered [$bterm getName]
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} continue
        if {![string match sg13g2_buf_* [$master getName]]} {
            lappend unbuffered [$bterm getName]
        }
    } elseif {[$bterm getName] eq "quad_ready"} {
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            lappend unbuffered quad_ready
        }
    }
}
puts "port buffers  [llength $unbuffered] ports without one"
if {[llength $unbuffered]} {
    fail "[llength $unbuffered] ports have no port buffer (first: [lrange $unbuffered 0 4])"
}

# Register units in the south band
set stray 0
set counted 0
foreach inst [$block getInsts] {
    foreach pattern $register_units {
        if {[string match $pattern [$inst getName]]} {
            incr counted
            if {[[$inst getBBox] yMax] > [$lower_box yMin]} {
                incr stray
            }
            break
        }
    }
}
puts "register units  $counted registers, $stray outside the south band"
if {$counted == 0} {
    fail "no register of $register_units found"
}
if {$stray} {
    fail "$stray registers of the register units lie outside the south band"
}

# Routing layers
set tech [[ord::get_db] getTech]
set top_layer [lindex [split $signal_layers -] end]
if {$top_layer ne "TopMetal1"} {
    fail "the flow routes signals up to $top_layer, the plan wants TopMetal1"
}
set highest [$block getMaxRoutingLayer]
if {$highest != [[$tech findLayer TopMetal1] getRoutingLevel]} {
    fail "the database routes signals up to routing level $highest, not TopMetal1"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer TopMetal1] getRoutingLevel]} {
            fail "net [$net getName] has a wire above TopMetal1"
            break
        }
    }
}

# Scan flops
# Every flop of the top is a scan flop.
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
puts "scan flops  [dict size $scan_flops]"
if {[dict size $scan_flops] == 0} {
    fail "no scan flops"
}

# Scan chains
# Top chain k runs from scan_in[k] through top flops, then through partition
# k / 2, chain k mod 2, to scan_out[k]. Buffers, delay cells and lockup
# latches on the way are followed. A synchronizer's first stage is never the
# last flop of a segment and feeds its second stage's scan input. The core
# clock's flops come first and the register port clock's last, and a lockup
# latch stands at each change of clock, the partition's included.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list $inst $pin]
                }
            } elseif {[string match sg13g2_sdf* [$master getName]]} {
                if {$pin eq "SCD"} {
                    lappend found [list $inst $pin]
                }
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]
                      || ([string match sg13g2_dllrq* [$master getName]] && $pin eq "D")} {
                if {[string match sg13g2_dllrq* [$master getName]]} {
                    incr ::lockups_passed
                }
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm port]
            }
        }
    }
    return $found
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$net eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] has no net"
        continue
    }
    set length 0
    set previous {}
    set entered 0
    set domain clk
    set lockups 0
    while 1 {
        set ::lockups_passed 0
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain: [expr {$previous eq {} ? "scan_in" : $previous}] reaches [llength $loads] scan inputs"
            break
        }
        lassign [lindex $loads 0] object pin
        if {$pin eq "port"} {
            if {!$entered || [$object getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$object getName]"
            }
            break
        }
        if {[string match scan_in* $pin]} {
            if {$domain ne "clk" && !$::lockups_passed} {
                fail "chain $chain enters its partition from $domain with no lockup latch"
            }
            incr lockups $::lockups_passed
            set wanted [format "u_plane%d" [expr {$chain / $partition_chains}]]
            set sub_chain [expr {$chain % $partition_chains}]
            if {![string match *$wanted [$object getName]] || $pin ne "scan_in\[$sub_chain\]"} {
                fail "chain $chain enters [$object getName] $pin, the plan wants $wanted scan_in\[$sub_chain\]"
            }
            if {[string match *stage1_reg $previous]} {
                fail "chain $chain: its top segment ends on the synchronizer stage $previous"
            }
            set output [$object findITerm "scan_out\[$sub_chain\]"]
            set net [$output getNet]
            set entered 1
            if {$net eq "NULL"} {
                fail "chain $chain: [$object getName] scan_out\[$sub_chain\] has no net"
                break
            }
            set previous [$object getName]
            continue
        }
        if {$entered} {
            fail "chain $chain passes [$object getName] after its partition"
            break
        }
        set name [$object getName]
        set flop_domain [clock_domain $object]
        if {$flop_domain ne $domain} {
            if {$domain eq "reg_clk"} {
                fail "chain $chain returns from reg_clk to $flop_domain at $name"
            }
            if {!$::lockups_passed} {
                fail "chain $chain passes from $domain to $flop_domain at $name with no lockup latch"
            }
            set domain $flop_domain
        }
        incr lockups $::lockups_passed
        if {[dict get $scan_flops $name]} {
            fail "chain $chain meets $name a second time"
            break
        }
        if {[string match *stage1_reg $previous]} {
            set second 0
            foreach iterm [[[[$block findInst $previous] findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] eq $object} {
                    set second 1
                }
            }
            if {!$second} {
                fail "chain $chain: synchronizer stage $previous is followed by $name, not by its second stage"
            }
        }
        dict set scan_flops $name 1
        incr length
        set previous $name
        set net [[$object findITerm Q] getNet]
    }
    puts [format "chain %d  %5d top flops  %d lockup latches" $chain $length $lockups]
}
set unchained [llength [lmap {name used} $scan_flops { if {$used} continue; set name }]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}

# Utilization, for the record
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "utilization  cells %.0f um2 over rows %.0f um2: %.1f %%" \
    [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}] \
    [expr {$row_area / [$block getDbUnitsPerMicron] ** 2}] [expr {100.0 * $cell_area / $row_area}]]

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: pass, $database"
