.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

============================
Largs-IDWT Integration Notes
============================

1. Block
========

Largs-IDWT is delivered to the chip as one hard block in IHP SG13G2, a rectangle
of 3397.92 x 3143.44 um. It holds four hardened plane partitions and 18 SRAMs,
routes its signals up to TopMetal1 and takes its supply on TopMetal2. Its ports,
formats and registers are specified in Largs-IDWT Interface, and its structure
and budgets in Largs-IDWT Specification.

This is release 1.1, commit 8466b71, from the clean-checkout run 28 of the run
table. It is signed off: the sign-off command gives SIGNOFF PASS on the
partition, the top, the late change's ECO partition and its top. The
partition's netlist and DEF are those of runs 14 to 24, byte for byte, and the
late change's ECO partition repeats run 24's. The top carries the recovery
from damaged streams (Largs-IDWT Interface, section 4.7), an RTL change at the
top after the freeze (Largs-IDWT Specification, section 7.7); the partition's
RTL is frozen, with the two changes after the freeze given there. The release
bars of the sign-off command pass on the partition and the top and fail on the
late change's mutant draw, which counts the top's bench alone at a release
(Largs-IDWT Specification, section 10.3). The figures of the views below that
name runs 12 and 13 were read from those runs and have not been read again
from run 28. The hand-off views were built from run 28's databases (section
10).

2. Clocks
=========

The block has two clock pins. Each drives its own clock tree inside the block, as
the next table shows.

===========  ==========  ===========  ==========================================
Pin          Functional  Scan shift   Relation
===========  ==========  ===========  ==========================================
``clk``      118.8 MHz   25 MHz       core clock of the whole data path
``reg_clk``  50 MHz      25 MHz       register port, asynchronous to ``clk``
===========  ==========  ===========  ==========================================

The block's timing includes 250 ps of setup and 50 ps of hold uncertainty on
both clocks, and the chip's clock jitter must stay within that. The chip needs
no timing relation between ``clk`` and ``reg_clk`` in functional mode, because
every crossing inside the block goes through synchronizers. In scan shift both
pins are driven by the tester, as section 4 gives. Both pins enter at the foot
of the channel between the lower partitions, on the south edge. At the slow
corner the ``clk`` tree reaches the top's registers at 3.525 to 4.268 ns, with a
skew of 0.742 ns and at most 0.487 ns of slew on its clock paths
(``make clock-report``, run 13).

3. Resets
=========

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block. They are independent, and either may be released
first. Their minimum lengths are given in the next table, with the reason in
Largs-IDWT Interface, section 13.

=============  =====================  =============================================
Pin            Minimum low time       Effect
=============  =====================  =============================================
``rst_n``      4 ``clk`` cycles       resets the data path and the register values
``reg_rst_n``  4 ``reg_clk`` cycles   resets the register port handshake only
=============  =====================  =============================================

Each clock must run while its reset is low. With ``scan_mode`` at 1 each reset
pin drives its domain's registers directly, past the synchronizers, so a low pin
clears every chain register. The tester's values are given in section 4.

4. Scan test
============

The block is fully scanned with eight chains, each from ``scan_in[k]`` to
``scan_out[k]``. Top chain k runs through a segment of top registers and then
through chain k mod 2 of partition k / 2. A chain of the routed partition holds
3,335 or 3,334 registers (run 9). Each chain of the routed top holds 3,891 to
3,894 registers, 31,134 in all, so a full load takes 3,894 shift cycles, 156 us
at 40 ns. The scan shift simulation passes through all eight chains on the final
netlists (``make scan-shift-top``, run 13).

The tester drives the pins as the next table gives. Both clocks run at 40 ns
(25 MHz) in phase, in shift and in capture.

===============  =====================================  =====================================
Pin              Shift                                  Capture
===============  =====================================  =====================================
``clk``          40 ns, in phase with ``reg_clk``       40 ns, in phase with ``reg_clk``
``reg_clk``      40 ns, in phase with ``clk``           40 ns, in phase with ``clk``
``scan_mode``    1                                      1
``scan_en``      1                                      0
``rst_n``        1 from before the first shift edge     1, unless a reset is tested
                 to after the last
``reg_rst_n``    1 from before the first shift edge     1, unless a reset is tested
                 to after the last
===============  =====================================  =====================================

