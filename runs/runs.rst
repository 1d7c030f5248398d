.. ----------------------------------------------------------------------------
.. runs.rst  Run table
.. ----------------------------------------------------------------------------

=========
Run table
=========

The table lists every physical run that decided something. Timing is at the
slow corner with scan flops, clock gates, 5% derates and 0.25/0.05 ns
uncertainty, from placement or global-route parasitics with ideal clocks,
so every figure before the clock tree is an estimate. The last column names
the run record by its title. Runs 1 and 2 used the plan's and the fenced
channels; runs 3 to 5 used partition views without a clock tree.

===  ==========================  ==============  ==============  ==============  ================================  ========  =========  =============  =======================================
Run  Level                       Stage reached   Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)                     Overflow  DRC        Area (um2)     Record
===  ==========================  ==============  ==============  ==============  ================================  ========  =========  =============  =======================================
1    idwt_plane, N_DEC 4         global route    -0.163          -6.671          not read                          2,626     not run    805,151 cells  First partition synthesis and placement
2    idwt_plane, N_DEC 3         global route    -0.217          -4.903          not read                          0         not run    726,811 cells  First partition synthesis and placement
3    largs_idwt, strip 270       global route    -0.63           -1.75           -0.53 (ideal)                     6,912     not run    418,500 cells  Top strip height at global route
4    largs_idwt, strip 340       global route    +1.08           0               not read                          0         not run    not read       Top strip height at global route
5    largs_idwt, views of run 2  global route    +0.974          0               -0.516 slow, -0.215 fast (ideal)  0         not run    423,094 cells  Top strip height at global route
6    idwt_plane, frame tag       global route    -0.097          -9.108          not read                          0         not run    728,117 cells  this table
7    largs_idwt, views of run 6  global route    +0.810          0               -0.472 slow, -0.214 fast (ideal)  0         not run    437,430 cells  this table
8    idwt_plane, clock tree      detailed route  -0.245 (GR)     -17.369 (GR)    +0.245 slow, +0.100 fast          0         4 markers  not read       First partition clock tree and routing
9    idwt_plane, routed          GDS             -0.097          -3.041          +0.014 slow and fast              0         clean      835,805 cells  Partition routed to GDS
10   largs_idwt, clock tree      global route    not read        not read        not read                          8,329     not run    not read       Partition routed to GDS
11   largs_idwt, views of run 9  GDS             -0.201 (flow)   -2.069 (flow)   -0.509 fast (flow)                0         0 markers  not read       Top routed to GDS
12   idwt_plane, route fix       GDS             -0.127          -2.42           +0.014 fast                       0         clean      835,493 cells  Partition fixes on the routed database
13   largs_idwt, run 12 views    GDS             -0.131          -0.131          +0.057 fast                       0         clean      471,520 cells  Top routed to GDS
14   idwt_plane, loop in RTL     GDS             +0.080          0               +0.025 fast                       0         clean      842,257 cells  Partition bit-window loop closed
15   largs_idwt, run 14 views    GDS             +0.460          0               +0.009 fast                       0         clean      477,476 cells  Top ports, scan and clock tree
16   idwt_plane, late change     GDS (ECO)       met             0               +0.014 fast (flow)                0         not read   not read       Partition late change as an ECO
17   largs_idwt, electrical      GDS             +0.457          0               +0.023 fast                       0         not read   not read       Top electrical repair and flat port reference
18   largs_idwt, reset buffers   GDS             -0.044 (flow)   -0.044 (flow)   +0.057 fast (flow)                0         not read   not read       Top electrical repair and flat port reference
19   idwt_plane, whole cones     GDS (ECO)       -0.179 (flow)   -1.972 (flow)   +0.025 fast (flow)                0         not read   not read       Partition late change as an ECO
20   clean checkout, all         GDS             +0.585 top      0               +0.046 top, +0.025 partition      0         clean      478,610 cells  Clean-checkout sign-off run
21   trials on run 20            route repair    +0.318 (flow)   0               +0.066 fast (flow), ECO +0.051    0         0 markers  not read       Electrical and hold rounds on the routed databases
22   clean checkout, all         GDS             +0.500 top      0               +0.066 top, +0.025 partition      0         top fails  478,695 cells  Clean-checkout sign-off run
23   largs_idwt, route repair    GDS             +0.500          0               +0.066 fast, +0.053 slow          0         not read   not read       Electrical and hold rounds on the routed databases
24   clean checkout, all         GDS             +0.500 top      0               +0.053 top, +0.025 partition      0         clean      478,695 cells  Clean-checkout sign-off run
25   largs_idwt, gate taps       final database  +0.330          0               +0.039 fast (shift)               0         0 markers  not read       Link sender clock gates on the register tree
26   largs_idwt, recovery RTL    global route    +0.746 (tree)   0 (tree)        +0.100 fast (tree)                > 0       not run    471,093 cells  Top rebuilt on the recovery RTL
27   largs_idwt, read path       GDS             +0.229          0               +0.069 fast                       0         clean      506,140 cells  Top rebuilt on the recovery RTL
28   clean checkout, all         GDS             +0.229 top      0               +0.069 top, +0.025 partition      0         clean      506,138 cells  Clean-checkout sign-off run
29   idwt_plane, bank gates      detailed route  -0.125 (GR)     -1.014 (GR)     +0.074 slow, +0.016 fast (GR)     0         not run    not read       Partition with bank clock gates
30   idwt_plane, trunk 200 um    GDS             +0.229          0               -0.003 fast (one scan hop)        0         clean      810,860 um2    Partition with bank clock gates
31   largs_idwt, bank gate tree  clock tree      +0.307 (tree)   0 (tree)        +0.201 slow, +0.101 fast (tree)   not run   not run    not read       Partition with bank clock gates
32   idwt_plane, hold round      GDS             +0.229          0               +0.053 fast                       0         clean      811,186 um2    Partition with bank clock gates
33   largs_idwt, mended RTL      global route    +0.148 (tree)   0 (tree)        +0.100 fast (tree)                203 (10)  not run    not read       Partition with bank clock gates
34   largs_idwt, band trials     global route    +0.066 (GR)     0 (GR)          -0.193 slow, -0.179 fast (GR)     4 (10)    not run    not read       Top on the release 1.2 partition
35   largs_idwt, read path east  GDS             +0.238          0               +0.042 fast                       0         clean      562,435 um2    Top on the release 1.2 partition
36   idwt_plane, late change     GDS (ECO)       +0.201          0               +0.051 fast                       0         clean      828,107 um2    Top on the release 1.2 partition
37   largs_idwt, ECO views       GDS (ECO)       +0.238          0               +0.042 fast                       0         clean      562,435 um2    Top on the release 1.2 partition
38   idwt_plane, clock drivers   GDS             +0.319 (flow)   0               +0.050 fast (flow)                0         1 antenna  not read       Clock slew and the late change's cell count
39   idwt_plane, antenna gate    GDS             +0.318          0               +0.050 fast                       0         clean      811,171 um2    Clock slew and the late change's cell count
40   largs_idwt, long tree net   GDS             +0.237          0               +0.016 fast                       0         clean      562,720 um2    Clock slew and the late change's cell count
41   idwt_plane, one-sum ECO     GDS (ECO)       +0.274 (flow)   0               +0.052 fast (flow)                0         see note   see note       Clock slew and the late change's cell count
42   largs_idwt, ECO views       GDS (ECO)       not run         not run         not run                           0         not run    not read       Clock slew and the late change's cell count
43   idwt_plane, ECO on run 39   GDS (ECO)       +0.295          0               +0.052 fast                       0         clean      826,091 um2    Late change on the final partition
44   largs_idwt, ECO on run 43   GDS (ECO)       +0.237          0               +0.016 fast                       0         clean      562,720 um2    Late change on the final partition
===  ==========================  ==============  ==============  ==============  ================================  ========  =========  =============  =======================================

