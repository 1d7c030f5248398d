# ----------------------------------------------------------------------------
# settings.tcl  Top-level physical flow settings
# ----------------------------------------------------------------------------

# Inputs from make
set netlist         $::env(TOP_NETLIST)
set constraints     $::env(TOP_SDC)
set partition_lef   $::env(PARTITION_LEF)
set build_dir       $::env(TOP_BUILD)
set report_dir      $build_dir/reports
file mkdir $report_dir
set_thread_count    $::env(THREADS)

# Kit views
set kit             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef        $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef        $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef        $kit/sg13g2_sram/lef/$sram_master.lef
set partition_master idwt_plane

# Corners: slow for setup, fast for hold
# The cells' timing comes from the flow platform's Liberty, which sign-off
# reads. The kit's own copy is a later revision whose cells read about 2%
# slower at the slow corner, which put flat timing 0.2 ns below the
# partition's own run on the same path (run record "Flow and sign-off
# correlation").
set platform_lib    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners         {slow fast}
set cell_lib(slow)  $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)  $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow)  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
set sram_lib(fast)  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
set partition_lib(slow) $::env(PARTITION_LIB_SLOW)
set partition_lib(fast) $::env(PARTITION_LIB_FAST)

# Floorplan
set site_name       CoreSite
set channel_width   40.0
# The plan's 270 um strip overflowed at global route by 6,912 with the
# top's 16,300 cells (the estimate was 11,000); 340 um routes clean.
set strip_height    340.0
set band_height     60.0
# The register port and scan pins, the register region and their port
# buffers keep this far from either side of the channel's foot, which the
# clock and reset pins and every net that climbs the channel need.
set channel_foot_clearance 150.0
set die_margin      3.36
set macro_keepout   5.0
set macro_orient(upper) R0
set macro_orient(lower) MX
set sram_orient     R0

# Placement
set placement_density 0.70
set region_density    0.60

# Scan: eight top chains, each through one of a partition's two chains
set scan_chain_count   8
set partition_chains   2
set scan_strip_height  40.0

# Instances found by query
set sram_pattern(west)   {*u_sbuf0*}
set sram_pattern(east)   {*u_sbuf1*}

# Register units, by register name
# The register port and its resets keep to the south band, so only the
# port's held request and its response (about 85 nets), scan, the resets
# and the clock trunks climb the lower channel. With the register map in
# the band too, its pipelines to the strip and the configuration buses put
# about 280 nets on the channel's 170 vertical tracks, and global routing
# overflowed by 8,300.
set register_units {u_reg_port.* u_port_reset.* u_port_core_reset.*}
# The register block's core read path (its read data register, the read
# multiplexer behind it and the frame counter it reads) keeps to the band
# east of the channel's foot, beside the registers that it reads.
set read_units {u_reg_block.core_read_data* u_reg_block.frames_output*}

# Cells that repair never adds
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Physical-only cells: plain fill, since the kit's decap cells break the
# Metal1 spacing rule beside routed wires, and the antenna diode
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell      sg13g2_antennanp

# Routing
set signal_layers   Metal2-TopMetal1
set clock_layers    Metal2-TopMetal1
set supply_layer    TopMetal2

source [file join [file dirname [info script]] .. common routing.tcl]

# Views
proc read_physical_views {} {
    global tech_lef cell_lef sram_lef partition_lef
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_lef $partition_lef
}

proc read_timing_views {} {
    global corners cell_lib sram_lib partition_lib
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $sram_lib($corner)
        read_liberty -corner $corner $partition_lib($corner)
    }
}

# Checkpoints
proc load_stage {name} {
    global build_dir constraints signal_layers clock_layers dont_use_cells
    read_timing_views
    read_db $build_dir/$name.odb
    read_sdc $constraints
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Setup at the slow corner, hold at both
proc report_slack {} {
    puts [format "setup slow  WNS %7.3f ns  TNS %9.3f ns" \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        puts [format "hold  %-4s  WNS %7.3f ns  TNS %9.3f ns" $corner \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Wire parasitics from the flow platform's layer values, with sign-off's
# capacitance scaling per corner, as in the partition. The technology LEF's
# values (about 0.09 fF/um) read route repair's first extraction 2.8 ns short
# on the strip's long nets (run 27), which extract at 0.16 to 0.20 fF/um.
proc set_wire_parasitics {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    scale_estimates
}

# Landmarks of the placed floorplan, in microns
# The partitions are found by master and name; the channel, strip and band
# follow from where they stand.
proc find_partitions {} {
    global partition_master
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master
            && [regexp {(?:^|[./])u_plane([0-3])$} [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != 4} {
        error "found [dict size $found] of the 4 partitions"
    }
    return $found
}

proc floorplan_landmarks {} {
    set planes [find_partitions]
    set upper_west [[dict get $planes 0] getBBox]
    set upper_east [[dict get $planes 1] getBBox]
    set lower_west [[dict get $planes 2] getBBox]
    set core       [[ord::get_db_block] getCoreArea]
    dict create \
        channel_west [to_microns [$upper_west xMax]] \
        channel_east [to_microns [$upper_east xMin]] \
        strip_south  [to_microns [$lower_west yMax]] \
        strip_north  [to_microns [$upper_west yMin]] \
        band_south   [to_microns [$core yMin]] \
        band_north   [to_microns [$lower_west yMin]] \
        core_west    [to_microns [$core xMin]] \
        core_east    [to_microns [$core xMax]]
}

# Legalization
# A cell that the tools left over a partition may lie far from the nearest
# free row, so the search reaches half a partition each way.
proc legalize {} {
    global partition_master
    set partition [[ord::get_db] findMaster $partition_master]
    detailed_placement -max_displacement [list [expr {round([to_microns [$partition getWidth]] / 2.0)}] \
        [expr {round([to_microns [$partition getHeight]] / 2.0)}]]
}

# Cells that the tools added inside a band region (the register port's and
# the read path's) join its group, so that legalization keeps them there
proc join_register_region {} {
    set block   [ord::get_db_block]
    set regions [$block getRegions]
    if {![llength $regions]} {
        error "no band region in the database"
    }
    set joined 0
    foreach region $regions {
        set group [lindex [$region getGroups] 0]
        set fence [lindex [$region getBoundaries] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "band regions: $joined cells joined"
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "the clock of [$inst getName] has no source"
        }
        set source [$driver getInst]
        set input [expr {[string match sg13g2_slgcp* [[$source getMaster] getName]] ? "CLK" : "A"}]
        set net [[$source findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Lengths in database units
proc to_dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}
