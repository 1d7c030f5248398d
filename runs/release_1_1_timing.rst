.. ----------------------------------------------------------------------------
.. release_1_1_timing.rst  Release 1.1 timing paths and mutant 15
.. ----------------------------------------------------------------------------

======================================
Release 1.1 timing paths and mutant 15
======================================

Release 1.1 is commit 8466b71 from run 28 (record "Clean-checkout sign-off
run"). Run 28's clone was not kept, and its log holds each sign-off run's
verdict, notes and figures but not the reports behind them. The paths below are therefore read from the
release-bar runs (``signoff run --release``) of commit 8466b71, made in the
working build between 20:19 and 22:10 UTC on 2026-12-26 on databases whose
final netlists and DEFs carry the SHA-256 of run 28's. Their worst setup and
hold slacks equal those that run 28 recorded at every level
(``runs/signoff.csv``). Each level's sign-off timing writes the five worst
paths of each path group into ``setup.rpt`` and ``hold.rpt`` under
``timing/<mode>/<corner>/``. Nothing was timed again for this record.

Setup is read at the slow corner (``slow_1p08V_125C``) in functional mode,
where the 8.417 ns period binds, and hold at the fast corner
(``fast_1p32V_m40C``) in both modes. The tops time each partition through its
Liberty view, so their paths stop at the partition pins.

Partition
=========

All five setup paths are level 2's first vertical lifting step, which is
fixed to one cycle (Largs-IDWT Specification, section 9.4). They share one
launch register and its fanout into the four-lane select.

===  ==================================  =================================  ==========  =====================================================
#    Start                               End                                Slack (ns)  Limited by
===  ==================================  =================================  ==========  =====================================================
1    u_level2_vertical.lift_lane[3]_reg  u_level2_vertical.even_gather[43]  +0.0797     lane select, then the 19-bit even sum, with two weak
                                                                                        gates on long nets in the spread-out level-2 logic
2    same                                even_gather[59]                    +0.1303     same step, another lane
3    same                                even_gather[31]                    +0.1636     same step
4    same                                even_gather[27]                    +0.1720     same step
5    same                                even_gather[11]                    +0.1759     same step
===  ==================================  =================================  ==========  =====================================================

The launch register reaches the select through three ``sg13g2_buf_1``
fanout buffers (1.19 ns). ``cell_124/Y`` then drives one load 317 um away and
``cell_343/Y`` spreads over 401 um of half perimeter. Launch and capture come
from the level-2 gate through different roots, so the capture clock arrives
0.123 ns earlier, and reconvergence pessimism returns 0.116 ns.

::

     4   66.9876    0.3477    0.3661    2.5385 v fanout23492/X (sg13g2_buf_1)
     1   87.7824    1.1571    1.0177    4.3752 ^ u_level2_vertical.cell_124/Y (sg13g2_a22oi_1)
     5   98.6962    1.2791    1.0853    9.1187 ^ u_level2_vertical.cell_343/Y (sg13g2_xnor2_1)
                              0.1162    9.9801   clock reconvergence pessimism
                                        0.0797   slack (MET)

The five hold paths are scan hops from one band FIFO to the next register
on the chain, with no cell between Q and the scan data pin. The timer checks
hold at the scan pin in functional mode too, where ``scan_en`` is held at 0,
so they read the same in both modes.

===  ==================================  ==================================================  ==========  ======================================================
#    Start                               End                                                 Slack (ns)  Limited by
===  ==================================  ==================================================  ==========  ======================================================
1    g_band[7].u_fifo.entries[7][8]      g_band[7].u_fifo.entries[14][8]_reg/SCD             +0.0254     Q wired to SCD, capture leaf 0.196 ns later through
                                                                                                         clkbuf_5_7_0_clk_regs (0.226 ns at 134 fF)
2    g_band[7].u_fifo.entries[9][13]     u_level1_vertical.g_pair.even_read[61]_reg/SCD      +0.0317     the same buffer on the capture side
3    g_band[7].u_fifo.entries[8][14]     u_level1_vertical.even_write_data[60]_reg/SCD       +0.0318     the same
4    g_band[7].u_fifo.entries[8][8]      g_band[7].u_fifo.entries[12][6]_reg/SCD             +0.0332     the same
5    g_band[7].u_fifo.entries[9][12]     u_level1_vertical.g_pair.even_read[60]_reg/SCD      +0.0359     the same
===  ==================================  ==================================================  ==========  ======================================================

The launch side's buffer at the same level of the tree
(``clkbuf_5_13_0_clk_regs``) takes 0.088 ns.

::

     3   14.8493    0.0434    0.1437    0.7831 v g_band[7].u_fifo.entries[7][8]_reg/Q (sg13g2_sdfrbpq_1)
                    0.0434    0.0011    0.7842 v g_band[7].u_fifo.entries[14][8]_reg/SCD (sg13g2_sdfrbpq_1)
     4  134.4841    0.0596    0.2262    0.6731 ^ clkbuf_5_7_0_clk_regs/X (sg13g2_buf_8)
                    0.0219    0.0015    0.8357 ^ g_band[7].u_fifo.entries[14][8]_reg/CLK (sg13g2_sdfrbpq_1)
                                        0.0254   slack (MET)

Recovery at the slow corner is +1.9548 ns and removal at the fast corner
+0.2797 ns, both from ``rst_n`` to ``reset_hold_reg``.

ECO partition
=============

The late change leaves the same lifting step in front, through the same
cells, with the arrival 0.043 ns earlier (9.4517 against 9.4944 ns) from small
changes of net delay. Which ECO wires cause them was not traced.

===  ==================================  =================================  ==========  ==========================================
#    Start                               End                                Slack (ns)  Limited by
===  ==================================  =================================  ==========  ==========================================
1    u_level2_vertical.lift_lane[3]_reg  u_level2_vertical.even_gather[43]  +0.1117     level-2 lifting step, as in the partition
2    same                                even_gather[59]                    +0.1619     same
3    same                                even_gather[31]                    +0.1878     same
4    same                                even_gather[27]                    +0.2045     same
5    same                                even_gather[11]                    +0.2098     same
===  ==================================  =================================  ==========  ==========================================

The hold repair of the ECO fix stage put delay cells on the frozen scan hops
(``hold32565`` to ``hold32567``), and ``entries[14][8]_reg/SCD`` now reads
+0.2315 ns. SRAM inputs and a gated-to-free crossing lead instead.

===  ===========================================  ==============================================  ==========  =========================================================
#    Start                                        End                                             Slack (ns)  Limited by
===  ===========================================  ==============================================  ==========  =========================================================
1    u_level2_vertical.even_gather[6]_reg         u_l2.u_macro/A_DIN[6]                           +0.0507     SRAM hold time 0.373 ns, with A_CLK tapped at the level-2
                                                                                                              gate, 0.186 ns ahead of the launch leaf
2    g_decoder[2].u_decoder.out_band[2]_reg       g_decoder[2].u_dequant.product_band[2]_reg/D    +0.0569     launch on the decoder's gated clock (0.647 ns), capture on
                                                                                                              the free clk_regs tree (0.795 ns), Q wired to D
3    u_level1_vertical.even_write_data[3]_reg     u_l1_e.u_macro/A_DIN[3]                         +0.0594     SRAM hold time 0.335 ns, SRAM clock at 0.370 ns against
                                                                                                              the register's 0.630 ns
4    u_level1_vertical.g_pair.even_read[20]_reg   u_level1_vertical.even_write_data[24]_reg/SCD   +0.0609     scan hop, capture 0.214 ns later through clkbuf_5_6_0
5    g_decoder[2].u_decoder.out_band[0]_reg       g_decoder[2].u_dequant.product_band[0]_reg/D    +0.0648     as path 2
===  ===========================================  ==============================================  ==========  =========================================================

::

                    0.0232    0.0028    0.7087 ^ u_level2_vertical.even_gather[6]_reg/CLK (sg13g2_sdfrbpq_1)
     1   19.5453    0.0594    0.0960    0.9443 ^ u_level2_vertical.cell_89/X (sg13g2_mux2_1)
                    0.1259    0.0040    0.5224 ^ u_l2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                              0.3734    0.8964   library hold time
                                        0.0507   slack (MET)

Top
===

The top's setup paths cross the strip and the south band. Launch and capture
both sit about 4.2 ns down the ``clk`` trunk, past 7 trunk drivers and 11
delay buffers.

===  ===============================================  =====================================  ==========  ===========================================================
#    Start                                            End                                    Slack (ns)  Limited by
===  ===============================================  =====================================  ==========  ===========================================================
1    u_quad_merger.plane_queue[0].read_index[0]_reg   u_quad_merger.quad_data[0]_reg         +0.2288     merger's sample select spread along the strip, then one
                                                                                                         938 um net east to the output register
2    u_reg_block.access_address[7]_reg                u_reg_block.core_read_data[28]_reg     +0.2400     register block's read decode and multiplexer along the
                                                                                                         south band, with 450 to 600 um nets
3    same                                             core_read_data[31]_reg                 +0.2429     same
4    same                                             core_read_data[23]_reg                 +0.2499     same
5    same                                             core_read_data[20]_reg                 +0.2504     same
===  ===============================================  =====================================  ==========  ===========================================================

On path 1, ``place5833/X`` spreads over 544 um, ``cell_1268/Y`` runs 561 um
to its one load and ``cell_1425/Y`` drives one load 938 um east. On paths 2
to 5, ``u_reg_block.cell_58/Y`` (``nor2_1``, 110.7 fF) spans 597 um and
``fanout6614/X`` (``buf_1``, 142 fF) 601 um.

::

     6  163.8221    0.5236    0.5507    5.2329 ^ place5833/X (sg13g2_buf_2)
     1  125.6341    1.9116    1.5052    8.0527 ^ u_quad_merger.cell_1268/Y (sg13g2_o21ai_1)
     1  208.2316    1.3554    1.0514   11.2779 ^ u_quad_merger.cell_1425/Y (sg13g2_a21oi_2)
                              0.3176   12.2714   clock reconvergence pessimism
                                        0.2288   slack (MET)

The worst hold is in shift mode, where both clocks are timed at 40 ns as one
group, so the ``reg_clk`` to ``clk`` crossing of the register port gets a
hold check that functional mode does not make. It is the top's sign-off
figure (``hold_slack_ns`` 0.068666). The others are the compressed stream's
inputs in both modes.

===  =============================  ====================================  =====  ==========  ======================================================
#    Start                          End                                   Mode   Slack (ns)  Limited by
===  =============================  ====================================  =====  ==========  ======================================================
1    u_reg_port.request_data[7]     u_reg_block.access_data[7]_reg        shift  +0.0687     reg_clk register at 1.440 ns, clk capture at 1.754 ns
                                                                                             through the band feed, one mux2 between
2    cs_data[36]                    u_stream_parser.word_in[36]_reg       both   +0.0911     port budget, minimum input delay 0 at the mean clock
                                                                                             arrival (1.558 ns), port register at 1.751 ns, one
                                                                                             dlygate4sd3_1 of 0.236 ns
3    cs_data[18]                    u_stream_parser.word_in[18]_reg       both   +0.0933     same
4    cs_data[49]                    u_stream_parser.word_in[49]_reg       both   +0.0937     same
5    cs_data[3]                     u_stream_parser.word_in[3]_reg        both   +0.0978     same
===  =============================  ====================================  =====  ==========  ======================================================

::

                              0.0000    1.5578 v input external delay
     1    4.5337    0.0286    0.2363    1.7966 v hold6079/X (sg13g2_dlygate4sd3_1)
                    0.0287    0.0040    1.7514 ^ u_stream_parser.word_in[36]_reg/CLK (sg13g2_sdfrbpq_1)
                                        0.0911   slack (MET)

The ``reg_clk`` group's worst hold is +0.1278 ns (``reg_addr[13]`` to its pin
register). Recovery at the slow corner is +2.5054 ns and removal at the fast
corner +0.3005 ns. The worst shift setup is +16.644 ns, from the lockup latch
``scan_lockup5_1`` to ``u_plane2/scan_in[1]``.

