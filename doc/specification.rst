.. ----------------------------------------------------------------------------
.. specification.rst  Largs-IDWT design specification
.. ----------------------------------------------------------------------------

========================
Largs-IDWT Specification
========================

1. Design
=========

Largs-IDWT is the wavelet raw decoder in the playback path of a cinema recorder.
It takes compressed 4096 x 2160 12-bit Bayer frames from the storage DMA as a
64-bit stream and delivers 2x2 Bayer quads to the adjacent debayer unit at up to
one quad a cycle. It is built in IHP SG13G2 and runs at 118.8 MHz.

The four colour planes (R, Gr, Gb and B) are coded separately. Each is a
2048 x 1080 plane with a three-level integer 5/3 wavelet, and each subband is
coded with adaptive Golomb-Rice codes and zero runs at a ratio of 3:1 or better.
Any frame whose width and height are multiples of 16, up to 4096 x 2160, decodes
as well. What is seen at the ports and registers, including the stream format,
the code and the transform, is specified in Largs-IDWT Interface.

1.1 Levels
----------

The block is built in two levels. The plane partition is hardened once and placed
four times under the top, as the following table shows. Plane p is decoded by
``u_plane<p>`` (0 R, 1 Gr, 2 Gb, 3 B). The plan's cell counts were trial
estimates. The first synthesis with scan replacement counted twice the planned
cells in the partition and 38% more in the top (section 7.1), and the placed
counts add the buffers inserted by repair.

=========  ==============  ============================  ===========  ===========  ===========  ======================
Level      Module          Instances                     Cells, plan  Synthesized  Placed       SRAMs
=========  ==============  ============================  ===========  ===========  ===========  ======================
Partition  ``idwt_plane``  ``u_plane0`` to ``u_plane3``  17,000 each  34,019 each  39,781 each  3 x 512x64, 1 x 256x64
Top        ``largs_idwt``  one                           11,000       15,173       17,273       2 x 512x64
Block      both            five                          79,000       151,249      176,397      18
=========  ==============  ============================  ===========  ===========  ===========  ======================

1.2 Targets
-----------

The targets below are those of the requirements. The measured figures are
given where they are derived, the output rate in section 6.2, area in section
7.1, the outlines in sections 7.2 and 7.5, the frozen outlines and the starting
utilization in section 7.7, and timing in section 9.8. The run table keeps every
physical run.

================================  =====================================================
Target                            Value
================================  =====================================================
Core clock                        118.8 MHz (8.417 ns), from a 2200 x 1125 plane raster
                                  at 48 frames a second
Register port clock               50 MHz (20 ns), asynchronous to the core clock
Scan shift                        25 MHz (40 ns) on both clocks
Clock uncertainty                 250 ps for setup, 50 ps for hold
Setup corner                      slow (1.08 V, 125 C) with 5% on-chip variation
Hold corners                      slow and fast
Outside delay                     3.4 ns on ``cs_*``, 3.8 ns on ``quad_*``, 8 ns on the
                                  register port
Output rate                       at least 425 Msamples/s (4096 x 2160 at 48 frames a
                                  second)
Partition starting utilization    56%
Channel between partitions        at most 40 um
Routing layers                    partition Metal1 to Metal5 under a Metal5 and
                                  TopMetal1 grid, top to TopMetal1 with a TopMetal2
                                  grid
Static IR drop                    3% per rail, 2% in the partition and 1% at the top
Late change                       ECO on the frozen partition, outline and pins kept,
                                  at most 5% of its cells added or changed
================================  =====================================================

2. Units
========

2.1 Top
-------

The top's data flow runs from west to east along a central strip between the two
rows of partitions. Its units are listed in the next table.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``stream_parser``      Takes ``cs_*`` words, checks frame and packet headers,
                       writes payload words into their substream regions and
                       writes each frame's size to the four partitions over ``cfg_*``.
                       It counts frames in flight and holds a header while four
                       are in flight.
``substream_buffer``   Two 512x64 SRAMs. ``u_sbuf0`` holds the regions of planes
                       0 and 2, ``u_sbuf1`` those of planes 1 and 3. Beside each
                       region's pointers it keeps up to four frame boundary marks
                       with their frame tags.
``link_sender`` x 4    Reads plane p's regions and sends one word a cycle at most
                       on that partition's link, round robin over the decoders that
                       hold a credit. One credit counter per decoder.
``quad_merger``        Takes one sample from each partition when all four have
                       one and sends a 64-bit quad. A FIFO of 48 samples per plane.
``reg_block``          Register port in the ``reg_clk`` domain, a four-phase
                       crossing into ``clk`` and the register map. Steps reach the
                       partitions over ``cfg_*``.
=====================  ==========================================================

2.2 Partition
-------------

The partition's data flow runs from its link pins through the decoders and up
through levels 3, 2 and 1 to its sample pins. Every functional partition port is
registered inside the partition next to its pin, and the scan ports are not. The
units are listed in the next table.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``link_rx``            Registers ``lnk_*``, writes each word and its frame tag into
                       the input FIFO (4 words) of decoder ``lnk_dec`` and returns
                       one ``lnk_credit`` pulse for each word that leaves it.
``gr_decoder`` x N     A 128-bit bit buffer and a 64-bit window. One coefficient a
                       cycle, with leading-zero count, code length, window shift
                       and the next adaptive parameter. Zero runs and an escape
                       code. One context per subband that it decodes.
``dequant`` x N        Coefficient times the subband step, rounded and saturated
                       to 16 bits, in two pipeline stages.
``band_fifo`` x 12     One FIFO per subband between the decoders and the levels,
                       and one for the low band that level 3 passes to level 2
                       and level 2 to level 1, each placed in the channel of the
                       level that reads it.
``hsynth`` x 3         Horizontal inverse lifting per level, with symmetric
                       extension at the row ends.
``vsynth`` x 3         Vertical inverse lifting per level with its row buffer
                       SRAMs.
``plane_sched``        Row and pass counters, and the slot schedule across levels
                       and frames.
``plane_cfg``          Step shadow and committed sets, and the frame queue of four
                       entries.
``pix_out``            Clips to 12 bits and drives ``pix_*``.
=====================  ==========================================================

The number of decoders N (``N_DEC``) is a parameter of ``idwt_plane``, and the
RTL elaborates for 3 to 6. N is set to the value within 3 to 6 whose partition
comes nearest the planned 17,000 cells. The first synthesis counted 38,169 cells
at N = 4 and 34,019 at N = 3, and N = 5 and 6 have more decoders than 4, so N
is 3 in this design. It is the parameter's default, because the top instantiates the
partition without an override and derives the same value from a local
parameter. At 3, decoder 0 decodes LL3 and the HL bands, decoder 1 the LH bands
and decoder 2 the HH bands. Section 6.4 gives the band assignment and the load
for each value.

3. Memories
===========

The block holds 18 single-port SRAMs of two kit macros. Their sizes, read from the
kit's LEF, are 784.48 x 191.34 um (150,102 um2) for
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and 784.48 x 118.78 um (93,181 um2) for
``RM_IHPSG13_1P_256x64_c2_bm_bist``. The instances and their use are given in
the next table. A row buffer word holds four 16-bit samples.

===========  ======  ==========  ======================================  ===================
Instance     Macro   Level       Contents                                Accesses
===========  ======  ==========  ======================================  ===================
``u_sbuf0``  512x64  top         regions of planes 0 and 2               parser and senders
``u_sbuf1``  512x64  top         regions of planes 1 and 3               parser and senders
``u_l1_h``   512x64  partition   level 1 previous H row, 2048 samples    2 in 4 cycles
``u_l1_e``   512x64  partition   level 1 previous even row               2 in 4 cycles
``u_l2``     512x64  partition   level 2 H row and even row, 1024 each   4 in 8 cycles
``u_l3``     256x64  partition   level 3 H row and even row, 512 each    4 in 16 cycles
===========  ======  ==========  ======================================  ===================

The access counts are those of an input-taking pass. A pass without input reads
one word of its even row for each four samples it outputs. Each macro sits in a
wrapper (``sram_512x64``, ``sram_256x64``) whose instance carries the name above.
The byte mask is tied to all ones, ``A_DLY`` to 1 and the BIST port to 0. SRAM
contents are not reset. A region word is sent only after the parser has written
it, and the first pass of a frame at each level reads nothing from its row buffer
(H(-1) is taken as H(0)). The contents found after reset therefore never reach an
output.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The block has two clock domains and two modes. The names are fixed, because the
sign-off limits and the constraints use them.

=============  ===========================================  ==========  ==========
Clock          Domain                                       ``func``    ``shift``
=============  ===========================================  ==========  ==========
``clk``        the partitions and most of the top           8.417 ns    40 ns
``reg_clk``    register port and handshake, asynchronous    20 ns       40 ns
=============  ===========================================  ==========  ==========

In ``shift`` both clock pins are driven in phase by the tester, and ``scan_en``
and ``scan_mode`` are 1. ``scan_mode`` is also 1 in capture. It then bypasses the
reset synchronizers and the partitions' reset registers, so each register's
reset comes from its domain's reset pin and no shifted bit can reach a reset.
Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes.

4.2 Resets
----------

The core reset ``rst_n`` and the register port reset ``reg_rst_n`` are active
low, asserted asynchronously and released synchronously through synchronizers
(``reset_sync``) at the top. Each has one in its own domain, and the core reset
has a second one in the ``reg_clk`` domain for the register port's acknowledge
synchronizer. The synchronized core reset is registered once more and drives the
four partitions' ``rst_n`` pins from one register, and all four leave reset in
the same cycle. In each partition the pin drives a reset register, and a
``scan_mode`` multiplexer after it drives the resets of all its registers. The
minimum length of each reset, what a reset of one domain alone does and what the
ports show during it are given in Largs-IDWT Interface, section 13.

In functional mode the release of ``rst_n`` passes the registers in the next
table. Edges are the rising edges of ``clk``, counted from the first after
``rst_n`` rises.

====  ==============================================  ==================================================
Edge  Register set                                    Result
====  ==============================================  ==================================================
1     synchronizer, first stage
2     synchronizer, second stage                      the top's core logic leaves reset
3     distribution register, and the first strip      the partitions' ``rst_n`` pins rise
      register of the stream enable
4     each partition's reset register, and the        each partition's logic leaves reset and takes
      second strip register of the stream enable      link words and ``cfg_*`` accesses from edge 5
5     ``cs_ready``, ``lnk_ready``, and level 1's      ``cs_ready`` is 1, and a stream word offered
      step phase, first 1                             from the release is taken at edge 6
6     each link sender's ``lnk_ready`` register       the top may send link words
====  ==============================================  ==================================================

With ``scan_mode`` at 1 every register takes its reset from the pin and leaves
reset before edge 1, and ``cs_ready`` is first 1 after edge 3. Every bench run
checks the edge at which ``cs_ready`` first rises after each core reset, and
the measured edges agree with the table (run record "Cycle checks at the
ports and the cost of the clock gates").

In the register port the core reset clears only the acknowledge synchronizer
and the register after it. The request to the core stays high, so the core
performs a held request again after its reset. ``reg_ack`` rises on two
successive samples of the synchronized acknowledge, and the read data are taken
on both. A core reset that clears the acknowledge at the edge of the second
sample therefore leaves ``reg_ack`` at 0 or 1, with settled read data either way.
The two samples also keep the next request from taking a late acknowledge. When
the core repeats a request that the host has already finished, its acknowledge
can rise after the request falls, and it ends within three ``clk`` cycles
(25.3 ns). The next request counts no sample before the second ``reg_clk`` edge
after the fall (40 ns). The request fields are taken in every idle cycle in
which ``reg_req`` is 1, not only at launch, so a core reset at the launch edge
can change only the request register.

4.3 Clock gating
----------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with
their test enable from ``scan_en``, so every gate passes the clock in shift. The
gates of whole units have enables that come straight from a register. The
gates of register banks, added for power in release 1.2 (section 8.3), open in
the cycle that writes their bank. Their enables decode a registered write
strobe with a registered write pointer or address, in two to four logic
levels at the FIFOs and the merger and five at the configuration registers. The link and configuration
gates also take the inverted reset, whose path runs through the reset tree
and is the narrowest of the partition's gate checks (+0.558 ns at the slow
corner on the clock tree stage of run 29, against more than 5.9 ns on the
write selects). The gates are listed below.

========================  =====================================================
Gate                      Clock cut while
========================  =====================================================
each decoder              the decoder has no work
levels 2 and 3            level 1 runs a B slot, unless they run the next
                          frame's lead-in
