.. ----------------------------------------------------------------------------
.. top_ports_scan_clock.rst  Top ports, scan and clock tree
.. ----------------------------------------------------------------------------

================================
Top ports, scan and clock tree
================================

Run 15 took the top from synthesis to GDS with ``make gds-top`` on eight
threads, on the views of partition run 14, with the substream SRAM inputs
registered per SRAM in the RTL (design review C6). Trial runs of the new
scripts on run 12's views found two faults on the way, given below.

Changes
=======

* Register port and scan pins keep 150 um clear of either side of the lower
  channel's foot, the register region ends at the same distance west of it,
  every output keeps a port buffer beside its pin, and ``quad_ready`` drives a
  buffer beside its pin (run 13 had dropped the south edge's 41 buffers after
  they put global routing over capacity at the channel's foot).
* Each scan chain runs through the ``clk`` registers first and the ``reg_clk``
  registers last, with a lockup latch (``sg13g2_dllrq_1``, reset tied high)
  at each change of clock. Chain 5 holds the only two latches.
* The shift constraints hold ``rst_n`` and ``reg_rst_n`` at 1, the tester's
  protocol of Largs-IDWT Interface, section 13.4, so removal at the reset
  synchronizers is no longer a shift-mode check.
* The top flow reads the platform's cell Liberty and extracts as sign-off
  does (run record "Flow and sign-off correlation").

Faults found on the way
=======================

With every register of the strip's tree in the strip (the three crossing
registers that had sat 1.1 mm down the lower channel now lie elsewhere), the
tree builder put 38 of the strip tree's buffers in the lower channel, up to
1.2 mm below their loads, and the route guides' global route overflowed by
1,195 around the channel. The clock tree stage now moves a tree buffer in the
channel whose loads all lie on one side to the middle of its loads, deepest
first (35 of 38 moved in the trial, 2 in run 15).

The overflow then left was 230, of which 193 gcells carried ``scan_mode``,
which ran straight up over the lower east partition from its pin east of the
channel. The channel repeaters had read a lower partition's pins as lying in
the channel, since they stand just inside its outline (pin centre 1431.78 um,
strip edge 1432.14 um), and so left those pins on the pin's net:

::

    DUMP pin_y u_plane2 1431780 side channel box 1431420 1432140

Every partition pin now counts as the strip's side; the trial's overflow went
to 23 after 10 congestion iterations, and run 15's route guides routed with
none.

Figures
=======

The table gives run 13 and run 15 from the sign-off command's whole runs.

====================================  ======================  ======================
Figure                                Run 13                  Run 15
====================================  ======================  ======================
Setup WNS, slow                       -0.131 ns (1)           +0.460 ns
Removal in shift                      -0.103 ns (4)           not a check (resets
                                                              held by the tester)
SRAM pins over slew                   44 (worst 1.96 ns)      0
Pins over slew, other                 0                       4 (worst 2.762 ns
                                                              against 2.507 ns)
Pins over 300 fF                      6 (worst 389 fF)        1 (304.5 fF)
Ports without a buffer                40                      0
Clock pin slew, typical               194 ps (3 pins)         met
Unbounded scan crossing               scan_in[5]              none
Clock skew over the top's registers   0.742 ns (flat, slow)   0.470 ns (flow, after
                                                              the tree)
Hold WNS, fast                        +0.057 ns               +0.009 ns
Global route overflow, router marks   0, 0                    0, 0
Sign-off verdict                      OPEN, 25 pass           OPEN, 28 pass
====================================  ======================  ======================

Stage times on eight threads: global placement 49 s, clock tree 60 s, route
guides 380 s, detailed route 934 s, route repair 755 s, final 25 s, stream
10 s.

What is left
============

Four pins over their slew limit and one register output at 304.5 fF remain:
two address gates of ``u_sbuf0`` without a stronger cell of their kind, and a
parser register that now feeds both write pipes. A route fix stage that
buffered the two gates and sized the register stopped on global-route
congestion after its antenna repair (GRT-0232); it was taken out of the flow
and the misses stand in ``signoff/pending``. The top's mutant draw catches 25
of 30 against a bar of 85%, after the per-SRAM write pipes brought in a
survivor that cannot change an output (Design Review, section 2).