ECO top
=======

The ECO top's netlist and DEF are the top's, so it differs only in the ECO
partitions' Liberty views. Its five setup paths are the top's, with the same
slacks.

===  ===============================================  =====================================  ==========  ===================
#    Start                                            End                                    Slack (ns)  Limited by
===  ===============================================  =====================================  ==========  ===================
1    u_quad_merger.plane_queue[0].read_index[0]_reg   u_quad_merger.quad_data[0]_reg         +0.2288     as in the top
2    u_reg_block.access_address[7]_reg                u_reg_block.core_read_data[28]_reg     +0.2400     as in the top
3    same                                             core_read_data[31]_reg                 +0.2429     as in the top
4    same                                             core_read_data[23]_reg                 +0.2499     as in the top
5    same                                             core_read_data[20]_reg                 +0.2504     as in the top
===  ===============================================  =====================================  ==========  ===================

Two link credit returns move up among the hold paths. The ECO partition's
fast view gives ``lnk_credit[2]`` a falling clock-to-output 0.018 ns shorter
than the frozen view (0.926 against 0.944 ns at the first table point), which
matches the drop from +0.1003 ns on this endpoint in the top. Whether those
view files are byte for byte run 28's was not checked.

===  =============================  ====================================  =====  ==========  ============================================
#    Start                          End                                   Mode   Slack (ns)  Limited by
===  =============================  ====================================  =====  ==========  ============================================
1    u_reg_port.request_data[7]     u_reg_block.access_data[7]_reg        shift  +0.0687     as in the top
2    u_plane1/lnk_credit[2]         u_link_sender1.credit_return[2]_reg   both   +0.0824     partition pin to top register, capture leaf
                                                                                             at 1.719 ns
