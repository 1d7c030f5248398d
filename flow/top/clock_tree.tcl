# ----------------------------------------------------------------------------
# clock_tree.tcl  Top clock trunk, trees, partition and SRAM taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closure.tcl]

load_stage 6_detail_place
set_wire_parasitics
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set landmarks [floorplan_landmarks]
dict with landmarks {}

# ============================================================================
# Partition insertion delay
# ============================================================================

# The partition's timing views carry the latency from its clock pin to its
# registers as clock tree path arcs. The latest register's latency is how far
# each partition's clock pin runs ahead of the top's registers, so that no
# partition register is clocked after the top registers that feed it.
proc view_insertion {file} {
    set source [open $file]
    set text [read $source]
    close $source
    set pin   [string first {pin("clk")} $text]
    set next  [string first {pin(} $text [expr {$pin + 1}]]
    set arc   [string first max_clock_tree_path $text $pin]
    set value [string first {values("} $text $arc]
    if {$pin < 0 || $arc < 0 || $value < 0 || ($next >= 0 && $arc > $next)} {
        error "clock tree: $file has no clock tree path arc on clk"
    }
    set start [expr {$value + [string length {values("}]}]
    set end   [string first {"} $text $start]
    return [string range $text $start [expr {$end - 1}]]
}

foreach corner {slow fast} {
    set insertion($corner) [view_insertion $partition_lib($corner)]
    puts [format "partition insertion delay  %-4s %.3f ns" $corner $insertion($corner)]
}

# ============================================================================
# Sinks held off the tree
# ============================================================================

# The partitions, the substream buffers and every clock gate leave the clock
# net while the register trees are built, and join it afterwards on taps of
# their own.

# The tree builder takes a gate's clock pin for a macro's, and hangs all such
# pins of a net on a sparse tree of its own from the net's root. In run 24
# that tree held the four gates and the band's root, and a branch buffer in
# the lower channel, 450 um below the strip, drove the two east gates over
# 1.3 to 1.5 mm of wire (0.16 pF, 0.456 ns of slew at the slow corner,
# extracted). The builder then moved those gates 330 um farther east, to the
# middle of their registers.
set partitions [find_partitions]
set sram_insts {}
set clock_gates {}
set bank_gates [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $sram_master} {
        lappend sram_insts $inst
    } elseif {![string match sg13g2_slgcp* $master]} {
        continue
    } elseif {[regexp {^u_link_sender\d\.u_clock_gate\.} $name]} {
        lappend clock_gates $inst
    } elseif {[regexp {^u_quad_merger\.plane_queue\\?\[(\d+)\\?\]\.g_place\\?\[\d+\\?\]\.u_gate\.} $name -> plane]} {
        dict lappend bank_gates u_quad_merger_plane$plane $inst
    } elseif {[regexp {^u_stream_parser\.g_queue_place\\?\[\d+\\?\]\.u_gate\.} $name]} {
        dict lappend bank_gates u_stream_parser $inst
    } else {
        error "clock tree: clock gate $name belongs to no known unit"
    }
}
if {[llength $sram_insts] != 2} {
    error "clock tree: [llength $sram_insts] substream buffers found"
}

# Every partition has its link sender and its merger queue, and the parser
# has its queue.
set sender_planes [lmap gate $clock_gates { regexp {^u_link_sender(\d)} [$gate getName] -> plane; set plane }]
set banks [list u_stream_parser]
dict for {plane inst} $partitions {
    if {$plane ni $sender_planes} {
        error "clock tree: no link sender clock gate of [$inst getName] found"
    }
    lappend banks u_quad_merger_plane$plane
}
foreach bank [lsort -unique [concat $banks [dict keys $bank_gates]]] {
    if {![dict exists $bank_gates $bank]} {
        error "clock tree: no clock gates of $bank found"
    }
    if {$bank ni $banks} {
        error "clock tree: clock gates of $bank have no partition"
    }
}
puts "clock tree: [llength $clock_gates] link sender clock gates, bank clock gates\
    [join [lmap bank $banks { format "%s %d" $bank [llength [dict get $bank_gates $bank]] }] {, }]"

proc clock_pin {inst} {
    switch -glob -- [[$inst getMaster] getName] {
        RM_IHPSG13_*  { set name A_CLK }
        sg13g2_slgcp* { set name CLK }
        default       { set name clk }
    }
    $inst findITerm $name
}

foreach inst [concat [dict values $partitions] $sram_insts $clock_gates {*}[dict values $bank_gates]] {
    set pin [clock_pin $inst]
    if {[[$pin getNet] getName] ne "clk"} {
        error "clock tree: [$inst getName] is clocked by [[$pin getNet] getName], not clk"
    }
    $pin disconnect
}

# ============================================================================
# Trunk
# ============================================================================

# The trunk climbs the channel from the clock pin to a hub in the strip,
# midway between the lower partitions and the substream buffers, where the
# partitions' branches and the register tree part. Its first buffer stands
# at the pin and takes the pin's wire from the port's driver.
set trunk_buffer sg13g2_buf_8
set trunk_stage  300.0

proc pin_center {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_south inf
foreach inst $sram_insts {
    set sram_south [expr {min($sram_south, [to_microns [[$inst getBBox] yMin]])}]
}
lassign [pin_center clk] port_x port_y
set hub_x $port_x
set hub_y [expr {($strip_south + $sram_south) / 2.0}]
set trunk_stages [expr {int(ceil(($hub_y - $port_y) / $trunk_stage))}]

# A buffer between a net's driver and all of its loads. The loads keep
# their net, now driven by the buffer, except behind a port, where the port
# keeps its net and the loads move to the new one.
proc add_buffer {master net x y name} {
    set inst [insert_buffer -buffer_cell $master -net $net -location [list $x $y] \
        -buffer_name ${name}_driver -net_name $name]
    [ord::get_db_block] findInst [get_full_name $inst]
}

proc output_net {inst} {
    [$inst findITerm X] getNet
}

set root_driver  sg13g2_buf_16
set loads_net [output_net [add_buffer $trunk_buffer clk $hub_x [expr {$port_y + 5.0}] clock_trunk]]

# The south band's registers get a tree of their own from the foot of the
# trunk, so that no branch of the strip's tree climbs the channel. Registers
# that placement put in the lower channel join the tree nearer to them: on
# the strip's tree, three crossing registers 1.1 mm down the channel had a
# clock pin slew of 194 ps at the typical corner (run 13), over its 150 ps.
set band_reach [to_dbu [expr {($band_north + $strip_south) / 2.0}]]
set band_pins {}
set band_registers {}
foreach iterm [$loads_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 <= $band_reach} {
        lappend band_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend band_registers [$inst getName]
    }
}
set band_root [insert_buffer -buffer_cell $root_driver -net [$loads_net getName] -load_pins $band_pins \
    -location [list $hub_x [expr {$port_y + 10.0}]] -buffer_name clock_band_driver -net_name clock_band]
set band_net [output_net [$block findInst [get_full_name $band_root]]]
puts "band registers: [llength $band_registers] on [$band_net getName]"

# The band's root is a buffer's input, which the tree builder would also hang
# on the sparse tree, so it leaves the net as well and is fed from the hub
# once the trees are built. The builder moves the root driver to the middle
# of its net's sinks, which is then in the strip. With the band's root on the
# net, in run 24, it went 610 um down the lower channel.
set band_input [[$block findInst [get_full_name $band_root]] findITerm A]
$band_input disconnect

for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set y [expr {$port_y + ($hub_y - $port_y) * $stage / $trunk_stages}]
    add_buffer $trunk_buffer [$loads_net getName] $hub_x $y clock_trunk
}

# The register tree hangs from its own root driver at the hub. The tree
# builder leaves alone a net that one of its own buffers drives, so the
# root drivers are of a larger size than it uses.
set root         [add_buffer $root_driver [$loads_net getName] $hub_x $hub_y clock_hub]
set hub_net      [[[$root findITerm A] getNet] getName]
set register_net [output_net $root]

# The register port clock gets its own root driver at its pin.
lassign [pin_center reg_clk] reg_port_x reg_port_y
set reg_register_net [output_net [add_buffer $root_driver reg_clk $reg_port_x [expr {$reg_port_y + 5.0}] reg_clock]]

# ============================================================================
# Bank trees
# ============================================================================

# The gates of each queue hang on a tree of their own from a root driver in
# their middle, and that root is tapped on the register tree as a link
# sender's gate is. Tapped one by one, the merger's 128 gates would crowd
# onto the few nodes at their target latency, far over the fanout limit.
# Left on the register net in a trial, they went onto the sparse tree
# described above: the parser's gate clock pins read 0.293 ns of slew, its
# words arrived 0.52 to 0.56 ns after the registers that write and read
# them, and the core clock's skew grew to 0.91 ns at the slow corner.
set bank_roots [dict create]
foreach bank $banks {
    set gates [dict get $bank_gates $bank]
    set sum_x 0.0
    set sum_y 0.0
    foreach gate $gates {
        lassign [$gate getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_driver] ${bank}_clock_root]
    $root setLocation [expr {round($sum_x / [llength $gates])}] [expr {round($sum_y / [llength $gates])}]
    $root setPlacementStatus PLACED
    set bank_clock [odb::dbNet_create $block ${bank}_bank_clock]
    $bank_clock setSigType CLOCK
    [$root findITerm X] connect $bank_clock
    foreach gate $gates {
        [$gate findITerm CLK] connect $bank_clock
    }
    dict set bank_roots $bank $root
}

# ============================================================================
# Register trees
# ============================================================================

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. Each clock gate's output gets a tree of its own. The net
# names go to the tree builder as one plain string, since it splits them at
# spaces and would keep the braces that a list puts round a name with
# escaped brackets.
set cluster_size      8
set cluster_diameter  60
set buffer_distance   300
set clock_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

set tree_nets [list [$register_net getName] [$band_net getName] [$reg_register_net getName]]
dict for {bank root} $bank_roots {
    lappend tree_nets [[[$root findITerm X] getNet] getName]
}
foreach inst [concat $clock_gates {*}[dict values $bank_gates]] {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}

clock_tree_synthesis \
    -clk_nets [join $tree_nets] \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -buf_list $clock_buffers \
    -root_buf $trunk_buffer \
    -dont_use_dummy_load \
    -repair_clock_nets

# The tree builder's wide spacing rule would follow the port's net to its
# pin, which stands one track from its neighbours.
foreach port {clk reg_clk} {
    [$block findNet $port] setNonDefaultRule NULL
}

# Band feed
# The band's root stands at the foot of the channel and is fed from the
# register net at the hub. Unbuffered, that one net ran down the channel at
# 0.64 pF and took 0.65 ns at the fast corner on extracted parasitics, so it
# gets a repeater every trunk stage up to the hub.
$band_input connect $register_net
set band_load    $band_input
set band_repeats 0
for {set y [expr {$port_y + 10.0 + $trunk_stage}]} {$y < $hub_y} {set y [expr {$y + $trunk_stage}]} {
    set feed [[$band_load getNet] getName]
    set repeater [insert_buffer -buffer_cell $trunk_buffer -net $feed \
        -load_pins [get_pins [[$band_load getInst] getName]/A] -location [list $hub_x $y] \
        -buffer_name clock_band_feed_driver -net_name clock_band_feed]
    set band_load [[$block findInst [get_full_name $repeater]] findITerm A]
    incr band_repeats
}
puts "band feed: $band_repeats repeaters"

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# ============================================================================
# Partition branches
# ============================================================================

# Each branch leaves the hub along the strip and turns to its partition's
# clock pin, with a buffer every branch stage. A path that would cross a
# macro takes its other corner.
set branch_buffer sg13g2_buf_8
set branch_stage  300.0

# A macro's outline less its keep-out, so that a path may end on its pins
set inset [to_dbu $macro_keepout]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
}

# Corner of the way from one point to another, north-south leg first or
# east-west leg first, whichever crosses no macro; empty when both do
proc branch_corner {x0 y0 x1 y1} {
    global macro_boxes
    foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
        set clear 1
        foreach box $macro_boxes {
            lassign $box left bottom right top
            foreach {xa ya xb yb} [list $x0 $y0 {*}$corner {*}$corner $x1 $y1] {
                if {max($xa, $xb) > $left && min($xa, $xb) < $right && max($ya, $yb) > $bottom && min($ya, $yb) < $top} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return $corner
        }
    }
    return {}
}

# Point at a fraction of the way along two legs
proc along {x0 y0 corner x1 y1 fraction} {
    lassign $corner xc yc
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set total [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
    set distance [expr {$fraction * $total}]
    if {$distance <= $first && $first > 0} {
        set part [expr {$distance / $first}]
        return [list [expr {round($x0 + $part * ($xc - $x0))}] [expr {round($y0 + $part * ($yc - $y0))}]]
    }
    set rest [expr {$total - $first}]
    set part [expr {$rest > 0 ? ($distance - $first) / $rest : 1.0}]
    list [expr {round($xc + $part * ($x1 - $xc))}] [expr {round($yc + $part * ($y1 - $yc))}]
}

# Chain of buffers from a tree node to a macro's clock pin, the first at the
# node. A buffer and its net never share a name, since a SPEF reader takes
# the net's nodes for the buffer's pins.
proc branch_chain {owner feed x y corner pin stages master} {
    set block [ord::get_db_block]
    lassign [$pin getAvgXY] found pin_x pin_y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [along $x $y $corner $pin_x $pin_y [expr {double($stage - 1) / $stages}]] buffer_x buffer_y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${owner}_clock_driver_$stage]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${owner}_clock_$stage]
        $feed setSigType CLOCK
        [$buffer findITerm X] connect $feed
    }
    $pin connect $feed
}

# Branch owners: the partitions by instance, the SRAMs by wrapper, the clock
# gates by link sender
proc owner_name {inst} {
    if {![regexp {(u_plane\d|u_sbuf\d|u_link_sender\d)} [$inst getName] -> owner]} {
        error "clock tree: no owner name in [$inst getName]"
    }
    return $owner
}

set hub_dbu_x [to_dbu $hub_x]
set hub_dbu_y [to_dbu $hub_y]
dict for {plane inst} $partitions {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set corner [branch_corner $hub_dbu_x $hub_dbu_y $pin_x $pin_y]
    if {![llength $corner]} {
        error "clock tree: no branch from the hub reaches [$inst getName]"
    }
    set length [to_microns [expr {abs($pin_x - $hub_dbu_x) + abs($pin_y - $hub_dbu_y)}]]
    set stages [expr {max(1, int(ceil($length / $branch_stage)))}]
    branch_chain [owner_name $inst] [$block findNet $hub_net] $hub_dbu_x $hub_dbu_y $corner $pin $stages $branch_buffer
}

# ============================================================================
# Long tree nets
# ============================================================================

# The tree builder can leave a node far from its loads, and no repair of the
# flow holds clock pins to the clock-path limit of the constraints. A tree
# net over that limit on the placement estimates gets a buffer at the middle
# of its loads and repeaters back to its driver, one every buffer distance,
# along a path that crosses no macro where there is one.
set tree_slew_limit 0.40
set long_nets 0
estimate_parasitics -placement
foreach net [get_nets -quiet clknet_*] {
    set driver ""
    set loads {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver]} {
            set driver $pin
        } elseif {[$pin is_load]} {
            lappend loads $pin
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver eq "" || $worst <= $tree_slew_limit} continue
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle_x [expr {round(double($sum_x) / [llength $loads])}]
    set middle_y [expr {round(double($sum_y) / [llength $loads])}]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
    set corner [branch_corner $driver_x $driver_y $middle_x $middle_y]
    if {![llength $corner]} {
        set corner [list $middle_x $driver_y]
    }
    set length [to_microns [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]]
    set stages [expr {max(1, int(ceil($length / $buffer_distance)))}]
    set net_name [get_full_name $net]
    set load_pins $loads
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        lassign [along $driver_x $driver_y $corner $middle_x $middle_y [expr {double($stage) / $stages}]] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $load_pins \
            -location [list [to_microns $x] [to_microns $y]] -buffer_name clock_long_driver -net_name clock_long]
        set load_pins [get_pins [get_full_name $buffer]/A]
    }
    puts [format "long tree net %s: %.3f ns at %d loads, %.0f um from its driver, %d buffers" \
        $net_name $worst [llength $loads] $length $stages]
    incr long_nets
}
estimate_parasitics -placement
puts "long tree nets: $long_nets"

# ============================================================================
# Latency balance
# ============================================================================

# The partitions' clock pins arrive together, the insertion delay ahead of
# the mean of the strip's registers. A delay buffer at the head of the
# register tree, or at the head of a branch, moves one side later; a few
# rounds bring both within three quarters of a buffer's delay, since a
# closer bound only trades one side against the other. The south band's
# registers follow the strip's mean, and so do the register port clock's,
# so that a scan chain that passes from one clock to the other in shift
# (both clocks in phase) meets hold without padding.
set delay_buffer  sg13g2_buf_4
set buffer_delay  0.12
set balance_rounds 8

proc delay_buffers {net count name x y} {
    global delay_buffer
    if {$count > 40} {
        error "clock tree: balance asks for $count delay buffers on $net"
    }
    for {set index 0} {$index < $count} {incr index} {
        add_buffer $delay_buffer $net $x $y ${name}_delay
    }
}

proc mean_arrival {registers {corner slow}} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [pin_latency $register/CLK $corner]}]
    }
    expr {$total / [llength $registers]}
}

