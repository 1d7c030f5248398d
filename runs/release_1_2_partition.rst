.. ----------------------------------------------------------------------------
.. release_1_2_partition.rst  Partition with bank clock gates
.. ----------------------------------------------------------------------------

==================================
Partition with bank clock gates
==================================

Runs 29, 30 and 32 build the partition of release 1.2 from synthesis with the
clock gates of its register banks (Largs-IDWT Specification, sections 4.3 and
8.3), in the working build on eight threads with ``make``. Run 29 used the
clock tree stage of release 1.1 and was stopped in detailed routing; run 30
changed the tree's trunk and went on. Power at the clock tree stage is an
estimate, read by OpenSTA's ``report_power`` with placement parasitics and
the activity that the sign-off command's power check simulates on that
database (the check itself stops there, since extraction finds no routed
net).

Synthesis and placement
=======================

Each bank register lost its load-enable multiplexer, and the partition now
has 152 clock gates (5 before). The floorplan check reads::

    utilization  starting 54.14 %  placed 56.02 %
    note: starting utilization 54.14 % is below the target 56 % in the frozen outline

The outline is the frozen one. Global placement and detailed placement ran as
in release 1.1, with no change of timing at placement.

Clock tree
==========

The tree builder takes the 152 gates as macro sinks and balances their
branches against the free registers with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 152 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

With the trunk buffers 300 um apart (run 29), the registers' latency at the
slow corner spread from 2.038 to 2.729 ns, against 1.624 to 2.066 ns in
release 1.1, and global route then missed setup by 0.125 ns on 17
endpoints (release 1.1: 0.039 ns on 11). The worst path runs from a
decoder's gated register, clocked at 2.751 ns, to the link receiver's read
pointer on the free tree, clocked at 2.146 ns. Four variants of the stage
were run on copies of run 29's placed database, judged at the stage's end
and, for the last, at global route.

=========================================  ==============  ============  ============  ==============
Tree (clock tree stage, slow corner)       Latency (ns)    Spread (ns)   Setup (ns)    Global route
=========================================  ==============  ============  ============  ==============
Trunk 300 um (run 29)                      2.038 to 2.729  0.691         +0.272        -0.125
Trunk 300 um, levels balanced              2.038 to 2.729  0.691         +0.272        not run
Trunk 300 um, no insertion delay           1.429 to 2.829  1.400         not read      not run
Trunk 300 um, gates clustered by 16        1.754 to 2.650  0.896         +0.277        not run
Trunk 200 um (run 30)                      2.286 to 2.770  0.485         +0.203        -0.026
=========================================  ==============  ============  ============  ==============

Balancing levels (``-balance_levels``) changed nothing, and without the
builder's insertion delay the gated branches came 1.4 ns apart. Trunk
buffers 200 um apart held the spread to 0.485 ns at the cost of 0.14 ns of
mean latency, and global route read 0.1 ns better, so run 30 takes them.

Power at the clock tree stage
=============================

The estimate reads release 1.1's clock tree database at 47.1 mW, equal to the
sign-off figure of its final layout (47.10 mW), so the estimate and the check
agree at this stage. The next table gives the groups of ``report_power``.

===========  =================  ========  ========
Group        Release 1.1 (mW)   Run 29    Run 30
===========  =================  ========  ========
Registers    24.8               13.0      13.0
Clock        17.2               10.9      11.2
Other        3.2                3.1       3.2
SRAMs        1.9                1.9       1.9
Total        47.1               28.9      29.2
===========  =================  ========  ========

The gates take 11.8 mW from the registers' clock pins and 6.0 mW from the
tree (38% in all), against the 21.9 mW of section 8.3's estimate, whose tree
saving assumed that the leaf buffers fall in proportion to the registers
leaving the free tree. The tree has 1,880 buffers in run 30 against 1,241 in
release 1.1, since each gate's 16 or 66 registers get buffers of their own
under the kit's fanout limit of 8, and 84 delay buffers balance the gated
branches.

Routing
=======

Run 30's detailed routing ended with no violation (1,869 s, against 2,219 s
in release 1.1). Route repair's first extraction read setup +0.216 ns at the
slow corner and hold +0.002 ns at the fast corner with 5 slew misses, against
+0.146 ns and +0.059 ns in release 1.1, and its rounds took them on.

Top clock tree on the bank gates
================================