3    u_plane0/lnk_credit[2]         u_link_sender0.credit_return[2]_reg   both   +0.0870     same
4    cs_data[36]                    u_stream_parser.word_in[36]_reg       both   +0.0911     port budget, as in the top
5    cs_data[18]                    u_stream_parser.word_in[18]_reg       both   +0.0933     same
===  =============================  ====================================  =====  ==========  ============================================

::

                    0.0670    0.0242    0.7943 ^ u_plane1/clk (idwt_plane)
     2   36.6476    0.0475    0.9104    1.7047 v u_plane1/lnk_credit[2] (idwt_plane)
                    0.0264    0.0024    1.7186 ^ u_link_sender1.credit_return[2]_reg/CLK (sg13g2_sdfrbpq_1)
                                        0.0824   slack (MET)

The top's first routed extraction
=================================

In run 27, whose top database run 28 repeats byte for byte, route repair's
first extraction after detailed routing read setup -2.815 ns at the slow
corner, where the route guides stage had estimated +1.210 ns. Run 28's stage
reports were not kept, so the figures of this section are run 27's. The two
stage reports open as follows.

::

    route_guides.rpt
    corner    setup WNS  setup TNS   hold WNS   hold TNS    setup     hold
    slow          1.210      0.000      0.262      0.000        0        0
    max slew misses          1
    max capacitance misses   1

    route_repair_routed.rpt
    slow         -2.815    -59.415      0.253      0.000       69        0
    max slew misses          275
    max capacitance misses   60

