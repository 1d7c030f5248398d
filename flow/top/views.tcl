# ----------------------------------------------------------------------------
# views.tcl  Top timing views and abstract, mode constraints
# ----------------------------------------------------------------------------

set build_dir     $::env(VIEW_BUILD)
set partition_dir $::env(VIEW_PARTITION)
set output_dir    $::env(VIEW_OUTPUT)
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set constraints   [file normalize [file join [file dirname [info script]] ../../constraints]]
set_thread_count 1

set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ)  typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# SPEF by corner, the slow and fast copies scaled as sign-off scales them
set spef(slow) final_slow.spef
set spef(typ)  final.spef
set spef(fast) final_fast.spef

# One session writes either the top's Liberty at one corner or one mode's
# constraints. The constraints session serves the partition's database too.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
} elseif {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set corners {slow fast}
} else {
    error "views: set VIEW_CORNER or VIEW_MODE"
}
foreach corner $corners {
    if {![info exists spef($corner)]} {
        error "views: unknown corner $corner"
    }
}

# ============================================================================
# Design and corners
# ============================================================================

read_db $build_dir/final.odb
set design [[ord::get_db_block] getName]
define_corners {*}$corners

# Macro masters, found in the database: the kit's SRAMs, and at the top the
# partition, whose Liberty comes from its own views
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [lsearch $macro_masters $master] < 0} {
        lappend macro_masters $master
    }
}

# The cells' timing comes from the flow platform's Liberty, which synthesis,
# both flows, the partition's views and sign-off read. The kit's own copy is a
# later revision whose cells are 2 to 4% slower at the slow corner.
foreach corner $corners {
    read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $macro_masters {
        if {[string match RM_IHPSG13_* $master]} {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
        } else {
            read_liberty -corner $corner $partition_dir/${master}_$corner.lib
        }
    }
}

foreach corner $corners {
    read_spef -corner $corner $build_dir/$spef($corner)
}

file mkdir $output_dir

# ============================================================================
# Mode constraints
# ============================================================================

# The mode's own constraints, with the port budgets counted from the
# register nearest the mean clock arrival at both corners. The written file
# names that register's clock pin, so it no longer needs the sign-off
# procedures that chose it.
if {[info exists mode]} {
    set ::clock_tree_built 1
    read_sdc $constraints/$design.$mode.sdc
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "port budget reference of [string map {, {: }} $key]"
    }
    write_sdc -no_timestamp $output_dir/${design}_$mode.sdc
    exit
}

# ============================================================================
# Timing view constraints
# ============================================================================

if {$design ne "largs_idwt"} {
    error "views: the timing view session is for the top, not $design"
}

# Both clocks, propagated through the built trees, so that the clock arcs
# carry the top's insertion delay. write_timing_model sets port delays,
# loads and derates aside, but it counts a clock port's driving cell into
# every arc, so the mode constraints, which set one, are not read here.
create_clock -name clk     -period 8.417 [get_ports clk]
create_clock -name reg_clk -period 20.0  [get_ports reg_clk]
set_propagated_clock [all_clocks]
report_clock_latency

# Functional mode, in which the reset pins reach the registers only through
# their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Views
# ============================================================================

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $output_dir/${design}_$corner.lib

# The abstract is the same at every corner and comes with the slow view.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
}
