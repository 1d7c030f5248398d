.. ----------------------------------------------------------------------------
.. partition_eco.rst  Partition late change as an ECO
.. ----------------------------------------------------------------------------

===============================
Partition late change as an ECO
===============================

The late change moves each nonzero coefficient's reconstruction 3/8 of a
step farther from zero. It is applied by ``flow/partition_eco/eco.tcl`` and
``eco_fix.tcl`` (``make eco-partition``) to the frozen partition's final
database, with the outline and pins kept. Most frozen cells keep their places,
and section "Run 24: kept and moved" counts those that do not. The stage was
developed on run 12's database and run as run 16 on run 14's, the signed-off
partition, on four threads.

Method
======

The patched RTL is synthesized by the project's own script in the patched
copy, with the carries of its adders mapped to a parallel-prefix tree
(Yosys's Sklansky map) and ABC's ``map`` with a delay target that it cannot
reach, so that it maps for least delay; the frozen design keeps the stock
ripple carry and ABC script.
Synthesis of the patched dequantizer changes the order in which ABC sees
every later module, so unchanged logic comes out with other gates (1,398
registers had a different cone structure). Registers are therefore compared
by function. Both netlists are simulated on the same 512 random patterns of
their registers, macros and ports (uniform, sparse and dense words), and a
register of the patched netlist whose data input differs from its
namesake's has changed. A proof with ``equiv_simple`` on the two netlists
was tried first and had not finished after 10 minutes.

The stage copies the changed and new registers' whole fan-in cones from the
patched netlist into the database, down to registers, macros and ports,
which it finds by name. A changed register keeps its input net, so that its
connections stay as they were. The gates left without a load are swept with
the diodes on their nets. New cells start at the mean place of the cells
that they connect to, and are legalized with every other cell locked. New
flops take their clock, reset and scan enable from the nearest frozen flop
on the same signal whose net is below the fanout limit of 8, and each
dequantizer's new flops join the chain as one run ahead of the frozen flop
nearest to them. Repair holds every frozen cell with ``dont_touch``, so it
sizes and swaps pins of new cells only. The changed
nets lose their wires and are routed by ``global_route -end_incremental``
and ``detailed_route``; the other nets keep theirs.

Fix round
=========

On run 14's database the stage ended with setup -0.063 ns at the slow corner
on one endpoint, a frozen path that the change had loaded: the sign of each
decoded coefficient now also feeds the offset logic, and decoder 2's
``out_q[15]`` register drove 294 fF at 1.85 ns of slew through its frozen
fanout buffers. A second round (``eco_fix.tcl``) sizes each driver over 1 ns
of slew on a failing setup path, splits every net over the fanout limit of 8
with buffers beside its loads (the first sign-off run of the ECO found 29
pins over it, worst each dequantizer's ``offset_negative`` with 30 loads, since
the ECO's repair holds every frozen cell and neither buffers nor splits), lets
only the sized drivers, the new fanout buffers and the cells within 20 um of
them move, and routes every net afresh, since the router stopped on its own
wires read back from the database:

::

    eco fix: g_decoder[2].u_decoder.out_q[15]_reg sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    [ERROR DRT-1010] Unsupported non-orthogonal wire ...   (before the reroute)

The antenna repair after that reroute legalizes with no cell held, so frozen
cells beside its new diodes move as well, outside the 20 um rule.

Figures
=======

The table gives run 16's figures. The flow's figures are on the extraction
scaled as sign-off scales it, and the share is counted by
``scripts/eco_cells.py`` against the frozen netlist.

================================  ================  ================
Figure                            After the ECO     After the fix
================================  ================  ================
Setup WNS, slow (ns)              -0.063 (1)        +0.184
Hold WNS, fast (ns)               +0.014            +0.014
New paths, setup WNS slow (ns)    +0.338            not read
Registers changed, new            46, 66            46, 66
Fanout buffers                    0                 65
Cells added, changed, removed     1,182, 3, 177     1,247, 38, 177
Share of 43,684 frozen cells      not counted       2.94% (limit 5%)
Frozen cells moved or removed     not counted       334
Router markers, antenna nets      0, 0              0, 0
Run time                          1,979 s           about 25 minutes
================================  ================  ================

A first fix round that only sized drivers read +0.225 ns and +0.036 ns; its
sign-off run then failed on the fanout limit and on 30 frozen cells that the
ECO stage had moved without listing them, which ``frozen_changes.tcl`` now
lists for the configuration's ``[frozen]`` exceptions.

Run 16 sign-off
===============

The whole sign-off run of the ECO partition (``signoff/idwt_plane_eco.toml``)
passes placement, frozen, slack, electrical, routing, LVS, IR, coverage and the
bench on the patched RTL, and fails on the netlist's function:

::

    FAIL  equiv    46 of 6833 registers' next states differ from the synthesised
                   netlist: g_decoder[0].u_dequant.coef_data[0]_reg, ...
    FAIL  rtl      46 of 6862 registers' next states differ from the RTL
    FAIL  gatesim  final/test=change: ERROR quad 11 mismatch: expected ...047b...,
                   got ...0c4b...
    FAIL  mutants  25 of 30 caught (83.3%, at least 85)

The 46 registers are the changed ``coef_data`` registers of the three
dequantizers, so the stage's cone copy rebuilds their logic wrongly; the
simulation on 512 random patterns that decided which cones to copy and which
nets already carry a value did not see it. The ECO database is therefore not
the late change. The run was stopped before its DRC check. The ECO top's run
was stopped after 25 checks, with electrical open as on the frozen top.

The simulation that finds the changed registers is no proof: a change seen
only on inputs that the patterns miss would be taken as none. The sign-off
equivalence check of the ECO against its synthesized netlist covers it.

Every filler is placed again, under new names.

Run 19: whole cones
===================

The fault of run 16 was found by simulating the ECO's own netlist against the
patched one on the stage's patterns and walking back from a failing
``coef_data`` register. The copied gate ``eco_cell_1780`` of decoder 0's
dequantizer took, on one input, the frozen net ``_10702_`` in place of the
patched net ``_10900_``. Both had agreed on all 512 patterns when the stage
chose the frozen net, and they differ on others: a carry through a run of
ones that uniform, sparse and dense words seldom make. The stage now copies
each changed and new register's whole cone down to registers, macros and
ports, and takes no frozen gate for a patched one.

With whole cones the ECO stage read setup -0.597 ns at the slow corner, on
the correct logic: ABC had mapped the patched stage 2 into a ripple chain 0.9
ns deeper than the frozen one, and ``offset_negative`` drove 30 loads. Run 19
took the Sklansky map and the fix round's fanout splits, and ended at -0.412
ns after the stage and -0.179 ns after the fix round (15 endpoints), still on
ripple chains, since ABC's stock ``&nf`` mapping meets its own delay target
with them. Its changed registers were 48 (all ``coef_data`` bits; run 16's
patterns had found 46), 66 new, and 3.35% of the cells were added or changed.
The dequantizer alone at the slow corner, with no wires:

======================================  ============
Synthesis                               Stage 2 (ns)
======================================  ============
Frozen RTL, stock                       5.02
Patched RTL, stock                      5.94
Patched RTL, Sklansky map               5.13
Patched RTL, Sklansky map and ``map``   4.22
======================================  ============

The release run (run 20) uses the last row. ABC's ``buffer`` command, tried
after ``map``, stops on a dangling node of the plane scheduler, so the
script ends with the mapping.

Run 20
======

The clean-checkout run (record "Clean-checkout sign-off run") took the ECO
with the last row's synthesis and one more rule: a register whose cone reads
a new register counts as changed, since the patterns of one attempt found 46
of the 48 changed ``coef_data`` registers. The table gives its figures, the
flow's on sign-off's scaled extraction and the share from ``make eco-count``.

================================  ================  ================
Figure                            After the ECO     After the fix
================================  ================  ================
Setup WNS, slow (ns)              +0.003            +0.112
Hold WNS, fast (ns)               +0.007            -0.017
Slew misses                       38                0
Registers changed, new            48, 66            48, 66
Fanout buffers                    0                 49
Cells added, changed, removed     1,888, --, 521    1,937, 10, 521
Share of 43,684 frozen cells      not counted       4.46% (limit 5%)
Frozen cells moved or removed     not counted       619
Router markers, antenna nets      0, 0              0, 0
Run time                          1,129 s           695 s
================================  ================  ================

Its sign-off run passes equivalence with the patched synthesis, rtl, gate
simulation, electrical, routing, LVS and IR. It misses hold by 0.017 ns at
the fast corner on 5 frozen scan paths (``g_band[7].u_fifo.entries[7][8]_reg``
to ``entries[14][8]_reg/SCD`` the worst), whose clock and scan wires the fix
round's full reroute moved, and its mutant draw catches 25 of 30. A round of
delay cells on the routed database was tried and is not in the flow: the
router could not take its own wires read back at the SRAMs' pins and the
ports (DRT-1010, 22 nets), and with those nets' wires removed it stood at
370,000 violations in its first pass when it was stopped.

Run 22
======

The clean-checkout run 22 (commit 4bf0968) took the same ECO with the hold
round of the fix stage (run record "Electrical and hold rounds on the routed
databases"). Its ECO stage and fix round read as run 20's to the figure up to
the hold round, which added 12 hold buffers and routed their nets again:

================================  ================  ================
Figure                            After the ECO     After the fix
================================  ================  ================
Setup WNS, slow (ns)              +0.003            +0.112
Hold WNS, fast (ns)               +0.007            +0.051
Slew misses                       38                0
Fanout buffers, hold buffers      0, 0              49, 12
Cells added, changed, removed     --                1,949, 22, 521
Share of 43,684 frozen cells      not counted       4.51% (limit 5%)
Frozen cells moved or removed     not counted       619
Router markers, antenna nets      0, 0              0, 0
Run time                          2,679 s           2,198 s
================================  ================  ================

The share is ``scripts/eco_cells.py`` on the run's netlists, as ``make
eco-count`` runs it; the 22 changed cells keep their masters and changed
connections only. The frozen exceptions written from this run's
``frozen_changes.txt`` equal those committed from run 20's (619 cells, 120
entries). The run times are longer than run 20's on a machine on which the
partition's own stages also ran about twice as long.

Run 24
======

The clean-checkout run 24 (commit ee23dc3, with the fix stage's write before
the hold round's extraction of commit 2a50060) gives a DEF identical to run
22's, so every figure of the table above stands (the command's own frozen
count reads 4.45%, ``make eco-count`` 4.51%). The ECO stage took 2,843 s and
the fix stage 2,353 s, beside the top's stages. The ECO partition's sign-off
run is SIGNOFF OPEN with 28 checks passing (slack, frozen, equivalence,
routing, DRC and LVS among them) and its mutant draw open (25 of 30, 2 more
proved equivalent). The ECO top's sign-off run is SIGNOFF OPEN with 27
checks passing (routing, DRC, LVS, slack with setup +0.500 ns and hold
+0.048 ns among them), open on its mutant draw (25 of 30) and on levels,
which follows the ECO partition's open run.

Run 24: kept and moved
======================

The final databases of the frozen and the ECO partition of run 24 were
compared cell by cell and net by net on their DEFs, with the places read
again from the databases. The cell counts equal those of ``make eco-count``
and the command's frozen figures (cells added 1,949, removed 521, resized 0,
moved 98). Fill and antenna diodes are left out of the cell counts, as both
of those leave them out. The next table gives what the ECO keeps.

==============================  ==============================================
Kept                            Run 24
==============================  ==============================================
Outline and rows                die 1675.68 x 1368.36 um, 360 rows
Pins and ports                  138, same shapes, layers and order
SRAMs                           4, fixed in their places
Power grid                      VDD and VSS with the same shapes
Standard cells in place         43,061 of 43,680
Masters                         every frozen cell that stays, none resized
Antenna diodes                  68, in place
Nets with the same wires        25,475 of the 43,203 that both hold
==============================  ==============================================

The next table gives what it adds, removes and rewires.

======================================  ======  ================================
Change                                  Cells   Stage
======================================  ======  ================================
Added, dequantizer cones                1,887   ECO stage, 66 of them registers
Added, hold buffer                      1       ECO stage
Added, fanout buffers                   49      fix round
Added, delay buffers                    12      fix stage, hold round
Removed, dequantizer gates              473     ECO stage
Removed, repair buffers                 48      ECO stage, fed only the old cones
Rewired, scan chain joins               3       ECO stage
Rewired, loads behind fanout buffers    7       fix round
Rewired, loads behind delay buffers     12      hold round, 11 of them scan inputs
Antenna diodes added                    35      18 ECO stage, 17 fix round
======================================  ======  ================================

The 12 delay buffers rewire scan inputs of band FIFOs 7 and 8, level-1
horizontal and level-1 vertical, and one level-1 address buffer. No frozen
cell is resized, since no setup path failed before the fix round (+0.003 ns).

The fix round moves 98 frozen cells, none of them an SRAM or a diode. 49 are
in the round's own list of cells that its placement moved, and each lies
within 18.5 um of a new fanout buffer. The other 49 lie 68 to 484 um from the
nearest new cell and each within 45 um of one of the 17 diodes of the round's
antenna repair, whose legalization held no cell (``eco_fix.log``):

::

    [INFO GRT-0012] Found 12 antenna violations.
    Total cells:                   45167
    [INFO GRT-0015] Inserted 17 diodes.

The next table gives the moved cells by module and cause, with the largest
move, taken as the sum of the x and y moves from the frozen place.

==========================  ==========  ==========  =====  ========
Module                      Fanout      Antenna     Total  Max (um)
                            buffers     diodes
==========================  ==========  ==========  =====  ========
Dequantizer gates           27          0           27     7.62
Repair buffers              21          12          33     19.20
Band FIFOs                  0           31          31     10.08
Level-1 vertical            0           3           3      1.92
Link receiver               0           2           2      1.44
Clock tree load inverters   1           1           2      3.84
Total                       49          49          98     19.20
==========================  ==========  ==========  =====  ========

The dequantizer gates are 20 of decoder 0's, 3 of decoder 1's and 4 of
decoder 2's. The band FIFO cells are in FIFOs 1 (9), 2 (1), 5 (12), 6 (1), 7
(6) and 9 (2), registers among them. The repair buffers sit on nets of the
decoders, dequantizers, band FIFOs, plane scheduler, level 1 and scan enable.
The moves are distributed as the next table gives (mean 4.57 um). 65 cells
stay in their row and 33 change rows.

==================  =====
Move (um)           Cells
==================  =====
up to 1             15
over 1 to 2         17
over 2 to 4         29
over 4 to 8         21
over 8 to 16        14
over 16 to 19.2     2
==================  =====

Every net loses its wires in the fix round and is routed again. Of the 43,203
nets that both databases hold, 25,475 come back with the same wires (685 of
the 1,247 clock nets among them) and 17,728 with others, 17,343 of those on
the same pins. 1,902 nets are new and 474 are gone, so 20,104 nets differ,
where the command's ``nets_rerouted`` reads 20,101. The three nets between
the two counts were not traced. The clock tree keeps every buffer in place,
and the 66 new registers join 27 of its leaf nets. Every filler is removed
and placed again (79,487 before, 78,117 after, 74,692 with the same master
and place). The partition has no tap cells.

The ``[frozen]`` except list covers these 619 changes exactly. Its dequantizer
pattern takes 500 (473 removed, 27 moved), and its 119 names take the 48
removed repair buffers and the 71 cells moved outside the dequantizers. The
names that run 24's changes give are the committed ones, so the list stands,
and only its reason was rewritten to say what moves. The 20 um rule of the
fix round does not bound the antenna repair's moves, which reach band FIFOs
far from any new cell. The list holds them only because it is written from
the run's own changes, so a run whose diodes land elsewhere needs the list
written again.