The 275 slew and 60 capacitance misses lie on 131 nets. 129 of their drivers
stand in the strip, the median net is 908 um long and 61 nets exceed 1 mm,
75% of their routed length is on Metal5, and the drivers are weak (55
``sdfrbpq_1``, 38 ``buf_2``, 24 ``buf_1`` and 14 others). Most run east and
west along the strip: the parser's write data to both write pipelines, the
write decoders and read-done bits, the configuration fan-out, ``plane_rst_n``
and repair buffers that stand beside their own driver.

Detailed routing did not lengthen these nets. Each one's routed length
matches its global-route guides (median ratio 1.005, range 0.82 to 1.06).
Over the whole top 1,779 mm were routed against 1,760 mm of guides, and the
router's own iterations shortened the wire from 1,784,323 um after its first
iteration to 1,778,946 um when the first detailed route completed.

The capacitance per micron is what changed. The partition's settings source
the platform's ``setRC.tcl`` and apply sign-off's corner scaling
(``scale_estimates``), while the top's flow sets no layer RC at all, so every
top estimate from placement to the route guides takes the technology LEF's
layer values. The next table compares them with the extraction of nets that
run mostly on one layer (pF/um, unscaled).

=========================================  ========  ========  ========  ========
Layer                                      Metal2    Metal3    Metal4    Metal5
=========================================  ========  ========  ========  ========
Top estimate (``report_layer_rc``)         9.30e-05  9.20e-05  9.18e-05  8.88e-05
Extraction, nets over 70% on the layer     1.58e-04  1.65e-04  1.91e-04  1.95e-04
=========================================  ========  ========  ========  ========

