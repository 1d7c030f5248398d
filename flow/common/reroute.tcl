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
