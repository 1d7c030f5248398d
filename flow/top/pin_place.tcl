# ----------------------------------------------------------------------------
# pin_place.tcl  Top ports on their planned edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_macros
set block [ord::get_db_block]

# Landmarks
set landmarks [floorplan_landmarks]
dict with landmarks {}

# Pin groups
# Clocks and resets enter at the foot of the channel, clear of its edges.
# The register port lies west of them and scan east, each group clear of
# the channel's foot and four Metal2 tracks a pin wide, scan eight. The
# register port's pins take their final places under their registers after
# global placement.
set ports(clock) [get_ports {clk rst_n reg_clk reg_rst_n}]
set ports(reg)   [get_ports {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
set ports(scan)  [get_ports scan_*]
set ports(cs)    [get_ports cs_*]
set ports(quad)  [get_ports quad_*]

set metal2_pitch [to_microns [[[[ord::get_db] getTech] findLayer Metal2] getPitch]]
set pin_pitch    [expr {4 * $metal2_pitch}]
set reg_east     [expr {$channel_west - $channel_foot_clearance}]
set reg_west     [expr {$reg_east - [llength $ports(reg)] * $pin_pitch}]
set scan_west    [expr {$channel_east + $channel_foot_clearance}]
set scan_east    [expr {$scan_west + 2 * [llength $ports(scan)] * $pin_pitch}]

set span(clock)  [format "bottom:%.2f-%.2f" [expr {$channel_west + $pin_pitch}] [expr {$channel_east - $pin_pitch}]]
set span(reg)    [format "bottom:%.2f-%.2f" $reg_west $reg_east]
set span(scan)   [format "bottom:%.2f-%.2f" $scan_west $scan_east]
set span(cs)     [format "left:%.2f-%.2f"   $strip_south $strip_north]
set span(quad)   [format "right:%.2f-%.2f"  $strip_south $strip_north]

set assigned 0
foreach group {clock reg scan cs quad} {
    set_io_pin_constraint -region $span($group) -pin_names $ports($group)
    incr assigned [llength $ports($group)]
}
set total [llength [get_ports *]]
if {$assigned != $total} {
    error "$assigned of $total ports have a planned edge"
}

# Placement
# Pins on the south edge use Metal2, those on the west and east Metal3.
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