On the 131 nets the extracted wire capacitance is 1.46 to 3.19 times the
estimate (median 2.59), and coupling is 64% of it. The slow corner scales the
extraction by a further 1.12. The worst path passes two of these nets, as
the next table gives.

==================================================  ===============================  ===============================
Stage on the worst path                             Route guides (estimate)          First extraction
==================================================  ===============================  ===============================
``place5870/X`` load, slew, delay                   0.220 pF, 1.394 ns, 1.158 ns     0.589 pF, 3.706 ns, 2.742 ns
``u_substream_buffer.cell_33/Y`` load, slew, delay  0.201 pF, 1.253 ns, 1.774 ns     0.522 pF, 3.812 ns, 4.856 ns
Slack at ``region_state[9].flushing_reg/D``         +2.661 ns                        -2.815 ns
==================================================  ===============================  ===============================

::

     7    0.135    0.852    0.922    5.130 ^ u_flush_pipe.q_reg/Q (sg13g2_sdfrbpq_1)
     5    0.589    3.706    2.742    7.872 ^ place5870/X (sg13g2_buf_1)
     4    0.522    3.812    4.856   12.728 v u_substream_buffer.cell_33/Y (sg13g2_inv_1)
                                    -2.815   slack (VIOLATED)

Route repair's electrical and timing rounds closed the misses, and the
final database reads +0.229 ns (record "Top rebuilt on the recovery RTL").
The top's flow still sets no layer RC, so its estimates stay about half of
the extracted capacitance on the strip's long nets. Setting the kit's
layer values with sign-off's scaling, as the partition does, sends every
top stage from placement again, so it waits for the next rebuild of the top.

Mutant 15 of the ECO partition
==============================

Mutant 15 removes the reset of ``u_level3_vertical.act_flush``
(``rtl/partition/vsynth.v``, line 132), in both the partition's draw and the
ECO partition's. It survives the bench in both. The two release-bar runs
then part, and run 28's own logs give the same two verdicts.

=======================  =========================  ==========================================================
Release-bar run          Row 15 of ``mutants.csv``  Mutant check
=======================  =========================  ==========================================================
Partition                set aside                  86.667% (at least 85), 26 of 30 caught, 1 set aside, PASS
ECO partition            survived                   83.333% (at least 85), 25 of 30 caught, FAIL
=======================  =========================  ==========================================================

The command replaces a survivor as set aside when a separate analysis shows
that its effect reaches only a RAM's idle pins, unused reads, the order of
words or scan mode. Each step is a ``yosys-abc`` call with its command line
kept beside its log. ``proofN`` is the equivalence proof and ``spreadN`` the
set-aside analysis (``pdr`` on a property model).

