# ----------------------------------------------------------------------------
# cones.tcl  Register fan-in cones of two synthesized netlists
# ----------------------------------------------------------------------------

# A netlist as Yosys writes it after synthesis: flat, one bit a pin, no
# assignments. The result holds each cell's master and pins, each net's
# driver and loads, and the design's input ports.
proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {\n\s*assign\s} $text]} {
        error "netlist $path has assignments, which the cone comparison does not read"
    }

    set cells  {}
    set inputs {}
    foreach {- high low name} [regexp -all -inline {\n  input (?:\[(\d+):(\d+)\] )?(\S+);} $text] {
        if {$high eq ""} {
            lappend inputs $name
            continue
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend inputs "$name\[$bit\]"
        }
    }

    foreach {- master name body} [regexp -all -inline \
            {\n  (\w+) (\\\S+|\w+)\s*\(((?:\s*\.\w+\((?:\{[^{}]*\}|[^(){}]*)\),?)*)\s*\);} $text] {
        set name [string trimleft $name \\]
        set pins {}
        foreach {- pin connection} [regexp -all -inline {\.(\w+)\((\{[^{}]*\}|[^(){}]*)\)} $body] {
            # A bus pin takes a concatenation, most significant bit first
            if {[string index $connection 0] eq "\{"} {
                set bits [lreverse [split [string trim $connection "{} "] ,]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    dict set pins "$pin\[$bit\]" [string trimleft [string trim [lindex $bits $bit]] \\]
                }
                continue
            }
            set net [string trimleft [string trim $connection] \\]
            if {$net ne ""} {
                dict set pins $pin $net
            }
        }
        dict set cells $name [list $master $pins]
    }
    if {![dict size $cells]} {
        error "netlist $path: no cell read"
    }
    return [dict create cells $cells inputs $inputs]
}

# Drivers and loads of every net, with pin directions from the database's
# masters
proc connect_netlist {netlist} {
    set db [ord::get_db]
    set drivers {}
    set loads {}
    dict for {name cell} [dict get $netlist cells] {
        lassign $cell master pins
        set lib_master [$db findMaster $master]
        if {$lib_master eq "NULL"} {
            error "netlist: no master $master for $name"
        }
        dict for {pin net} $pins {
            set mterm [$lib_master findMTerm $pin]
            if {$mterm eq "NULL"} {
                error "netlist: $master has no pin $pin ($name)"
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[dict exists $drivers $net]} {
                    error "netlist: net $net has two drivers"
                }
                dict set drivers $net [list $name $pin]
            } else {
                dict lappend loads $net [list $name $pin]
            }
        }
    }
    dict set netlist drivers $drivers
    dict set netlist loads $loads
    return $netlist
}

proc is_register {master} {
    string match sg13g2_sdf* $master
}

proc is_buffer {master} {
    string match sg13g2_buf_* $master
}

proc is_tie {master} {
    string match sg13g2_tie* $master
}

# Logic functions of the library's cells as Tcl expressions over the
# array pins, from the Liberty file
proc cell_functions {liberty masters} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set functions {}
    foreach master $masters {
        set start [string first "cell ($master)" $text]
        if {$start < 0} {
            set start [string first "cell (\"$master\")" $text]
        }
        if {$start < 0} {
            error "cones: no cell $master in $liberty"
        }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        if {$end < 0} {
            set end end
        }
        set body [string range $text $start $end]
        set outputs {}
        foreach block [lrange [split [string map [list "\n    pin (" \x01] $body] \x01] 1 end] {
            regexp {^"?(\w+)} $block -> pin
            if {[regexp {direction : "output"} $block] && [regexp {function : "([^"]*)"} $block -> function]} {
                regsub -all {([A-Za-z_]\w*)} $function {$pins(\1)} function
                set function [string map {! ~ * & + |} $function]
                dict set outputs $pin $function
            }
        }
        dict set functions $master $outputs
    }
    return $functions
}

# Value of a net under random stimulus: one bit a pattern, the same
# patterns in both netlists. Registers, macro outputs and ports are inputs
# by name, so a value is the function of a net in terms of them, whatever
# gates make it.
proc net_value {netlist_name net} {
    upvar #0 $netlist_name netlist
    set memo ::cone_value($netlist_name,$net)
    if {[info exists $memo]} {
        return [set $memo]
    }
    if {![dict exists $netlist drivers $net]} {
        set value [stimulus "port $net"]
    } else {
        lassign [dict get $netlist drivers $net] cell pin
        lassign [dict get $netlist cells $cell] master connections
        if {[is_register $master] || [string match RM_* $master] || [string match *lgcp* $master]} {
            set value [stimulus "leaf $cell $pin"]
        } elseif {$master eq "sg13g2_tiehi"} {
            set value $::cone_mask
        } elseif {$master eq "sg13g2_tielo"} {
            set value 0
        } else {
            set function [dict get $::cone_functions $master $pin]
            foreach input [regexp -all -inline {\(\w+\)} $function] {
                set input [string trim $input ()]
                set pins($input) [net_value $netlist_name [dict get $connections $input]]
            }
            set value [expr {[expr $function] & $::cone_mask}]
        }
    }
    set $memo $value
    return $value
}

set ::cone_mask [expr {(1 << 512) - 1}]
expr {srand(1)}

# Patterns of a leaf: uniform bits, then sparse and dense ones, so that a
# change seen only when a word is zero or all ones shows too
proc stimulus {leaf} {
    if {![info exists ::cone_leaf($leaf)]} {
        set value 0
        foreach chance {0.5 0.5 0.5 0.5 0.0625 0.0625 0.9375 0.9375} {
            for {set bit 0} {$bit < 64} {incr bit} {
                set value [expr {($value << 1) | (rand() < $chance)}]
            }
        }
        set ::cone_leaf($leaf) $value
    }
    return $::cone_leaf($leaf)
}
