# ----------------------------------------------------------------------------
# route_repair.tcl  Top timing repair on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] .. common reroute.tcl]

set ::clock_tree_built 1
load_stage 10_detail_route
set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics
# ============================================================================

extract_as_signoff $build_dir/route_repair
report_stage route_repair_routed

# ============================================================================
# Repair
# ============================================================================

set pins_before [net_pins]

# Drivers near a limit that repair leaves
# repair_design rebuffers a net on its own wire estimate, and run 15 ended
# with single long nets across the strip over their limits (two address
# gates 620 um from their SRAM's register at 2.76 ns of slew, and a parser
# register at 305 fF). Every net is routed again below, and a net's wire then
# changes by more than a twentieth (run 20's route fix: 5 drivers buffered,
# 8 others over a limit after the reroute). So drivers within 15% of a limit
# on the extracted wires are found before any change, by reading the slow
# corner's extraction with its capacitance 15% higher, and each one whose net
# repair_design leaves joined to the same pins gets a buffer beside it, which
# takes its whole load. A stronger driver would load the net ahead of it
# instead: in run 18, 28 fanout buffers sized up put their common driver at
# 0.40 pF.
# A net counts as left as it was while it joins the same pins, whatever
# their cells' sizes.
proc net_terms {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set electrical_drivers {}
dict for {cell net} [electrical_near_limits $build_dir/route_repair 0.15] {
    dict set electrical_drivers $cell [list $net [[sta::sta_to_db_net [get_nets $net]] getName]]
}
puts "electrical: [dict size $electrical_drivers] drivers within 15% of a limit"
set electrical_terms {}
dict for {cell names} $electrical_drivers {
    dict set electrical_terms [lindex $names 1] [net_terms [lindex $names 1]]
}

# Clock drivers over their slew targets on the extracted parasitics, with
# the partition's targets: 0.04 ns below the clock-path limit, and register
# clock pins below 0.23 ns at the slow corner, since every wire is routed
# again below.
set clock_sized [size_clock_drivers 0.36 0.23 $dont_use_cells]
puts "clock drivers: [llength $clock_sized] sized up for slew"

# The repair works on the extracted parasitics. On placement estimates it
# saw 7 hold misses where extraction showed 207 at the fast corner, since
# the top's long channel and clock wires come out slower than estimated. A
# net that a change touches loses its annotation (EST-0027) and is timed
# without its wire until the next extraction, so setup, slew and
# capacitance keep margins. The extraction carries sign-off's corner
# scaling.
set electrical_margin 30
set setup_margin      0.3
remove_fillers
set_wire_parasitics
global_route -start_incremental

# Far SRAM inputs
# Each substream SRAM has registers of its own at its pins. Before, one
# register drove the same pin of both SRAMs, 825 um apart, which repair
# failed to buffer (RSZ-0075, 150 pins at up to 3.1 ns of slew against the
# SRAM's 0.595 ns, run 12). An SRAM input whose driver still stands more than
# the reach away gets a buffer below the SRAM's pins.
set sram_reach [to_dbu 150.0]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict lappend sram_pins [$net getName] $iterm
    }
}
set sram_buffers 0
dict for {net_name iterms} $sram_pins {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach macro [lsort -unique [lmap iterm $iterms { [$iterm getInst] getName }]] {
        set pins {}
        set far 0
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[$inst getName] ne $macro} continue
            lappend pins [sta::find_pin $macro/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $sram_reach} {
                set far 1
            }
            set y [expr {[to_microns [[$inst getBBox] yMin]] - $macro_keepout - 2.0}]
        }
        if {!$far} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $pins \
            -location [list [to_microns $x] $y] -buffer_name sram_input_driver -net_name sram_input
        incr sram_buffers
    }
}
puts "far SRAM inputs: $sram_buffers buffers"

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

set electrical_fixes 0
dict for {cell names} $electrical_drivers {
    lassign $names net db_net
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    if {$inst eq "NULL" || [net_terms $db_net] ne [dict get $electrical_terms $db_net]} continue
    buffer_driver $cell $net electrical_buffer
    puts "electrical: $cell buffered"
    incr electrical_fixes
}
puts "electrical: $electrical_fixes drivers left by repair buffered"

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold keeps a small margin. With 0.1 ns, 179 endpoints on the extracted
# wires took 178 buffers, and the global router then stopped on congestion
# (GRT-0232); 9 endpoints were below zero.
set hold_margin 0.03
repair_timing -hold -hold_margin $hold_margin
join_register_region
legalize

set changed [llength [changed_nets $pins_before]]
puts "route repair: $changed nets changed"

# Every wire is taken off, and the nets are routed afresh on their guides.
destroy_signal_wires
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt

# Diodes go in on the guides, as in the first route.
set antenna_margin 30
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin

filler_placement $fill_cells
check_placement -verbose
global_connect

set route_arguments [list -output_drc $report_dir/route_repair_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Antennas left after routing get diodes, and their nets are routed again
# in this session, as in the detailed route stage.
set antennas [antenna_rounds 3 $diode_cell $antenna_margin $fill_cells $report_dir/route_repair_antennas.rpt \
    $route_arguments]

# Electrical rounds
# The full reroute moves every wire: in run 20, u_stream_parser's
# write_data[33] register drove 244.3 fF on the extraction before repair,
# 19% under its 300 fF limit and so outside the margin above, and 300.8 fF
# after the reroute, as sign-off read it; of the 388 nets of over 150 fF
# at the slow corner, 24 grew by more than 15% in that reroute, one by 45%. So the
# routed top is extracted again, and each driver still within 5% of a limit
# gets a buffer beside it, with only its nets routed again (the session's
# router keeps its own wires). Two rounds at most.
# Each round's extraction drops the router's patches: run 22 wrote the
# database after the last round's extraction, which had buffered nothing,
# and sign-off's routing check failed Min_Area on 9,945 shapes and Metal2
# spacing on 2. So the stage's database is written before each round and
# again after each round that routes, never after an extraction.
set round_margin  0.05
set round_buffers 0
save_stage 11_route_repair
for {set round 1} {$round <= 2} {incr round} {
    set buffered [electrical_round $build_dir/route_repair_round$round $round_margin $fill_cells $route_arguments]
    puts "electrical round $round: $buffered drivers buffered"
    if {!$buffered} break
    incr round_buffers $buffered
    set antennas [antenna_rounds 3 $diode_cell $antenna_margin $fill_cells $report_dir/route_repair_antennas.rpt \
        $route_arguments]
    save_stage 11_route_repair
}

set report [open $report_dir/route_repair_route.rpt w]
puts $report [format "%-24s %d" "nets changed" $changed]
puts $report [format "%-24s %d" "electrical round buffers" $round_buffers]
puts $report [format "%-24s %d" "router markers" [detailed_route_num_drvs]]
puts $report [format "%-24s %d" "antenna nets" $antennas]
close $report
puts [exec cat $report_dir/route_repair_route.rpt]
