# ----------------------------------------------------------------------------
# reroute.tcl  Changes on a routed database and their nets routed again,
#              both levels (sourced after the level's settings)
# ----------------------------------------------------------------------------

# A round of changes on a routed database, in the session that routed it:
# every placed cell is held while the edits run (which add cells and
# legalize them), and only the nets whose pins changed lose their wires and
# are routed again on new guides. Read back from the database the router's
# own wires fail at off-grid SRAM and port pins (DRT-1010), but the session
# that drew them keeps them, as the antenna rounds do. Returns the changed
# nets.
proc reroute_round {edits fill_cells route_arguments} {
    set block [ord::get_db_block]
    set pins_before [net_pins]
    remove_fillers
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    uplevel 1 $edits
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set changed [changed_nets $pins_before]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
    return $changed
}

# Hold round on extracted parasitics. Stages that repair hold on placement
# estimates leave scan hops that miss by a few picoseconds once extracted,
# so the routed design is extracted as sign-off extracts it, repair_timing
# puts delay buffers at the endpoints within the margin, and only the nets
# they changed are routed again (reroute_round). The routed database is
# written before the extraction, which drops the router's patches (the
# top's run 22 lost them so, and failed Min_Area on 9,945 shapes), and
# written again only after a round that routes. Returns the added cells.
proc hold_round {margin database spef_base antenna_report fill_cells route_arguments} {
    set block [ord::get_db_block]
    write_db $database
    extract_as_signoff $spef_base
    set added {}
    if {[sta::worst_slack -min] >= $margin} {
        return $added
    }
    set names_before {}
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }
    reroute_round {
        repair_timing -hold -hold_margin $margin
        detailed_placement
    } $fill_cells $route_arguments
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
            lappend added $inst
        }
    }
    antenna_rounds 3 sg13g2_antennanp 30 $fill_cells $antenna_report $route_arguments
    antenna_gates $antenna_report $fill_cells $route_arguments
    write_db $database
    return $added
}

# Antenna gates
# A diode protects a layer only where the router joins it at or below that
# layer. In run 38 one fanout buffer's input kept a Metal2 ratio of 206
# against 200 through five rounds, each of which added a diode that the
# router joined above Metal2. Each input still over the ratio after the
# diode rounds takes the next stronger cell of its kind, whose larger gate
# area lowers every ratio of that pin, and its nets are routed again.
# Returns the number of antenna nets left.
proc antenna_gates {antenna_report fill_cells route_arguments} {
    if {![check_antennas -report_file $antenna_report]} {
        return 0
    }
    set report [open $antenna_report]
    set lines [split [read $report] \n]
    close $report
    set block [ord::get_db_block]
    set failing {}
    set current ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\((\S+)\)} $line -> name master]} {
            set current $name
        } elseif {[string match *VIOLATED* $line] && $current ne ""} {
            dict set failing $current 1
        }
    }
    global dont_use_cells
    set sized {}
    foreach name [dict keys $failing] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "antenna gates: no instance $name"
            continue
        }
        set stronger [stronger_masters [[$inst getMaster] getName] $dont_use_cells]
        if {[llength $stronger]} {
            lappend sized $inst [lindex $stronger 0]
        }
    }
    if {![llength $sized]} {
        return [check_antennas -report_file $antenna_report]
    }
    reroute_round {
        foreach {inst master} $sized {
            puts "antenna gates: [$inst getName] [[$inst getMaster] getName] -> $master"
            $inst setPlacementStatus PLACED
            replace_cell [$inst getName] $master
        }
        detailed_placement
    } $fill_cells $route_arguments
    return [check_antennas -report_file $antenna_report]
}

# ============================================================================
# Clock drivers on extracted parasitics
# ============================================================================

# Placement estimates put a clock net's wire well under its routed
# capacitance, so a tree net that met the clock-path slew limit at the tree
# stage can miss it once routed (a partition branch read 0.500 ns at the slow
# corner against 0.40). Each clock net with a load over its target takes the
# smallest stronger cell of its driver's kind that meets every target on the
# same parasitics, or the strongest if none does. Register clock pins have
# their own target, kept below sign-off's 150 ps at the typical corner (the
# typical slew there reads about 0.59 of the slow one). Returns the sized
# instances' names.
proc size_clock_drivers {tree_target register_target dont_use} {
    set register_pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match sg13g2_* [[[$pin instance] cell] name]]} {
            dict set register_pins [get_full_name $pin] 1
        }
    }
    set sized {}
    foreach net [get_nets *] {
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_driver]} {
                set driver $pin
            } elseif {[$pin is_load]} {
                set name [get_full_name $pin]
                lappend loads $pin [expr {[dict exists $register_pins $name] ? $register_target : $tree_target}]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        set over [clock_load_overshoot $loads]
        if {$over <= 0.0} continue
        set master [[$inst getMaster] getName]
        set candidates [stronger_masters $master $dont_use]
        if {![llength $candidates]} continue
        set before $over
        foreach candidate $candidates {
            replace_cell [$driver instance] $candidate
            set over [clock_load_overshoot $loads]
            if {$over <= 0.0} break
        }
        puts [format "clock driver %s %s -> %s, worst load %+.3f ns to %+.3f ns against its target" \
            [$inst getName] $master $candidate $before $over]
        lappend sized [$inst getName]
    }
    return $sized
}

# Worst slew over target among a list of pins and their targets
proc clock_load_overshoot {loads} {
    set worst -1e9
    foreach {pin target} $loads {
        set slew [get_property $pin slew_max]
        if {$slew - $target > $worst} {
            set worst [expr {$slew - $target}]
        }
    }
    return $worst
}

# Stronger cells of a master's kind (the same name up to its drive
# suffix), weakest first, less those in the list given
proc stronger_masters {master dont_use} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set stronger {}
    foreach candidate [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        set name [$candidate getName]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> candidate_size] && $candidate_size > $size
                && $name ni $dont_use} {
            lappend stronger [list $name $candidate_size]
        }
    }
    lmap entry [lsort -integer -index 1 $stronger] { lindex $entry 0 }
}
