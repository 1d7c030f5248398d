# ----------------------------------------------------------------------------
# views.tcl  Plane partition abstract and timing views
# ----------------------------------------------------------------------------

# One session writes one corner's view. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
set corner    $::env(VIEW_CORNER)
set build_dir build/partition
set design    idwt_plane
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 2

switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    typ {
        set cell_corner typ_1p20V_25C
        set sram_corner typ_1p20V_25C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        error "views: unknown corner $corner"
    }
}

# ============================================================================
# Design and corner
# ============================================================================

read_db $build_dir/final.odb
# The cells' timing comes from the flow platform's Liberty, as in the flow
# and in sign-off.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

# SRAM masters, found in the database
# The kit's own SRAM views give the read data's capacitance limit in
# picofarads already; the model carries no limit in any case.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
if {![llength $sram_masters]} {
    error "views: no SRAM in $build_dir/final.odb"
}
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Extracted parasitics of the final stage, scaled for the corner as
# sign-off scales them (typical unscaled)
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
read_spef $build_dir/$spef

# ============================================================================
# Constraints
# ============================================================================

# The views take the core clock alone, propagated through the built tree, so
# that the clock arcs carry the partition's insertion delay. write_timing_model
# sets port delays, loads and derates aside, but it would count an input's
# driving cell into every arc, so the implementation constraints are not read
# here.
create_clock -name clk -period 8.417 [get_ports clk]
set_propagated_clock [all_clocks]
report_clock_latency

# The views time the functional mode. With scan mode free, rst_n took a
# setup time of 5.26 ns at the slow corner from its test path, where it
# drives every register's reset through the scan mode multiplexers; that
# path has the 40 ns shift cycle and is timed by the partition's own
# shift-mode sign-off.
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $build_dir/${design}_$corner.lib

# The abstract is the same at every corner and comes with the slow view.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