each link sender          the sender has no word to send
each band FIFO entry      the entry is not written (120 gates)
each link receiver entry  the entry is not written (12 gates)
each step register set    the set is not written, except in reset (10 shadow
                          sets and the committed set)
each frame queue entry    the entry is not written, except in reset (4 gates)
each merger sample place  the place is not written (192 gates, top)
each parser queue word    the word is not written (4 gates, top)
========================  =====================================================

The registers behind a bank's gate have no load enable. A gate in front of
registers with an asynchronous reset is also open while its reset is asserted,
since a simulator applies a reset that is low from time zero only at a clock
edge. The partition's reset register releases the reset just after an edge,
so the gate passes the edge at the release while the registers are still held,
and closes before the next one.

A gate of level 2 or 3 also stops its level's step phase register (section
5.7). The gate's enable register clears at the seventh edge after the level's
last step, so the gate passes seven edges and leaves the phase at 1. The first
step of the level's next pass therefore comes one edge later than a
free-running phase would allow, and the row gap before each A slot is 2 cycles
longer than with the gates open: 19 and 27 cycles against 17 and 25. The first
pass after a reset is not delayed, since the gate passes one edge as the reset
ends and leaves the phase at 0.

The workload run was repeated on copies of the RTL in which the enable
registers of the partition's gates were tied to 1 (run record "Cycle checks at
the ports and the cost of the clock gates"). The next table gives the
figures that the workload run prints.

=============================  ==================  ================  =================
Partition gates held open      ``FIGURE cycles``   ``FIGURE msps``   Cycles saved
=============================  ==================  ================  =================
none (the design)              204,154             457.61            0
the decoders'                  204,154             457.61            0
level 3                        204,054             457.83            100
level 2                        204,014             457.92            140
levels 2 and 3                 204,006             457.94            148
every gate                     204,006             457.94            148
=============================  ==================  ================  =================

The gates of levels 2 and 3 thus cost 148 cycles of the workload's 204,154,
or 0.33 Msamples/s (0.07%), and the decoders' gates cost nothing. The rate
stays above the goal of 425 Msamples/s (section 6.2). The partition's RTL is
frozen, so the cost stands in this release (Largs-IDWT Design Review, finding
V1).

4.4 Scan
--------

The block is fully scanned. A partition has two chains (``scan_in[1:0]``,
``scan_out[1:0]``), and the top has eight. Top chain k runs through a segment of
top registers and then through chain k mod 2 of partition k / 2. In RTL
``scan_out`` is tied to 0, and the chains are stitched after global placement,
in order of location, so that each starts and ends near the pins.

The routed partition of run 9 has 6,669 scan registers in chains of 3,335 and
3,334. At 40 ns a shift of 3,335 bits takes 133 us. The scan shift simulation
passes through both partition chains. On the final netlists of the routed top
(run 13) it passes through all eight top chains, which hold 31,134 registers,
3,891 to 3,894 each, so a top segment adds about 557 registers to a partition
chain.

5. Schedule
===========

5.1 Passes of one level
-----------------------

Each level reconstructs rows of its output width, 2048 samples at level 1, 1024
at level 2 and 512 at level 3 for a 4096-pixel frame. It works in passes of one
output row. The level-1 passes are described here, and levels 2 and 3 follow the
same pattern at a half and a quarter of the sample rate.

* In pass A(n) level 1 takes L row n and H row n (both after horizontal
  synthesis) at one sample a cycle each, reads H(n-1) and E(n-1) from its row
  buffers, writes H(n) and E(n) back and outputs the odd row O(n-1). The first A
  pass of a frame has no output.
* In pass B(n) it outputs E(n), read back from ``u_l1_e``, and takes no input.
* The flush pass F1 outputs the frame's last row O(N1 - 1) from the buffers and
  takes no input.

The even row E(n) is the one-cycle lifting step, from registered SRAM data to the
write-back. The odd row O(n-1) follows one pipeline stage later. The equations
and the arithmetic are given in Largs-IDWT Interface, section 7.

5.2 Slots of a frame
--------------------

A slot is one level-1 pass of PW cycles, where PW is the plane width (2048 for a
4096-pixel frame). Levels 2 and 3 run their passes inside level-1 slots. Level 2
runs only in level 1's A slots, alternating its A and B passes, so its output
row is level 1's low band at the rate at which level 1 takes it, with no spare
row. Level 3 runs in level 2's A passes in the same way.

With PH plane rows, level 1 has N1 = PH / 2 row pairs, level 2 has N2 = PH / 4
and level 3 has N3 = PH / 8. A frame runs the slots in this order: LI1, LI2,
then A(n) and B(n) for n = 0 to N1 - 1, then F1. The next table shows what each
level runs in the first and last slots of a frame of at least 48 lines, where
the two ends do not overlap. The rule after the table covers all sizes.

==========  ============  =============  =============  =================
Slot        Level 1       Level 2        Level 3        Levels with input
==========  ============  =============  =============  =================
LI1         idle          idle           A3(0)          3
LI2         idle          A2(0)          B3(0)          2
A(0)        A(0)          B2(0)          idle           1
B(0)        B(0)          idle           idle           none
A(1)        A(1)          A2(1)          A3(1)          1, 2, 3
A(2)        A(2)          B2(1)          idle           1
A(3)        A(3)          A2(2)          B3(1)          1, 2
A(4)        A(4)          B2(2)          idle           1
A(5)        A(5)          A2(3)          A3(2)          1, 2, 3
A(N1-3)     A(N1-3)       A2(N2-1)       F3             1, 2
A(N1-2)     A(N1-2)       B2(N2-1)       idle           1
A(N1-1)     A(N1-1)       F2             idle           1
B(N1-1)     B(N1-1)       idle           next A3(0)     next frame's 3
F1          F1            next A2(0)     next B3(0)     next frame's 2
==========  ============  =============  =============  =================

In general, level 2 runs pass q = n + 1 of its sequence A2(0), B2(0), A2(1), ...
in slot A(n), and level 3 runs its next pass in each slot in which level 2 runs
A2(k) with k of 1 or more. So in slot A(n) level 1 always takes input, level 2
takes input if n is odd and n < N1 - 1, and level 3 takes input if n mod 4 = 1 and
n < N1 - 3.

5.3 Lead-in, flush and frames back to back
------------------------------------------

Frames are kept apart. Each level flushes its last row without input, and a frame
therefore completes even when no frame follows. A frame starts with two lead-in slots,
level 3's first pass alone (LI1) and then level 3's second pass with level 2's
first pass (LI2).

Back to back, the next frame's LI1 runs in this frame's B(N1-1) and its LI2 in
F1, provided the next frame's header has been received. By then all
coefficients of this frame have been taken. Otherwise LI1 and LI2 run alone before
the next frame's A(0), after reset or a gap in the stream. A frame of PH plane
rows therefore takes PH + 1 slots back to back and PH + 3 alone.

Level 1 finishes B(N1-1) and F1 even while the next frame's lead-in is stalled for
data, so a partly received next frame never holds back this frame's last rows.
Only the next frame's A(0) waits for its lead-in.

5.4 Decoder coefficient order
-----------------------------

The order in which coefficients are decoded defines the bitstream, and the
reference model and the RTL follow it. Bands are numbered as the next table
shows, and the same index is used in the register map and on ``cfg_*``.

=====  ====  =====  ====================  =====  ================
Index  Band  Level  Horizontal, vertical  Rate   Decoder at N = 3
=====  ====  =====  ====================  =====  ================
0      LL3   3      low, low              0.125  0
1      HL3   3      high, low             0.125  0
2      LH3   3      low, high             0.125  1
3      HH3   3      high, high            0.125  2
4      HL2   2      high, low             0.25   0
5      LH2   2      low, high             0.25   1
6      HH2   2      high, high            0.25   2
7      HL1   1      high, low             0.5    0
8      LH1   1      low, high             0.5    1
9      HH1   1      high, high            0.5    2
=====  ====  =====  ====================  =====  ================

The rate is the number of coefficients of that band taken in a cycle during a
slot in which its level takes input. A band of level l has (PW >> l) x (PH >> l)
coefficients.

The input-taking slots of a frame are LI1, LI2 and A(0) to A(N1-1), in that
order. Within one such slot the groups g = 0 to WU - 1 follow each other, where
WU = W / 16 is the frame width in units. A group holds, in this order:

1. if level 3 takes input, level-3 column g, bands 0, 1, 2 and 3,
2. if level 2 takes input, level-2 column 2g, bands 4, 5 and 6, then column
   2g + 1, bands 4, 5 and 6,
3. in A slots, level-1 columns 4g, 4g + 1, 4g + 2 and 4g + 3, each with bands
   7, 8 and 9.

The band row used by a level is the number of that level's earlier input slots in
the frame. The schedule index of a coefficient is its position in this order
counted over the whole stream, frames in order. Each decoder takes, in this
order, only the coefficients of its own bands.

5.5 Frame parameters
--------------------

Each partition keeps a queue of four frame entries, each holding the frame's
width and height in units and whether it carries a step commit. Each level takes
the frame size from entry f at its first pass of frame f, and each decoder loads
its bands' steps from the committed set at its first coefficient of frame f if
entry f carries a commit. An entry is released when level 1 has output the
frame's last sample. The parser holds a frame header while four frames are in
flight, and the queue cannot overflow. The register and bus view of this is in
Largs-IDWT Interface, sections 9 and 12.

5.6 Stop and restart
--------------------

When ``pix_ready`` falls, the schedule stops at the next row buffer word
boundary, and a read whose write-back has not been issued is held in its pipeline
register. A partition then sends at most 16 more samples. A level-1
read-modify-write takes at most 5 cycles without contention. The level-1 SRAMs
see two accesses in four cycles in an A slot and one in four in a B slot, so
there is no contention in normal operation, and a held read is written back as
soon as the schedule restarts.

5.7 Pass pipeline and row timing
--------------------------------

A level takes a step of two samples at an edge only if its step phase register
was 1 in the cycle before, its pass has a step pending, each of its band FIFOs
holds a sample where the step takes input, and its output has room. The phase register toggles at every
edge of the level's clock. Level 1 runs on ``clk`` and its phase is first 1
after edge 5 of a release (section 4.2), so level 1 steps only at even edges.
A step at edge s passes the registers in the next table.

==========  ==================================================================
Edge        Register
==========  ==================================================================
s           step register
s+1, s+2    lifting register, one sample each
s+2, s+3    odd-row register
s+3, s+4    the level's output register
s+4, s+5    level 1: the ``pix_*`` register. Levels 2 and 3: the next level's
            LL FIFO.
==========  ==================================================================

The first step of a pass only reads ahead, and the samples start with the
second step, two edges later. In the merger a sample passes three strip
registers and the FIFO count, and a quad is offered in the ``quad_*`` register
5 edges after the last of its four samples is set on ``pix_*``. It is
transferred at the next edge while ``quad_ready`` is 1.

After a core release each partition's first sample is therefore set on
``pix_*`` at an even edge, and the first quad is offered at an odd edge. The
edge itself depends on how soon the decoders receive their first words, which
is not specified.

Between two slots, let level 1 take the last step of a slot at edge t. Its last
sample is set on ``pix_*`` at t + 5, and its busy register clears at t + 6. The
scheduler sees the slot done in the cycle after t + 6 and registers the next
slot's commands and the enables of the gates of levels 2 and 3 at t + 7. Each
level takes its command at t + 8. Level 1's phase is then 0, and so is the
phase of levels 2 and 3, which had kept 1 while their gates were closed
(section 4.3). A level's first step is therefore at t + 10 at the earliest.

* In a B slot or F1 level 1 steps at t + 10 and t + 12, and its first sample
  is set on ``pix_*`` at t + 16.
* In an A slot level 1 has no low band sample until level 2 outputs one. Level
  2 steps at t + 10 and t + 12 and writes level 1's LL FIFO at t + 16, and level
  1 steps at t + 18 and t + 20, the first edges at which its phase allows after
  that write. Its first sample is set on ``pix_*`` at t + 24.
* Where level 3 also runs, it adds the same 8 edges ahead of level 2, and the
  first sample is set at t + 32.

The merger adds the same latency to every sample while no quad waits in its
FIFO, so with ``quad_ready`` at 1 the cycles from the last quad of a row to the
first quad of the next row are as the next table gives.

==================================  ==================  ======================
Slot of the next row                First sample        Cycles from the last
                                                        quad of the row before
