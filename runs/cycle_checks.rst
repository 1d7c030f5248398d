.. ----------------------------------------------------------------------------
.. cycle_checks.rst  Cycle checks at the ports and the clock gate cost
.. ----------------------------------------------------------------------------

=========================================================
Cycle checks at the ports and the cost of the clock gates
=========================================================

Runs
====

The top bench gained three checks at commit 165d83d, on the RTL of release 1.0
(Largs-IDWT Specification, sections 4.2 and 5.7). No RTL was changed. The
following runs were made.

* ``signoff run signoff/largs_idwt.toml --only lock,design,bench -j 4``: the
  ten bench runs.
* ``signoff run signoff/largs_idwt.toml --only mutants -j 4`` and the same on
  ``signoff/idwt_plane.toml``: the mutant draws of the top and the partition.
* ``make eco-bench``, then ``signoff run --only mutants -j 4`` on
  ``signoff/largs_idwt_eco.toml`` and ``signoff/idwt_plane_eco.toml``: the
  late change's bench runs and draws on the patched copy, whose bench carries
  the new checks through the ECO patches.
* Measurement builds of the top bench, made as the sign-off command builds it
  (Verilator with its options and the kit's cell and SRAM models) on copies of
  ``rtl/`` in the build folder. Probe modules bound into these builds, and not
  part of the bench, printed the edge of each event after ``rst_n`` rose. The
  copies were the design, top mutant 22 applied by hand (``!scan_mode`` as the
  select of ``plane_rst_n``), partition mutant 8 applied by hand (``~scan_en``
  at the test enable of ``u_level3_gate``), and the design with the enable
  registers of the partition's gates tied to 1 (``level2_clock_enable`` and
  ``level3_clock_enable`` in ``plane_sched``, ``gate_enable`` in
  ``gr_decoder``) in five combinations.

Release and first quad
======================

The probes read the edges of the next table, counted from the first rising edge
of ``clk`` after ``rst_n`` rises. They agree with the release sequence derived
in the specification. With mutant 22 the partitions leave reset three edges
early, which moves level 1's steps to odd edges and the first quad by one.

======================================  ===========  ==================
Edge                                    Design       Top mutant 22
======================================  ===========  ==================
core reset synchronizer output          2            2
partitions' ``rst_n`` pins              3            before edge 1
``lnk_ready``                           5            2
``cs_ready``                            5            5
first stream word taken                 6            6
first quad offered, ``+test=small``     271          272
first quad offered, ``+test=workload``  3,821        3,820
======================================  ===========  ==================

Row gaps
========

With ``quad_ready`` at 1 the gaps from a row's last quad to the next row's
first were 11, 19 and 27 cycles at every row boundary of the runs ``small``,
``frames`` (up to the burst with the quads held), ``change``, ``pause``,
``regs``, ``resets`` and ``workload``, as section 5.7 derives them. The bench
checks 15, 2,378, 84, 62, 15, 409 and 93 gaps in those runs. In a trial build
with the check armed in every run, ``+test=errors`` failed at the zero frame
with a gap of 77 cycles, where the 41-bit codes hold the decoders back, so the
check is not armed there, nor in ``phases`` and ``stalls``, which hold quads.

In plane 0 of the workload 23 of the 27 passes of level 3 and 47 of the 51 of
level 2 began with the step phase at 1, and each of those took its first step
an edge later. With the gates held open, 2 of 27 and 3 of 51 did. The next
table gives the gaps that follow.

==============================  ===========  =====================  ====================
Row output in                   Design       Level-3 gate open      Every partition
                                             (mutant 8)             gate open
==============================  ===========  =====================  ====================
B(n) or F1                      11           11                     11
A(n), level 2                   19           19                     17
A(n), levels 2 and 3            27           25                     25
==============================  ===========  =====================  ====================

Mutants
=======

Both survivors are caught, each at its first run. From the top's
``mutants.csv`` and the mutant's log:

