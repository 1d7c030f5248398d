# ----------------------------------------------------------------------------
# routing.tcl  Parasitics, net comparison and antenna rounds, both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Parasitics as sign-off reads them
# ============================================================================

# Sign-off times the slow corner with the extracted capacitance scaled by
# 1.12 and the fast corner by 0.88, resistance unscaled, after setting the
# cut resistances below on the technology. Every post-route stage of both
# levels times the same, so that its slack is sign-off's.
set ::signoff_cap_scale    {slow 1.12 fast 0.88}
set ::signoff_cut_ohms     {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::extraction_rules     $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Placement and global-route estimates with sign-off's capacitance scaling
# per corner, on top of the kit's layer values
proc scale_estimates {} {
    set rc_file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set lines [split [read $rc_file] \n]
    close $rc_file
    dict for {corner scale} $::signoff_cap_scale {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
                set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
                set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
            }
        }
    }
}

# Extraction with sign-off's cut resistances, one SPEF per corner with its
# capacitance unit scaled, each read for its own corner
proc extract_as_signoff {spef_base} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::signoff_cut_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef_base.spef
    set raw [open $spef_base.spef]
    set text [read $raw]
    close $raw
    dict for {corner scale} $::signoff_cap_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "extraction: no *C_UNIT 1 PF line in $spef_base.spef"
        }
        set copy [open ${spef_base}_$corner.spef w]
        puts -nonewline $copy $scaled
        close $copy
        read_spef -corner $corner ${spef_base}_$corner.spef
    }
}

# ============================================================================
# Net comparison and rerouting
# ============================================================================

# Pins of every net, to find the nets that a change reaches. The pin name
# counts too, since repair swaps the inputs of symmetric gates.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc changed_nets {pins_before} {
    set changed {}
    dict for {name terms} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
        lappend changed $name
    }
    return $changed
}

# Every signal wire goes, so that all nets are routed afresh on their
# guides. Read back from the database, the router's own wires come out
# broken at off-grid SRAM and port pins (DRT-1010) and at tie cells
# (DRT-0206), and an incremental route stops there.
proc destroy_signal_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ============================================================================
# Antenna rounds
# ============================================================================

# Nets left over the antenna ratio get diodes and are routed again in the
# same session, where the router keeps its own wires. Returns the number of
# antenna nets left.
proc antenna_rounds {rounds diode_cell margin fill_cells antenna_report route_arguments} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {![check_antennas -report_file $antenna_report]} {
            return 0
        }
        remove_fillers
        repair_antennas $diode_cell -iterations 1 -ratio_margin $margin
        filler_placement $fill_cells
        check_placement -verbose
        global_connect
        detailed_route {*}$route_arguments
    }
    return [check_antennas -report_file $antenna_report]
}