The scan ports are timed against 8 ns of the 40 ns cycle on each side (section
8). The reason for the protocol is given in Largs-IDWT Interface, section 13.4.

5. Pins and edges
=================

The ports are grouped by edge as the next table shows, with the layers of run
13's final database. Exact pin positions are placed by the top's pin step
(``make pins-top``), fixed at RTL freeze and given in the block's abstract
(section 10).

=======  ==========================================================  =====  ======
Edge     Ports                                                       Pins   Layer
=======  ==========================================================  =====  ======
West     compressed stream ``cs_valid``, ``cs_ready``,               66     Metal3
         ``cs_data[63:0]``
East     quads ``quad_valid``, ``quad_ready``, ``quad_data[63:0]``,  68     Metal3
         ``quad_sof``, ``quad_eol``
South    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, at the      4      Metal2
         foot of the channel between the lower partitions
South    register port ``reg_req``, ``reg_ack``, ``reg_write``,      83     Metal2
         ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
         ``reg_rdata[31:0]``
South    scan ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,          18     Metal2
         ``scan_out[7:0]``
=======  ==========================================================  =====  ======

Every functional port is registered at its pin. The stream source sits to the
west and the debayer unit to the east, so the 64-bit buses need no routing across
the block. ``scan_en`` and ``scan_mode`` are 0 in functional mode.

6. Outline
==========

6.1 Block
---------

The block's outline is given in the next table. It was fixed at RTL freeze,
with the RTL of commit d5efe12, as Largs-IDWT Specification, section 7.7 states,
and it does not change from then on.

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Die                                    3397.92 x 3143.44 um
Core                                   3391.20 x 3133.62 um
Upper partitions                       ``u_plane0`` (west) and ``u_plane1`` (east), R0
Lower partitions                       ``u_plane2`` (west) and ``u_plane3`` (east), MX
Channel between the two partitions     39.84 um (40 um on the site grid)
of a row
Central strip                          340 um high, with the two substream SRAMs
South band                             60 um high, under the lower partitions
Margin at each edge                    3.36 um
Rows filled by the top's cells         40.5% after placement
=====================================  ==================================================

Width and height are derived in Largs-IDWT Specification, section 7.5. The strip
grew from the plan's 270 um, which did not route with the top's netlist.

6.2 Partition
-------------

The plane partition ``idwt_plane`` is a hard macro of 1675.68 x 1368.36 um, with
a core of 1668.96 x 1360.80 um, placed four times. Its outline and pins are
fixed at RTL freeze. Its 136 signal pins lie on its strip edge (the south edge
in its own frame), over the 100 um gap between its two SRAM stacks, all on
Metal2 in run 12. Their order and counts are given in Largs-IDWT Specification,
section 7.4. Its supply pins are TopMetal1 straps running north to south, 4.0 um
wide, which the top's TopMetal2 straps meet. Its abstract blocks Metal1 to
TopMetal1 over its area apart from the pins, so the top crosses a partition only
on TopMetal2.

The partition's views carry ``lnk_frame[1:0]``. The top of run 7 was placed and
globally routed on views of run 6's placed partition, without a clock tree. The
routed top of run 13 used the views of run 12's routed partition, written from
its final database with the clock propagated through its tree and ``scan_mode``
at 0, whose figures are given in section 8.2. With ``scan_mode`` free, ``rst_n``
took 5.26 ns of setup from its test path through the scan mode multiplexers, and
the partition's own shift-mode sign-off times that path.

6.3 Partition after the late change
-----------------------------------

The late change is delivered as the ECO partition, which takes the frozen
partition's place in all four instances. Its outline, rows, ports and 138 pins
(136 signal pins, VDD and VSS, with the same shapes, layers and order), its
four SRAMs and its power grid are the frozen partition's, so the top's
floorplan, pin placement and grid stay as they are. Its abstract differs from
the frozen one only in the west edge of the obstruction on Metal1 to
TopMetal1, at 1.775 um against 1.295 um.

Inside the outline the ECO reaches beyond the dequantizers, as the next table
gives for run 24, whose ECO database run 28 repeats byte for byte (run
record "Partition late change as an ECO", section
"Run 24: kept and moved").

==========================  ======================================================
Item                        ECO partition of run 24
==========================  ======================================================
Cells added                 1,949: 1,887 in the dequantizers, 1 hold buffer, 49
                            fanout and 12 delay buffers of the fix stage