Commits: run 1 used the RTL of commit 9ae2fcf and run 2 that of commit
c16fde8, both with the flow as committed in def8762; runs 3 and 4 used a
stand-in abstract of run 2's partition, and run 5 the views and top flow of
commit 178b3f0. Runs 6 and 7 were made on a clean checkout of commit db3b7f6
(the two-bit frame tag) by ``make route-partition views-partition route-top
report-partition``, with placed setup WNS +0.945 ns at the top before global
route; they give the placed pictures. Run 8 took an
earlier placed partition through the clock tree and into detailed routing;
its timing is at global route (GR). Run 9 is the partition of commit
df79e61 from synthesis to GDS (``make gds-partition views-partition``), with
the figures of the whole sign-off run on it (extracted parasitics, slow
corner for setup, both corners for hold); run 10 is the top on run 9's
views, through its clock tree into global routing with guides. The placed
pictures of runs 6 and 7 are ``idwt_plane_layout.png``,
``idwt_plane_congestion.png`` (global route, finding R6),
``largs_idwt_layout.png`` and ``largs_idwt_congestion.png`` (finding R10).

The routed pictures are drawn from the GDS by ``scripts/layout_picture.py``
(``make picture-partition picture-top``), and the routed congestion maps by
``make congestion-map-partition congestion-map-top``. Their sources are given
in the next table.