# Mean of the core clock's registers with the south band's left out
proc strip_mean {} {
    global band_registers
    lassign [register_latency clk slow] earliest mean latest count
    set band_count [llength $band_registers]
    expr {($mean * $count - [mean_arrival $band_registers] * $band_count) / ($count - $band_count)}
}

proc partition_arrivals {} {
    global partitions
    set arrivals {}
    dict for {plane inst} $partitions {
        dict set arrivals $plane [pin_latency [$inst getName]/clk slow]
    }
    return $arrivals
}

set tolerance [expr {0.75 * $buffer_delay}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [partition_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set mean [strip_mean]
    set band_mean [mean_arrival $band_registers]
    set error [expr {$mean - $latest - $insertion(slow)}]
    set reg_mean [lindex [register_latency reg_clk slow] 1]
    puts [format "balance round %d  strip %.3f  band %.3f  register port clock %.3f  partitions %s  error %.3f" \
        $round $mean $band_mean $reg_mean [join [lmap value [dict values $arrivals] {format %.3f $value}]] $error]

    set changed 0
    if {$error < -$tolerance} {
        delay_buffers [$register_net getName] [expr {max(1, round(-$error / $buffer_delay))}] clock_registers \
            $hub_x $hub_y
        set changed 1
    }
    dict for {plane arrival} $arrivals {
        set lag [expr {$latest - $arrival + max(0.0, $error)}]
        if {$lag > $tolerance} {
            set inst [dict get $partitions $plane]
            delay_buffers [owner_name $inst]_clock_1 [expr {max(1, round($lag / $buffer_delay))}] \
                [owner_name $inst]_clock $hub_x $hub_y
            set changed 1
        }
    }
    if {$band_mean < $mean - $tolerance} {
        delay_buffers [$band_net getName] [expr {max(1, round(($mean - $band_mean) / $buffer_delay))}] \
            clock_band $hub_x [expr {$port_y + 10.0}]
        set changed 1
    }
    if {$reg_mean < $mean - $tolerance} {
        delay_buffers [$reg_register_net getName] [expr {max(1, round(($mean - $reg_mean) / $buffer_delay))}] \
            reg_clock_registers $reg_port_x [expr {$reg_port_y + 5.0}]
        set changed 1
    }
    if {!$changed} {
        break
    }
}

# ============================================================================
# Taps on the register tree
# ============================================================================

# A sink that joins the tree late takes its clock from the tree node that,
# through a chain of buffers evenly spaced on the way to its clock pin,
# arrives nearest to its target. A node within reach drives the pin
# directly. With the platform's wire values a stage took 0.18 to 0.20 ns at
# the slow corner (run 31). Each stage also costs 0.02 ns in the search,
# which favours a near node deep in the tree over a long chain from the
# trunk.
set tap_buffer     sg13g2_buf_8
set stage_delay    0.19
set stage_cost     0.02
set stage_length   500.0
set direct_reach   150.0

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

# Drivers of the core clock's tree, each with its net, latency and
# location. The branches of the sinks that joined late are left out, and so
# is the clock port.
proc tree_nodes {net owners} {
    set nodes {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set pin [$inst getName]/[[$driver getMTerm] getName]
            lassign [$inst getLocation] x y
            lappend nodes [list $net $pin [pin_latency $pin slow] $x $y]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[regexp {^(.+)_clock_(?:driver_\d+|delay_driver\d*|root)$} [$inst getName] -> owner] && $owner in $owners} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $nodes
}

# Node and buffer count with the least error, then the fewest buffers
proc best_tap {pin target owners} {
    global micron stage_delay stage_cost stage_length direct_reach
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_cost inf
    foreach node [tree_nodes [[ord::get_db_block] findNet clk] $owners] {
        lassign $node net driver arrival x y
        set length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
        set corner [branch_corner $x $y $pin_x $pin_y]
        if {![llength $corner]} continue
        set fewest [expr {$length <= $direct_reach ? 0 : int(ceil($length / $stage_length))}]
        set stages [expr {max($fewest, round(($target - $arrival) / $stage_delay))}]
        set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
        set cost [expr {$error + $stage_cost * $stages}]
        if {$cost < $best_cost} {
            set best [list $net $driver $arrival $x $y $corner $stages $length]
            set best_cost $cost
        }
    }
    if {![llength $best]} {
        error "clock tree: no tree node reaches [[$pin getInst] getName]"
    }
    return $best
}

proc join_tap {owner pin tap} {
    global tap_buffer
    lassign $tap net driver arrival x y corner stages
    if {$stages == 0} {
        $pin connect $net
    } else {
        branch_chain $owner $net $x $y $corner $pin $stages $tap_buffer
    }
}

proc drop_tap {owner pin} {
    set block [ord::get_db_block]
    $pin disconnect
    for {set stage 1} {[set buffer [$block findInst ${owner}_clock_driver_$stage]] ne "NULL"} {incr stage} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet ${owner}_clock_$stage]
    }
}