Cells removed               521: 473 dequantizer gates, 48 repair buffers
Cells rewired               22, masters kept (scan chain joins, loads behind the
                            new buffers)
Cells resized               0
Frozen cells moved          98, at most 19.2 um
Frozen cells in place       43,061 of 43,680 standard cells, and the 4 SRAMs
Nets routed again           every net, and 25,475 of the 43,203 nets that both hold
                            come back with the same wires
==========================  ======================================================

Of the moved cells, 49 lie within 20 um of the fix round's fanout buffers, in
the dequantizers and the repair buffers beside them. The other 49 were moved
by the legalization of the fix round's antenna repair, up to 484 um from any
new cell: 31 band FIFO cells, 12 repair buffers, 3 level-1 vertical cells, 2
link receiver cells and a clock tree load inverter. Because every net was
routed again, the ECO partition's netlist, SPEF and Liberty views differ from
the frozen ones over the whole partition. The chip takes all views of the ECO
together, from the ECO half of the hand-off (section 10.1).

7. Power
========

The block has one supply, VDD at 1.20 V nominal (1.08 V at the slow corner and
1.32 V at the fast corner) and VSS. The SRAMs' array supply is joined to VDD
inside the block. The block's supply pins are its TopMetal2 straps, which the
chip's TopMetal2 grid meets by overlap. They are given in the next table as the
abstract written from run 13's final database carries them.

=====  =========  ======  =============  ========  =======  ============================
Net    Layer      Straps  Direction      Width     Pitch    Length
=====  =========  ======  =============  ========  =======  ============================
VDD    TopMetal2  39      east to west   5.0 um    80 um    3391.2 um, the core's width
VSS    TopMetal2  39      east to west   5.0 um    80 um    3391.2 um, the core's width
=====  =========  ======  =============  ========  =======  ============================

Each VSS strap lies 10 um south of a VDD strap, centre to centre. The block uses
every layer up to TopMetal1 for its signals and grid, so the chip routes nothing
over the block below TopMetal2. Inside the block each partition takes its supply
on TopMetal1 straps (22 of each net, 4.0 um wide, north to south), which the
top's TopMetal2 straps meet.

The static IR drop limit is 3% per rail, measured from the block's TopMetal2
pins. Because the drop in the top's grid and the drop inside a partition add,
the limit is shared out as Largs-IDWT Specification, section 8.2 gives: 2%
inside each partition and 1% in the top. The chip's own drop up to the block's
pins is outside this budget. The routed partition is within its 2% in its
sign-off run (run 12), and the top within its 1% in its own (run 13), whose
power check passes.

8. Port budgets
===============

8.1 Budgets
-----------

The top's ports are timed against the outside delays in the next table, counted
from the clock at the top register nearest the mean clock arrival of the top's
own registers. The partitions' registers and the SRAMs stay out of that mean,
in the top's sign-off as in flat timing, so the budget does not move with the
partitions' clock insertion.

=====================  ===========  ===========  ===========
Ports                  Clock        Max delay    Min delay
=====================  ===========  ===========  ===========
``cs_*``               ``clk``      3.4 ns       0 ns
``quad_*``             ``clk``      3.8 ns       0 ns
``reg_*``              ``reg_clk``  8.0 ns       0 ns
``scan_*`` (shift)     ``clk``      8.0 ns       0 ns
=====================  ===========  ===========  ===========

The partition's own budgets are handed over with its views. They give the top
5.0 ns of the cycle on each side of every functional partition port, with a
minimum delay of 0 ns, as Largs-IDWT Specification, section 9.5 derives.

=====================  ===========  ===========  ===========
Partition ports        Clock        Max delay    Min delay
=====================  ===========  ===========  ===========
``lnk_*``              ``clk``      5.0 ns       0 ns
``cfg_*``              ``clk``      5.0 ns       0 ns
``pix_*``              ``clk``      5.0 ns       0 ns
``rst_n``              ``clk``      5.0 ns       0 ns
``scan_*`` (shift)     ``clk``      5.0 ns       0 ns
=====================  ===========  ===========  ===========

The partition's ports are timed against these budgets in its sign-off run,
which passes (run 28). In flat timing of run 28 every partition pin meets setup
and hold. The top's sign-off run (run 28) meets setup and hold at every corner
in both modes.

8.2 Partition timing views
--------------------------