Run 31 is a scratch top of the release 1.2 RTL on release 1.1's partition
views, through its clock tree stage on four threads, to build the top's tree
for its 132 bank gates before the partition's new views exist. The stage had
stopped on the count of its gates, since it handled only the four link
senders' gates. Left on the register net, the tree builder hung the 132 gates
on its sparse tree of macro sinks: the parser's registers came 0.52 to
0.56 ns late against their neighbours, skew was 0.913 ns and repair added 655
hold buffers. The stage now gives each bank (four merger plane queues and the
parser queue) a net and a root of its own, tapped like a link sender's gate on
the node that puts the bank's registers on the mean of the registers that
write and read it, and then measured and corrected. The next table compares
the stage with release 1.1's (run 27) at the slow corner, after repair.

==============================  ================  ================
Figure                          Release 1.1       Run 31
==============================  ================  ================
Skew, slow and fast (ns)        0.266, 0.112      0.361, 0.203
Setup (ns)                      +1.324            +0.307
Hold, slow and fast (ns)        +0.222, +0.100    +0.201, +0.101
Hold buffers                    295               506
Worst clock pin slew (ns)       not read          0.305
==============================  ================  ================

The banks' registers land within 0.08 ns early and 0.05 ns late of their
readers' and writers' mean. Two things are left for the top's rebuild on the
new views: the tap search still assumes 0.13 ns a chain buffer where the
platform's wire values now give 0.18 to 0.20 ns, so the link senders' registers
land 0.09 to 0.13 ns late and the SRAMs only 0.50 ns ahead of their registers
(0.70 ns planned), and the stage reports 3 slew and 2 capacitance misses on
data nets (output buffers, the register port and a scan lock-up latch).

Sign-off
========

``make signoff-partition`` ran the whole sign-off on run 30's final database.
Every check but slack passes (28 checks, the power goal among them), and slack
fails on one hold path in both modes::

    FAIL  slack        40 of 42 items passed, 298 s
            fail hold/func/fast_1p32V_m40C: -0.003421 ns (at least 0), u_level1_vertical.buffer_address[1]_reg/Q to u_level1_vertical.even_result[15]_reg/SCD; 1 of 13982 endpoints miss, by 0.003421 ns in all
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=29.451 period_ns=8.417 setup_slack_ns=0.22884 hold_slack_ns=-0.003444 ...

The path is a scan hop from Q to the next register's scan input, with no
cell between, whose capture leaf (``clkbuf_leaf_78_clk_regs``) takes 0.250 ns
at the fast corner against 0.057 ns for the launch leaf. The route fix stage
repairs hold on placement estimates, where the path holds, and its last
extraction reads the same -0.003 ns. A copy of the stage with a hold margin of
0.05 ns on those estimates gave the same figure, so the fix must work on the
extracted parasitics of the routed database. The record figures were not
committed, since ``runs/signoff.csv`` holds release 1.1's until release 1.2's
run writes its own.

Power
=====

The power check reads 29.45 mW, 37.5% below release 1.1's 47.10 mW and within
the goal of 40.0 mW. The next table compares the groups of the check.

===============  =================  ========  ========
Figure (mW)      Release 1.1        Run 30    Change
===============  =================  ========  ========
Total            47.10              29.45     -37.5%
Clock network    17.12              11.25     -34.3%
Registers        24.79              13.07     -47.3%
Other logic      3.31               3.25      -1.8%
SRAMs            1.88               1.88      0
===============  =================  ========  ========

By unit (``scripts/power_banks.py``), the band FIFOs fall from 9.14 to 2.74
mW, the link receiver from 3.51 to 0.56 mW and the configuration from 2.36
to 0.38 mW. The clock buffers fall from 17.10 to 9.92 mW, though they number
2,159 against 1,600, since the buffers under the gates toggle only when
their bank is written. Repair buffers and pin registers rise from 1.79 to 2.64
mW. The saving of 17.65 mW is 81% of section 8.3's estimate of 21.9 mW.

Run 32: hold round on the routed database
=========================================

Run 32 builds the partition again from synthesis, in a new working build on
eight threads, with one change to the flow. The route fix stage now ends with
a hold round on the extracted parasitics of its routed database (procedure
``hold_round`` of ``flow/common/reroute.tcl``), which the late change's fix
stage already ran. The round extracts as sign-off does, lets
``repair_timing -hold`` put delay buffers at every endpoint within 0.05 ns,
holds every other cell, and routes only the changed nets again in the same
session. Up to global route the run repeats run 30's figures (clock tree
stage: latency 2.286 to 2.770 ns, setup +0.203 ns; global route -0.026 ns).

The round found the path of run 30 again::

    [INFO RSZ-0046] Found 17 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.003 |  -0.003 | u_level1_vertical.even_result[15]_reg/SCD
        final |       0 |      11 |            0 |    +0.0% |   0.053 |   0.000 | u_plane_cfg.shadow_steps[93]_reg/SCD
    [INFO RSZ-0032] Inserted 11 hold buffers.

