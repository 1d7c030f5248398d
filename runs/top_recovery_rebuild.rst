.. ----------------------------------------------------------------------------
.. top_recovery_rebuild.rst  Top rebuilt on the recovery RTL
.. ----------------------------------------------------------------------------

==============================
Top rebuilt on the recovery RTL
==============================

Run 26 rebuilds the top from synthesis on the top RTL with the recovery from
damaged streams (Largs-IDWT Interface, section 4.7) and the clock tree of
run 25, on a copy of run 24's build, so the partition's databases and views
are run 24's. Outline, pins and strip floorplan are unchanged. The flow ran
on eight threads with ``make place-top``, ``make clock-tree-top`` and
``make route-guides-top``.

Placement and clock tree
========================

The recovery logic adds 210 registers and 1,830 placed cells, repair
buffers among them, in the parser's watchdog and region flags, the substream
buffer's flush marks and the register block's WATCHDOG register. The next table gives the stage
figures against run 24 (setup at the slow corner, hold and skew at the slow
and fast corners). The tree of run 25 gave 0.198 ns of skew at the slow
corner on run 24's placement, and 0.191 ns on an earlier placement of this
RTL with the sixteen-wire WATCHDOG route, so the tree builder's result
depends on the placement more than expected; the cause was not read.

================  ==================  ==================
Figure            Run 24              Run 26
================  ==================  ==================
Placed cells      17,829              19,659
Cell area         444,463 um2         471,093 um2
Setup, placed     +1.047 ns           +0.923 ns
Setup, tree       +1.101 ns           +0.746 ns
Hold, tree        +0.220 / +0.103 ns  +0.230 / +0.100 ns
Skew, tree        0.470 / 0.150 ns    0.525 / 0.256 ns
================  ==================  ==================

Global route
============

The global route does not close. Each attempt is given below.

1. WATCHDOG sent to the parser on sixteen wires: after the router had given
   up the tree's wide spacing rule on four clock nets, 10 edges overflowed
   (Metal3 9, Metal5 1), all in a column 15 um wide at x = 1505 to 1519 um
   and y = 0 to 65 um, beside the foot of the channel between the lower
   partitions::

       [ERROR GRT-0116] Global routing finished with congestion.

   The register block's nets climb the channel there, so the limit now goes
   up it on two wires, a bit a cycle (commit e0b94d4).
2. Two wires: the router had given up the wide rule on four nets
   (``reg_clock``, ``reg_clock_registers_delay``, two ``clock_band_feed``
   nets), each after 50 rounds, and was still in its rounds after 55
   minutes, when the run was stopped.
3. The wide rule released up front on the 27 clock nets with a pin in the
   south band, and Metal3 given more room in the band near the channel: the
   router gave up the rule on a ``clock_band_feed`` net in the channel, and a
   side run of 15 rounds on the next three feed nets and ``clock_trunk``.
4. The wide rule released up front on the 31 clock nets with a pin in the
   band or the lower channel: the router ran its 50 rounds once and ended
   with 5,450 edges of overflow (Metal2 1,535, Metal3 3,410, Metal4 413,
   Metal5 79), between x = 1000 and 2000 um and below y = 600 um, around the
   channel's foot and over the lower west partition. With no rule to give
   up, the router does not restart its rounds, and run 25 reached no
   overflow only after 169 rounds, so the release was taken back (commit
   977dd2e).
5. The committed flow (no release) on the same placement and tree, and a
   side run of the release at 200 rounds: the side run stopped after 50
   rounds with the same 5,450 edges (``GRT-0230``, the overflow may not grow
   further). The flow's run had given up the rule on four nets
   (``reg_clock``, ``reg_clock_registers_delay`` and two ``clock_band_feed``
   nets) and was still in its rounds after 234 rounds and 65 minutes, when
   this record was written.
6. Run 24's clock tree script on run 26's placement, in a side build, to
   tell the tree from the RTL: the tree stage gives setup +0.910 ns, hold
   +0.100 ns and 0.620 ns of skew at the slow corner, and the global route
   gave up the rule on ``reg_clock`` and ``reg_clock_registers_delay`` as
   well and was still in its second round of 50 when this record was
   written. The band's congestion therefore comes with the recovery RTL's
   placement, not with the new tree alone.

Diagnosis
=========

Run 24's global route closed after 67 rounds, run 25's (the new clock tree
on the release RTL) after 169. The new tree feeds the band's root from the
hub down the 40 um channel with four repeaters, beside the trunk and the 84
nets that cross the channel, so the channel had less room to spare before
the recovery logic added its cells to the band and its three nets to the
channel. The overflow lies where the band's east-west nets, the register
port's pins, the clock roots and the channel's nets meet.

The placement shows where the band's room went. Between x = 1500 and 1900 um
the band (below y = 63.78 um) holds 463 cells against 279 in run 24, and
the register block's cells there grew from 142 to 297, although the block
as a whole grew only from 671 to 761 cells (181 to 204 registers). The cell
density in the band between x = 1500 and 1700 um is 0.62 against 0.51 in
run 24, and the band east of the channel, nearly empty in run 24, now holds
110 cells. The register block has moved towards the channel's foot, where
its new nets leave for the strip, so the next attempt should hold the
register block's cells where run 24 had them (or spread them along the
band) before it changes the router's settings.

Not run
=======

Detailed routing, route repair, the final database, the GDS, the top's and
the ECO top's sign-off runs, flat timing and the clock report on the
recovery RTL. The top's sign-off figures of the README stay those of run 24.