set tap_format "%-36s %9d %9.3f %9.3f %7d %8.0f  %s at %.3f"
set owners [lmap inst [concat [dict values $partitions] $sram_insts $clock_gates] { owner_name $inst }]
lappend owners {*}$banks
set report [open $report_dir/clock_taps.rpt w]

# ============================================================================
# Clock gate taps
# ============================================================================

# Each link sender's gate is tapped so that its registers arrive at the
# strip's mean, and each bank's root so that its registers arrive with the
# registers that write and read them. A first tap on the nearest node gives
# the delay from the clock pin to the registers below it.
proc registers_below {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $inst]} {
                lappend registers [$inst getName]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $registers
}

proc gated_registers {gate} {
    registers_below [[$gate findITerm GCLK] getNet]
}

# Registers that launch into the inputs of a group of instances or capture
# their outputs, through any logic and repair buffers between
proc register_neighbours {insts} {
    set registers {}
    set pending {}
    set members {}
    foreach inst $insts {
        dict set members [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend pending [list $net [expr {[$iterm isInputSignal] ? "back" : "ahead"}]]
        }
    }
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net direction
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$direction eq "back"} {
            set iterms [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        } else {
            set iterms [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                if {![dict exists $members [$inst getName]]} {
                    lappend registers [$inst getName]
                }
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                if {$direction eq "back" && [$other isInputSignal]} {
                    lappend pending [list $other_net back]
                } elseif {$direction eq "ahead" && [$other isOutputSignal]} {
                    lappend pending [list $other_net ahead]
                }
            }
        }
    }
    lsort -unique $registers
}