======================================  ================================================================
Picture                                 Drawn from
======================================  ================================================================
``largs_idwt_routed.png``               run 40's GDS with run 39's partition, the top of release 1.2
                                        (release 1.1's, from runs 27 and 28, stands at commit 8466b71)
``idwt_plane_routed.png``               run 39's GDS, the gated partition of release 1.2 (release 1.1's,
                                        drawn from runs 14 and 24, stands at commit 8466b71)
``idwt_plane_routed_congestion.png``    run 39's final database (release 1.1's, from run 28, stands at
                                        commit 8466b71)
``largs_idwt_routed_congestion.png``    run 40's final database (release 1.1's, from runs 27 and 28, stands
                                        at commit 8466b71)
======================================  ================================================================

Bench and sign-off command runs are recorded in "Bench from random start
states", "Bench on the RTL as Yosys reads it" and "Cycle checks at the ports
and the cost of the clock gates". ``signoff.csv`` is written by ``signoff run
--record``. Its partition rows are run 32's, written by record runs of the
size, placement, routing, power, slack and bench checks on run 32's
databases. Its top, ECO partition and ECO top rows are those of the whole
runs 35, 36 and 37, with the ECO top's synthesized cell count from a record
run of its size check on the patched top's netlist. Runs 38 to 42 are recorded in "Clock slew and the late change's cell
count". Run 39 ran in a side build, and its sign-off and run 40's with
run 39's partition in a second checkout of commit 450534b; their rows of
``signoff.csv`` are those runs'. Runs 43 and 44 are the late change made
again on run 39 and the ECO top on it (``make eco-partition eco-top
flat-timing-eco`` in the working build on eight threads at commit 5d83cd4),
with the figures of their whole sign-off runs, which wrote the ECO rows of
``signoff.csv``; their record is "Late change on the final partition". The releases and what each closed are recorded in "Release
history", and release 1.1's worst timing paths, the cause of the top's drop
at its first routed extraction and ECO partition mutant 15 in "Release 1.1
timing paths and mutant 15".

Runs 11 and 13 took the top from floorplan to GDS with ``make gds-top`` on
eight threads, run 11 on run 9's views with the scripts as they stood before
commit 23b6878, run 13 on run 12's views with the scripts of that commit;
run 11's figures are the flow's own (extraction unscaled, implementation
constraints), marked (flow). Run 12 is run 9's partition through the route
fix stage of commit 5c7e091 and its final, stream and views stages, with the
figures of the whole sign-off run.

Runs 14 and 15 ran the committed scripts stage by stage: ``make
gds-partition views-partition`` (run 14), then ``make gds-top`` on its views
(run 15), each on eight threads, with the whole sign-off runs on their final
databases. Their records are "Partition bit-window loop closed", "Top ports,
scan and clock tree" and "Flow and sign-off correlation". Run 16 is the late
change as an ECO on run 14's final database (``make eco-partition``, with the
driver fix round run by hand on the ECO's routed database before the make
rule took it in), and its top is run 15's database with the ECO partition's
layout merged (``make eco-top``).

Runs 17 and 18 are the top again from synthesis on run 14's views (``make
gds-top``, eight threads) with the electrical and port fixes of commits
254b88a and c333a00; their figures are sign-off's for run 17 and the flow's
for run 18. Run 19 is the ECO with whole cones and the Sklansky map (commit
254b88a, eight threads), stopped after its fix round. Run 20 is ``make -k
signoff`` from a clean checkout (record "Clean-checkout sign-off run"); its
partition is identical to run 14's, and its top, ECO and ECO top give the
figures of that day until run 22.

