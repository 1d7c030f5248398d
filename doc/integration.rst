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

The block is not signed off at this revision. The RTL is frozen (Largs-IDWT
Specification, section 7.7). The partition is routed to GDS and has had a whole
sign-off run (run 12 of the run table), which is open only on setup slack at the
slow corner. The top is routed to GDS on the partition's views of run 12 and has
had a whole sign-off run (run 13), which is open on setup and removal slack,
slew and capacitance, clock pin slew, one unbounded scan path and the register
check of the stream parser (Largs-IDWT Specification, section 10.3).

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

The block's timing includes 250 ps of setup and 50 ps of hold uncertainty on both
clocks, and the chip's clock jitter must stay within that. The chip needs no
timing relation between ``clk`` and ``reg_clk`` in functional mode, because every
crossing inside the block goes through synchronizers. In scan shift the tester
drives both pins in phase at 25 MHz. Both pins enter at the foot of the channel
between the lower partitions, on the south edge. At the slow corner the
``clk`` tree reaches the top's registers at 3.525 to 4.268 ns, with a skew of
0.742 ns and at most 0.487 ns of slew on its clock paths (``make clock-report``,
run 13).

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

Each clock must run while its reset is low. In test (``scan_mode`` at 1) each
reset pin drives its domain's resets directly, so the tester holds both reset pins
at 1 during shift and capture unless it tests a reset.

4. Pins and edges
=================

The ports are grouped by edge as the next table shows. Exact pin positions and
layers are placed by the top's pin step (``make pins-top``) and fixed at RTL
freeze. They will be in the block's LEF, which is not built yet.

=======  ==========================================================  =====
Edge     Ports                                                       Pins
=======  ==========================================================  =====
West     compressed stream ``cs_valid``, ``cs_ready``,               66
         ``cs_data[63:0]``
East     quads ``quad_valid``, ``quad_ready``, ``quad_data[63:0]``,  68
         ``quad_sof``, ``quad_eol``
South    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, at the      4
         foot of the channel between the lower partitions
South    register port ``reg_req``, ``reg_ack``, ``reg_write``,      83
         ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
         ``reg_rdata[31:0]``
South    scan ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,          18
         ``scan_out[7:0]``
=======  ==========================================================  =====

Every functional port is registered at its pin. The stream source sits to the
west and the debayer unit to the east, so the 64-bit buses need no routing across
the block. ``scan_en`` and ``scan_mode`` are 0 in functional mode. The eight scan
chains each run through a segment of top registers and one chain of a partition.
A partition chain of the routed partition holds 3,335 or 3,334 registers (run 9).
Each chain of the routed top holds 3,891 to 3,894 registers, 31,134 in all, and
the scan shift simulation passes through all eight on its final netlists (``make
scan-shift-top``, run 13).

5. Outline
==========

5.1 Block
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

5.2 Partition
-------------

The plane partition ``idwt_plane`` is a hard macro of 1675.68 x 1368.36 um, with
a core of 1668.96 x 1360.80 um, placed four times. Its outline and pins are
fixed at RTL freeze. Its 136 signal pins lie on its strip edge (the south edge
in its own frame), over the 100 um gap between its two SRAM stacks, on Metal2
and Metal4. Their order and counts are given in Largs-IDWT Specification,
section 7.4. Its supply pins are TopMetal1 straps running north to south, 4.0 um
wide, which the top's TopMetal2 straps meet. Its abstract blocks Metal1 to
TopMetal1 over its area apart from the pins, so the top crosses a partition only
on TopMetal2.

The partition's views carry ``lnk_frame[1:0]``. The top of run 7 was placed and
globally routed on views of run 6's placed partition, without a clock tree. The
routed top of run 13 used the views of run 12's routed partition, written from
its final database with the clock propagated through its tree and ``scan_mode``
at 0. In these functional views ``rst_n`` needs 0.21 ns of setup, where the
shift test path gave 5.26 ns, and the partition's own sign-off times that path.

6. Power
========

The block has one supply, VDD at 1.20 V nominal (1.08 V at the slow corner and
1.32 V at the fast corner) and VSS. The SRAMs' array supply is joined to VDD
inside the block. The block's supply pins are its TopMetal2 straps, which the
chip's TopMetal2 grid meets by overlap. The block uses every layer up to
TopMetal1 for its signals and grid, so the chip routes nothing over the block
below TopMetal2.

The block's static IR drop budget is 3% per rail, measured from its TopMetal2
pins, 2% inside each partition and 1% in the top. The chip's own drop up to those
pins is outside this budget. The block's TopMetal2 straps are 5.0 um wide, in
VDD and VSS pairs at an 80 um pitch. The routed partition is within its 2% of
static IR drop in its sign-off run (run 12), and the top within its 1% in its
own (run 13), whose power check passes.

7. Port budgets
===============

The top's ports are timed against the outside delays in the next table, counted
from the mean clock arrival at the port registers.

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

The partition's ports are timed against these budgets in its sign-off run
(run 12). In flat timing of run 13 every partition pin meets setup by more than
2.2 ns and hold by +0.022 ns at worst. The top's sign-off run (run 13) misses
setup at the slow corner by 0.131 ns on one internal endpoint and meets hold at
the fast corner by +0.057 ns.

8. Build targets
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
``clock-report``             clock latency, skew and slew across both levels
``signoff``                  both levels to GDS, the ``signoff`` command and the project's
                             own scripts
===========================  ===================================================================

The partition's views are written from its final database and extracted
parasitics, one OpenROAD session a corner, with the clock propagated through its
tree. ``gds-top`` routes the top to GDS with no global-route overflow and no
router marker (runs 11 and 13), and with no antenna net in run 13. The targets
``scan-shift-top``, ``flat-timing`` and ``clock-report`` ran on the top of run
13.

9. Hand-off views
=================

The views in the next table are to be handed over for the partition and the top,
for the frozen design and again for the late-change ECO. The Makefile is to build
them from a clean checkout, and none is kept in the repository. The last column
gives what exists at this revision.

=================  ==============================  ====================  ======================================
View               Contents                        Corners or modes      At this revision
=================  ==============================  ====================  ======================================
GDS                layout of the level             one                   partition (run 12), top (run 13)
DEF                placed and routed design        one                   partition (run 12), top (run 13)
LEF                abstract with pins and          one                   partition from its final database
                   blockages                                             (run 12), top not built
Liberty            timing model of the level       slow, typical and     partition from its final database
                                                   fast                  with its clock tree (run 12), top not
                                                                         built
Netlist            routed Verilog netlist          one                   partition (run 12), top (run 13)
SPEF               extracted parasitics            slow (max RC), fast   one nominal extraction of each level
                                                   (min RC), typical     (runs 12 and 13), which sign-off
                                                                         scales by 1.12 slow and 0.88 fast
SDC                constraints                     ``func`` and          committed in ``constraints/``, and
                                                   ``shift``             written with each final database
Port budgets       section 7 with the measured     slow and fast         budgets committed, partition timed in
                   slack                                                 its sign-off run (run 12), partition
                                                                         pins met in flat timing (run 13)
Flat timing        report across both levels       slow and fast, both   run 13, fails (Largs-IDWT
                                                   modes                 Specification, section 9.6)
=================  ==============================  ====================  ======================================

The block cannot be handed over until both levels pass sign-off and flat
timing passes. Each miss stands in ``signoff/pending`` with its figure. No
late-change ECO has been run on the frozen partition database yet.
