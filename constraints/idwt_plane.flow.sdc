# ----------------------------------------------------------------------------
# idwt_plane.flow.sdc  Plane partition constraints for implementation
# ----------------------------------------------------------------------------

# Implementation times both modes at once: the functional clock, with scan
# enable and scan mode left free, so that placement and repair buffer them
# and see the shift and reset paths. Sign-off holds them per mode.

# Core clock
create_clock -name clk -period 8.417 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock tree slew
# The cells' own limit (2.5 ns at the slow corner) would let a clock edge
# degrade unseen, so every pin of the tree, clock gates included, is held to
# the top's 0.40 ns.
set_max_transition -clock_path 0.40 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source [file join [file dirname [info script]] idwt_plane.ports.sdc]

# Test controls
# Scan enable and scan mode switch only in test, where the tester clocks the
# partition at 40 ns, and rst_n reaches every reset only through the scan
# mode multiplexer, in test; in functional mode it feeds the reset register
# beside its pin alone. Sign-off times all three per mode. Here they get four
# core cycles, within one shift cycle, so that their buffer trees are built
# without bending the functional paths.
set test_paths [get_ports {scan_en scan_mode rst_n}]
set_multicycle_path 4 -setup -from $test_paths
set_multicycle_path 3 -hold  -from $test_paths