Run 21 tried the electrical rounds of the top's route repair and the hold
round of the ECO fix stage on run 20's routed databases (the flow's figures,
marked (flow)). Run 22 is ``make -k signoff`` from a clean checkout of
commit 4bf0968 on a replaced machine (record "Clean-checkout sign-off run");
its partition is the netlist and figures of runs 14 and 20, and its top
failed sign-off's routing check on patches that route repair's last
extraction had dropped. Run 23 is run 22's top with route repair, final and
stream run again at commit 2a50060 on a copy of run 22's build, judged by
``signoff run --only routing,electrical``. Run 24 is ``make -k -j3
signoff`` from a clean checkout of commit ee23dc3 (record "Clean-checkout
sign-off run"), the run of release 1.0: the partition is signed off, the
top, the ECO partition and the ECO top are open on their mutant draws alone,
and the partition's and the top's netlists and DEFs are identical to those
of runs 22 and 23. The pictures and congestion maps drawn from run 24 were
the same, byte for byte, as those committed from runs 22 and 23.

Run 25 is run 24's top rebuilt from its clock tree stage with the link
senders' clock gates tapped on the register tree (commit 9bf80b8), on a
copy of run 24's build, through route repair and the final database on
eight threads. Its figures are the sign-off command's timing group alone;
the GDS and the other checks were not run.

Run 26 is the top rebuilt from synthesis on the recovery RTL (commits
dafd5d2 to e0b94d4) with run 25's clock tree, on a copy of run 24's build,
through placement, the clock tree and several global-route attempts, none of
which closed. Its figures are the flow's own at the tree stage.

Run 27 is the top rebuilt again from global placement on the recovery RTL
(commits 52e10c1 to 9fe8dfe), on the same copy of run 24's build, with
``make route-guides-top`` and ``make gds-top`` on eight threads, then
``make eco-top``. Its figures are the whole sign-off run's (the top's DRC
among them); the ECO top's give the same slack.

Run 28 is ``make -k -j3 signoff`` from a clean checkout of commit 8466b71
(record "Clean-checkout sign-off run"), the run of release 1.1, and its
figures stand until release 1.2. Its final netlists and DEFs repeat run 24's
for the partition and the ECO partition and run 27's for the top and the ECO
top, byte for byte. The picture of its routed top and its routed congestion
maps are the committed files, as the table of pictures above gives.

Runs 29 and 30 are the partition of release 1.2, with the clock gates of its
register banks, built with ``make`` on eight threads in the working build:
run 29 from synthesis with release 1.1's clock tree stage, stopped in
detailed routing, and run 30 from its clock tree stage with the trunk
buffers 200 um apart (commit f6d0b61) to GDS, with the figures of the whole
sign-off run. Run 31 is a scratch top of the release 1.2 RTL on release
1.1's partition views, through its clock tree stage on four threads, which
built the top's tree for its bank gates. Run 32 is the partition again from
synthesis to GDS in a new working build (``make gds-partition
views-partition``, eight threads) with the hold round of commit edf7f16,
with the figures of the whole sign-off run. Run 33 is the top on run 32's
views with the mended register port and merger (commit 9bac9fe's RTL, with
``make route-guides-top`` on eight threads), through its clock tree stage;
its overflow (203 after 10 rounds) is a side run's global route of that
tree, since the stage's own route was stopped after 240 rounds without
closing. Their record is "Partition with bank clock gates".

Run 34 is a set of trials on run 33's placement and tree in side builds on
four threads, each judged after 10 rounds of global route; its figures are
the kept trial's (the read path's fence east of the channel, commit
cb7f04a) at global route. Run 35 is the top with that fix from its
floorplan to GDS (``make gds-top`` at commit cb7f04a, eight threads), with
the figures of the whole sign-off run on it. Run 36 is the late change on run 32's partition (``make eco-partition``,
eight threads, with the flow of commit 06087ff and its list of frozen changes
written again at commit e71e00c), with the figures of its whole sign-off
run. Run 37 is the ECO top, run 35's database over run 36's
abstract (``make eco-top``), with its whole sign-off run. Their record is
"Top on the release 1.2 partition".