In the partition's release run the quick combinational check of ``proof15``
could not show equivalence (``SATISFIABLE``), and the set-aside analysis
proved its property in 2.11 s of a 20 s CPU limit, so 15 was set aside and
redrawn. The note "set aside by rule, without proof" means that no
equivalence proof was made.

::

    cd .../idwt_plane/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif spread15.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    Invariant F[13] : 140 clauses with 0 flops (out of 2898) (cex = 0, ave = 23.14)
    Verification of invariant with 140 clauses was successful.  Time =     0.01 sec
    Property proved.  Time =     2.11 sec

In the ECO partition's release run the same analysis on the patched RTL was
still adding clauses at frame 10 when it stopped. Its last line is at
16.05 s of ``pdr``'s own time, and the log was last written 20 s after its
command line, which is the ``--cpu`` limit (the gap of about 4 s fits the
reading and the ``&lcorr`` and ``&scl`` steps that come before ``pdr``'s
clock). The sequential proof under the same limit left an empty log. No exit
status is kept, so the limit as the cause rests on that timing and on the
missing verdict.

::

    cd .../idwt_plane_eco/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif spread15.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
     10 : 0 62 139 185 111 45 24 85 292 202 542                             141   526     16.05 sec
    cd .../idwt_plane_eco/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof15.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The limits do not follow ``patience``, although ``signoff help`` says that
patience multiplies every tool's time-out. The next table counts the limits
in the ``*.log.cmd`` files of the four release-bar runs.

===================  ========  ===============  ==================
Configuration        Patience  Proofs           Set-aside analyses
===================  ========  ===============  ==================
``idwt_plane``       2         ``--cpu=20``     ``--cpu=20``
``idwt_plane_eco``   2         ``--cpu=20``     ``--cpu=20``
``largs_idwt``       4         ``--cpu=20``     ``--cpu=65``
``largs_idwt_eco``   4         ``--cpu=20``     ``--cpu=66``
===================  ========  ===============  ==================

The set-aside limit grows with the design, not with patience. To test
patience itself, the mutant check of the ECO partition was run once more from
a copy of ``signoff/idwt_plane_eco.toml`` that differs only in
``patience = 8`` (``signoff run <copy> --only mutants -j 4``, on the same
patched copy, ending at 04:05 UTC on 2026-12-27). It took 428 s and ended SIGNOFF
PARTIAL, as a partial run does.

========================================  =============================  =============================
Figure                                    Release run, patience 2        Check run, patience 8
========================================  =============================  =============================
``prlimit`` on proofs and analyses        ``--cpu=20``, 73 files         ``--cpu=20``, 72 files
``spread15.log``                          no verdict, last at 16.05 s    no verdict, last at 15.01 s
``proof15.log``                           0 bytes                        0 bytes
Mutant 15                                 survived                       survived
Draw by the design's own bench            83.3%, 25 of 30                83.3%, 25 of 30
========================================  =============================  =============================

::

    cd .../mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif spread15.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
     10 : 0 60 125 171 99 45 24 85 292 202 527                             135   514     15.01 sec

With ``--only mutants`` the configuration's extra bench also runs and catches
mutant 10, so that run's check passes. A release run leaves that bench out,
and mutant 15 survives either way. The ECO partition's 83.3% against the 85%
bar at a release therefore rests on the command's fixed 20 s limit. Were 15
set aside, the result would depend on the mutant drawn in its place.

What was not checked
====================

* Whether a longer CPU limit would let the ECO partition's ``pdr`` prove its
  property. That needs the analysis run outside the command, which the
  project does not do with the command's own checks. The configuration's
  statement that 15's equivalence proof is undecided after 900 s comes from
  hand runs whose files are not kept.
* The clock nets' share of the top's drop at the first extraction (the mean
  register clock latency rose from 3.894 to 4.233 ns at the slow corner
  between the two stage reports), and whether the platform's ``setRC.tcl``
  values, whose Metal5 figure is 8.57e-05 pF/um, would have predicted these
  nets.
* The ECO changes behind the ECO partition's 0.032 ns better setup.
* Run 28's own timing and proof reports, which went with its clone.