==================================  ==================  ======================
B(n) or F1                          t + 16              11
A(n), level 2 running               t + 24              19
A(n), levels 2 and 3 running        t + 32              27
==================================  ==================  ======================

Row r of a frame (r from 0) is output in B(r / 2) for an even r, in
A((r + 1) / 2) for an odd r below 2 x N1 - 1, and in F1 for the last row. Level 3
runs in A(n) for an odd n up to N1 - 3 (section 5.2). The gaps hold while every
decoder keeps ahead of its levels. A decoder that falls behind, as with the
41-bit codes of the zero frame in ``+test=errors``, makes a gap longer.

Each bench run checks that the first quad after each core reset is offered at
an odd edge. The runs ``+test=small``, ``frames``, ``change``, ``pause``,
``regs``, ``resets`` and ``workload`` check every gap within a frame while
``quad_ready`` has been 1 since the reset, 93 gaps in the workload and 2,378 in
``frames``. The measured figures agree: the small case's first quad is offered
at edge 271, 265 edges after its first stream word is taken at edge 6, and the
gaps are 11, 19 and 27 cycles in all seven runs (run record "Cycle checks at
the ports and the cost of the clock gates").

6. Throughput and buffer sizes
==============================

6.1 Frame time
--------------

A 4096 x 2160 frame has 2048 x 1080 planes, with PH = 1080 and N1 = 540. Back to
back a frame takes PH + 1 = 1081 slots of PW = 2048 cycles.

* The frame is decoded in 1081 x 2048 = 2,213,888 cycles.
* The 2200 x 1125 raster has 2,475,000 cycles a frame, and
  118.8 MHz / 2,475,000 gives 48.0 frames a second.
* The margin is (2,475,000 - 2,213,888) / 2,475,000 = 10.6%, or 241 cycles a
  slot, for stalls and the turnaround between passes.

6.2 Output rate
---------------

The merger sends one quad (four samples) a cycle at most, which is
4 x 118.8 = 475.2 Msamples/s. Playback at 48 frames a second needs
4096 x 2160 x 48 = 424.7 Msamples/s. Over full frames back to back the rate is
475.2 x 1080 / 1081 = 474.8 Msamples/s without stalls.

The bench's workload decodes three back-to-back frames of 4096 x 64 pixels
(PH = 32, 33 slots a frame back to back) and measures from the first quad to the
last. In steady state one slot in 33 has no output, and frames of this height
give 475.2 x 32 / 33 = 460.8 Msamples/s. The measured window starts at the first
frame's B(0) and ends with the third frame's F1, which spans 32 + 33 + 33 = 98
slots for 96 output rows, so the bench's figure without stalls or turnaround is
475.2 x 96 / 98 = 465.5 Msamples/s. The figure stays at or above 425 while a slot
takes no more than 2048 x (465.5 / 425 - 1) = 195 cycles beyond its 2048.

The workload run measures the rate in the next table, at N = 3 with the bench's
clock of 8.418 ns.

=========================================  ==================================
Figure                                     Workload run
=========================================  ==================================
Quads from the first to the last           196,608
Cycles from the first quad to the last     204,054 (98 slots are 200,704)
Cycles a slot beyond its 2048              34, against 195 allowed
Output rate (``FIGURE msps``)              457.83 Msamples/s, goal 425
=========================================  ==================================

6.3 Stream and memory load
--------------------------

A plane is decoded at an average of one coefficient a cycle (2,211,840
coefficients in 2,213,888 cycles). At 3:1 a 12-bit sample takes 4 bits, and a
plane needs 4 / 64 = 0.0625 payload words a cycle.

* Four planes need 0.25 payload words a cycle on ``cs_*``. At least one header
  per 8 payload words adds 1/8, so the stream port is loaded to
  0.25 x 9 / 8 = 28% at full decoding speed.
* Each substream SRAM serves two planes, and each word is written once and read
  once. An SRAM sees 2 x 2 x 0.0625 = 0.25 accesses a cycle, or b / 16 at b bits
  per coefficient, and its single port saturates only at 16 bits per coefficient
  averaged over the regions' depth.
* A link carries 0.0625 words a cycle on average against one word a cycle.

6.4 Decoder load
----------------

A decoder decodes one coefficient a cycle. Its peak load is the sum of its bands'
rates (section 5.4) in a slot in which all three levels take input. The next table
gives the band assignment for each accepted N, with the peak load of each
decoder.

===  ================================================  ===============================  ============
N    Bands by decoder                                  Peak load by decoder             Region words
===  ================================================  ===============================  ============
3    0 1 4 7 / 2 5 8 / 3 6 9                           1.000 / 0.875 / 0.875            64
4    0 / 1 4 7 / 2 5 8 / 3 6 9                         0.125 / 0.875 / 0.875 / 0.875    64
5    0 1 2 3 / 7 / 8 / 9 / 4 5 6                       0.5 / 0.5 / 0.5 / 0.5 / 0.75     32
6    0 1 2 3 / 7 / 8 / 9 / 4 5 / 6                     0.5 / 0.5 / 0.5 / 0.5 / 0.5 /    32
                                                       0.25
===  ================================================  ===============================  ============

N is 3 in this design (section 2.2), and decoder 0 is then loaded to exactly
one coefficient a cycle in the slots in which all three levels take input, one A
slot in four. A RUN symbol takes an extra cycle, so in those slots the decoder
has no spare cycle and depends on the read-ahead that its band FIFOs gathered in
the previous B slot. The plan preferred N = 4, where each decoder has at least
1/8 of its cycles spare, but the rule of section 2.2 sets 3 from the cell count.
The workload measured 457.61 Msamples/s at N = 3 and 447.41 at N = 4, both above
the goal of 425 (section 6.2).

6.5 Link credits
----------------

Each decoder's input FIFO holds 4 words, and the top holds one credit per free
place. Once a decoder's four credits are spent, the top sends it no word until a
credit comes back, so the FIFO must cover the credit round trip at the decoder's
peak word rate. The planned round trip is 8 cycles, as the next table counts it.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
1      Word leaves the decoder FIFO, ``lnk_credit`` output register
2      Top's ``lnk_credit`` input register
3      Credit counter, sender arbitration and SRAM request register
4      SRAM read
5      Read data register at the SRAM pins
6      Top's ``lnk_data`` output register
7      Partition's ``lnk_*`` input register
8      Write into the decoder FIFO
=====  ====================================================================

The sustained peak word rate follows from the longest code a settled decoder
meets. Values are below 65536, and with k at its largest (14) a value has
u >> 14 of at most 3. Its code is then at most 3 + 1 + 14 = 18 bits. At N = 3
decoder 0 has the highest peak load, one coefficient a cycle, and needs
18 / 64 = 0.281 words a cycle, so four words cover a round trip of 14.2 cycles.
Decoders 1 and 2 at 0.875 need 0.246 words a cycle, and four words cover
16.3 cycles. Both exceed the planned 8.

Escaped symbols (41 bits) are longer, but each raises k by one, and no value
below 65536 escapes at k of 12 or more (65535 >> 12 = 15, below 24). From the
initial k = 2 a band can therefore escape at most 10 times in a row. During such a
burst a decoder can outrun its credits and wait a few cycles for the link, which
is paid from the margin of section 6.1.

6.6 Band FIFO depths
--------------------

The band FIFOs are 16 coefficients deep for the level-1 bands (7 to 9) and 8 deep
for the level-2 bands (4 to 6) and the level-3 bands (0 to 3). The low band
that a level passes to the next goes through a FIFO of 8 samples. A level steps
only while that FIFO has room for its two samples and the four of its last two
steps, so 8 places let it run at full rate. The front writes a
FIFO only while it holds a credit for it, and the credit loop from a pop in the
level back to the decoder is planned at C = 6 cycles (pop register, credit
counter, decode, two dequantizer stages and the write).

A decoder emits a group's coefficients for level 3 first, then level 2, then
level 1, while within a slot level 3 takes a given column first and level 1 last.
Let o_l be the cycle at which level l takes column 0 of its bands in a slot and
r_l its band rate. When level 3 needs group g, the decoder must already have
emitted group g - 1 of the other levels, so the FIFO of a level-l band holds

    D_l >= r_l x (o_l - o_3) + G_l + r_l x C

where G_l is the number of that band's coefficients in one group (4 at level 1,
2 at level 2, 1 at level 3). Each level needs one column of look-ahead in its band
input and in its low band from the level below, plus its own pipeline latency
L_l (horizontal and vertical synthesis, with the row buffer reads issued ahead).
This gives o_2 - o_3 >= 4 + L_3 and o_1 - o_2 >= 2 + L_2. The next table turns
the depths into the largest offset each level may have behind level 3.

=====  =====  =====  ===  ==========  ====================================
Level  Depth  Rate   G    r x C, up   Largest offset behind level 3
=====  =====  =====  ===  ==========  ====================================
1      16     0.5    4    3           (16 - 4 - 3) / 0.5 = 18 cycles
2      8      0.25   2    2           (8 - 2 - 2) / 0.25 = 16 cycles
3      8      0.125  1    1           none, 6 places for read-ahead
=====  =====  =====  ===  ==========  ====================================

Level 1 then allows 6 + L_2 + L_3 <= 18, which gives the two lower levels together
at most 12 cycles of latency, and level 2 allows L_3 <= 12. The levels
advance in lockstep, since a stall anywhere stops every level. A FIFO that is too
shallow for the offsets therefore does not slow the plane but stops it, because
level 3 then waits for a decoder that waits for room in a level-1 FIFO. These
latency limits are a condition of correct operation, and any change of a level's
latency must be checked against the table. A bench run whose frames have slots
with input at all three levels exercises it.

6.7 Merger FIFO depth
---------------------

``pix_ready`` is a stop request. From the first cycle in which it is low at the
partition pin, at most 16 more samples follow (Largs-IDWT Interface, section
10). From the west partitions to the merger at the east end of the strip the
path is about 2.5 mm, which needs two pipeline registers each way (section
9.5). A sample therefore passes three registers on its way in, the last of
which writes the FIFO, and ``pix_ready`` leaves the merger's ready register
and passes two registers on its way out, the last at the partition pin.

The partition's behaviour at its pin follows from section 5.7. It registers
``pix_ready`` once, and level 1 takes a step only with that register at 1 and
only at the edges that its step phase allows. A step sets its two samples on
``pix_*`` 4 and 5 edges later.

* After ``pix_ready`` falls at the pin, the partition sends at most 7 more
  samples, from the step taken at the first edge and the steps already under
  way.
* After ``pix_ready`` rises again at the pin, its first sample follows 6 or 7
  cycles later, as the step phase allows, while the partition has samples to
  send.

The merger is sized for the 16 samples of the interface and for a restart of
7 cycles. Two round trips set the depth, each counted from the cycle in which
the merger decides from the fill it holds. The next table gives their terms.

=================================  ================  ===================
Term                               Stop (samples)    Restart (cycles)
=================================  ================  ===================
Deciding cycle                                       1
Ready register                     1                 1
Two registers on the way out       2                 2
Partition                          16                7
Three registers on the way in      3                 3
Total                              22                14
=================================  ================  ===================

On a stop, the three input registers hold samples, the partition sends one in
each cycle until ``pix_ready`` is low at its pin, and then its 16. On a restart,
the cycles run from the deciding cycle to the cycle that writes the first new
sample, and with a quad taken in every cycle the FIFO gives up one sample in
each of them. The restart fill must therefore be at least 14 so that the FIFO
does not run dry before that sample arrives, and the stop fill plus 22 must not
exceed the depth.

The merger uses one threshold. ``pix_ready`` falls after a cycle at a fill of
26 and rises again after a cycle at a fill of 25, and the depth is 26 + 22 = 48
samples per plane. A separate, lower restart fill would need more depth for the
same margin, since the stop fill would then sit further above it.

* The worst-case stop fills a plane's FIFO to exactly 48 places, with none to
  spare. A 17th sample after the stop would overflow, which the merger's unit
  bench shows. The partition's 7 samples as built leave 9 places free.
* On a restart the FIFO still holds 25 - 13 = 12 samples in the cycle that
  writes the first new sample, 11 more than the quad of that cycle needs.
  Quads therefore follow with no bubble when ``pix_ready`` rises again, and the
  margin covers a partition restart of up to 18 cycles.

6.8 Substream regions
---------------------

Each (plane, decoder) pair has a circular region in its substream SRAM of
512 / (2 x N) words, rounded down to a power of two. The next table gives the
region size and the share of each SRAM used.

