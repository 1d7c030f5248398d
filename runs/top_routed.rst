.. ----------------------------------------------------------------------------
.. top_routed.rst  Top routed to GDS
.. ----------------------------------------------------------------------------

=================
Top routed to GDS
=================

Run 11 took the top from floorplan to GDS on the views of run 9's partition,
and run 13 did it again on the views of run 12, with the fixes that run 11
called for. Both ran ``make gds-top`` on eight threads. Global routing of
run 10 had overflowed by 8,329; both runs route with no overflow and end
with no router marker.

Channel overflow
================

Run 10 overflowed in the lower channel, where every net between the south
band and the strip climbs past the clock trunk, and the global router took
the straight line over the lower partitions instead. The route guides stage
now puts a repeater at either end of the channel on each such net (65 nets),
so that no net spans both sides, and drops the channel's region
adjustments. Overflow went from 8,329 to 0 (GRT-0116 no longer raised).

Repair on the routed top
========================

Run 11 ran into three faults on its way:

::

    [INFO RSZ-0046] Found 154 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.093 |  -4.005 | quad_data[27]

Hold repair on global-route parasitics did not finish its first pass in
five minutes, so the route guides stage repairs hold on placement
estimates. The first such run then crashed in legalization
(``grt::GlobalRouter::addDirtyNet`` from ``dpl::Opendp::detailedPlacement``)
because the hold buffers had been added outside the global router's
incremental mode; each repair now runs inside it.

The partition's timing view gave ``rst_n`` a setup time of 5.26 ns at the
slow corner, the test path on which ``rst_n`` drives every reset through the
scan mode multiplexers, and the top missed it by 0.72 ns in functional
timing. The views are now written with ``scan_mode`` at 0 (0.21 ns), and the
partition's own shift-mode sign-off times the test path.

Run 11's route repair worked on placement estimates, as the partition's
does. Extraction disagreed: the repair saw 7 hold misses where the extracted
top had 207 at the fast corner (-0.530 ns), with 195 slew and 31
capacitance misses. The cause was one clock net. The south band's root
driver stood at the foot of the channel, but its feed came from the
register tree in the strip, one unbuffered net of 0.64 pF down the channel:

::

    3    0.635    0.050    0.085    1.162 ^ clkbuf_1_0_0_clock_trunk7118/X (sg13g2_buf_8)
    1    0.032    0.043    0.651    1.813 ^ clock_band_driver7119/X (sg13g2_buf_16)

The clock tree stage now puts a repeater on that feed every 300 um, and the
route repair stage works on the extracted parasitics, hold first with a
0.03 ns margin (0.1 ns asked for 178 buffers, after which the global router
stopped on congestion, GRT-0232), then slew, capacitance and setup.

Run 12's trial of that route repair left 150 SRAM data pins over the SRAM's
slew limit, up to 3.1 ns against 0.595 ns, on nets that drive the same bit
of both substream SRAMs 825 um apart, which repair could not buffer
(RSZ-0075). The route repair stage now buffers every SRAM input whose driver
is more than 150 um away, below the SRAM's pins. The same trial showed that
the clock tree's new feed repeaters shared their names with their nets,
which the netlist readers reject, so the final netlist of that trial was not
used. Run 13 also buffers every port, as the sign-off's electrical check
asks, and keeps hold checked from the reset pins, which missed their removal
check by 0.09 ns in shift mode.

Figures
=======

The table gives run 11's and run 13's figures from the flow's final stage
(the kit's extraction unscaled, implementation constraints with both modes
at once) and run 13's from the whole sign-off run (extraction scaled by 1.12
at the slow corner and 0.88 at the fast corner, each mode on its own).

====================================  ==============  ==============  ==============
Figure                                Run 11, flow    Run 13, flow    Run 13, sign-off
====================================  ==============  ==============  ==============
Global route overflow                 0               0               not read
Router markers                        0               0               routing passes
Antenna nets                          6               0               antenna passes
Setup WNS, slow (ns)                  -0.201 (19)     +0.287          -0.131 (1)
Hold WNS, fast (ns)                   -0.509 (199)    -0.035 (1)      +0.057
Removal in shift, slow (ns)           not read        not read        -0.103 (4)
Clock skew of clk, fast (ns)          0.806           0.315           not read
Slew misses                           146             30              44 pins, slow
Capacitance misses                    29              2               6 pins, slow
====================================  ==============  ==============  ==============

Run 13's stage times were 48 s for the clock tree, 136 s for the route
guides, 610 s for detailed routing and 845 s for route repair, which
changed 1,112 nets, added 114 SRAM input buffers and 48 hold buffers, and
routed every net again to no marker and no antenna.

What is left
============

The sign-off run's misses, each in the pending list with its figure:

* One setup path at the slow corner (-0.131 ns), from the write pointer
  pipeline to a substream SRAM address register, whose last gate drives
  0.2 pF across the strip.
* 44 SRAM data pins still over the SRAM's slew limit at the slow corner
  (worst 1.96 ns against 0.595 ns), behind buffers whose own input nets are
  long, and 6 outputs over 300 fF.
* Removal of the reset pins at their synchronizers in shift mode
  (-0.103 ns). Hold stays checked from the reset pins in the implementation
  constraints now, but the repair did not reach these four endpoints.
* Clock pin slew of 194 ps at the typical corner at 3 register clock pins
  (limit 150 ps).
* 40 ports with no buffer between pin and logic: ``quad_ready`` and the
  south edge's outputs, whose buffers put global routing over capacity at
  the foot of the channel.
* Functional mode holds the scan ports false, and scan_in[5] reaches a
  register port clock flop, since top chain 5 begins in the register port,
  which the constrained check reads as an unbounded crossing.

The first whole run also failed the equivalence and rtl checks on the
partitions' scan inputs, which the stitching rewires, and on 133 stream
parser registers whose next state the rtl check could not match. With the
partitions' scan inputs held at 0 under ``[[inserted]]`` as the top's own are,
both checks pass. That run also needed the crossings and the interface's
constant and unread port bits listed in the configuration. The whole run
that followed gave SIGNOFF OPEN with 25 checks passing, and its open checks
are slack, clocks, electrical, constrained and levels.

Flat timing across both levels (``make flat-timing``) fails in the
functional mode on the partitions' bit-window loop (-0.295 ns at the slow
corner over 547 endpoints, against -0.127 ns in the partition's own run) and
on one top hold path at the fast corner (-0.012 ns), and in shift mode on
removal at the reset synchronizers (-0.381 ns slow, -0.236 ns fast). Every
partition pin meets setup and hold in the flat run (setup +2.2 ns, hold
+0.022 ns at worst). The clock report gives partition clock pins arriving
ahead of the partitions' registers by their insertion delay (u_plane0: pin
2.157 ns, insertion 1.617 ns at the slow corner) and a skew of 0.742 ns over
the top's registers at the slow corner.
