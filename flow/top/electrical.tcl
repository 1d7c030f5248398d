# ----------------------------------------------------------------------------
# electrical.tcl  Drivers over a slew or capacitance limit, and their buffers
# ----------------------------------------------------------------------------

# Drivers of the pins over a slew or capacitance limit, each with its net
proc electrical_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        }
        if {$pin ne ""} {
            dict set drivers [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return $drivers
}

# Drivers within a margin of a limit on an extraction: the slow corner's
# copy is read with its capacitance raised by the margin (0.15 for 15%),
# the drivers over a limit are listed, and the slow corner's own copy is
# read again. Returns the drivers as electrical_violations does.
proc electrical_near_limits {spef_base margin} {
    set spef_file [open $spef_base.spef]
    set spef_text [read $spef_file]
    close $spef_file
    set scale [expr {[dict get $::signoff_cap_scale slow] * (1.0 + $margin)}]
    if {![regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF" spef_text]} {
        error "electrical: no *C_UNIT 1 PF line in $spef_base.spef"
    }
    set spef_file [open ${spef_base}_margin_slow.spef w]
    puts -nonewline $spef_file $spef_text
    close $spef_file
    unset spef_text
    read_spef -corner slow ${spef_base}_margin_slow.spef
    set drivers [electrical_violations]
    read_spef -corner slow ${spef_base}_slow.spef
    return $drivers
}

# A buffer beside a driver takes the driver's whole load, so that the
# driver sees a short net and the buffer, whose limits are four times a
# register's, drives the long wire. Returns the buffer instance.
proc buffer_driver {cell net name} {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] eq $inst} {
        lassign [$driver getAvgXY] found x y
    } else {
        lassign [$inst getLocation] x y
    }
    return [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [to_microns $x] [to_microns $y]] \
        -buffer_name $name -net_name ${name}_net]
}

# One electrical round on the routed top: the routed nets are extracted as
# sign-off extracts them, each driver within the margin of a limit gets a
# buffer beside it, and the round routes only the nets it changed
# (reroute_round). Returns the number of drivers buffered.
proc electrical_round {spef_base margin fill_cells route_arguments} {
    extract_as_signoff $spef_base
    set drivers [electrical_near_limits $spef_base $margin]
    if {![dict size $drivers]} {
        return 0
    }
    reroute_round {
        dict for {cell net} $drivers {
            buffer_driver $cell $net electrical_round_buffer
            puts "electrical round: $cell buffered"
        }
        join_register_region
        legalize
    } $fill_cells $route_arguments
    return [dict size $drivers]
}