The top is placed and timed on the partition's Liberty views. The figures of
run 12's slow and fast views are given in the next two tables, each the worst
over the group's pins. Setup and hold are counted from the clock edge at the
partition's ``clk`` pin, so they include the partition's clock insertion delay.
Run 12's views were written from the unscaled extraction at every corner.

=========================================  ==========  ==========  ==========
Input pins                                 Setup,      Hold,       Hold,
                                           slow        slow        fast
=========================================  ==========  ==========  ==========
``lnk_valid``, ``lnk_dec*``,               -0.201 ns   0.657 ns    0.294 ns
``lnk_frame*``, ``lnk_data*``
``cfg_valid``, ``cfg_write``,              -0.085 ns   0.562 ns    0.252 ns
``cfg_addr*``, ``cfg_wdata*``
``pix_ready``                              0.054 ns    0.109 ns    0.123 ns
``rst_n``                                  -0.271 ns   0.342 ns    0.188 ns
``scan_en``                                3.824 ns    -0.105 ns   0.019 ns
``scan_in*``                               -0.331 ns   0.887 ns    0.424 ns
=========================================  ==========  ==========  ==========

``scan_mode`` has no arc, because the views hold it at 0. Clock to output is
given in the next table at the budget's load of 20 fF, the latest at the slow
corner and the earliest at the fast corner.

=========================================  ==============  ==============
Output pins                                Latest, slow    Earliest, fast
=========================================  ==============  ==============
``lnk_ready``, ``lnk_credit*``             2.261 ns        0.904 ns
``cfg_rdata*``                             2.228 ns        0.872 ns
``pix_valid``, ``pix_data*``, ``pix_sof``  2.328 ns        0.868 ns
``scan_out*``                              2.225 ns        0.918 ns
=========================================  ==============  ==============

The clock insertion delay of the partition, from its ``clk`` pin to its
earliest and latest sinks, is given in the next table as the same views give
it for a rising clock.

=======  ==============  ==============
Corner   Earliest sink   Latest sink
=======  ==============  ==============
slow     0.696 ns        1.850 ns
fast     0.323 ns        0.855 ns
=======  ==============  ==============

The earliest sinks are the SRAM clock pins, which the partition's tree clocks
ahead of their registers (Largs-IDWT Specification, section 9.3).

9. Build targets
================

The Makefile builds each level from the committed files, and a stage runs again
when the content of its inputs changes. Results go to ``build/``, which is never
committed. The targets that exist at this revision are listed in the next table.

===========================  ===================================================================
Target                       Result
===========================  ===================================================================
``synth-partition``          ``build/synth/idwt_plane/idwt_plane.v``, with scan registers
``floorplan-partition``      outline, SRAM stacks, channels, pins and power grid
``place-partition``          placed partition with its scan chains stitched
``route-partition``          global route, with the congestion map
``report-partition``         ``build/partition/partition.rpt``, area, timing and congestion
``views-partition``          ``build/partition/idwt_plane.lef`` and
                             ``build/partition/idwt_plane_{slow,typ,fast}.lib``
``check-partition``          flow checks in both modes and the floorplan check
``gds-partition``            clock tree, detailed routing, route repair, route fix, final
                             database, netlist, SPEF and GDS of the partition
``route-fix-partition``      ECO on the routed partition, delay buffers removed, drivers
                             sized and every net routed again
``scan-shift-partition``     scan shift simulation through both partition chains
``synth-top``                ``build/synth/largs_idwt/largs_idwt.v``, with scan registers
``pins-top``                 top floorplan, SRAMs and pins
``place-top``                placed top on the partition's views
``route-top``                global route of the top, with the congestion map
``check-top-floorplan``      floorplan check of the placed top
``gds-top``                  clock tree, routing, route repair, final database and GDS of
                             the top
``scan-shift-top``           scan shift simulation through the eight top chains
``flat-timing``              flat timing across both levels
``clock-report``             clock latency, skew and slew across both levels and both modes
``signoff``                  both levels to GDS, the ``signoff`` command and the project's
                             own scripts
``handoff-frozen``           hand-off views of the frozen design in ``build/handoff/frozen/``
``handoff-eco``              hand-off views of the ECO in ``build/handoff/eco/``
``handoff``                  both of the above
===========================  ===================================================================

