.. ----------------------------------------------------------------------------
.. clean_checkout_run.rst  Clean-checkout sign-off run
.. ----------------------------------------------------------------------------

===========================
Clean-checkout sign-off run
===========================

Run 28 is ``make -k -j3 signoff`` in a fresh clone of commit 8466b71 with
an empty build folder, an empty home folder and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, up to three stages at a time on eight
threads a stage. The clone stood beside the locked sign-off limits, so the
lock check ran. It started at 20:19 UTC on 2026-12-26 and the checkout was
not moved. Runs 24, 22 and 20 are kept below.

Run 28
======

Stage times
-----------

Three stages ran side by side where make found them ready. For its first
three hours the release runs of the sign-off command (record "Release
history") ran beside it in the working build, on four to six threads each,
and some stages took longer than in run 24 (the partition's global placement 413 s
against 245 s, its route repair 2,028 s against 1,473 s).

=========================  ==============  =================  ==========
Stage                      Partition (s)   ECO partition (s)  Top (s)
=========================  ==============  =================  ==========
Synthesis                  42              56                 18
Floorplan to power grid    9               --                 5
Global placement           413             --                 150
Detailed placement         332             --                 32
Clock tree                 202             --                 181
Route guides               1,857           --                 282
Detailed route             2,219           --                 3,342
Route repair               2,028           --                 4,674
Route fix, or ECO and fix  2,245           3,229 and 2,467    --
Final and GDS              84              100                63
Views, 3 corners           91              106                --
=========================  ==============  =================  ==========

The partition's GDS was written at 22:56, the top's at 01:38 and the
ECO top's at 01:52 UTC.

Results
-------

* Partition: SIGNOFF PASS, 29 checks, lock among them. Setup +0.080 ns at
  the slow corner, hold +0.025 ns at the fast corner, 43,748 placed cells,
  mutants 27 of 30 and 17 of 20 (86.7% and 85% by the top's bench alone).
  Its final netlist and DEF are identical, byte for byte, to those of runs
  14, 20, 22 and 24 (SHA-256 of ``final.v`` 16658b70...bc366, of
  ``final.def`` a7900a76...0a680).
* ECO partition: SIGNOFF PASS, 30 checks (slack, frozen, equivalence,
  routing, DRC, LVS and mutants among them). Setup +0.112 ns at the slow
  corner, hold +0.051 ns at the fast corner, 4.45% of cells changed by the
  command's own count, mutants 26 of 30 and 17 of 20 (83.3% by the top's
  bench alone). Its DEF is run 24's (SHA-256 cd7897d1...fd219).
* Top: SIGNOFF PASS, 30 checks (routing, the kit's DRC with 0 violations
  in 3,718 s, LVS, antenna, electrical, IR 0.09%, slack, levels and record
  among them). Setup +0.229 ns at the slow corner, hold +0.069 ns at the
  fast corner (shift) and +0.091 ns (functional), mutants 26 of 30 and 19
  of 20.
* ECO top: SIGNOFF PASS, 30 checks (levels on the ECO partition's run among
  them). Setup +0.229 ns at the slow corner, hold +0.069 ns at the fast
  corner, mutants 26 of 30 and 19 of 20.
* ``make -k -j3 signoff`` ended with exit code 0 at 02:55 UTC on
  2026-12-27, 6 h 36 min after its start. The ECO top's stream waited about
  twelve minutes for one of make's three slots behind flat timing and scan
  shift, and its sign-off run (01:52 to 02:55) was the last.
* Flat timing of the frozen design and of the four ECO partitions passes in
  both modes (setup +0.080 and +0.112 ns at the slow corner, hold +0.025 and
  +0.051 ns at the fast corner). The clock report passes in all six
  sessions of both (worst clock pin 0.325 ns at the slow corner, and
  0.388 ns with the ECO partitions, against the constraints' 0.40 ns).
* Scan shift through both partition chains (6,765 registers) and all eight
  top chains (31,862 registers, 35,868 cycles), the four-state simulation
  and the floorplan checks of both levels pass.
* The top's final netlist and DEF are identical to run 27's (SHA-256 of
  ``final.v`` 09b388ab...54a21, of ``final.def`` d5eca764...f4e36), and so
  are the ECO top's. The routed congestion maps of run 28 and the layout
  picture that ``make picture-top`` drew in the clone after the top's GDS are
  identical to the committed ones.
* ``make handoff HANDOFF_RUN=28`` ran in the clone from 02:07 to 02:22 UTC,
  once the final databases and flat timing reports of both designs had been
  written, while the tops' sign-off runs went on (exit code 0, 36 files in
  each half); its manifests name run 28 and commit 8466b71.
* Release bars: ``signoff run --release`` was run in the working build of
  commit 8466b71 while run 28 went on, on databases whose final netlists and
  DEFs carry the SHA-256 above. The partition gives SIGNOFF PASS (30
  checks, mutants 26 of 30 by the top's bench alone) and the top SIGNOFF
  PASS (31 checks); the ECO partition gives SIGNOFF FAIL on mutants alone
  (83.3%, 25 of 30, against 85%) and the ECO top SIGNOFF FAIL on levels
  alone, which reads the ECO partition's release run. A release run compares
  the record and may not write it, so the working build's rows of both tops
  were first written by ``signoff run --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record``.
  The first such run of the top read its power without the partitions'
  (40.26 against 228.68 mW), since the partition's release run had emptied
  the folder of the partition's report that the power check reads; its
  power was written again once that run had ended.


Run 24
======

Stage times
-----------

Three stages ran side by side where make found them ready, so the top's
stages overlapped the partition's and the ECO partition's sign-off runs.

=========================  ==============  =================  ==========
Stage                      Partition (s)   ECO partition (s)  Top (s)
=========================  ==============  =================  ==========
Synthesis                  44              52                 17
Floorplan to power grid    9               --                 8
Global placement           245             --                 165
Detailed placement         355             --                 27
Clock tree                 260             --                 111
Route guides               1,956           --                 743
Detailed route             2,068           --                 1,827
Route repair               1,473           --                 3,299
Route fix, or ECO and fix  2,203           2,843 and 2,353    --
Final and GDS              88              94                 73
Views, 3 corners           105             107                --
Sign-off run               about 3,750     about 3,370        about 3,090
=========================  ==============  =================  ==========

The partition's GDS was written at 21:28, the top's at 23:24 and the ECO
top's at 23:54 UTC. The top's DRC (3,087 s) is the longest check of its
sign-off run, which ran beside the ECO partition's and then the ECO top's.

Results
-------

* Partition: SIGNOFF PASS, 28 checks (lock not applicable in the clone).
  Setup +0.080 ns at the slow corner, hold +0.025 ns at the fast corner.
  Its final netlist and DEF are identical, byte for byte, to those of runs
  14, 20 and 22 (SHA-256 of ``final.v`` 16658b70...bc366, of ``final.def``
  a7900a76...0a680); the GDS differs only in its time stamp.
* Top: SIGNOFF OPEN, 28 checks passing (routing, DRC, LVS, electrical, IR,
  slack and levels among them), open on mutants alone (25 of 30, row
  largs_idwt:mutants). Setup +0.500 ns at the slow corner, hold +0.053 ns
  (shift, slow corner), +0.066 ns at the fast corner, IR drop 0.097%. Its
  final netlist and DEF are identical to run 23's, so the route repair fix
  of commit 2a50060 is what closed run 22's routing and DRC misses.
* ECO partition: SIGNOFF OPEN, 28 checks passing (slack, frozen,
  equivalence, routing, DRC and LVS among them), open on mutants alone (25
  of 30, 2 more proved equivalent). Setup +0.112 ns at the slow corner, hold
  +0.051 ns at the fast corner, 4.45% of cells changed by the command's own
  count. Its DEF is identical to run 22's: the ECO fix stage's new write
  before the hold extraction changes nothing where the hold round routes.
* ECO top: SIGNOFF OPEN, 27 checks passing (routing, DRC, LVS, slack,
  electrical and IR among them), open on mutants (25 of 30, the frozen
  top's survivors) and on levels, which follows the ECO partition's open
  run. Setup +0.500 ns at the slow corner, hold +0.048 ns at the fast
  corner.
* ``make -k -j3 signoff`` ended with exit code 0 at 00:49 UTC on
  2026-12-26, 5 h 46 min after its start (every sign-off verdict is PASS or
  OPEN, which exit 0).
* Flat timing of the frozen design and of the four ECO partitions passes in
  both modes (setup +0.080 and +0.112 ns at the slow corner, hold +0.025 and
  +0.051 ns at the fast corner); the clock report passes at every corner
  (worst clock slew 0.456 ns of clk at the slow corner).
* Scan shift through both partition chains (6,765 registers, 30,450 cycles)
  and all eight top chains, the four-state simulation and the floorplan
  checks of both levels pass.
* The routed congestion maps and the layout pictures drawn from run 24 are
  identical to the committed ones of runs 22 and 23.
* ``make handoff HANDOFF_RUN=24`` was run in the clone after the sign-off
  runs; its manifests name run 24 and commit ee23dc3.

Run 22
======

Run 22 is ``make -k signoff`` in a fresh clone of commit 4bf0968 with an
empty build folder, an empty home folder and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, two stages at a time on eight threads a
stage. It started at 11:04 UTC on 2026-12-25 on a machine that had been
replaced since run 20, so nothing was kept from earlier runs. The checkout
was moved once, to commit 1ab966d at 15:57, which changed only pending rows,
while the top's sign-off run was going; that run had read the earlier rows.

Stage times
-----------

The stages ran about twice as long as in run 20 on this machine, with two
stages side by side.

=========================  ==============  =================  ==========
Stage                      Partition (s)   ECO partition (s)  Top (s)
=========================  ==============  =================  ==========
Synthesis                  34              49                 15
Floorplan to power grid    9               --                 6
Global placement           233             --                 114
Detailed placement         240             --                 21
Clock tree                 168             --                 91
Route guides               1,580           --                 599
Detailed route             1,916           --                 1,586
Route repair               1,303           --                 2,914
Route fix, or ECO and fix  2,068           2,679 and 2,198    --
Final and GDS              88              85                 43
Views, 3 corners           100             80                 --
Sign-off run               about 3,450     about 3,400        see below
=========================  ==============  =================  ==========

Wall time from the start to the top's GDS was 4 h 50 min.

Results
-------

* Partition: SIGNOFF PASS, 28 checks (lock not applicable in the clone).
  Setup +0.080 ns at the slow corner, hold +0.025 ns at the fast corner,
  43,748 placed cells, the figures of runs 14 and 20. SHA-256 of its final
  files: ``final.v`` 16658b70...bc366, ``final.def`` a7900a76...0a680,
  ``final.gds`` c42c2750...b53a0.
* Scan shift through both partition chains and all eight top chains, the
  four-state simulation and the floorplan checks of both levels pass.
* Flat timing of the frozen design passes in both modes: setup +0.080 ns at
  the slow corner, hold +0.025 ns at the fast corner. The clock report
  passes at every corner.
* ECO partition: the make rule's sign-off run gave SIGNOFF FAIL, since its
  slack check passed under the pending row of run 20's hold miss. With the
  row removed it ran again by hand with the same command (``signoff run
  signoff/idwt_plane_eco.toml -j 8 --record``) at 1ab966d: SIGNOFF OPEN, 28 checks passing (slack, frozen, equivalence, routing, DRC and LVS among them), open on mutants alone (25 of 30); setup +0.112 ns at the slow corner, hold +0.051 ns at the fast corner.
* Flat timing across the four ECO partitions passes in both modes: setup
  +0.112 ns at the slow corner, hold +0.051 ns at the fast corner.
* Top: its sign-off run ended SIGNOFF FAIL. It fails routing (Min_Area on
  9,945 shapes of Metal2 to Metal4 and Metal2 spacing on 2, with no patch on
  any wire), and electrical failed only on the pending row of run 20's
  capacitance miss, which it had read before the rows moved; every other
  check passes but mutants (25 of 30, open). The cause and the fix are in
  the run record "Electrical and hold rounds on the routed databases".
* ECO top: its database and GDS were built (``make eco-top``, and its GDS by
  hand after the make rule's sign-off of the ECO partition had failed). Its
  sign-off run was started and stopped after a minute: it had been started
  beside the ECO partition's repeated run, whose reports it reads. It was
  not run again, since it is the top's layout with the ECO partition merged
  and carries the top's routing fault.

Run 20
======

Run 20 is ``make -k signoff`` in a fresh clone of the repository with an empty
build folder, an empty home folder and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, on eight threads a stage. It started
at commit 1e6a78a at 04:13 UTC on 2026-12-25. The checkout was moved to later
commits of the same day while the run went on, and make was started again
each time; every stage whose inputs' content had changed ran again, and the
others were kept. The moves are given below.

=====  ==========  ==========================================================
Time   Commit      Reason
=====  ==========  ==========================================================
04:13  1e6a78a     start: synthesis, the partition to GDS, views, sign-off
05:54  254b88a     ECO cone copy, flat port reference, top electrical rule
06:00  c333a00     top route fix stage, ECO synthesis for least delay
06:10  b00f3d0     ECO synthesis script (a second make of the ECO partition)
06:13  43ac75c     ECO changed-register rule (the ECO partition again)
06:52  2fae52b     top route repair with a 15% electrical margin, no route fix
07:02  af5ad46     ECO frozen exceptions and pending rows
07:31  6724d6b     ECO top read again over the ECO partition's LEF
07:42  3627d25     records and pending rows; the top's sign-off run again
07:49  7f2c5dc     clock reports across the ECO partitions, for the hand-off
08:01  ae45630     ECO sign-off runs again, with ``--record``
=====  ==========  ==========================================================

Partition
---------

The partition's files did not change after 1e6a78a, so its stages ran once.
Its final netlist and DEF are identical, byte for byte, to those of run 14,
from which the partition's figures come. Its whole sign-off run gave SIGNOFF
PASS (28 checks; lock not applicable, since no locked copy lies beside the
clone; lock passes in the working checkout). Stage times:

==================  ==========
Stage               Time (s)
==================  ==========
Synthesis           17
Floorplan to PDN    4
Global placement    122
Detailed placement  172
Clock tree          96
Route guides        678
Detailed route      941
Route repair        715
Route fix           1,156
Final and GDS       57
Views, 3 corners    62
Sign-off run        2,100 (about)
==================  ==========

ECO
---

The ECO partition ran three times (commits b00f3d0 and 43ac75c; the first
stopped on the ABC script, the second took 46 changed registers where the
patterns differed). The last run changed 48 registers and added 66, with
1,888 cells added and 521 removed by the ECO stage (1,129 s) and 49 fanout
buffers by the fix round (695 s). ``make eco-count`` reads 4.46% of the cells
added or changed (limit 5%). Flow figures after the fix round: setup
+0.112 ns at the slow corner, hold -0.017 ns at the fast corner on 5 frozen
scan paths, no slew or capacitance miss.

Its sign-off run passes equivalence, rtl, gate simulation, LVS, routing,
electrical and IR, and misses hold (-0.017 ns, 5 endpoints). Its first run
also failed the frozen placement, whose exception list was run 16's; the list
is now written from the run's own ``frozen_changes.txt`` by
``scripts/frozen_except.py``, and the repeated run gives SIGNOFF OPEN with 27
checks passing, open on hold and mutants (25 of 30, 2 more proved
equivalent).

Top
---

Top stage times at 2fae52b, in seconds: synthesis 7, floorplan to power grid
3, global placement 64, detailed placement 16, clock tree 50, route guides
354, detailed route 756, route repair 1,089, final and GDS 32; its sign-off
run took about 23 minutes, 1,355 s of them in DRC. The ECO's synthesis took
24 s, its stage 1,129 s, its fix round 695 s, final, GDS and views 113 s.

The top ran from synthesis, as its scripts changed, and route repair ran
again at 2fae52b. Route repair buffered 78 drivers within 15% of a limit; the
final stage reads setup +0.361 ns and hold +0.046 ns in the flow, no slew or
capacitance miss, no router marker and no antenna net.

The first whole sign-off run at aac541b read setup +0.585 ns at the slow
corner and hold +0.046 ns at the fast corner, DRC, LVS, IR, routing, levels
and goals passing, mutants 25 of 30, and electrical failing on one output:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_stream_parser.write_data[33]_reg/Q 300.8 fF (at most 300)

Its pending row had been taken out on the flow's figure, so that run ended
SIGNOFF FAIL; with the row back it ran again at 3627d25 and gave SIGNOFF OPEN: 27 checks pass, open on electrical and mutants (25 of
30).

Flat timing across the four partitions passes: setup +0.080 ns at the slow
corner, hold +0.025 ns at the fast corner, both modes. The functional
sessions first kept reports of the previous top (c333a00's), since make -j2
had judged them before the top's final stage ran again; they were run once
more on the final top (``make flat-timing``) and give the figures here.
Scan shift through all eight chains and the clock report pass.

ECO top
-------

The first ECO top run failed its macros check: the copied database held the
frozen partition's abstract, whose obstructions differ from the ECO's. The
ECO top's database is now read again from the frozen top's DEF over the ECO
partition's LEF (6724d6b), and its run gave SIGNOFF OPEN: 26 checks pass (macros, DRC, LVS, IR
among them), open on electrical, mutants and levels. One run in between
erred on LVS, which read the ECO partition's report while that
partition's repeated run was emptying its folder, and was run again at
ae45630. Flat timing across
the four ECO partitions reads setup +0.112 ns and hold -0.017 ns, the ECO
partition's own miss.

What failed or was not checked
------------------------------

* A delay-cell round for the ECO's 5 hold misses on its routed database
  stopped: read back, the router's wires at the SRAMs' pins and the ports
  fail detailed routing (DRT-1010), and with those nets' wires removed the
  first pass stood at 370,000 violations when it was stopped. It is not in
  the flow.
* The lock check was not applicable in the clone, which has no locked copy
  beside it; ``signoff run --only lock`` passes in the working checkout.
* The ECO partition's frozen exceptions were run 16's in its first whole run,
  which also lacked ``--record``; with the list written from run 20's changes
  its whole run at ae45630 was repeated and gave SIGNOFF OPEN: 27 checks pass,
  frozen among them, open on hold and mutants.
* Total wall time from the first start to the last sign-off run was about
  four hours, including the stages run again after each move.