===  ===========  ============  ===================================
N    512 / 2N     Region words  Words used of 512
===  ===========  ============  ===================================
3    85.3         64            384
4    64           64            512
5    51.2         32            320
6    42.7         32            384
===  ===========  ============  ===================================

A full region holds the stream, and the packet order (Largs-IDWT Interface,
section 4.4) keeps that safe. While the parser waits on a full region, each
other substream already holds the words that the decoders need up to the waiting
packet's schedule index, so the full region drains and the stream resumes. The
region depth sets how far the stream may run ahead. At N = 3 each region holds
64 words, and each SRAM uses 384 of its 512 words. At 4 bits a coefficient a
region holds 1,024 coefficients, 1,024 cycles of decoder 0 at its peak load of
1.0 and about 1,170 cycles of decoders 1 and 2 at 0.875. A 32-word region at
N = 5 or 6 would hold 512 coefficients, about 680 cycles at 0.75.

The argument holds for streams in the order of section 4.4 of Largs-IDWT
Interface. It does not hold for a frame that ends early, a known limitation of
section 12.

7. Floorplan
============

7.1 Area basis
--------------

The outline is derived from the area in the next table. The plan estimated the
cell area from a register count. The first synthesis with scan replacement, at
N = 3, gave the measured column, and the arithmetic of section 7.2 uses it. The
outline is fixed at RTL freeze (section 7.7).

======================================  ===============================  =================================
Figure                                  Plan estimate                    First synthesis, N = 3
======================================  ===============================  =================================
Scan registers in a partition           4,300 x 63.5 um2 = 273,050 um2   6,663, about 423,000 um2
Other cells in a partition              13,000 x 10 um2 = 130,000 um2    27,356, about 304,000 um2
Partition cell area                     403,050 um2                      726,811 um2
Partition SRAM area                     3 x 150,102 + 93,181 =           (fixed)
                                        543,487 um2
Partition cells                         17,300                           34,019 (38,169 at N = 4)
Tie cells in a partition                none counted                     2,750
Top cells                               11,000                           15,173 (4,325 scan registers)
Partition utilization at 1690 x 1000    56.0%                            75.2%
Partition core                          1690 x 1000 um                   1668.96 x 1360.8 um
Partition starting utilization          56.0%                            55.93%
======================================  ===============================  =================================

The scan register area is that of ``sg13g2_sdfrbpq_1`` (63.504 um2).
Utilization is cell and macro area over core area, as the floorplan step reports
it after synthesis and scan replacement. After placement at the first
synthesis, with the buffers added by repair, the partition's utilization was
57.97% (run 2). The frozen RTL of section 7.7, with the two-bit frame tag,
synthesizes to 34,186 partition cells, 6,669 scan registers and 728,117 um2 of
cells (run 9). The top had 15,173 cells at synthesis and 17,273 after
placement, with 2,106 buffers added by repair and 3,079 tie cells.

The partition's cells exceed the plan's mainly through its FIFOs and its tie
cells. Every scan register of the kit has a reset pin, so each register without
a reset takes a tie cell. The cells of each unit at the first synthesis are given
in the next table, with counts above 1,000 rounded to the hundred.

=============================  =========  ===================
Unit                           Instances  Cells each
=============================  =========  ===================
``gr_decoder``                 3          2,500 to 2,700
``dequant``                    3          1,700
``link_rx``                    1          2,300
``plane_cfg``                  1          1,200
``band_fifo``, 16 deep         3          921
``band_fifo``, 8 deep          9          494
``vsynth``, levels 1, 2, 3     3          1,200, 1,400, 1,500
``hsynth``                     3          1,027
``plane_sched``                1          531
``pix_out``                    1          41
=============================  =========  ===================

The twelve band FIFOs hold 7,209 cells, a fifth of the partition.

7.2 Partition outline
---------------------

The core area at 56% is (543,487 + 726,811) / 0.56 = 2,268,390 um2.

* The width is set by the two SRAM stacks side by side. Two stacks of 784.48 um
  and a 100 um gap make 1,668.96 um, on the site grid. The stacks stand at the
  core's west and east edges, and their halos lie inside the channels.
* The height is then 2,268,390 / 1,668.96 = 1,359.2 um, rounded up to 360 rows
  of 3.78 um, which gives 1,360.8 um and a starting utilization of
  1,270,298 / (1,668.96 x 1,360.8) = 55.93% at the first synthesis. The frozen
  RTL starts at 55.99% in the same 360 rows (section 7.7).
* A margin of one site and one row (3.36 and 3.78 um) at each side makes the die
  1,675.68 x 1,368.36 um.

The width is held by the stacks, and a change of cell area changes only the
height, by 10.7 um for each 10,000 um2 (10,000 / 0.56 / 1,668.96). The plan's
core of 1690 x 1000 um would start at 75.2% with the measured area. The strip
edge, on which all pins lie, is the south edge in the partition's frame.

7.3 Partition placement
-----------------------

The partition is placed from its data flow, as follows.

* The level-1 pair is a stack at the west. ``u_l1_h`` (R0) sits on the north edge
  with its pins facing south, then a channel of 384.7 um, then ``u_l1_e`` (MX)
  with its pins facing north. The level-1 datapath lies in that channel in four
  16-bit lanes, each under its bits of both SRAMs.
* The level-2 and level-3 pair is the same stack at the east, ``u_l2`` (R0) on
  the north edge and ``u_l3`` (MX) below, with a channel of 457.2 um in which
  levels 2 and 3 lie.
* Each level's cells and band FIFOs are fenced in its own channel.
* A gap of 100 um between the stacks carries all signals between the channels
  and the south band, because the SRAMs block Metal1 to Metal4 and TopMetal1
  carries the grid. Where the gap runs between two SRAMs it takes no cells, so
  all its tracks serve the nets that cross. The plan counted about 150 crossing
  nets against 208 tracks on each of Metal2 and Metal4 at the 0.48 um pitch.
* The south band, 593.5 um high, holds ``link_rx``, the decoders, the
  dequantizers, ``plane_cfg``, ``plane_sched`` and ``pix_out``.

Each channel is sized from the cell area of its own levels at a density of 65%,
with a 10 um halo at each SRAM, as the next table shows. Both stacks end on one
line, so that the south band is a plain rectangle, and that line is rounded down
to a row. The east stack is the taller, and the west channel takes the rest of
its height.

=======  ===============  ===========  =========================================  ========
Channel  Units            Cell area    Height needed                              Height
=======  ===============  ===========  =========================================  ========
West     level 1,         142,009 um2  142,009 / (0.65 x 784.48) + 20 = 298.5 um  384.7 um
         5,486 cells
East     levels 2 and 3,  221,357 um2  221,357 / (0.65 x 784.48) + 20 = 454.1 um  457.2 um
         8,851 cells
=======  ===============  ===========  =========================================  ========

These channels depart from the plan's, which were 140 um at the west and about
212 um at the east. With the plan's channels the level logic spilled into the
south band, about 1,100 nets crossed the SRAM row, and global route overflowed
by 2,626 (run record "First partition synthesis and placement"). With the
fenced channels global route overflows nowhere (runs 2 and 6). In run 2 the gap
between the stacks averaged 40% usage at a peak of 93%, with none of its 1,498
gcells over 100%.

The south band holds 363,445 um2 of synthesized cells in 990,460 um2. Room for
the late change (section 11) is kept beside the three dequantizers: every
dequantizer cell keeps one free site on each side through every legalization
of the flow, which is about 6,000 um2 of free rows beside each dequantizer
(1,674 cells at 2 x 0.48 x 3.78 um). The change adds about 4,000 um2 of cells
to each dequantizer when it is synthesized alone (295 cells, 22 of them
registers), so the room takes the added cells and their repair with about a
third to spare. The floorplan check counts the free sites beside each
dequantizer in the placed partition and asks for 5,000 um2, the added cells and
a fifth more for repair. The placed partition of run 14 has 6,222 to 6,336 um2
beside each, and a placement of the same cells without the padding has 3,905 to
3,992 um2 and fails the check.

Metal5 crosses the SRAMs and carries both the SRAM buses leaving the stacks and
the decoders' long wires, and it was the partition's main routing risk. At
global route in run 2 Metal5 was used to 3% over the partition, Metal2 to 37%
and Metal3 to 34%. The global-route congestion map of run 6 is kept with the
runs, and the routed partition of run 9 is clean in DRC.

7.4 Partition pins
------------------

All partition pins lie on the strip edge, over the gap between the stacks, in the
order of the next table from west to east, on Metal2 and Metal4. They are
counted for N = 3.

=================  ========================================================  =====
Group              Ports                                                     Pins
=================  ========================================================  =====
Link               ``lnk_valid``, ``lnk_ready``, ``lnk_dec[2:0]``,           74
                   ``lnk_frame[1:0]``, ``lnk_data[63:0]``,
                   ``lnk_credit[2:0]``
Clock and reset    ``clk``, ``rst_n``                                        2
Configuration      ``cfg_valid``, ``cfg_write``, ``cfg_addr[4:0]``,          39
                   ``cfg_wdata[15:0]``, ``cfg_rdata[15:0]``
Samples            ``pix_valid``, ``pix_ready``, ``pix_data[11:0]``,         15
                   ``pix_sof``
Scan               ``scan_en``, ``scan_mode``, ``scan_in[1:0]``,             6
                   ``scan_out[1:0]``
Total                                                                        136
=================  ========================================================  =====

7.5 Top outline and placement
-----------------------------

The top's die is 3397.92 x 3143.44 um.

* Two partitions and the channel between them are
  2 x 1,675.68 + 39.84 = 3,391.20 um wide, and a margin of 3.36 um at each side
  gives 3,397.92 um. The channel is 40 um rounded down to the site grid.
* Two partition rows, the strip and the south band are
  2 x 1,368.36 + 340 + 60 = 3,136.72 um high, and the same margins give
  3,143.44 um.

``u_plane0`` (west) and ``u_plane1`` (east) sit above the strip in R0, and
``u_plane2`` and ``u_plane3`` below it in MX, so the pins of all four partitions face
the strip. A 39.84 um channel separates each pair. ``u_sbuf0`` and ``u_sbuf1`` sit side
by side in the strip with their pins facing south, between the west and east
partitions' pin groups, and the gap between them lies over the lower channel. The
SRAMs are 191.34 um high, which leaves 148.66 um of rows along their pin side.
The parser is at the west end of the strip and the merger at the east end. After
placement the top's cells fill 40.5% of its rows.

The strip is 340 um high, against the plan's 270 um. With the top's netlist the
270 um strip spread its cells into the channels, the lower channel carried 290
nets against the 70 of the plan, and global route overflowed by 6,912. At
340 um global route overflows nowhere and 87 nets climb the lower channel (run
record "Top strip height at global route").

A south band 60 um high under the lower partitions holds the register port's
``reg_clk`` logic, the crossing and the core side of ``reg_block``, 861 registers,
none of them outside the band. Only the ``cfg_*`` bus, the scan nets, the core
reset and the clock trunk climb the lower channel, which has 83 tracks on each of
Metal2 and Metal4. The clock enters at the foot of the channel, and its
trunk is to run up the channel to the middle of the strip, from where it branches
to the four partition clock pins. The routed top of run 13 has no global-route
overflow and no router marker. Each of the 65 nets between the south band and the
strip has a repeater at either end of the lower channel, so that no net spans
both sides (run record "Top routed to GDS").

7.6 Top pins
------------

The top's ports are placed by edge as the next table counts them.

=======  =======================================================  =====
Edge     Ports                                                    Pins
=======  =======================================================  =====
West     ``cs_valid``, ``cs_ready``, ``cs_data[63:0]``            66
East     ``quad_valid``, ``quad_ready``, ``quad_data[63:0]``,     68
         ``quad_sof``, ``quad_eol``
South    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n`` at the     4
         foot of the lower channel
South    register port, ``reg_*``, west of the channel             83
South    ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,             18
         ``scan_out[7:0]``, east of the channel
Total                                                             239
=======  =======================================================  =====