The stage's figures on extracted parasitics, before its changes and at its
end, are given in the next table.

==============================  ==========  ==========
Figure (route fix stage)        Before      After
==============================  ==========  ==========
Setup WNS, slow (ns)            +0.277      +0.229
Hold WNS, fast (ns)             -0.002      +0.053
Capacitance misses              2           0
Antenna nets                    1           0
Cells added by the hold round   --          20 (11 hold buffers)
Router markers                  --          0
==============================  ==========  ==========

The round took about 15 minutes of the stage's 2,595 s. The stage times of run
32 are given in the next table.

=====================  ========
Stage                  Time (s)
=====================  ========
Global placement       150
Detailed placement     159
Clock tree             172
Route guides           1,176
Detailed route         1,878
Route repair           1,566
Route fix              2,595
Final and GDS          76
=====================  ========

The partition's rows of ``runs/signoff.csv`` were written by ``--record``
runs of the size, placement, routing, power, slack and bench checks, since
the first whole run failed only its record check against release 1.1's
rows. The second whole run, on commit a6cba50, passes every check::

    PASS  slack        42 of 42 items passed, 304 s
    PASS  power        3 of 3 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 2777 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idwt_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are setup +0.229 ns at the slow corner, hold +0.053 ns at the
fast corner, 29.46 mW on the workload, 811,186 um2 of cells and 29,261
synthesized cells. The scan shift simulation (``make scan-shift-partition``)
passes on run 32's netlist through both chains (3,383 and 3,382 registers,
6,765 of 6,765 on chains, 53,943 scan_out bits compared). The clock report
runs across both levels and was not run, since the top was not built.

Run 33: top on run 32's views
=============================

Run 33 builds the top from synthesis on run 32's views, with the mended
register port and the merger's 48 places per plane, through ``make
route-guides-top`` on eight threads. The top places 22,468 cells. The
partitions' clock pins now arrive about 0.7 ns later than in release 1.1, so
the latency balance puts 15 delay buffers at the head of the strip's
register tree and 31 at the register port clock's, beside the channel's
foot::

    balance round 1  strip 2.844  band 2.948  register port clock 0.821  partitions 1.851 1.846 1.796 1.791  error -1.846
    balance round 2  strip 4.908  band 4.975  register port clock 3.184  partitions 1.851 1.846 1.796 1.791  error 0.218
    balance round 3  strip 4.908  band 4.975  register port clock 4.972  partitions 2.157 2.154 2.096 2.093  error -0.089

The clock tree stage's figures, after its repair, are given in the next
table. Each merger bank and the parser's queue landed within 0.06 ns of
its neighbours' mean.

=====================================  ===============================
Figure (clock tree stage)              Run 33
=====================================  ===============================
Setup WNS, slow (ns)                   +0.148
Hold WNS, slow and fast (ns)           +0.123, +0.100
Core clock register latency, slow      4.906 to 5.587 ns, mean 5.099 ns
Register port clock latency, slow      5.066 to 5.089 ns
Slew and capacitance misses            7 and 2
=====================================  ===============================

The stage's global route gave up the wide rule on ``reg_clock``,
``clock_band_feed``, the band tree's root net and
``reg_clock_registers_delay``, each after a set of 50 rounds, as release
1.1's did on three of them, and was stopped after 240 rounds and about 46
minutes with its overflow not closed. A side run of the stage on
the same tree with 10 rounds and congestion allowed ended with 203 edges of
overflow, nearly all beside the channel's foot::

    [INFO GRT-0096] Final congestion report:
    Total           984464        275468           27.98%             7 /  1 / 203

=====================================  ==========
Area (um)                              Overflow
=====================================  ==========
x 1400 to 1500, y 0 to 100             92
x 1500 to 1600, y 0 to 100             88
x 1200 to 1300, y 0 to 100             11
elsewhere                              12
=====================================  ==========

The overflowing gcells lie under the register port's pins, which stand on
the south edge from x = 1292 to 1522 um (the scan and clock pins follow up
to 1885 um), in the register port's fence (x = 1256.6 to 1529.0 um) and
west of the channel's foot (x = 1679 to 1719 um). They carry the port's
pin nets, the channel's repeated nets, the request fields into the register
block and the roots of the band and register port clock trees. The 31 delay
buffers of the register port clock stand at the channel's foot itself
(x = 1684 to 1719 um, y = 4 to 23 um). The top's timing on those global
routes reads -0.104 ns of setup on one endpoint and -0.371 ns of hold before
the stage's repair. The top was not routed further.

Not run
=======

The top was not routed on run 32's views, so the whole-block power goal, the
late change on the new partition, the ECO top, flat timing, the top's scan
shift simulation and the clock report were not run on release 1.2.