# Late sinks: name, branch owner, clock pin and the net below it
set late_sinks {}
foreach gate $clock_gates {
    lappend late_sinks [list [$gate getName] [owner_name $gate] [$gate findITerm CLK] [[$gate findITerm GCLK] getNet]]
}
dict for {bank root} $bank_roots {
    lappend late_sinks [list $bank $bank [$root findITerm A] [[$root findITerm X] getNet]]
}

proc pin_name {pin} {
    return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# The tree builder moves each gate to the middle of its registers, which for
# the east link senders' gates lies over the substream buffer. Legalization
# puts them beside it before they are tapped.
join_register_region
legalize

estimate_parasitics -placement
set strip_target [strip_mean]
set bank_rounds  4
puts $report [format "%-36s %9s %9s %9s %7s %8s  %s" "clock gate" registers branch target buffers length node]
foreach sink $late_sinks {
    lassign $sink name owner clock_pin below
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest {}
    set nearest_length inf
    foreach node [tree_nodes [$block findNet clk] $owners] {
        lassign $node net driver arrival x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $nearest_length} {
            set nearest $net
            set nearest_length $length
        }
    }
    $clock_pin connect $nearest
    estimate_parasitics -placement
    set registers [registers_below $below]
    set branch [expr {[mean_arrival $registers] - [pin_latency [pin_name $clock_pin] slow]}]
    $clock_pin disconnect

    # Bank neighbours
    # The leaves at the strip's ends run up to 0.2 ns behind its mean, so a
    # bank landed on the mean was that far ahead of its readers. Registers
    # of banks not yet tapped have no clock and are left out.
    set landing $strip_target
    if {[dict exists $bank_roots $name]} {
        set neighbours [register_neighbours [lmap register $registers { $block findInst $register }]]
        set neighbours [lmap register $neighbours {
            if {[catch {pin_latency $register/CLK slow}]} continue
            set register
        }]
        set landing [mean_arrival $neighbours]
    }
    set target [expr {$landing - $branch}]
    set tap [best_tap $clock_pin $target $owners]
    join_tap $owner $clock_pin $tap
    lassign $tap net driver arrival x y corner stages length
    puts $report [format $tap_format $name [llength $registers] $branch $target $stages $length $driver $arrival]
    if {![dict exists $bank_roots $name]} continue

    # Bank landing
    # A bank's branch (root, its tree, the gate and the gate's own tree) is
    # about 0.9 ns, deeper than the nodes beside it allow, so its tap comes
    # through a chain of several buffers from far up the tree. In the first
    # trial three banks landed 0.37 to 0.41 ns late, since their stages took
    # more than the search assumes. Each bank is therefore measured after
    # its tap. A late bank is tapped again with its target
    # moved by its error, and an early one gets delay buffers in front of
    # its root.
    for {set round 1} {$round <= $bank_rounds} {incr round} {
        estimate_parasitics -placement
        set error [expr {[mean_arrival $registers] - $landing}]
        if {$error <= $tolerance} break
        drop_tap $owner $clock_pin
        set target [expr {$target - $error}]
        set tap [best_tap $clock_pin $target $owners]
        join_tap $owner $clock_pin $tap
        lassign $tap net driver arrival x y corner stages length
        puts $report [format $tap_format "$name, again" [llength $registers] $branch $target $stages $length \
            $driver $arrival]
    }
    set padding 0
    if {$error < -$tolerance} {
        set padding [expr {round(-$error / $buffer_delay)}]
        lassign [[$clock_pin getInst] getLocation] root_x root_y
        for {set index 0} {$index < $padding} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -net [[$clock_pin getNet] getName] \
                -load_pins [get_pins [pin_name $clock_pin]] -location [list [to_microns $root_x] [to_microns $root_y]] \
                -buffer_name ${owner}_clock_delay_driver -net_name ${owner}_clock_delay
        }
        estimate_parasitics -placement
    }
    puts $report [format "%-36s registers at %.3f ns against %.3f ns for %d neighbours, %d delay buffers" \
        $name [mean_arrival $registers] $landing [llength $neighbours] $padding]

    # Root clones
    # The tree builder can clone a bank's root to share out its loads. The
    # root's input was free while the tree was built, so the clone's is too,
    # and it joins the net that now feeds the root.
    set root_name [[$clock_pin getInst] getName]
    foreach inst [$block getInsts] {
        if {![string match clone_*_$root_name [$inst getName]]} continue
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL"} {
            $input connect [$clock_pin getNet]
            puts "bank root clone: [$inst getName] fed beside $root_name"
        }
    }
}

