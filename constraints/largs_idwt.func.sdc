# ----------------------------------------------------------------------------
# largs_idwt.func.sdc  Top constraints, functional mode
# ----------------------------------------------------------------------------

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

# Clock tree slew
# The cells' own limit (2.5 ns at the slow corner) would let a clock edge
# degrade unseen, so every pin of both trees, the partitions' included, is
# held to 0.40 ns. OpenSTA's slew checks leave this limit out at clock pins,
# so the project's clock report measures it at each corner and mode.
set_max_transition -clock_path 0.40 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan held off in functional mode: the reset synchronizers drive every reset
# and each scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their enables only when scan enable is low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] largs_idwt.ports.sdc]

# Scan ports
# Scan enable at 0 reaches every scan flop's enable, so no flop takes its
# scan input: nothing from scan_in is captured and scan_out carries no
# function. The timer still checks the scan data pins, so paths from
# scan_in and to scan_out are false here; shift mode times them against the
# 40 ns shift clock.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Asynchronous resets
# Both reset pins assert asynchronously and are released through a reset
# synchronizer, so they carry no outside delay. The bound keeps the pin's
# wiring to the synchronizer within one core cycle; no hold check applies.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 8.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# The register port's request and held write data reach the core clock
# through two-flop synchronizers. The bound keeps every crossing bit within
# one core cycle of the others; hold between unrelated clocks is meaningless.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and held read data return to the register port clock the
# same way, under the same bound.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
