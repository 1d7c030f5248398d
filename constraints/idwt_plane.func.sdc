# ----------------------------------------------------------------------------
# idwt_plane.func.sdc  Plane partition constraints, functional mode
# ----------------------------------------------------------------------------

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
# the top's 0.40 ns. OpenSTA's slew checks leave this limit out at clock
# pins, so the project's clock report measures it at each corner and mode.
set_max_transition -clock_path 0.40 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan held off in functional mode: the reset register drives every reset
# and each scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their enables only when scan enable is low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] idwt_plane.ports.sdc]
