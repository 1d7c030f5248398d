# ----------------------------------------------------------------------------
# settings.tcl  Plane partition flow settings and timing views
# ----------------------------------------------------------------------------

set design      idwt_plane
set build_dir   [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/partition"}]
set netlist     build/synth/idwt_plane/idwt_plane.v
set sdc_file    constraints/idwt_plane.flow.sdc
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads     8

# ============================================================================
# Floorplan
# ============================================================================

# Starting utilization is cell and macro area over core area, from the
# synthesized netlist with scan flops.
set target_utilization  0.56

# The core outline is frozen with the RTL (commit d5efe12), so a later RTL
# change moves the utilization and never the outline.
set frozen_core         {1668.96 1360.80}
set die_margin          3.36
set site                CoreSite

# SRAM stacks: level 1 at the west, levels 2 and 3 at the east
# A channel grows beyond its 140 um minimum when its levels' cells need more
# room at the channel density.
set stack_gap           100.0
set level1_channel      140.0
set channel_density     0.65
set macro_halo          10.0
set minimum_south_band  300.0

set macro_north_west    u_l1_h
set macro_south_west    u_l1_e
set macro_north_east    u_l2
set macro_south_east    u_l3

# Each level lies in its own channel with its band FIFOs: level 1 (bands 7
# to 9 and its low band, 11) in the west, levels 2 and 3 (bands 0 to 6 and
# the level-2 low band, 10) in the east.
set west_channel_units {
    u_level1_* g_band[7].* g_band[8].* g_band[9].* g_band[11].*
}
set east_channel_units {
    u_level2_* u_level3_* g_band[0].* g_band[1].* g_band[2].* g_band[3].*
    g_band[4].* g_band[5].* g_band[6].* g_band[10].*
}

# ============================================================================
# Pins
# ============================================================================

# Every port sits on the south edge, over the gap between the stacks, in
# this order from west to east. The clock sits near the middle.
set pin_order {
    lnk_valid lnk_ready lnk_dec* lnk_frame* lnk_data* lnk_credit*
    clk rst_n
    cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata*
    pix_valid pix_ready pix_data* pix_sof
    scan_en scan_mode scan_in* scan_out*
}
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# ============================================================================
# Power grid
# ============================================================================

# The Metal5 strap pitch lets a strap of each net cross the 38.8 um band of
# periphery supply pins along every SRAM's pin edge.
set rail_width          0.44
set strap_layer         Metal5
set strap_width         1.8
set strap_pitch         36.0
set supply_pin_layer    TopMetal1
set supply_pin_width    4.0
set supply_pin_pitch    75.6

# ============================================================================
# Placement and routing
# ============================================================================

# Signals route on Metal2 to Metal5; Metal1 holds the rails and the cells'
# pins.
set place_density       0.55
set scan_chain_count    2
set scan_strip_height   40.0
set signal_layers       {Metal2 Metal5}
set layer_adjustments   {Metal2 0.25 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Room for the late change. Every dequantizer cell keeps a free site on
# each side through every legalization, about 6,000 um2 beside each of the
# three dequantizers, against about 4,000 um2 of cells that the change adds
# to each (synthesized alone) and their repair.
set eco_room_units      {g_decoder[*].u_dequant.*}
set eco_room_sites      1

# ============================================================================
# Timing views
# ============================================================================

set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

source [file join [file dirname [info script]] .. common routing.tcl]

set_thread_count $threads

# The kit's SRAM views give the read data's capacitance limit in farads
# (6.4e-14) where their unit is the picofarad, and the resizer stops on a
# limit of zero. The flow reads run-time copies with the limit in picofarads.
file mkdir $build_dir/views
proc sram_view {macro corner} {
    global platform build_dir
    set copy $build_dir/views/${macro}_$corner.lib
    set source [open $platform/lib/${macro}_$corner.lib]
    set text [read $source]
    close $source
    regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
    read_liberty -corner slow [sram_view $macro slow_1p08V_125C]
    read_liberty -corner fast [sram_view $macro fast_1p32V_m55C]
}

# ============================================================================
# Queries
# ============================================================================

# An SRAM by the name of its wrapper instance
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name*u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "SRAM $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Cells that the tools added inside a channel, in its halos or on the edges
# of its SRAMs (tie cells for their pins) join that channel's group, so that
# legalization may keep them there
proc join_channels {} {
    global macro_halo
    set block [ord::get_db_block]
    set reach [expr {round(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
                    $group addInst $inst
                }
            }
        }
    }
}

# A stage's database, constraints and wire estimates
proc load_stage {database {clock_tree_built 0}} {
    global build_dir sdc_file platform dont_use_cells signal_layers
    read_db $build_dir/$database
    set ::clock_tree_built $clock_tree_built
    read_sdc $sdc_file
    source $platform/setRC.tcl
    scale_estimates
    set_dont_use $dont_use_cells
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# Padding that keeps the late change's room beside the dequantizers. It
# lives only in the session, so every stage that legalizes sets it again.
proc keep_eco_room {} {
    global eco_room_units eco_room_sites
    set cells [unit_cells $eco_room_units]
    if {![llength $cells]} {
        error "eco room: no cell matches $eco_room_units"
    }
    foreach inst $cells {
        dpl::set_padding_inst $inst $eco_room_sites $eco_room_sites
    }
    puts "eco room: [llength $cells] dequantizer cells padded by $eco_room_sites site on each side"
}

# Cells of the units whose instance paths match the patterns, where a
# bracket stands for itself
proc unit_cells {patterns} {
    set found {}
    set patterns [lmap pattern $patterns { string map {[ \\[ ] \\]} $pattern }]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
