# ----------------------------------------------------------------------------
# global_place.tcl  Top global placement and electrical repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_power
set_wire_parasitics
set block [ord::get_db_block]

# Landmarks
set landmarks [floorplan_landmarks]
dict with landmarks {}

# Unit members
# A unit is its registers, found by name, and every cell whose loads all
# lie in the unit, so the logic that feeds the registers goes with them.
# Synthesis flattens the design and numbers the logic cells, so the
# registers' names are all that is left of the hierarchy.
proc unit_members {block patterns} {
    set members [dict create]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    set work [dict keys $members]
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                if {![$source isOutputSignal]} {
                    continue
                }
                set driver [$source getInst]
                if {[dict exists $members $driver] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
                    continue
                }
                set inside 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set inside 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    dict set members $driver 1
                    lappend work $driver
                }
            }
        }
    }
    return [dict keys $members]
}

# Band regions
# A fence in the south band's rows, sized at the region density, holds a
# unit's cells. It spans the band's rows up to the partitions' keep-out and
# runs from x_edge to the west or to the east.
proc band_region {name patterns x_edge side} {
    global block band_north band_south macro_keepout region_density
    set members {}
    foreach inst [unit_members $block $patterns] {
        if {[$inst getGroup] eq "NULL"} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "$name region: no instance matches $patterns"
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set band_top [expr {$band_north - $macro_keepout}]
    set rows     0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [to_dbu $x_edge] && [$box xMax] >= [to_dbu $x_edge] && [$box yMax] <= [to_dbu $band_top]} {
            incr rows [$box dy]
        }
    }
    set width  [to_microns [expr {round($area / $region_density / $rows)}]]
    if {$side eq "west"} {
        set x_west [expr {$x_edge - $width}]
        set x_east $x_edge
    } else {
        set x_west $x_edge
        set x_east [expr {$x_edge + $width}]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [to_dbu $x_west] [to_dbu $band_south] [to_dbu $x_east] [to_dbu $band_top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "%s region  %d cells  %.0f um2  x %.1f to %.1f  y %.1f to %.1f" $name \
        [llength $members] [expr {$area / [$block getDbUnitsPerMicron] ** 2}] $x_west $x_east $band_south $band_top]
}

# Register region
# The register port and its reset synchronizers stand above the register
# pins. The fence ends clear of the channel's foot, which it leaves to the
# clock and reset pins and the nets that climb the channel.
set x1 [expr {$channel_west - $channel_foot_clearance}]
band_region register_units $register_units $x1 west

# Read path region
# The register block's core read path stands east of the channel's foot,
# beside the registers that it reads, which the placer keeps near the foot
# for their configuration nets to the strip. Only its read data then
# crosses to the register port. West of the register port, in run 33, its
# inputs crossed the register port's region, 170 nets passed its east end
# and global routing overflowed there. Left to the placer on the recovery
# RTL, it moved into the channel's foot (about 220 cells), so it has a
# fence.
band_region register_read $read_units [expr {$channel_east + $channel_foot_clearance}] east

# Channels
# The placer leaves the channels to the nets that climb them. A blockage
# there upsets the fenced placement (its area is charged to the fence), so
# the channels' rows are taken out for global placement and put back for
# repair and legalisation.
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [to_dbu $channel_west] && [$box xMax] <= [to_dbu $channel_east]} {
        lappend channel_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] \
            [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
}

# Scan pins
# The partitions' scan inputs and the top's scan outputs are tied low until
# the chains are stitched after placement. Their tie cells and buffers are
# taken out here, before the placer and the timer first see the design.
proc remove_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            odb::dbInst_destroy $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            set input_net [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_tie $input_net
        } else {
            error "scan: [$net getName] is driven by $master, not by a tie cell"
        }
    }
    odb::dbNet_destroy $net
}

set planes [find_partitions]
foreach plane [dict keys $planes] {
    for {set sub_chain 0} {$sub_chain < $partition_chains} {incr sub_chain} {
        set scan_input [[dict get $planes $plane] findITerm "scan_in\[$sub_chain\]"]
        set tied [$scan_input getNet]
        if {$tied ne "NULL"} {
            $scan_input disconnect
            remove_tie $tied
        }
    }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach driver [$output_net getITerms] {
        if {![$driver isOutputSignal]} continue
        set buffer [$driver getInst]
        set tied [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        remove_tie $tied
    }
}

# Placement
global_placement -density $placement_density -timing_driven
foreach saved $channel_rows {
    lassign $saved name site x y orient direction count spacing
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
}
puts "channel rows  [llength $channel_rows] restored"

# Register port pins
# The pins were placed before their registers and pack at the channel end
# of their span, while the registers spread over the register region, so
# the pins' nets ran along the band and overflowed its horizontal layers.
# Each pin now moves under its own register, in the registers' order from
# west to east and two Metal2 tracks apart, up to the region's east end. A
# pin that reaches no register (an unused write data bit) keeps its own x in
# that order.
set track      [to_microns [[[[ord::get_db] getTech] findLayer Metal2] getPitch]]
set pin_pitch  [expr {2 * $track}]
set port_pins  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match reg_* $name] || $name in {reg_clk reg_rst_n}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                set box [[$iterm getInst] getBBox]
                break
            }
        }
    }
    lappend port_pins [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $bterm]
}
set port_pins [lsort -real -index 0 $port_pins]