# ============================================================================
# SRAM branches
# ============================================================================

# Each substream buffer is clocked ahead of the registers around it, which
# clears its input hold of about 1 ns at the slow corner and gives its read
# path the same margin.
set sram_advance   0.7

estimate_parasitics -placement
puts $report ""
puts $report [format "%-36s %9s %9s %9s %7s %8s  %s" SRAM registers mean target buffers length node]
foreach macro $sram_insts {
    set clock_pin [$macro findITerm A_CLK]
    set registers [register_neighbours [list $macro]]
    set mean [mean_arrival $registers]
    set target [expr {$mean - $sram_advance}]
    set tap [best_tap $clock_pin $target $owners]
    join_tap [owner_name $macro] $clock_pin $tap
    lassign $tap net driver arrival x y corner stages length
    puts $report [format $tap_format [$macro getName] [llength $registers] $mean $target $stages $length \
        $driver $arrival]
}

# ============================================================================
# Clock fanout
# ============================================================================

# The tree builder leaves some branch buffers with more loads than the kit's
# fanout limit of 8. Each such buffer gets a twin beside it on the same
# input, which takes the loads beyond the limit, those farthest to the
# north-east, so both halves keep the branch's latency.
set split_buffers 0
set pending [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= $cluster_size} continue

    set keyed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend keyed [list [expr {$x + $y}] $load]
    }
    set moved [lmap item [lrange [lsort -integer -index 0 $keyed] $cluster_size end] { lindex $item 1 }]

    incr split_buffers
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set input [[$inst findITerm A] getNet]
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load $moved {
        $load disconnect
        $load connect $twin_net
    }
    lappend pending $input $twin_net
}
puts "clock fanout: $split_buffers buffers split"

