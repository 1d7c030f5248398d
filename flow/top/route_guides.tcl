# ----------------------------------------------------------------------------
# route_guides.tcl  Top partition diodes, global route, repair, antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_stage 8_clock_tree
set_wire_parasitics
set block [ord::get_db_block]

# ============================================================================
# Diodes at the partitions
# ============================================================================

# The partition's abstract has no antenna values, so the router and the
# antenna check see neither the gates behind its inputs nor the wire behind
# its outputs. Every input pin of a partition gets a diode beside it, outside
# the keep-out on the strip side, and every gate that a partition output
# drives gets one beside the gate.
set diode      [[ord::get_db] findMaster $diode_cell]
set keepout    [to_dbu $macro_keepout]
set row_height [$diode getHeight]

proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode partition_diode_[incr diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set diodes 0
dict for {plane partition} [find_partitions] {
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] == [$outline yMin]} {
                set y [expr {[$outline yMin] - $keepout - $row_height}]
            } else {
                set y [expr {[$outline yMax] + $keepout}]
            }
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "partition diodes: $diodes"

# ============================================================================
# Channel repeaters
# ============================================================================

# A net between the south band and the strip must climb the lower channel,
# up to 800 um from the straight line between its pins, and the global
# router took the line over the partition instead. Each such net gets a
# repeater at either end of the channel, so that no net spans both sides.
set landmarks [floorplan_landmarks]
dict with landmarks {}
set repeater_cell sg13g2_buf_4
set channel_x     [expr {($channel_west + $channel_east) / 2.0}]
set foot_y        [expr {$band_north + $macro_keepout}]
set mouth_y       [expr {$strip_south - $macro_keepout}]

proc side {y} {
    global band_north strip_south
    expr {$y < [to_dbu $band_north] ? "band" : ($y >= [to_dbu $strip_south] ? "strip" : "channel")}
}

# Side of a pin. Every partition pin faces the strip. A lower partition's
# pins stand just inside its outline, which the strip starts above, so by
# height they read as the channel, and a net from a south pin east of the
# channel then ran straight up over the partition to them (193 overflowed
# gcells on scan_mode).
proc pin_side {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return strip
    }
    side [lindex [$iterm getAvgXY] 2]
}

set repeated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_side [pin_side $driver]
    } elseif {[llength [$net getBTerms]]} {
        set driver_side [side [[[lindex [$net getBTerms] 0] getBBox] yMin]]
    } else {
        continue
    }
    if {$driver_side eq "channel"} continue
    set far_pins {}
    set near_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_side [pin_side $iterm]
        if {$load_side ne "channel" && $load_side ne $driver_side} {
            lappend far_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } else {
            incr near_loads
        }
    }
    set far_ports 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [side [[$bterm getBBox] yMin]] ne $driver_side} {
            incr far_ports
        }
    }
    if {![llength $far_pins] && !$far_ports} continue
    set near_y [expr {$driver_side eq "band" ? $foot_y : $mouth_y}]
    set far_y  [expr {$driver_side eq "band" ? $mouth_y : $foot_y}]

    # A net to a far port (a partition's scan output) has no near loads and
    # takes both repeaters whole; each new repeater goes next to the loads.
    if {$far_ports} {
        if {$near_loads} {
            error "channel repeaters: [$net getName] has loads on both sides of the channel and a port"
        }
        foreach y [list $near_y $far_y] {
            insert_buffer -buffer_cell $repeater_cell -net [$net getName] \
                -location [list $channel_x $y] -buffer_name channel_repeater -net_name channel_link
        }
    } else {
        set near [insert_buffer -buffer_cell $repeater_cell -net [$net getName] -load_pins $far_pins \
            -location [list $channel_x $near_y] -buffer_name channel_repeater -net_name channel_link]
        set link [[[$block findInst [get_full_name $near]] findITerm X] getNet]
        insert_buffer -buffer_cell $repeater_cell -net [$link getName] \
            -location [list $channel_x $far_y] -buffer_name channel_repeater -net_name channel_link
    }
    incr repeated
}
puts "channel repeaters: $repeated nets"

global_connect
join_register_region
legalize

# ============================================================================
# Global route
# ============================================================================

# Metal2 and Metal3 keep room for pin access, the upper layers little.
# The strip's east-west nets pass under the substream buffers, which block
# Metal1 to Metal4, and cross a column of supply via stacks under each
# TopMetal1 pair every 80 um. On the recovery RTL about 340 nets cross each
# such column there, and with Metal3 at 0.50 and Metal5 at 0.15 4 to 8 gcells
# of it stayed over capacity after 50 to 100 rounds. Metal5 has no pins to
# reach, so it keeps almost nothing back, and Metal3 a little less.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_guides_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route_guides_routed

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Every repair runs inside an incremental global route, so that the nets it
# adds or changes are routed again after legalization.
proc repair_and_reroute {script} {
    global_route -start_incremental
    uplevel 1 $script
    join_register_region
    legalize
    global_route -end_incremental -congestion_report_file $::report_dir/route_guides_congestion.rpt
}

# Sign-off's slow corner takes more capacitance than the extraction rules,
# so slew and capacitance keep a margin.
set electrical_margin 30
repair_and_reroute {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}

estimate_parasitics -global_routing
set setup_margin 0.1
repair_and_reroute {
    repair_setup -global_routing $setup_margin
}

# Hold repair on global-route parasitics ran for over five minutes here
# without finishing its first pass over 154 endpoints, so it works on
# placement estimates, as route repair does.
set hold_margin 0.05
estimate_parasitics -placement
repair_and_reroute {
    repair_timing -hold -hold_margin $hold_margin
}

# ============================================================================
# Antennas
# ============================================================================

# Diodes go in on the guides, each beside its pin, so that detailed routing
# sees them. The ratio keeps a margin, since every net that detailed routing
# leaves over the limit costs another routing pass.
set antenna_margin 20
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/route_guides_antennas.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage route_guides

save_stage 9_route_guides