set east_limit [expr {$x1 - $pin_pitch}]
set count      [llength $port_pins]
set places     {}
set previous   -1e9
foreach entry $port_pins {
    set x [expr {max(round([lindex $entry 0] / $track) * $track, $previous + $pin_pitch)}]
    lappend places $x
    set previous $x
}
for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set limit [expr {$east_limit - ($count - 1 - $index) * $pin_pitch}]
    lset places $index [expr {min([lindex $places $index], $limit)}]
}
foreach entry $port_pins x $places {
    set bterm [lindex $entry 1]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    place_pin -pin_name [$bterm getName] -layer Metal2 -force_to_die_boundary \
        -location [list $x [to_microns [$box yMin]]] \
        -pin_size [list [to_microns [$box dx]] [to_microns [$box dy]]]
}
puts [format "register port pins  %d from x %.2f to %.2f" $count [lindex $places 0] [lindex $places end]]

# Scan chains
# Chains are stitched by location. The top's scan flops are split at the
# median x into a west and an east half, each half at its median y into an
# upper and a lower quarter, and each quarter at its median x into two
# segments. A segment ends on the scan input of the partition beside its
# quarter, so top chain k runs through partition k / 2, chain k mod 2, and
# that chain's output drives the top's scan output k.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan units
# A synchronizer's first stage and the register that it feeds form one unit,
# so that a chain never ends on the first stage and the first stage drives
# no register but its second.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set second_stages {}
foreach inst $flops {
    if {![string match *stage1_reg [$inst getName]]} continue
    set follower {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend follower [$iterm getInst]
        }
    }
    if {[llength $follower] != 1} {
        error "scan: synchronizer stage [$inst getName] feeds [llength $follower] registers"
    }
    dict set second_stages $inst [lindex $follower 0]
}
set followers [dict values $second_stages]
set units {}
foreach inst $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $second_stages $inst]} {
        lappend members [dict get $second_stages $inst]
    }
    lappend units [list {*}[center $inst] [clock_domain $inst] $members]
}

# Splits a list of units at the median of one coordinate
proc halves {units index} {
    set sorted [lsort -integer -index $index $units]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Units of one segment in strip order: strips of equal height from south to
# north, alternating direction along each
proc strip_order {units strip} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Lockup latches
# Where a chain passes from one clock's registers to the other's, or from
# the register port's into a partition, a latch that is open while the
# launching clock is low holds the bit for half a shift cycle, so the two
# trees may differ in insertion delay by up to that much. Its reset is tied
# inactive.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master    [[ord::get_db] findMaster sg13g2_tiehi]
proc lockup_latch {name data_net launch_flop} {
    global block lockup_master tie_master
    set latch     [odb::dbInst_create $block $lockup_master $name]
    set tie       [odb::dbInst_create $block $tie_master ${name}_tie]
    set reset_net [odb::dbNet_create $block ${name}_reset]
    set output    [odb::dbNet_create $block ${name}_out]
    [$tie findITerm L_HI] connect $reset_net
    [$latch findITerm RESET_B] connect $reset_net
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$launch_flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    lassign [$launch_flop getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $output
}

# Segments by partition: upper west 0, upper east 1, lower west 2, lower east 3
lassign [halves $units 0] west east
lassign [halves $west 1] lower_west upper_west
lassign [halves $east 1] lower_east upper_east
set quarters [list $upper_west $upper_east $lower_west $lower_east]

set strip  [to_dbu $scan_strip_height]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %6s %6s %7s  %-10s %s" chain flops clk reg_clk lockups partition "partition chain"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set plane     [expr {$chain / $partition_chains}]
    set sub_chain [expr {$chain % $partition_chains}]
    set segment   [lindex [halves [lindex $quarters $plane] 0] $sub_chain]

    # The core clock's flops come first, where the chain enters from its
    # scan pin, which is timed against clk, and the register port clock's
    # come last, ahead of the partition.
    set ordered {}
    foreach domain {clk reg_clk} {
        set members [lmap unit $segment { if {[lindex $unit 2] ne $domain} continue; set unit }]
        lappend ordered {*}[strip_order $members $strip]
    }
    if {[llength $ordered] != [llength $segment]} {
        error "scan: chain $chain holds registers of a clock other than clk and reg_clk"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain clk
    set previous_flop   {}
    set stitched(clk)     0
    set stitched(reg_clk) 0
    set latches 0
    foreach unit $ordered {
        set domain [lindex $unit 2]
        if {$domain ne $previous_domain} {
            if {$previous_flop eq ""} {
                error "scan: chain $chain would enter the $domain domain from its scan pin"
            }
            set previous [lockup_latch scan_lockup${chain}_$latches $previous $previous_flop]
            incr latches
        }
        foreach flop [lindex $unit 3] {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$flop findITerm Q] getNet]
            incr stitched($domain)
            set previous_flop $flop
        }
        set previous_domain $domain
    }

    # Through the partition to the top's scan output
    set partition [dict get $planes $plane]
    if {$previous_domain ne "clk"} {
        set previous [lockup_latch scan_lockup${chain}_$latches $previous $previous_flop]
        incr latches
    }
    [$partition findITerm "scan_in\[$sub_chain\]"] connect $previous
    set partition_out [$partition findITerm "scan_out\[$sub_chain\]"]
    if {[$partition_out getNet] ne "NULL"} {
        error "scan: [$partition getName] scan_out\[$sub_chain\] is already connected"
    }
    $partition_out connect [[$block findBTerm "scan_out\[$chain\]"] getNet]

    puts $report [format "%-6d %6d %6d %6d %7d  %-10s %d" $chain [expr {$stitched(clk) + $stitched(reg_clk)}] \
        $stitched(clk) $stitched(reg_clk) $latches [$partition getName] $sub_chain]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]
global_connect

# Electrical repair
# Long nets across the strip get repeaters here, before legalisation.
estimate_parasitics -placement
repair_design

# Repair buffers join no group, so those left inside a fence join it.
join_register_region

save_stage 5_global_place