::

    22,all,caught,test=small,"rtl/top/largs_idwt.v:81: u_core_reset.scan_mode inverted as the
        condition of 'scan_mode ? rst_n : plane_reset_release', in the logic of u_plane0.rst_n"
    ERROR the first quad after rst_n was offered at edge 272, an even edge

From the partition's:

::

    8,all,caught,test=small,rtl/common/clock_gate.v:11: g_decoder[0].u_decoder.u_clock_gate.test_enable
        inverted at pin SCE of u_level3_gate.u_cell
    ERROR quad 32, row 1 of its frame, came 25 cycles after the row before, expected 27

On the hand-made copies mutant 22 failed all ten runs at the first quad, and
mutant 8 failed the seven runs with the row gap check at row 1 of their first
frame. The unchanged design passed every run in the bench check and in both
mutant checks. The next table compares the draws with run 24.

==============================================  ===============  ======================
Draw                                            Run 24           With the cycle checks
==============================================  ===============  ======================
top, all modules                                25 of 30         26 of 30 (86.7%)
top, control                                    19 of 20         19 and 18 of 20
partition, all modules, both benches            26 of 30         27 of 30
partition, all modules, top's bench alone       83.3%            86.7%
partition, control                              17 of 20         17 of 20
ECO top, all modules                            25 of 30         26 of 30 (86.7%)
ECO top, control                                18 of 20         18 of 20
ECO partition, all modules, both benches        25 of 30         26 of 30 (86.7%)
ECO partition, all modules, top's bench alone   80.0%            83.3%
ECO partition, control                          17 of 20         17 of 20
==============================================  ===============  ======================

The top's draw was run twice, the second time with the pending row removed
and the bench check before it (``--only lock,design,bench,mutants``, simulation
11.3 s for the ten runs). The first run set aside control mutants 99 and 102,
the second only 99, because the analysis of 102 did not finish, so 102 counted
as a survivor. Both pass the control bar of 70%. The ECO draws catch the same two mutants, top 22 and partition 8 under the
same numbers. The partition's own bench checks no cycles and does not catch
mutant 8. The ECO partition's draw still misses the release bar of 85% by
the top's bench alone. The pending rows ``largs_idwt:mutants``,
``largs_idwt_eco:mutants`` and ``idwt_plane_eco:mutants`` were removed, since
each check reported that nothing failed under its row, and the reason of
``largs_idwt_eco:levels`` now gives the new figure. The late change's ten
bench runs pass on the patched copy with the new checks (``make eco-bench``,
workload 457.61 Msamples/s).

Clock gate cost
===============

The workload run on the copies with gates held open printed the figures of the
next table.

=============================  ==================  ================
Partition gates held open      ``FIGURE cycles``   ``FIGURE msps``
=============================  ==================  ================
none (the design)              204,154             457.61
the decoders'                  204,154             457.61
level 3                        204,054             457.83
level 2                        204,014             457.92
levels 2 and 3                 204,006             457.94
every gate                     204,006             457.94
=============================  ==================  ================

The gates of levels 2 and 3 cost 148 cycles of 204,154 (0.07%), and the
decoders' gates nothing. The cause is the parked phase above. The partition's
RTL is frozen, so no fix is made in this release (Largs-IDWT Design Review,
finding V1).

The design review's earlier figure for mutant 8, ``+test=stalls`` ending after
10,314 cycles against 13,203, comes mostly from that run's random stalls. Their
lengths are drawn per quad and per stream word, so a shift of a few cycles
changes every later stall. Both designs give the first 640 quads in the same
cycles to within 8.

Not checked
===========

* The runs on the netlists (gatesim) were not repeated with the new checks.
* No whole sign-off run was made, so the verdicts of run 24 stand until the
  next one.
* The parity check sees a partition release moved by an odd number of edges
  only. A move by an even number keeps level 1's steps on even edges.
* The row gap check is armed in seven of the ten runs.
