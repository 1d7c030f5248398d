# ----------------------------------------------------------------------------
# largs_idwt.flow.sdc  Top constraints for implementation
# ----------------------------------------------------------------------------

# Implementation times both modes at once: the functional clocks, with scan
# enable and scan mode left free, so that placement and repair buffer them
# and see the shift and reset paths. Sign-off holds them per mode.

# Core clock
create_clock -name clk -period 8.417 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source [file join [file dirname [info script]] largs_idwt.ports.sdc]

# Asynchronous resets
# Both reset pins assert asynchronously and are released through a reset
# synchronizer, so they carry no outside delay. The bound keeps the pin's
# wiring to the synchronizer within one core cycle. In shift the tester
# holds both pins high, so no hold check applies in either mode.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 8.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# The register port's request and held write data reach the core clock
# through two-flop synchronizers. The bound keeps every crossing bit within
# one core cycle of the others.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and held read data return to the register port clock the
# same way, under the same bound.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between the clocks stays checked here, as if they were in phase. In
# shift the tester drives both clocks in phase, and the chains that pass
# from one clock to the other need hold repair like any other path. The
# functional crossings pay at most a few hold buffers for it, inside their
# bound.

# Test controls
# Scan enable and scan mode switch only in test, where the tester clocks
# both domains at 40 ns. Here they get four core cycles, within one shift
# cycle, so that their buffer trees are built without bending the functional
# paths. A bound from the ports, rather than a multicycle path, also holds
# where they reach the register port clock, ahead of the crossings' bound.
set test_paths [get_ports {scan_en scan_mode}]
set_max_delay 33.6 -from $test_paths

# Scan data
# The chains shift only in test, at 40 ns, where their pins keep the
# functional budget. At the core clock's period that budget would leave the
# wire from a south-edge pin to the first register under half a nanosecond,
# so the chain ends get the same four core cycles as the test controls.
# Their hold checks stay as they are.
set_max_delay 33.6 -from [get_ports scan_in*]
set_max_delay 33.6 -to   [get_ports scan_out*]