The register port and scan pins keep 150 um clear of either side of the lower
channel's foot, which the clock and reset pins and the nets that climb the
channel need. The register port's region in the south band, with its reset
synchronizers, ends at the same distance west of the channel, and each register
port pin sits under its register. The register block's core read path (its read
data register, the read multiplexer and the frame counter that it reads) has a
region of its own in the band, east of the channel's foot at the same
clearance, beside the registers that it reads, so that only its read data
runs along the band to the register port (run record "Top on the release
1.2 partition"). Every output has a buffer of its own beside its pin, and the register port's output buffers belong to its
region, so that legalization keeps them there (run record "Top rebuilt on the
recovery RTL"). ``quad_ready``, the one input that reaches logic rather than
a single port register, drives a buffer beside its pin. With the pins packed at
the channel's foot the south edge's 41 output buffers had put global routing
over capacity there (overflow 132, run 13); with the clearance the top routes
with none. The floorplan check holds the pin sides, the clearance and the buffer
at every port.

7.7 RTL freeze
--------------

The RTL is frozen at commit d5efe12, the last commit that changed ``rtl/``, with
N_DEC = 3. The routed partition of run 12 and the routed top of run 13 are built
from it. The outlines that the 56% starting utilization gave (sections 7.2 and
7.5) are frozen with it. They were read from the partition's final database and
from the top's database after its power grid, and are given in the next table.

=========  ======  ======================  ===============
Level      Box     Size                    Area
=========  ======  ======================  ===============
Partition  die     1675.68 x 1368.36 um    2,292,933 um2
Partition  core    1668.96 x 1360.80 um    2,271,121 um2
Top        die     3397.92 x 3143.44 um    10,681,158 um2
Top        core    3391.20 x 3133.62 um    10,626,732 um2
=========  ======  ======================  ===============

The frozen RTL's 728,117 um2 of cells and the partition's 543,487 um2 of SRAMs
fill (543,487 + 728,117) / 2,271,121 = 55.99% of the partition core, as the
floorplan step of run 9 reports.

From the freeze on, the outlines and the pins of both levels (sections 7.4 and
7.6) are fixed. A later change of the RTL needs a reason from a report, a
review or a failing test. The late change of section 11 is an ECO on the frozen
partition database and leaves the frozen RTL as it is.

The RTL was changed after the freeze as the next table gives. Each change keeps
every port, every cycle at the ports and the outlines. The partition's floorplan
holds the frozen core height, so the added cells raise its starting utilization
from 55.99% to 56.29% and leave the outline as it is.

===========================  ===============================================  ==========================================
Change                       Reason                                           Review and tests
===========================  ===============================================  ==========================================
Decoder: three copies of     Setup missed by 0.127 ns in the bit-window       Design review C5; unit benches of the
the one-hot offset           loop, where one offset register drove all 47     decoder at N_DEC 3 to 6 with an
registers, one for each      and 40 window multiplexer columns through a      assertion that the copies equal the
group of window columns      fanout tree (run record "Partition fixes on      offset; top and partition benches,
                             the routed database")                            coverage and mutants
Decoder: bit buffer next     The same loop ended in three fanout trees in     Design review C5; the same tests
state formed for both        a row to the buffers' load selects; the symbol
outcomes of the symbol       end now selects between two values formed from
                             registers, through one tree
Top: stream watchdog,        Hazard H1: a frame cut short stopped the stream  Design review H1 and the independent
frame-close markers, region  for good (bench run ``+test=truncation``), and   review's findings H2 to H7; bench runs
flush and the WATCHDOG       three frames in a row without a word for one     ``+test=truncation`` and ``+test=errors``,
register (Largs-IDWT         decoder aliased the frame tag                    coverage and mutants
Interface, section 4.7)
===========================  ===============================================  ==========================================

The top's recovery change adds the WATCHDOG register at address 0x0005, which
read 0 before, and ERRORS bit 8. For a conformant stream every other cycle at
the ports is unchanged.

Release 1.2 changes the RTL of both levels for power, as the next table gives.
Its reason is the power breakdown of release 1.1 (section 8.3), in which the
register clock pins and the free-running tree take 89% of the partition's
power. It keeps every port and every cycle at the ports, and the dequantizers'
RTL, so that the late change's patch applies as before.

===========================  ===============================================  ==========================================
Change                       Reason                                           Review and tests
===========================  ===============================================  ==========================================
Clock gates on register      Release 1.1 spends 8.26 mW in the band FIFO      Design review G1 to G2 and the cases
banks: each band FIFO        entries, 3.11 mW in the link receiver's, 1.98    worked with them; unit benches of each
entry, link receiver entry,  mW in the step sets and frame queue, and 7.26    gated bank; top and partition benches
step register set and frame  mW in the merger's sample places and parser's    with the same 204,154 cycles, coverage
queue entry in the           queue words, at load duties of 0.4% to 6%, and   and mutants
partition; each merger       about 3.1 uW of tree power for every register
sample place and parser      that the free tree clocks (section 8.3)
queue word in the top
===========================  ===============================================  ==========================================

With the enable multiplexers gone the partition synthesizes smaller, and its
starting utilization falls to 54.14% in the frozen outline. The outline and
pins stay those of the freeze.

Two faults found against Largs-IDWT Interface and section 6.7 change the top's
RTL after release 1.1, as the next table gives. Both keep every port and the
outlines.

===========================  ===============================================  ==========================================
Change                       Reason                                           Review and tests
===========================  ===============================================  ==========================================
Top: the register port's     A request met by a core reset was acknowledged   Unit bench of register accesses met by
acknowledge synchronizer is  during the reset from the acknowledge already    core resets of 4 and 16 cycles at every
also cleared by the core     in the synchronizer, and then not performed      offset of the handshake, at the top's
reset, through a reset       (Largs-IDWT Interface, section 13.1). 3 to 10    pins; the register unit bench's check
synchronizer in the          of 74 to 88 accesses per reset length were       of a write cut by a core reset
``reg_clk`` domain, and      lost or read stale data. ``reg_ack`` now takes
``reg_ack`` takes two        one ``reg_clk`` cycle more.
samples of it
Top: merger FIFO of 48       With 32 places ``pix_ready`` rose again at a     Unit bench of quad restarts on the four
places per plane, stop at a  fill of 9, short of the restart round trip of    partitions (stops of ``quad_ready`` in
fill of 26 and restart at    14 cycles, so quads stopped for 4 or 5 cycles    mid-row, stream pauses, core resets);
25, head select split at     inside a row after a restart, 42 to 369 times    unit benches of the merger (its overrun
place 32                     in each run of that bench                        fault overflows at 48), its places and
                                                                              the top's 192 merger gates. The top
                                                                              bench's workload takes 204,054 cycles
                                                                              against 204,154.
===========================  ===============================================  ==========================================

8. Power
========

8.1 Grid
--------

Each partition has Metal1 rails along its rows, Metal5 straps running east to west
over each SRAM that cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and TopMetal1 straps running north to south that are its supply pins.
``VDDARRAY!`` is joined to VDD. The top has its own rails, Metal5 straps in the
strip, the channels and the south band, TopMetal1 straps, and TopMetal2 straps
that take the chip's TopMetal2 supply. The grids as built are given in the next
table. A pitch is that of one net's straps.

=========  ==========  ================  =====  =====  ==============================================
Level      Layer       Straps            Width  Pitch  Purpose
=========  ==========  ================  =====  =====  ==============================================
Partition  Metal1      rails             0.44   row    cells
Partition  Metal5      east to west      1.8    36.0   over each SRAM, across its supply pins
Partition  TopMetal1   north to south    4.0    75.6   supply pins of the partition
Top        Metal1      rails             0.44   row    cells
Top        Metal5      pairs             1.6    30.24  between two rails, over the SRAMs at half pitch
Top        TopMetal1   pairs             3.0    80.0   joins the rails and Metal5 to TopMetal2
Top        TopMetal2   pairs             5.0    80.0   supply pins of the block
=========  ==========  ================  =====  =====  ==============================================

Widths and pitches are in um. The partition's Metal5 pitch lets a strap of each
net cross the 38.8 um band of periphery supply pins along every SRAM's pin edge.
The partition's grid passes the sign-off IR drop check within its 2% (run 12),
and the top's grid within its 1% (run 13).

8.2 IR drop budget
------------------

The static drop limit is 3% per rail. The current of a partition's cells flows
through the top's grid to the partition's TopMetal1 pins and then through the
partition's own grid. The two drops add, and the limit is shared out.

=========  =======  ====================  ====================
Level      Share    At 1.20 V (nominal)   At 1.08 V (slow)
=========  =======  ====================  ====================
Partition  2%       24 mV                 21.6 mV
Top        1%       12 mV                 10.8 mV
Total      3%       36 mV                 32.4 mV
=========  =======  ====================  ====================

The partition takes the larger share because its current reaches the cells
through Metal5 straps that detour around the SRAM stacks and through Metal1 rails,
while the top carries the current of all four partitions on the thick TopMetal1
and TopMetal2 layers.

8.3 Power on the workload
-------------------------

Power is the sign-off command's power check. It reads the routed layout with
its extraction at the typical corner (1.20 V, 25 C), and the activity of every
pin from a gate-level simulation of the bench's workload run (three 4096 x 64
frames, section 6.2). The clock toggles at 118.8 MHz throughout. Release 1.1
(run 28) gives the figures in the next table. The whole block counts the four
partitions from the partition's own report, so its figure is four times the
partition's plus the top's own cells and SRAMs.

===========================  ============  ============  ====================
Figure                       Partition     Top's own     Whole block
===========================  ============  ============  ====================
Total (``power_mw``)         47.10 mW      40.26 mW      228.68 mW
Clock network                17.12 mW      14.17 mW
Registers                    24.79 mW      21.35 mW
Other logic                  3.31 mW       3.74 mW
SRAMs                        1.88 mW       1.00 mW
Internal                     36.86 mW      30.58 mW
Switching                    10.23 mW      9.68 mW
Leakage                      0.012 mW      0.007 mW
With the late change         47.92 mW                    231.95 mW
===========================  ============  ============  ====================

The clock network and the registers take 89% of the partition's power and 88%
of the top's own. Most of the register figure is the internal power of the
clock pin, which every edge costs whether the register loads or not, and nearly
all of the clock network figure is in the leaf buffers of the free-running
tree. Logic and SRAMs take under 12%.

The units' shares in the partition are given in the next table, summed from the
power check's table of instances by ``scripts/power_banks.py``. Clock buffers
are one row, and repair buffers and pin registers outside the units are another.

=====================================  ======  ========  =====
Unit (partition, run 28)               Cells   mW        Share
=====================================  ======  ========  =====
Clock tree                             1,600   17.10     36.3%
Band FIFOs, 12                         9,020   9.14      19.4%
Decoders, 3                            8,392   4.03      8.6%
Link receiver                          2,384   3.51      7.5%
Configuration                          1,166   2.36      5.0%
Level 1 vertical                       1,244   2.16      4.6%
SRAMs, 4                               4       1.88      4.0%
Repair buffers and pin registers       7,387   1.79      3.8%
Horizontal synthesis, 3 levels         3,081   1.54      3.3%
Dequantizers, 3                        5,054   1.36      2.9%
Level 2 vertical                       1,457   1.13      2.4%
Level 3 vertical                       1,486   0.49      1.0%
Scheduler                              531     0.47      1.0%
Sample output                          41      0.13      0.3%
=====================================  ======  ========  =====

The free-running tree clocks 4,313 of the partition's 6,765 registers and the
four SRAMs. The gates of section 4.3 clock the rest: 1,306 registers in the
decoders and 1,150 in levels 2 and 3. Its 13.3 mW thus cost about 3.1 uW for
each register that it clocks, on top of the register's own 3.9 to 5.1 uW.

Each register bank with more than 0.1 mW is listed in the next table with its
load duty, the share of cycles in which its enable selects new data. The duty is
read from the static probability of the enable multiplexer's select pin in the
workload's activity. A bank whose D pins have no such multiplexer loads in
every cycle, or synthesis merged its enable into other logic, and its duty is
not given.

=========================================  =====  =======  ==========  =======
Bank (partition, run 28)                   Flops  mW       Gate        Duty
=========================================  =====  =======  ==========  =======
Band FIFO entries, 120 of 16 bits          1,920  8.26     none        0.011
Link receiver entries, 12 of 66 bits       792    3.11     none        0.004
Committed steps, 10 of 16 bits             160    0.82     none        0.000
Shadow steps, 10 of 16 bits                160    0.82     none        0.000
Decoder run lengths                        160    0.42     decoder     no mux
Decoder steps                              160    0.41     decoder     0.000
Decoder bit buffers, high and low          384    0.79     decoder     0.016
Dequantizer products                       135    0.72     none        no mux
Level 1 even and H read registers          128    0.61     none        no mux
Level 1 write data                         112    0.52     none        0.243
Dequantizer coefficients                   48     0.28     none        no mux
Link pin register                          64     0.27     none        no mux
Decoder credits                            50     0.26     none        no mux
Band FIFO counts and pointers              129    0.63     none        no mux
Frame queue entries, 4 of 18 bits          72     0.36     none        0.000
Level 2 read and gather registers          288    0.66     level 2     0.03, 0.06
=========================================  =====  =======  ==========  =======

The SRAMs are enabled only in the cycles that access them: ``A_MEN`` is high in
23.6% of the cycles for ``u_l1_h``, 35.4% for ``u_l1_e``, 14.7% for ``u_l2``
and 3.7% for ``u_l3``, and the wrapper holds write and read enables low with it.
Their 1.88 mW follow these accesses, so they are left as they are.

The top's own cells follow the same pattern, as the next table gives for its
units (run 28).

=====================================  ======  ========  =====
Unit (top's own cells, run 28)         Cells   mW        Share
=====================================  ======  ========  =====
Clock tree                             849     13.72     34.1%
Quad merger                            5,349   10.82     26.9%
Substream buffer, with its 2 SRAMs     4,231   6.38      15.8%
Stream parser                          1,957   2.87      7.1%
Repair buffers and strip registers     6,465   2.10      5.2%
Strip pipeline registers               253     1.28      3.2%
Register block and port                948     1.29      3.2%
Configuration fan-out                  316     1.03      2.5%
Link senders, 4                        868     0.78      1.9%
=====================================  ======  ========  =====

The merger's sample queues (4 planes of 32 places of 12 bits, 1,536 flops) take
6.17 mW at a duty of 0.029, and the parser's input queue (4 words of 64 bits)
1.09 mW at 0.057. The free tree's leaf buffers take 8.75 mW. The two substream
SRAMs take 0.46 and 0.54 mW and are enabled in 19.1% and 21.5% of the cycles,
with write and read enables held low with the macro enable.

The changes are chosen from these figures. A register bank that loads in a few
percent of the cycles and has enough flops to carry a gate gets a clock gate in
front of each of its entries, which removes its clock pin power and its share
of the free tree, less the gate's own clock pin and its place in the tree
(about 6 uW). The next table gives each change and the saving estimated from
the run 28 figures above.

==========================================  ======  ==========  ==============
Change                                      Gates   Flops       Saving, est.
==========================================  ======  ==========  ==============
Band FIFO entries, one gate each            120     1,920       13.3 mW
Link receiver entries, one gate each        12      792         5.5 mW
Step sets and frame queue entries           15      392         3.1 mW
Partition                                   147     3,104       21.9 mW (46%)
Merger sample places, one gate each         128     1,536       9.7 mW
Parser input queue words, one gate each     4       256         1.7 mW
Top's own cells                             132     1,792       11.4 mW (28%)
Whole block                                 720                 99 mW (43%)
==========================================  ======  ==========  ==============

The estimates take the tree's saving at 3.1 uW a register, which assumes that
the leaf buffers fall in proportion to the registers that leave the free tree.
The goals are at least 15% below release 1.1: 40.0 mW for the partition and
194.4 mW for the whole block, by the command's ``power_mw`` on the same
workload and corner, and 40.7 and 197.2 mW with the late change.

The gated partition measures 29.45 mW by the power check in run 30 and
29.48 mW in run 39, the partition of release 1.2, 37.4% below release 1.1 and
81% of the estimated saving.
Its clock network reads 11.25 mW and its registers 13.07 mW in run 30
(record "Partition with bank clock gates"). The top's merger holds 48 places
per plane (section 6.7), so it has 192 place gates and 2,304 place flops
against the 128 and 1,536 of the table above. The 64 further gates add about
0.4 mW at the 6 uW of each gate's clock pin and tree share, while the place
flops take no more clock edges than before, since each sample still writes
one place. The whole block measures 153.50 mW in run 40, 32.9% below release
1.1, with the top's own cells at 35.58 mW, and 156.53 mW with the late change
(run 44); the ECO partition reads 30.24 mW (run 43, record "Late change on
the final partition").

Banks that are left out, with the reason:

* The decoders' steps, bit buffers and run lengths already sit behind the
  decoder's gate, which is closed while the decoder has no work. A second gate
  would save at most 1.2 mW over three decoders and put a gate behind a gate.
* The dequantizers' registers, the level 1 read registers, the band FIFO
  pointers and the link pin register load in every cycle in which the data
  move, and have no enable to gate.
* The SRAMs are enabled only when accessed, as given above.
* Cell power recovery after timing closure would work on the other logic's
  3.3 mW, of which a few tenths could be saved, against the setup margin of
  section 9.8. It is left out.

9. Timing
=========

9.1 Corners
-----------

Timing is analysed in both modes at the corners in the next table, with 5%
early and late derates on cells and nets, and parasitics extracted from the
layout.

=======  ==============================  =====================  ==========  ===============
Corner   Standard cells                  SRAMs                  Parasitics  Checks
=======  ==============================  =====================  ==========  ===============
slow     ``slow_1p08V_125C``             ``slow_1p08V_125C``    max RC      setup and hold
fast     ``fast_1p32V_m40C``             ``fast_1p32V_m55C``    min RC      hold
typical  ``typ_1p20V_25C``               ``typ_1p20V_25C``      nominal     power
=======  ==============================  =====================  ==========  ===============

The kit's only fast SRAM view is characterized at -55 C while the standard cells'
fast view is at -40 C, and the fast corner pairs them as they are.

9.2 SRAM read path
------------------

The SRAM figures in the next table were read from the kit's Liberty files.
Delays are for a rising output, with the clock slew and output load given.
Constraints are for a rising data edge with 8 ps on the clock and the data.

=======================================  ===========  ===========  ===========
Figure                                   Corner       512x64       256x64
=======================================  ===========  ===========  ===========
Clock to output, 8 ps, 0.8 fF            slow         6.417 ns     5.151 ns
Clock to output, 8 ps, 64 fF             slow         6.556 ns     5.288 ns
Clock to output, 192 ps, 64 fF           slow         6.606 ns     5.348 ns
Clock to output, 8 ps, 0.8 fF            fast         2.350 ns     1.884 ns
Data input hold                          slow         1.051 ns     1.051 ns
Address hold                             slow         0.849 ns     0.849 ns
Enable hold (``A_MEN``)                  slow         0.376 ns     0.376 ns
Data input setup                         slow         -0.936 ns    -0.936 ns
Enable setup (``A_MEN``, falling)        slow         0.458 ns     0.458 ns
Data input hold                          fast         0.411 ns     0.411 ns
Clock minimum pulse width                slow         0.40 ns      0.40 ns
=======================================  ===========  ===========  ===========

The read path from the SRAM clock to the register at its output pins leaves, at
the slow corner with the 512x64:

    8.417 - 0.250 (uncertainty) - 6.606 x 1.05 (clock to output, derated)
    - 0.318 (setup of ``sg13g2_sdfrbpq_1``) = 0.91 ns

For the 256x64 the same sum leaves 2.23 ns. Each SRAM's read data is therefore
registered at the macro's pins with no logic in front of the register, and the
SRAM's inputs come from registers with at most one level of logic.

9.3 SRAM input hold and clock skew
----------------------------------

The data and address inputs need about 1 ns of hold at the slow corner, while
their setup is negative. A register at the pins, clocked with the SRAM, gives its
clock-to-output of 0.27 to 0.44 ns (``sg13g2_sdfrbpq_1`` from a light load to
23 fF), so without further measures about 1,300 pins of the block (64 data,
9 address and 3 enable pins on each of 18 SRAMs, the mask being tied) would miss
hold by 0.6 to 0.8 ns.

Each SRAM's clock pin is therefore clocked about 0.7 ns ahead of the registers
around it, by a designed skew at the clock tree's leaves. At the slow corner this
turns the data hold into 1.051 - 0.7 + 0.05 = 0.40 ns against 0.26 to 0.41 ns of
derated clock-to-output, and it adds 0.7 ns to the read path of section 9.2
(1.61 ns for the 512x64). The input side loses the same 0.7 ns but keeps about
6 ns of slack. The skew shrinks at the fast corner with the buffer delays, to
about 0.3 ns. The fast data hold of 0.41 ns then needs 0.41 - 0.3 + 0.05 = 0.16 ns
against 0.11 to 0.19 ns of derated clock-to-output. The skew and the
clock-to-output ranges are estimates until the routed timing reports give the
figures at the SRAM pins.

Pins that remain short after the skew at either corner are repaired with delay
cells. The fallback is budgeted at one ``sg13g2_dlygate4sd3_1`` (16.3 um2, 0.54 ns
at the slow corner) on each of the 76 timed input pins of an SRAM, 1,241 um2 per
SRAM and 4,964 um2 per partition, 0.7% of its measured cell area. This area is
budgeted beside each SRAM.

In the partition's first clock tree the SRAM clock pins ran 0.64 to 0.90 ns
ahead of their registers (run 8). The routed partition meets hold at both
corners, with a worst slack of +0.014 ns at the fast corner on extracted
parasitics (run 12). In the clock tree stage of the partition that release
1.1 carries (run 24's, whose final DEF run 28 repeats byte for byte) the SRAM
clock pins run 0.661 to 0.910 ns ahead of their registers. In run 28 the
partition's worst hold at the slow corner is an SRAM input (``u_l2``
``A_DIN[6]``, +0.171 ns). The same pin leads the ECO partition at the fast
corner with +0.051 ns, against the SRAM's hold time of 0.373 ns there (run
record "Release 1.1 timing paths and mutant 15").

The top at global route, with ideal clocks and without the skew, misses hold
only at the inputs of the substream SRAMs, by 0.472 ns at the slow corner and
0.214 ns at the fast corner (run 7). In the routed top of run 13 the substream
SRAM clock pins arrive at 3.19 ns at the slow corner, ahead of the top's
registers at 3.525 to 4.268 ns, and the top meets hold at the fast corner by
+0.057 ns. At the slow corner 44 substream SRAM data pins remain over their
slew limit, the worst at 1.96 ns against the SRAM's 0.595 ns. On run 28's
databases the substream SRAM clock pins arrive at 3.159 to 3.166 ns at the
slow corner, ahead of the top's registers at 3.818 to 4.142 ns (section 9.6),
and no SRAM pin is over its slew limit (worst ``u_sbuf0`` ``A_DIN[21]``,
0.372 ns).

9.4 One-cycle loops
-------------------

Two loops are fixed to one cycle and have no second cycle, the decoder's
bit-window loop (leading-zero count, length add and 64-bit shift) and each
vertical lifting step (from registered SRAM data to the write-back). Their RTL is
shaped for it with parallel length candidates, a two-level shifter and carry-save
sums. A cycle leaves 8.417 - 0.25 - 0.44 - 0.32 = 7.4 ns of logic, about 20 gate
levels at the slow corner. The dequantizer and the odd-row step are pipelined.

The routed partition missed setup at the slow corner by 0.097 ns (run 9) and
0.127 ns (run 12) in the decoders' bit-window loop, in which an offset
register's fanout tree reached all 64 window multiplexer columns and the same
paths then passed three fanout trees to the bit buffers' load selects. Three
flow attempts did not close it (run record "Partition fixes on the routed
database"). The decoder now holds three copies of the one-hot offset, one for
each group of columns, and forms the buffers' next state for both outcomes of
the symbol (section 7.7, design review C5). The partition of run 14 meets setup
at the slow corner by +0.080 ns and hold at the fast corner by +0.025 ns in its
sign-off run, 0.02 ns short of the 0.10 ns margin aimed for (run record
"Partition bit-window loop closed"). Runs 24 and 28 repeat these figures. In
run 28 the five worst setup paths are level 2's first vertical lifting step,
at +0.080 to +0.176 ns, and the bit-window loop is not among them (run record
"Release 1.1 timing paths and mutant 15").

9.5 Port budgets
----------------

The top's ports carry the outside delays of section 1.2 in both directions (on the
scan ports 8 ns of the 40 ns shift clock), and their registers sit at the pins. A
``cs_*`` input thus leaves 8.417 - 0.25 - 3.4 = 4.77 ns from the pin to its
register.

Every functional partition port is registered inside the partition next to its
pin, and the top registers each link, configuration and sample path at its
end as well. The partition's budget gives the top 5.0 ns of the cycle on each
side, for its register and up to 1 mm of strip wiring. The partition keeps
8.417 - 0.25 - 5.0 = 3.17 ns for the pin, its buffer and the port register.
The minimum input delay is held at 0 ns, so the partition meets hold at its inputs
without credit for the top's clock-to-output or wiring. Paths along the strip
longer than 1 mm are registered at least every 1 mm. Among them are the sample
paths from the west partitions to the merger and the configuration paths from the
parser to the east partitions, each about 2.5 mm long with two registers on the
way.

9.6 Partition clock latency and flat timing
-------------------------------------------

The partition's clock tree is planned with an insertion delay of about 0.6 to
0.8 ns at the fast corner, and on run 28's databases it is 0.680 to 0.694 ns.
The top's tree takes that delay from the partition's timing views
and clocks each partition clock pin that much ahead of the top's link registers.
A top register at the same arrival as the pin would otherwise miss hold on each
link, configuration and reset input by that delay.

Flat timing across both levels is a project script. It links the top and the four
partition instances with their extracted parasitics and checks, in both modes,
setup at the slow corner and hold at the slow and fast corners. The routed
partition's timing views are written from its final database, one corner a
session, with the clock propagated through its tree and ``scan_mode`` at 0
(run 12). In functional mode ``rst_n`` then needs 0.21 ns of setup, where the
shift test path through the scan mode multiplexers gave 5.26 ns, and the
partition's own sign-off times that test path. The top of run 13 was built on
these views.

The clock report (``make clock-report``) gives the next figures at the slow
corner. Run 28's clone was not kept, and its log holds only each session's
summary line (worst slew 0.325 ns on ``clk`` and 0.234 ns on ``reg_clk`` at
the slow corner). The run 28 column is therefore the clock report of run 27,
made on the final netlists and DEFs that run 28 repeats byte for byte, whose
summary lines are the same in all six sessions. The run 24 column is kept for
comparison.

====================================================  ===================  ===================
Figure, slow corner                                   Run 24               Run 28
====================================================  ===================  ===================
``clk`` latency at the top's registers                3.723 to 4.404 ns    3.818 to 4.142 ns
Skew over the top's registers                         0.681 ns             0.324 ns
Skew over each partition's registers                  0.625 ns             0.625 ns
Clock pin of ``u_plane0``                             2.093 ns             2.106 ns
Insertion delay of ``u_plane0``                       1.637 ns             1.634 ns
Clock pins of the top's SRAMs                         3.24 to 3.27 ns      3.159 to 3.166 ns
Worst slew on the clock paths                         0.456 ns             0.325 ns
====================================================  ===================  ===================

The sign-off command's clocks check on run 28's databases (the release-bar
runs of commit 8466b71) agrees. It gives a mean register clock arrival of
3.993 ns at the top and 1.619 ns in the partition at the slow corner, and a
worst port register skew of 0.143 ns at the top and 0.083 ns in the
partition in functional mode, against 0.5 ns. With the ECO partitions the
worst clock-path slew in run 28 is 0.388 ns, within the constraints'
0.40 ns.

Each partition clock pin is reached ahead of the partition's registers by their
insertion delay, and the top's SRAM clock pins ahead of the top's registers, as
section 9.3 plans. The top's skew costs no slack: setup and hold are met at the
top in both modes.

Flat timing (``make flat-timing``, run 28, with four copies of the partition
netlist that runs 14 to 28 share) meets setup at the slow corner (+0.080 ns in
functional mode, level 2's lifting step, and +16.381 ns in shift) and hold
at the fast corner (+0.025 ns) in both modes. Run 27's flat report on the
same files has every partition pin met (worst +4.272 ns setup and +0.475 ns
hold at the slow corner). The
ports' budgets count from the top register nearest the mean clock arrival of
the top's own registers, as in the top's sign-off, where the partitions are
hardened blocks. Taken over every register, the mean moved to a partition
register 0.2 ns earlier, and run 15 read hold -0.002 ns on 8 ``cs_data``
inputs. Run 13's flat misses came from the kit's later cell Liberty (section
9.9) and from removal in shift, which is no longer a check since the tester
holds the resets.

9.7 Exceptions
--------------

The crossings between ``reg_clk`` and ``clk`` go through synchronizers and keep a
bound (``set_max_delay`` with the hold check removed). The reset pins are released
through their synchronizers and carry no outside delay. No multicycle or false
path inside one clock is planned. Each exception in the constraints has a comment
that gives its reason.

9.8 Measured timing
-------------------

The timing of the latest recorded runs is given in the next table, numbered as
in the run table, with setup at the slow corner and 5% derates. Figures at
global route are read with ideal clocks and are estimates. The routed figures
of both levels are those of the sign-off runs on extracted parasitics. The
top of run 7 was placed on the views of run 6's placed partition, which have no
clock tree.

=========  ===  ============  ==============  ==============  ==============  ==============
Level      Run  Stage         Setup WNS       Setup TNS       Hold WNS, slow  Hold WNS, fast
=========  ===  ============  ==============  ==============  ==============  ==============
Partition  6    global route  -0.097 ns       -9.108 ns       not read        not read
Partition  9    routed        -0.097 ns       -3.041 ns       +0.014 ns       +0.014 ns
Partition  12   routed        -0.127 ns       -2.42 ns        not read        +0.014 ns
Top        7    global route  +0.810 ns       0 ns            -0.472 ns       -0.214 ns
Top        13   routed        -0.131 ns       -0.131 ns       not read        +0.057 ns
Partition  14   routed        +0.080 ns       0 ns            +0.171 ns       +0.025 ns
Top        15   routed        +0.460 ns       0 ns            not read        +0.009 ns
Partition  20   routed        +0.080 ns       0 ns            +0.171 ns       +0.025 ns
Top        20   routed        +0.585 ns       0 ns            +0.108 ns       +0.046 ns
ECO        20   routed        +0.112 ns       0 ns            +0.115 ns       -0.017 ns
Partition  22   routed        +0.080 ns       0 ns            +0.171 ns       +0.025 ns
Top        22   routed        +0.500 ns       0 ns            +0.053 ns       +0.066 ns
ECO        22   routed        +0.112 ns       0 ns            +0.175 ns       +0.051 ns
Partition  24   routed        +0.080 ns       0 ns            +0.171 ns       +0.025 ns
Top        24   routed        +0.500 ns       0 ns            +0.053 ns       +0.066 ns
ECO        24   routed        +0.112 ns       0 ns            +0.175 ns       +0.051 ns
Partition  28   routed        +0.080 ns       0 ns            +0.171 ns       +0.025 ns
Top        28   routed        +0.229 ns       0 ns            +0.283 ns       +0.069 ns
ECO        28   routed        +0.112 ns       0 ns            +0.175 ns       +0.051 ns
=========  ===  ============  ==============  ==============  ==============  ==============

The top's hold misses at global route lie at the substream SRAM inputs (section
9.3). Run 13's one setup miss, from the write pointer pipeline to a substream
SRAM address register, went with the per-SRAM registers of section 7.7, and its
removal miss in shift with the resets that the tester holds (Largs-IDWT
Interface, section 13.4). Runs 14, 15, 20, 22 and 24 meet setup and hold in
both modes at every corner; the partitions of runs 20, 22 and 24 repeat run
14's figures, and run 24 repeats run 22's at every level. The ECO partition of run 20 missed hold on 5 frozen scan paths,
which the hold round of the ECO fix stage closed in run 22 (section 11).

Run 28, the run of release 1.1, repeats run 24's partition and ECO partition
and run 27's top (run record "Top rebuilt on the recovery RTL"). Its setup
and fast hold figures are its own sign-off runs'. The slow hold figures are
read from the release-bar runs on the same databases, since run 28's reports
were not kept. The top's setup margin fell from +0.500 to +0.229 ns with the
recovery logic, and its fast hold of +0.069 ns is in shift mode (+0.091 ns in
functional mode). The worst paths of each level are given in run record
"Release 1.1 timing paths and mutant 15". Flat timing across both levels is
given in section 9.6.

9.9 Flow and sign-off correlation
---------------------------------

Every post-route stage of both levels times what sign-off times. It extracts
the layout with the kit's rules and sign-off's cut resistances, and reads the
extraction at the slow corner with its capacitance scaled by 1.12 and at the
fast corner by 0.88. The partition's placement and global-route estimates
carry the same scaling per corner on the kit's layer values. The top's flow
sets no layer RC, so its estimates take the technology LEF's values of about
0.09 fF/um, where extraction gives 0.16 to 0.20 fF/um on the strip's long
nets. Route repair's first extraction on the top of run 27 therefore read
-2.815 ns after an estimate of +1.210 ns (run record "Release 1.1 timing
paths and mutant 15"). Every level reads the cell Liberty of the flow platform, as
sign-off does. The kit's own copy is a later revision whose cells are 2 to 4%
slower at the slow corner, and with it flat timing read the partition's loop
0.17 ns below the partition's own run (run record "Flow and sign-off
correlation").

Placement and the clock tree repair setup with a margin of 0.3 ns, derived from
the loss measured between the clock tree stage and sign-off, as the next table
gives, and the 0.10 ns aimed for at sign-off.

=====  ======================================  ============  ============  =========
Run    Database                                Flow          Sign-off      Loss
=====  ======================================  ============  ============  =========
9      partition, clock tree to final          +0.032 ns     -0.097 ns     0.129 ns
12     partition, final (flow unscaled)        +0.055 ns     -0.127 ns     0.182 ns
=====  ======================================  ============  ============  =========

The larger loss and the 0.10 ns aimed for give 0.28 ns, rounded up to 0.3 ns.
Route repair works on placement estimates with a 0.45 ns margin, since its
estimates lose up to that much against extraction on the partition's long
nets.

10. Sign-off
============

10.1 Levels
-----------

Each level is signed off with a configuration, which includes the level's
locked limits, as the next table shows.

==============  =============================  ===================================
Level           Configuration                  Limits
==============  =============================  ===================================
``idwt_plane``  ``signoff/idwt_plane.toml``    ``signoff/idwt_plane.limits.toml``
``largs_idwt``  ``signoff/largs_idwt.toml``    ``signoff/largs_idwt.limits.toml``
==============  =============================  ===================================

The top's bench is the design's testbench, and it tests the partitions where they
stand. Its workload run prints ``FIGURE msps`` (output samples per microsecond
from the first quad to the last), which the top's goal holds to at least 425.
The partition is timed in both modes at the corners of section 9.1 and has a 2%
IR drop limit, the top the same with 1%.

10.2 Checks
-----------

The ``signoff`` command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in each mode at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets and skew
at port registers, slew, capacitance and fanout, placement, routing, antennas,
the power grid, static IR drop, DRC and LVS. The project's own scripts cover the
rest, which are listed below.

* A scan shift simulation through every chain with an alternating pattern and a
  capture pulse.
* A short four-state simulation in which no control output is unknown after reset.
* Flat timing across both levels (section 9.6).
* A check of the placed design and the flow's settings against the floorplan and
  scan targets (utilization, keep-outs, pin sides, macro orientation, chains and
  routing layers).

``make signoff`` is to rebuild both levels from a clean checkout to GDS, ECO
included, and run the command and these scripts. A miss stands in
``signoff/pending`` with its figure until it is closed.

10.3 Status
-----------

Release 1.1 is commit 8466b71, from the clean-checkout run 28. It is signed
off: the sign-off runs of ``make signoff`` give SIGNOFF PASS on the partition,
the top, the late change's partition and its top, and the project's scripts
pass. The table gives each check and its result in run 28.

=============================================  ===============================================
Check                                          Result in run 28
=============================================  ===============================================
Bench, twelve runs on the RTL, under           every run passes, workload 457.61 Msamples/s
``signoff``                                    (section 10.4)
Bench run ``+test=truncation`` (H1)            passes with the watchdog, markers and region
                                               flush; it failed in run 24, where the stream
                                               stopped after a frame cut short
Bench run ``+test=overflow``                   passes since Largs-IDWT Interface, section 5.3
                                               and the model take p from the zero count, as
                                               the decoder does
Partition bench, three runs at its ports       all pass under ``signoff``
Mutants, top                                   26 of 30 and 19 of 20 caught (86.7% and 95%),
                                               with the cycle checks of section 5.7
Mutants, partition's own draw                  27 of 30 and 17 of 20 caught with both benches,
                                               86.7% and 85% by the top's bench alone
Four-state simulation after reset              passes
Floorplan check                                passes on the placed partition (room for the
                                               late change included) and top
Coverage                                       100% of lines and branches on the partition,
                                               99.85% of lines and 99.84% of branches on
                                               the top
Scan shift simulation                          passes through both partition chains and all
                                               eight top chains
Sign-off run, partition                        SIGNOFF PASS, 29 checks
Sign-off run, top                              SIGNOFF PASS, 30 checks (setup +0.229 ns
                                               slow, hold +0.069 ns fast)
Flat timing                                    passes in both modes (setup +0.080 ns slow,
                                               hold +0.025 ns fast)
Clock report                                   passes in all six sessions, every clock pin
                                               within the constraints' 0.40 ns limit
Late change                                    ECO at 4.51% of the cells, equivalent to the
                                               patched RTL, setup and hold met;
                                               SIGNOFF PASS, 30 checks; mutants 26 of 30
                                               and 17 of 20 with both benches (section 11)
Flat timing, ECO                               passes in both modes (setup +0.112 ns slow,
                                               hold +0.051 ns fast)
``make signoff``                               ran through every stage from a clean checkout
                                               (run 28)
``signoff run --release``                      passes on the partition and the top; fails on
                                               the late change's mutant draw, which counts
                                               the top's bench alone there (83.3%, against
                                               85%), and so on its top's levels check
=============================================  ===============================================

10.4 Bench runs
---------------

The top's bench has the runs in the next table, each started with its plusargs
under ``signoff``. Every run compares each quad with the reference model's case
in ``tests/cases``, checks that the quads come out within a progress time-out,
and ends by reading ID, CONTROL, STATUS, FRAMES and ERRORS. The table gives what
each run checks beyond that.

==========================  ==============================================================
Run                         Checks
==========================  ==============================================================
``+test=small``             one 64x32 frame
``+test=frames``            four 64x64 frames with a gap in the stream before the third,
                            FRAMES and STATUS in the gap; then frame headers at each offset
                            from -32 to 4 cycles of the last quad ahead, four frames in
                            flight with the fifth header held while the quads are held,
                            and surplus words followed by three frames cut to one word a
                            substream
``+test=change``            a step commit before the second frame, COMMIT pending in
                            CONTROL and STATUS, STEP read back; then a frame whose steps
                            saturate every band. Then a frame cut short with WATCHDOG at
                            1,024 and new steps committed before its header or in its
                            stop: the frames after it exact with the new steps, COMMIT at
                            0 at the end
``+test=phases``            ``quad_ready`` stalls of 1 to 90 cycles at each column phase
``+test=stalls +seed=1``    random ``quad_ready`` stalls and stream gaps with WATCHDOG at
                            512; a stall must hold the stream past WATCHDOG + 8 cycles
                            without a stop
``+test=errors``            truncated frames that starve each decoder once, misrouted and
                            surplus packets and invalid frame headers, ERRORS at three
                            stops and cleared by writes of 1; then a frame of escape
                            codes of value 0. Then a packet that takes the next frame
                            header as its last payload word: that frame's quads never
                            come, the other three frames are the model's, FRAMES counts
                            three and ERRORS holds ERR_PARITY and every plane starved
``+test=truncation``        a frame cut short with full regions behind it (hazard H1 of
                            Largs-IDWT Design Review). With WATCHDOG at 0 the stream must
                            stay stopped for 65,544 cycles with ERRORS at 0, and a core
                            reset clears the stop. With WATCHDOG at 1,024 and no reset,
                            every quad must be out within 13,440 cycles of the cut frame's
                            header, the stop must last at least WATCHDOG cycles, the other
                            frames must be exact, the cut frame must keep its quads with
                            ``quad_sof`` and ``quad_eol`` (samples not compared), and ERRORS
                            must hold STOPPED and plane 0 starved. WATCHDOG written
                            1,024 during a stop must end it within 1,040 cycles. Then
                            three frames in a row without words for one decoder,
                            decoded through the frame-close markers, with the frame
                            after them exact. Then a cut in plane 3, decoder 2 with one
                            frame after it, run from a core reset with WATCHDOG at
                            1,024 and at 2,048: exactly one stop of at least WATCHDOG
                            cycles, ended by a stream word, every quad out within 9,992
                            and 11,016 cycles of the cut frame's header, the last frame
                            exact, FRAMES at three and ERRORS with STOPPED and plane 3
                            starved. The two stops must start in the same cycle, and
                            their lengths must differ by the difference of the limits
                            within 8 cycles. Then the first case again with WATCHDOG at
                            1,024 and a core reset, once 512 cycles into the stop and once
                            16 words into the words dropped after the expiry, each
                            followed by the frames from the next header exact, FRAMES at
                            two and ERRORS and WATCHDOG at their reset values. Then two
                            cut frames in a row, each with one stop that stands in that
                            frame, and the frames after them exact. Then plane 3,
                            decoder 2 keeping 9 of its 19 packets of the second frame:
                            the first stop must stand in the third frame, the second and
                            third frames keep their quads with ``quad_sof`` and
                            ``quad_eol``, the fourth is exact, and ERRORS holds STOPPED
                            and plane 3 starved
``+test=overflow``          a packet that keeps two payload words and takes the next frame
                            header as payload, so a decoder meets values above 16 bits:
                            the damaged frame exactly the model's, which keeps the low 16
                            bits, and ERRORS without STOPPED (a listed miss, section 10.3)
``+test=pause``             the stream paused after the next frame's first packets
``+test=resets``            each reset alone, both together, in traffic, at the minimum
                            length, from random states, swept across a register transfer,
                            with an access in the first cycle after each, and in capture
                            mode
``+test=regs``              the register map: reset values (WATCHDOG 16,384), STEP and
                            WATCHDOG written and read back, unmapped and read-only
                            addresses, CONTROL.ENABLE, each ERRORS flag set and cleared
``+test=workload``          three 4096x64 frames at about 3:1, ``FIGURE msps``
==========================  ==============================================================

11. Late change
===============

After the partition and the top pass sign-off, each nonzero coefficient's
reconstruction moves 3/8 of a step farther from zero. This is taken as a planned
ECO on the frozen partition database, not as a change of the frozen design. The
frozen design's RTL and scripts stay as they are, and its dequantization stays as
Largs-IDWT Interface, section 6 gives it.

* The RTL change is a patch that make applies to a copy, and the ECO is a script
  on the frozen database.
* Outline and pins are kept, and at most 5% of the partition's cells, about 1,990
  of the 39,781 placed at this revision, are added or changed.
* Room beside the dequantizers is kept for those cells, about 6,000 um2
  beside each (section 7.3).
* The ECO has its own sign-off configuration with the same limits, a ``[frozen]``
  table that keeps outline and pins, and its own targets.
* Flat timing is closed again across all four instances.

The ECO of run 24 (the same DEF as run 22's) adds 1,949 cells and changes the connections of 22 of the
43,684 frozen cells (4.51%, ``scripts/eco_cells.py`` as ``make eco-count``
runs it), keeps outline and pins, and moves or removes 619 frozen cells,
which its sign-off configuration lists. Its netlist is equivalent to the
patched synthesis and RTL and passes gate simulation. Sign-off reads setup
+0.112 ns at the slow corner and hold +0.051 ns at the fast corner, after the
fix stage's hold round added 12 delay buffers on the frozen scan paths that
the fix round's full reroute had left at -0.017 ns in run 20; flat timing
across the four ECO partitions passes in both modes (run records "Partition
late change as an ECO" and "Electrical and hold rounds on the routed
databases"). Its mutant draw caught 25 of 30 in run 24. With the cycle
checks of section 5.7 it catches 26 of 30 and 17 of 20 with both benches in
run 28, where its sign-off run gives SIGNOFF PASS, but 83.3% by the top's
bench alone, which is what counts at a release (section 10.3); the late
change's top catches 26 of 30 and 19 of 20 in run 28, whose sign-off run gives
SIGNOFF PASS (run record "Cycle
checks at the ports and the cost of the clock gates").

11.1 Reconstruction after the ECO
---------------------------------

After the ECO a decoded integer q with the step s of its band (unsigned, 12
integer and 4 fraction bits) is reconstructed as

    r = ((8 x q + 3 x sgn(q)) x s + 64) >> 7

where sgn(q) is 1 for a positive q, -1 for a negative q and 0 for q = 0, and the
shift is arithmetic (the floor of the quotient). The result r is saturated to
-32768 to 32767. A zero coefficient is therefore still 0 at any step.

The sum is formed in 1/128 of the level's unit, so 3/8 of the step is exactly
3 x s and is not rounded on its own. Only the result is rounded, by adding 64
before the shift, so a half rounds upwards (towards plus infinity) as in the
frozen rule, which adds 8 in 1/16 of the unit. Since 3/8 is less than 1/2, a
step of 1.0 (16) still gives r = q, so frames coded losslessly decode exactly as
before. The reference model checks the examples in the next table.

========  ===============  ==============  ==============  ===============
q         Step             Frozen r        ECO r           Exact value
========  ===============  ==============  ==============  ===============
5, -5     16 (1.0)         5, -5           5, -5           5.375, -5.375
1, -1     24 (1.5)         2, -1           2, -2           2.0625, -2.0625
3, -3     27 (1.6875)      5, -5           6, -6           5.6953, -5.6953
2, -2     40 (2.5)         5, -5           6, -6           5.9375, -5.9375
1, -1     64 (4.0)         4, -4           6, -5           5.5, -5.5
0         65535            0               0               0
32767     65535            32767           32767           saturated
-32768    65535            -32768          -32768          saturated
========  ===============  ==============  ==============  ===============

The dequantizer keeps its two pipeline stages and its two partial products,
whose registers and logic the ECO leaves as they are. Its new registers are
given in the next table.

===================  =====  ======================================================
Register             Bits   Contents
===================  =====  ======================================================
``offset``           18     3 x s (s + 2 x s, one adder in stage 1), inverted for
                            a negative q, 0 for q = 0
``offset_negative``  1      q is negative, the carry that completes the inversion
``product_low``      3      its three low bits, which the frozen sum did not read
===================  =====  ======================================================

Stage 2 adds the high partial product shifted by 11 bits, the low one shifted
by 3 bits and the offset in one carry-save row, with the rounding constant 64
in a zero bit of the high product and ``offset_negative`` as the carry in.
Since q x s lies within 2^31 in magnitude, the sum fits in 35 bits, and one
adder completes it from the carry-save row. The ECO's synthesis maps the
carries to a parallel-prefix tree and maps for least delay, since ABC's stock
mapping turned this sum into ripple chains 0.9 ns deeper than the frozen
stage 2 at the slow corner (run record "Partition late change as an ECO").
Bits 34 to 7 go to the saturation of the frozen design. Each of the three
dequantizers gains 22 registers, and its stage 2 logic is replaced.

The RTL, model and test changes are patches that ``make eco-test`` applies to a
copy, whose cases the patched model writes again. The dequantizer's unit bench
and every run of the top bench must pass on that copy, and the frozen cases must
fail on it. The share of cells added or changed by the ECO is counted against
the frozen partition netlist by ``scripts/eco_cells.py``. A cell is changed when
its master or its connections differ and added when its name is new, and fill,
tap, decap and antenna cells are left out of both the count and the total.

12. Known hazards and limitations
=================================

The hazards below follow from the plan. Each is handled in the section named.

* The bit-window loop and the vertical lifting step have no second cycle
  (section 9.4).
* A level's output is the next level's low band with no spare row, so a stall
  anywhere stops every level, and the schedule at frame edges must be exact
  (sections 5.2 and 5.3).
* The band FIFO depths bound the latency of levels 2 and 3 (section 6.6).
* Decoder read-ahead and the packet order must never need more than a region
  (section 6.8).
* The credit round trip must stay within the decoder FIFO depth at the peak word
  rate (section 6.5).
* Metal5 carries both the SRAM buses and the decoders' wiring, while the links and
  quads converge on the strip (sections 7.3 and 7.5).
* The partition's clock latency must be matched at the top (section 9.6).
* The SRAMs' input hold at the slow corner is about 1 ns (section 9.3).

A frame cut short, whose missing words let the other substream regions fill,
stopped the stream for good up to release 1.0 (hazard H1 of Largs-IDWT Design
Review), and three frames in a row with no word for one decoder were not
recovered. The top now writes a marker word into each region that a frame left
empty and drops the rest of a frame when a stream watchdog expires (Largs-IDWT
Interface, section 4.7). The cases that remain are listed in Largs-IDWT
Interface, section 15: a damaged last frame is completed only by a frame after
it, and a cut inside a packet costs the frame after it.
