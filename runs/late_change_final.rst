.. ----------------------------------------------------------------------------
.. late_change_final.rst  Late change on the final partition
.. ----------------------------------------------------------------------------

===================================
Late change on the final partition
===================================

Run 41 made the late change on run 38, the partition before its antenna gate
(record "Clock slew and the late change's cell count"). Run 39 differs from it
in one buffer (``fanout21404``, sized to ``sg13g2_buf_2``) and in the wires of
that buffer's nets. Run 43 makes the late change again on run 39, the frozen
partition of release 1.2, and run 44 is the ECO top on it. Both ran with
``make`` in the working build on eight threads, at commit 5d83cd4, whose flow
differs from 450534b's only in gathering the search for a stronger cell into
one procedure.

Run 43: the late change
=======================

``make eco-partition`` on run 39's final database took 2,401 s for the ECO
stage and 2,775 s for its fix round, with no other run on the machine. The
ECO stage added 1,698 cells and removed 534, as in run 41. The fix round
sized ``clkbuf_5_6_0_clk_regs``, split 24 nets with 54 fanout buffers and
added 7 hold cells::

    clock driver clkbuf_5_6_0_clk_regs sg13g2_buf_8 -> sg13g2_buf_16, worst load +0.027 ns to -0.077 ns against its target
    frozen changes: 642 of 38754 frozen cells

The flow's own figures are given in the next table.

=================================  ==========  ==========  ==========
Figure                             Frozen      ECO routed  Fix round
=================================  ==========  ==========  ==========
Setup WNS, slow (ns)               +0.318      +0.318      +0.295
Hold WNS, fast (ns)                +0.050      +0.034      +0.052
Max slew misses                    0           19          0
Router markers                     0           0           0
=================================  ==========  ==========  ==========

``scripts/eco_cells.py`` counts 1,759 cells added, 1 changed in master and 23
in connections only, 4.60% of the frozen partition's 38,754 cells.
``scripts/frozen_except.py`` gave the configuration's except list unchanged
from run 41's (642 frozen changes, 126 entries).

The whole ``signoff run`` of run 43 gives SIGNOFF PASS with 30 checks, every
goal met, the sign-off configuration's pending list empty. Its figures
against run 41's are given in the next table.

=================================  ==========  ==========
Figure                             Run 41      Run 43
=================================  ==========  ==========
Setup WNS, slow (ns)               +0.274      +0.295
Hold WNS, fast (ns)                +0.052      +0.052
Changed cells (command, %)         4.52        4.53
Worst register clock pin (ps)      113         113.6
Power (mW)                         30.24       30.24
Cell area (um2)                    826,082     826,091
Mutants, all and control (%)       90, 85      90, 85
=================================  ==========  ==========

DRC, LVS, antenna, equivalence with the patched RTL, gate simulation and the
frozen check pass. The mutant check set mutant 15 aside by rule and redrew
it. By the design's own bench alone, the top's bench through the four copies,
the draw reads 86.7% (survivors 3, 18 and 23), the figure that binds at a
release.

Run 44: the top with the late change
====================================

``make eco-top`` read run 40's DEF over run 43's abstract and streamed the
GDS with run 43's partition. ``make flat-timing-eco`` times the top with four
copies of run 43, the project's clock report reads every clock tree pin, and
``make scan-shift-eco`` shifts through every chain of both ECO levels. The
results are given in the next table.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Flat timing, functional                     setup +0.237 ns slow, hold +0.016 ns fast
Flat timing, shift                          setup +15.814 ns slow, hold +0.016 ns fast
Clock report, six sessions                  pass, worst 0.386 ns at the slow corner,
                                            0.315 ns at the typical corner
Scan shift, ECO partition                   pass, 2 chains, 6,831 registers
Scan shift, ECO top                         pass, 8 chains, 32,906 registers
==========================================  ==========================================

The whole ``signoff run`` of run 44 gives SIGNOFF PASS with 30 checks,
its levels check on run 43's verdict. Its figures against run 40's are
given in the next table.

=================================  ==========  ==========
Figure                             Run 40      Run 44
=================================  ==========  ==========
Setup WNS, slow (ns)               +0.237      +0.237
Hold WNS, fast (ns)                +0.016      +0.016
Power (mW)                         153.50      156.53
IR drop (%)                        0.10        0.10
Mutants, all and control (%)       86.7, 95    86.7, 95
=================================  ==========  ==========

The top's own slack does not move, since the ECO partition's views keep its
port timing, and flat timing reads the same worst slacks as with run 39's
partitions (setup +0.237 ns, in the top). The worst setup path through a
partition's pins reads +3.167 ns, against +3.074 ns with run 39.

Hand-off views
==============

``make handoff-frozen HANDOFF_RUN=40`` (commit 5d83cd4) wrote the frozen
design's views from runs 39 and 40 with their flat reports, and ``make
handoff-eco HANDOFF_RUN=44`` (commit d111055) the ECO's from runs 43 and 44.
Each manifest lists 36 files.

What was not run
================

* The top on run 39's views. Run 40 was built on run 38's, whose timing arcs
  are the same, and run 44 reads run 40's placement and wiring.
* A clean-checkout ``make signoff`` of these commits. Every run above was
  made stage by stage in the working build.
* The ``--release`` verdicts of the four configurations.
