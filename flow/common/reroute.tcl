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
    write_db $database
    return $added
}