The partition's views are written from its final database and extracted
parasitics, one OpenROAD session a corner, with the clock propagated through its
tree. ``gds-top`` routes the top to GDS with no global-route overflow and no
router marker (runs 11 and 13), and with no antenna net in run 13. The targets
``scan-shift-top``, ``flat-timing`` and ``clock-report`` ran on the top of run
13.

10. Hand-off
============

10.1 Views
----------

The hand-off views of each level are written to ``build/handoff/frozen/LEVEL/``
for the frozen design and to ``build/handoff/eco/LEVEL/`` for the late-change
ECO, where LEVEL is ``partition`` or ``top``, and the reports across both levels
to ``flat/`` beside them. Each file of a level takes the level's design name,
``idwt_plane`` or ``largs_idwt`` (NAME below). The views are given in the next
table. None is kept in the repository.

===========  ===============================  =====================================  ==================
View         Files                            Source                                 Corners or modes
===========  ===============================  =====================================  ==================
Database     ``NAME.odb``                     final OpenROAD database                one
DEF          ``NAME.def``                     final placed and routed design         one
GDS          ``NAME.gds``                     streamed layout, the top's with the    one
                                              partition's layout in each instance
Netlist      ``NAME.v``                       final netlist, fill cells left out     one
                                              and antenna diodes kept
LEF          ``NAME.lef``                     abstract with pins and obstructions    one
Liberty      ``NAME_slow.lib``,               timing model, one OpenROAD session     slow, typical,
             ``NAME_typ.lib``,                a corner                               fast
             ``NAME_fast.lib``
SPEF         ``NAME_slow.spef``,              final extraction, the slow and fast    slow, typical,
             ``NAME_typ.spef``,               copies scaled as sign-off scales       fast
             ``NAME_fast.spef``               them
SDC          ``NAME_func.sdc``,               the mode's constraints with the port   ``func``,
             ``NAME_shift.sdc``               budgets, as OpenROAD writes them       ``shift``
Flat timing  ``flat/timing_MODE_CORNER.rpt``  ``make flat-timing``, across both      ``func`` and
                                              levels                                 ``shift``, slow
                                                                                     and fast
Clock        ``flat/clock_CORNER.rpt``        ``make clock-report``, across both     slow, typical,
report                                        levels                                 fast
Manifest     ``manifest.txt``                 one line a file                        one
===========  ===============================  =====================================  ==================

The database, DEF, GDS, netlist and SPEF are copies of the final stage's files.
The typical SPEF is the extraction itself. The slow and fast copies carry the
sign-off scaling of the capacitance in their ``*C_UNIT`` line (1.12 PF and
0.88 PF), with the resistance unscaled.

The partition's abstract and Liberty come from its views stage (``make
views-partition``), written from its final database with its clock propagated
through its tree and ``scan_mode`` at 0. The top's are written by
``flow/top/views.tcl`` from its final database and the SPEF of the corner, with
the partition's Liberty of the same corner and the flow platform's cell
Liberty, which synthesis, both flows, the partition's views and the sign-off
command read. Release 1.1's top Liberty was written with the kit's later cell
revision (0.1.4, 2 to 4% slower at the slow corner) under the partition's arcs
from the platform's 0.1.3, so it matches neither revision, and the views of
the next top build replace it. Both clocks (``clk`` at 8.417 ns,
``reg_clk`` at 20 ns) are propagated through the built trees and ``scan_mode``
is held at 0, so the top's views time the functional mode and their arcs carry
the top's insertion delay. No port has a driving cell there, because
``write_timing_model`` counts a clock port's driving cell into every arc. Each
corner is written in its own session, because with several corners loaded every
view takes the slow corner's clock to output. The abstract is written with the
slow view. It obstructs Metal1 to TopMetal2 over the outline apart from the
pins and a 2.94 um strip along the north edge, which the abstract writer leaves
free in run 13's database.

The SDC of each mode is written by OpenROAD (``write_sdc``) after it has read
the committed constraints of that mode (``constraints/NAME.MODE.sdc``) on the
final database with the slow and fast SPEF. The port budgets count from the
clock pin of the register nearest the mean clock arrival at both corners, and
the written file names that pin with ``-reference_pin``, so it reads without the
sign-off procedures that chose it. The written files carry no comments. The
reason for each timing exception is given in the committed constraints.

10.2 Making the hand-off
------------------------

``make handoff`` runs ``handoff-frozen`` and then ``handoff-eco``. The
prerequisites are the final databases' own targets and the partition's views,
so a clean checkout builds both levels first. A half is written again when the
content of one of its inputs changes. The input folders are make variables, as
the next table gives.

