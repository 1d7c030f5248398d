# ----------------------------------------------------------------------------
# global_place.tcl  Plane partition global placement and scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn.odb

# ============================================================================
# Placement
# ============================================================================

# Buffers that timing-driven placement would keep join no channel, and the
# placer puts them outside the channels, away from the cells they serve. It
# therefore keeps none; repair after placement buffers the nets where they lie.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# ============================================================================
# Scan chains
# ============================================================================

# Chains are stitched by location. The scan flops are split into chains by
# x, and each chain climbs its western half in strips and comes back down its
# eastern half, so it starts and ends near the pins on the south edge.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip  [expr {round($scan_strip_height * $micron)}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $scan_chain_count))}]

# Flops of one column half in strip order, alternating direction per strip
proc strip_order {flops strip climbing} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        set row [expr {$y / $strip}]
        if {!$climbing} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along {*}$flop]
    }
    return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $flop 4 }]
}

# Tie cells and buffers that held the scan output low before stitching
proc remove_tie {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            odb::dbInst_destroy $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            set input_net [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_tie $input_net
        } else {
            error "scan: [$net getName] is driven by $master, not by a tie cell"
        }
    }
    odb::dbNet_destroy $net
}

set report [open $build_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
        [strip_order [lrange $members 0 [expr {$half - 1}]] $strip 1] \
        [strip_order [lrange $members $half end] $strip 0]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    remove_tie $tied
    $output connect $previous

    puts $report [format "chain %d  %5d flops  first %s  last %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Supplies of the buffers that placement added
global_connect

write_db $build_dir/4_global_place.odb
