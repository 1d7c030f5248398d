# ----------------------------------------------------------------------------
# frozen_changes.tcl  Frozen cells that the ECO moved, sized or removed
# ----------------------------------------------------------------------------

# Writes one name a line for the ECO sign-off's [frozen] except list: every
# frozen cell, fill aside, that the ECO database lacks or holds elsewhere.
# Antenna diodes are left out too, since sign-off's frozen check counts no
# change of theirs: run 36 listed three (ANTENNA_21, 22 and 24) that it did not
# count as changed, and the check failed on except names that matched none.
set frozen_dir [expr {[info exists ::env(ECO_FROZEN)] ? $::env(ECO_FROZEN) : "build/partition"}]
set eco_dir    [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/eco/partition"}]

proc places {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set places {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set frozen [places $frozen_dir/final.odb]
set eco    [places $eco_dir/final.odb]
set changes {}
dict for {name place} $frozen {
    if {![dict exists $eco $name] || [dict get $eco $name] ne $place} {
        lappend changes $name
    }
}
set report [open $eco_dir/frozen_changes.txt w]
foreach name [lsort $changes] {
    puts $report $name
}
close $report
puts "frozen changes: [llength $changes] of [dict size $frozen] frozen cells"
