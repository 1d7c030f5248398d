# ----------------------------------------------------------------------------
# largs_idwt.shift.sdc  Top constraints, scan shift mode
# ----------------------------------------------------------------------------

# Tester clocks
# The tester drives both clock pins in phase, so chains that pass from one
# domain into the other are timed as ordinary paths.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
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

# Shift holds scan mode, so the reset pins drive every reset past the
# synchronizers and no shifted bit can reach a reset pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan enable, so every flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] largs_idwt.ports.sdc]

# Resets held by the tester
# The tester holds both reset pins high from before the first shift edge to
# after the last, as the interface's scan protocol states, since with scan
# mode at 1 a low pin would clear every chain register. They are constants
# here, so no recovery or removal check applies in shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
