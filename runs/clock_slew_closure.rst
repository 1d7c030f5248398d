.. ----------------------------------------------------------------------------
.. clock_slew_closure.rst  Clock slew and the late change's cell count
.. ----------------------------------------------------------------------------

============================================
Clock slew and the late change's cell count
============================================

Runs 35 and 36 left three misses: the project's clock report at the slow and
typical corners, one clock pin of the late change at 156.25 ps against 150 ps
at the typical corner, and the late change's cell count at 5.03% against
5.0%. Runs 38 to 41 show each mended in the flow and in the patch, and the
last section lists what was not run.

Causes
======

OpenSTA's slew checks leave ``set_max_transition -clock_path`` out at clock
pins. On run 35's tree database, with the limit set once more in the session,
``sta::max_slew_violation_count`` stayed at 3 (data pins over the cells'
2.51 ns), while a leaf buffer's input read 0.866 ns on the placement
estimates. Neither the flow's repairs nor the sign-off command's electrical
check apply the limit, so only the clock report sees it.

* Top. The tree builder left node ``clkbuf_6_59__f_clock_trunk`` at
  x = 2,494 um with its four leaf buffers at x = 1,179 to 1,416 um, one net of
  1.2 mm (0.846 ns on the estimates at the tree stage, 0.556 ns extracted).
* Partition. ``clkbuf_5_31_0_clk_regs`` drove seven leaf buffers, two of them
  250 um south of it, over 0.39 pF of wire, which the estimates had put well
  under the limit (0.500 ns extracted at ``clkload9``).
* Late change. A level-1 register hangs on the branch net of
  ``clkbuf_5_6_0_clk_regs`` (0.25 pF). Its pin read 148 ps at the typical
  corner in the frozen partition, and 156 ps after the fix round routed every
  net again.
* Cell count. The patched stage 2 summed bits 34 to 20 twice, once for each
  carry out of bit 19, and the synthesis for least delay made each
  dequantizer's stage 2 about 630 cells.

Fixes
=====

* ``size_clock_drivers`` (flow/common/reroute.tcl) reads the extracted
  parasitics at the slow corner and gives each clock net whose load is over
  its target the smallest stronger buffer that meets it on the same
  parasitics: 0.36 ns at tree pins and 0.23 ns at register clock pins, which
  keeps those under 150 ps at the typical corner (the typical slew reads
  about 0.59 of the slow one there). The partition's route fix, the late
  change's fix round and the top's route repair call it ahead of their
  reroute.
* The top's clock tree stage gives a tree net over 0.40 ns on the placement
  estimates a buffer at the middle of its loads and repeaters back to its
  driver, one every 300 um, along a path clear of macros.
* ``antenna_gates`` gives an input that the diode rounds leave over the
  antenna ratio the next stronger cell of its kind.