===============================  =======================  ===========================================
Variable                         Default                  Contents
===============================  =======================  ===========================================
``HANDOFF``                      ``build/handoff``        output folder
``HANDOFF_PARTITION_DIR``        ``build/partition``      partition's final stage and views
``HANDOFF_TOP_DIR``              ``build/top_pnr``        top's final stage
``HANDOFF_FLAT_DIR``             ``build/flat``           flat timing and clock reports
``HANDOFF_ECO_PARTITION_DIR``    ``build/eco/partition``  partition's final stage and views, ECO
``HANDOFF_ECO_TOP_DIR``          ``build/eco/top_pnr``    top's final stage, ECO
``HANDOFF_ECO_FLAT_DIR``         ``build/eco/flat``       flat timing and clock reports, ECO
``HANDOFF_RUN``                  ``unnumbered``           run number written into the manifest
===============================  =======================  ===========================================

The hand-off does not run flat timing. ``make -k flat-timing clock-report`` runs
first, and its reports are taken whether flat timing passes or not. A report is
refused, and the hand-off stops, when its header names other netlists or SPEF
than the half's own or when it is older than them. The ECO's flat timing is
expected in ``build/eco/flat``, timed on the ECO's netlists. The ECO half never
takes a frozen file in place of a missing ECO input. It stops with make's own
message (``No rule to make target``) for the first missing file.

The manifest of each half (``build/handoff/frozen/manifest.txt`` and
``build/handoff/eco/manifest.txt``) is written by the target. It gives one line
a file, with the file's path in the half, its size in bytes, its SHA-256, and
the run (``HANDOFF_RUN``) and commit of the make that wrote the file's folder. A
checkout with uncommitted changes is marked ``+modified``.

``make handoff HANDOFF_RUN=28`` was run in the clone of the clean-checkout run
28 on its final databases, for the frozen design and for the ECO, once the
final databases and flat timing reports of both had been written, while the
tops' sign-off runs went on; the manifests give run 28 and commit 8466b71.
They are the views of release 1.1 (section 1).

The views of release 1.2's design, which is not yet declared, were written by
``make handoff-frozen HANDOFF_RUN=40`` from partition run 39 and top run 40,
and by ``make handoff-eco HANDOFF_RUN=44`` from the late change's runs 43 and
44, in the working build. The top's Liberty of both halves is timed with the
flow platform's cell library, as sign-off and flat timing are.

10.3 Checks and limits
----------------------

The views written from the copies of runs 12 and 13 were checked as the next
table gives. Only the check of the flat reports is part of the target.

=================  ==============================================================================
View               Check
=================  ==============================================================================
Liberty            each of the six reads back in OpenSTA (``read_liberty``), one cell each, and
                   the top's slow, typical and fast views differ, the latest ``quad_data``
                   output at 5.504, 3.376 and 2.195 ns
LEF                every one of the top's 239 ports is a pin with a layer and its netlist
                   direction, VDD and VSS are on TopMetal2, and the partition's 136 signal
                   pins are on Metal2 with VDD and VSS on TopMetal1
SPEF               ``*C_UNIT`` is 1.12 PF at slow, 1 PF at typical and 0.88 PF at fast, for
                   both levels
SDC                each of the four reads back in OpenSTA on the level's handed netlist and
                   slow SPEF, without the sign-off procedures, with no error or warning
Flat reports       the target's own check of header and age, which also refused a report of
                   other netlists and a report older than its netlist when given one
GDS, netlist, DEF  copied, with the SHA-256 of the manifest equal to the final stage's file
=================  ==============================================================================

The following were not checked:

* the block's Liberty against its layout and against flat timing, which
  ``signoff`` does not judge either (its levels check takes the Liberty as
  given),
* the abstract in a chip-level router, and the chip's TopMetal2 grid over the
  obstructed TopMetal2 of the abstract,
* the scaled SPEF in any reader other than OpenSTA,
* a Liberty view of the shift mode, which is not written, so the chip times
  shift from the shift SDC and the netlists,
* DRC and LVS of the copied GDS, which ``signoff`` checks on the final stage's
  GDS of each level.

The block is signed off (section 1), and the hand-off is of the databases of
the release. The flat timing reports of run 28 pass for the frozen design and
for the ECO.