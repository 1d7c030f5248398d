.. ----------------------------------------------------------------------------
.. top_recovery_rebuild.rst  Top rebuilt on the recovery RTL
.. ----------------------------------------------------------------------------

===============================
Top rebuilt on the recovery RTL
===============================

Run 26 rebuilds the top from synthesis on the top RTL with the recovery from
damaged streams (Largs-IDWT Interface, section 4.7) and the clock tree of
run 25, on a copy of run 24's build, so the partition's databases and views
are run 24's. Outline, pins and strip floorplan are unchanged. The flow ran
on eight threads with ``make place-top``, ``make clock-tree-top`` and
``make route-guides-top``. Its global route did not close. Run 27 (commits
52e10c1 to 9fe8dfe) fences the register block's read path, keeps the
register port's output buffers in their region and frees Metal5 for the
strip's nets, and takes the top to GDS and through its sign-off; the ECO
top follows from it.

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

Run 27: placement and global route closed
=========================================

Run 27 starts again from global placement on the same netlist, views and
tree script, with the flow's eight threads.

The register block's core read path (the 32-bit read data register, the read
multiplexer behind it and the frame counter that it reads, 309 cells and
6,390 um2) now has a fence of its own in the band, x = 1,054.4 to 1,255.7 um,
west of the register port's (257 cells, x = 1,255.7 to 1,529.0 um). A first
attempt that cut the band's rows within the foot's 150 um clearance during
global placement made the placer diverge (overflow 0.171 at its end) and put
126 of the block's cells into the channel's rows, so it was taken back.

The placement then showed why run 24 had routed and run 26 did not. The
register port's 33 output buffers, which the detailed placement stage adds
beside their pins, belong to no fence, so legalization pushed them out of the
register port's fence to its ends, up to 250 um from their pins. Their nets
ran along the band through the fence's east end, where run 26 overflowed.
The buffers now join the register port's region and stand beside their pins.
After 10 rounds of global routing (a side run on four threads) the overflow
fell from 362 gcells, nearly all in the band at x = 1,350 to 1,550 um, to 14,
all in the strip.

The strip's overflow lay in two columns, x = 1,454 to 1,462 and 1,534 to
1,541 um, under the substream buffers. Each column holds the supply's via
stacks from TopMetal1 down to the rails under a TopMetal1 pair (pitch 80 um),
and about 340 nets cross the strip there against 312 in run 24. The next
table gives the attempts on that overflow, each from the same tree.

=========================================  ========  =================================
Global-route setting                       Rounds    Overflow at the end
=========================================  ========  =================================
Metal3 0.50, Metal5 0.15 (run 24's)        50        8 (Metal3 2, Metal5 6)
Metal3 0.50, Metal5 0.15 (side run)        100       4 (Metal5)
Metal3 0.30 under the SRAMs (region)       150       174, and 3 clock nets' rule given up
Metal3 0.45, Metal5 0.05                   7         0
=========================================  ========  =================================

The region adjustment reported 14.5 million Metal3 resources, so the router
misread it, and it is not used. Metal5 has no pins to reach, so it now keeps
0.05 of its tracks, and Metal3 0.45. The route guides stage then took 265 s,
against 743 s in run 24.

The next table compares the stage figures with run 24 and run 26 (setup at
the slow corner, hold at the slow and fast corners).

================  ==================  ==================  ==================
Figure            Run 24              Run 26              Run 27
================  ==================  ==================  ==================
Setup, placed     +1.047 ns           +0.923 ns           +0.922 ns
Setup, tree       +1.101 ns           +0.746 ns           +1.324 ns
Hold, tree        +0.220 / +0.103 ns  +0.230 / +0.100 ns  +0.222 / +0.100 ns
Skew, tree        0.470 / 0.150 ns    0.525 / 0.256 ns    0.266 / 0.112 ns
Overflow          0 (67 rounds)       not closed          0 (7 rounds)
Setup, guides     +0.702 ns           not run             +1.210 ns
Hold, guides      +0.246 / +0.072 ns  not run             +0.262 / +0.033 ns
================  ==================  ==================  ==================

Run 27: routed to GDS
=====================

``make gds-top`` then took run 27 through detailed routing, route repair,
the final database and the GDS on eight threads. Detailed routing ended with
no router marker and three antenna nets, which route repair's rounds closed.
Route repair's first extraction read setup -2.815 ns at the slow corner, with
275 slew and 60 capacitance misses on the strip's long nets. These nets are
as long as their global-route guides (median ratio 1.005). The top's flow
sets no layer RC, so its estimates took about 0.09 fF/um where extraction
gives 0.16 to 0.20 fF/um (record "Release 1.1 timing paths and mutant 15").
Route repair's electrical and timing rounds brought the worst path back to
+0.329 ns before the reroute, and the final database reads the
figures of the next table (the flow's own timing, implementation
constraints, unscaled extraction).

=========================  ==============
Stage                      Run time (s)
=========================  ==============
Global placement           121
Detailed placement         29
Clock tree                 140
Route guides               265
Detailed route             2,539
Route repair               3,692
Final and GDS              50
=========================  ==============

===========================  ==================
Figure, final database       Run 27
===========================  ==================
Setup, slow corner           +0.229 ns
Hold, slow / fast corner     +0.248 / +0.069 ns
Clock skew, clk              0.341 / 0.148 ns
Router markers               0
Antenna nets                 0
Slew and capacitance misses  0 and 0
===========================  ==================

The project's scripts on run 27's top pass: flat timing across the four
partitions in both modes (functional setup +0.080 ns at the slow corner, the
partition's own loop as before, hold +0.025 ns at the fast corner), the clock
report in all six sessions (worst clock pin 0.325 ns on ``clk`` and 0.234 ns
on ``reg_clk`` at the slow corner, against the 0.40 ns limit), scan shift
through all eight top chains (35,868 cycles, 254,186 bits compared) and the
floorplan check.

Sign-off
========

The whole sign-off runs of run 27 (``signoff run`` without ``--record``, the
top on eight jobs, the ECO top on four, side by side) give the next results.
The ECO partition's whole run on the same RTL and bench, over run 24's
database, gives SIGNOFF PASS with 30 checks.

==============================  ==========================  ==========================
Check                           Top                         ECO top
==============================  ==========================  ==========================
Routing, DRC, LVS, antenna      pass (DRC 0, 3,838 s)       pass
Slack                           +0.229 ns / +0.069 ns       +0.229 ns / +0.069 ns
IR drop                         0.09%                       0.09%
Mutants                         86.7% and 95.0%             86.7% and 95.0%
Levels                          fail (partition run 24)     pass
Record                          fail (figures of run 24)    fail (figures of run 24)
Checks passing                  29                          30
==============================  ==========================  ==========================

The levels check reads the partition's whole run, which is run 24's and
older than the top RTL, and the record check compares the figures with
``runs/signoff.csv``, which holds run 24's; the recovery RTL raises the
synthesized cells from 15,585 to 17,103, the cell area from 478,700 to
506,140 um2 and the wire from 1.56 to 1.80 m, and lowers setup from +0.500
to +0.229 ns. Both come from running stage by stage on a copy of run 24's
build. A clean-checkout ``make signoff`` runs the partition first and
records the figures; until then the three rows stand in ``signoff/pending``.

Not run
=======

The clean-checkout release run and ``signoff run --release``. The hand-off
views of the README stay those of run 24.