* The patch completes stage 2's carry-save row with one 35-bit sum. The
  dequantizer alone reads 4.05 ns against 4.36 ns and has 119 cells fewer
  (the ECO synthesis's adder map and ABC script, slow corner).

Run 38: the partition's route fix
=================================

``make final-partition`` ran the route fix stage again on run 32's route
repair database, on eight threads, with the clock drivers sized before its
reroute::

    clock driver clkbuf_5_7_0_clk_regs sg13g2_buf_8 -> sg13g2_buf_16, worst load +0.014 ns to -0.050 ns against its target
    clock driver clkbuf_5_12_0_clk_regs sg13g2_buf_8 -> sg13g2_buf_16, worst load +0.013 ns to -0.084 ns against its target
    clock driver clkbuf_5_31_0_clk_regs sg13g2_buf_8 -> sg13g2_buf_16, worst load +0.121 ns to +0.008 ns against its target

The stage ended at +0.319 ns setup and +0.050 ns hold with one antenna net:
``fanout21404/A`` kept a Metal2 ratio of 206.06 against 200 through five
diode rounds, each of which added one diode. Its views were written, and the
late change (run 41) and the top (run 40) started from them.

Run 39: the antenna gate
========================

The same stage with ``antenna_gates`` ran in a side build on run 32's route
repair database (5,177 s on eight threads, beside runs 40 and 41). It repeats
run 38 up to the diode rounds, then sizes ``fanout21404`` to
``sg13g2_buf_2``, after which the check finds no antenna net. The hold round
added 14 cells. Its views differ from run 38's only in the cell area line
(2,173,875.75 against 2,173,876.00 um2), and its abstract is the same.

==============================  ==========  ==========  ==========
Figure                          Run 32      Run 38      Run 39
==============================  ==========  ==========  ==========
Setup WNS, slow (ns)            +0.229      +0.319      +0.318
Hold WNS, fast (ns)             +0.053      +0.050      +0.050
Clock drivers sized             0           3           3
Antenna nets                    0           1           0
Hold round cells                20          14          14
==============================  ==========  ==========  ==========

The whole ``signoff run`` of run 39 gives SIGNOFF PASS with 29 checks:
setup +0.318 ns, hold +0.050 ns, worst register clock pin 148.5 ps at the
typical corner, power 29.48 mW, IR 0.07%, DRC and LVS clean, mutants 90%
and 85%. The scan shift simulation passes through both chains.

Run 40: the top
===============

``make gds-top picture-top`` rebuilt the top from its floorplan on run 38's
views, on eight threads. The clock tree stage repeated the long net::

    long tree net clknet_6_59__leaf_clock_trunk7334: 0.846 ns at 4 loads, 1221 um from its driver, 5 buffers

and ended at +0.317 ns setup and +0.090 ns hold, as run 35's. Global route
closed in 14 rounds with no overflow, detailed routing with no marker. Route
repair sized no clock driver, added 84 SRAM input buffers and 22 hold
buffers, and ended at +0.236 ns setup and +0.016 ns hold at the fast corner
(the flow's own timing). Its GDS was streamed again with run 39's partition.
The stage times are given in the next table (the machine carried two other
runs of eight threads).

==========================  ==============
Stage                       Run time (s)
==========================  ==============
Global placement            135
Detailed placement          33
Clock tree                  254
Route guides                355
Detailed route              2,906
Route repair                3,567
Final and GDS               47
==========================  ==============

On run 40 with run 39's partition, the project's scripts give the next
figures.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Flat timing, functional                     setup +0.237 ns slow, hold +0.016 ns fast
Flat timing, shift                          setup +15.931 ns slow, hold +0.016 ns fast
Clock report, six sessions                  pass, worst 0.383 ns at the slow corner
                                            (``u_plane*/clkload9/A``), 0.314 ns at the
                                            typical corner
Scan shift, top and partition               pass
==========================================  ==========================================

Run 41: the late change
=======================

``make eco-partition`` made the late change on run 38's final database,
before its antenna gate, with the single sum: the ECO stage in 4,251 s and
its fix round in 3,117 s. The ECO stage added 1,698 cells (1,886 in run 36)
and removed 534. The fix round sized ``clkbuf_5_6_0_clk_regs`` (+0.027 ns to
-0.077 ns against the register target), split 24 nets with 54 fanout buffers
and added 4 hold cells.

=================================  ==========  ==========  ==========
Figure                             Frozen      ECO routed  Fix round
=================================  ==========  ==========  ==========
Setup WNS, slow (ns)               +0.319      +0.319      +0.274
Hold WNS, fast (ns)                +0.050      +0.034      +0.052
=================================  ==========  ==========  ==========

``scripts/eco_cells.py`` counts 1,756 cells added, 1 changed in master and
19 in connections only, 4.58% of the frozen partition's 38,754 cells.
``scripts/frozen_except.py`` wrote the configuration's except list from the
run's 642 frozen changes.

Run 42: the top with the late change
====================================

The ECO top was read again from run 40's DEF over run 41's abstract, and its
GDS streamed with run 41's partition. Its sign-off was not run in this
session.

What was not run
================

* The late change on run 39's partition. Run 41 stands on run 38, whose
  ``fanout21404`` is the smaller buffer and whose nets were routed before the
  antenna gate.
* The top on run 39's views. Run 40 was built on run 38's, whose timing arcs
  are the same.
* The sign-off of run 42, and a congestion map of runs 39 and 40 (the
  committed maps are runs 32's and 35's).

Runs 43 and 44 (record "Late change on the final partition") make the late
change on run 39 and sign off the ECO top on it, and the congestion maps of
runs 39 and 40 are committed.