# Tree buffers out of the lower channel
# With every register of the strip's tree in the strip, the tree builder
# still put 38 of its buffers in the lower channel, up to 1.2 mm below their
# loads, and their nets filled the channel: global route then overflowed by
# 1,195 around it. A tree buffer in the channel whose loads all lie on one
# side moves to the middle of its loads, the deepest first, so that each
# buffer follows the ones it drives.
proc region_of {y} {
    global band_north strip_south
    expr {$y < [to_dbu $band_north] ? "band" : ($y >= [to_dbu $strip_south] ? "strip" : "channel")}
}
set lifted 0
for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {[region_of $y] ne "channel"} continue
        set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm getInst
        }]
        set sides [lsort -unique [lmap load $loads { region_of [lindex [$load getLocation] 1] }]]
        if {[llength $sides] != 1 || $sides eq "channel"} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [$load getLocation] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
        incr moved
    }
    incr lifted $moved
    if {!$moved} break
}
puts "clock tree: $lifted buffers moved out of the lower channel"

global_connect
join_register_region
legalize

# ============================================================================
# Taps achieved
# ============================================================================

estimate_parasitics -placement
puts $report ""
foreach corner {slow fast} {
    set mean [lindex [register_latency clk $corner] 1]
    set reg_mean [lindex [register_latency reg_clk $corner] 1]
    puts $report [format "%-4s  core clock registers at %.3f ns, register port clock registers at %.3f ns" \
        $corner $mean $reg_mean]
    dict for {plane inst} $partitions {
        set arrival [pin_latency [$inst getName]/clk $corner]
        puts $report [format "%-4s  %-36s clock at %.3f ns, %.3f ns ahead of the registers (view %.3f ns)" \
            $corner [$inst getName] $arrival [expr {$mean - $arrival}] $insertion($corner)]
    }
    foreach macro $sram_insts {
        set arrival [pin_latency [$macro getName]/A_CLK $corner]
        set neighbours 0.0
        set registers [register_neighbours [list $macro]]
        foreach register $registers {
            set neighbours [expr {$neighbours + [pin_latency $register/CLK $corner]}]
        }
        puts $report [format "%-4s  %-36s clock at %.3f ns, %.3f ns ahead of its registers" \
            $corner [$macro getName] $arrival [expr {$neighbours / [llength $registers] - $arrival}]]
    }
    foreach gate $clock_gates {
        set arrival [pin_latency [$gate getName]/CLK $corner]
        set registers [mean_arrival [gated_registers $gate] $corner]
        puts $report [format "%-4s  %-36s clock at %.3f ns, its registers at %.3f ns" \
            $corner [$gate getName] $arrival $registers]
    }
    dict for {bank root} $bank_roots {
        set gates [lmap gate [dict get $bank_gates $bank] { pin_latency [$gate getName]/CLK $corner }]
        set registers [lmap register [registers_below [[$root findITerm X] getNet]] { pin_latency $register/CLK $corner }]
        puts $report [format "%-4s  %-36s gates at %.3f to %.3f ns, %d registers at %.3f to %.3f ns, mean %.3f ns" \
            $corner $bank [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates] [llength $registers] \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
            [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
    }
}
close $report
puts [exec cat $report_dir/clock_taps.rpt]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
report_stage clock_tree_built

# Setup and hold are repaired at both corners with margin, since repair
# after global routing is slow. A hold margin of 0.1 ns gave each register
# port input a second delay cell at the fast corner, 490 hold buffers in all
# against 314, and the register port's region could not hold them (run 33).
set setup_margin 0.3
set hold_margin  0.05
repair_setup -placement $setup_margin
repair_timing -hold -hold_margin $hold_margin

join_register_region
legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage clock_tree

save_stage 8_clock_tree
