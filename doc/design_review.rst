.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the design reviews and their fixes
.. ----------------------------------------------------------------------------

========================
Largs-IDWT Design Review
========================

1. Findings
===========

The plan was reviewed against the requirements before design work, independently
of its writing. The review worked concrete cases through the plan, recomputed its
budgets and reported only faults shown with a failing case. The plan was then
fixed as the table gives. A second review of the fixed plan
found the cases S1 to S4, whose fixes refine the first review's. No requirement
was eased.

Later work changed the architecture six times, at the first synthesis and
placement of both levels, in the link's frame tag, and after the RTL freeze in
the decoder's bit-window loop and the top's substream SRAM inputs. The changes
are entered as C1 to C6 with the case that forced each, and the two after the
freeze had an independent review of their own that worked concrete cases
through them. H1 is a hazard found later with the reference model. Its fix, a
recovery from damaged streams at the top, changed the architecture of the
stream parser, the substream buffer and the link senders after the freeze, and
an independent review worked concrete cases through it, H2 to H7. Its other
cases (a cut in each substream, a lost or damaged packet header, a cut in a
frame's last packet, two cuts in a row, a cut with four frames in flight, a
step commit around a cut and a core reset during the recovery) showed no fault
on the fixed RTL. Two cuts in a row, the step commit and the core reset are
cases of the bench runs truncation and change; the others ran on a copy of the
bench only. V1 is a cost
in cycles found with the bench's cycle checks, left for a later release because
the partition's RTL is frozen.

Release 1.2 adds clock gates in front of register banks of both levels for
power, an architecture change after the freeze. Each level's gates had an
independent review that worked concrete cases through the gated RTL, its
synthesized netlist and the partition's clock tree: a bank written in the
first cycle after a reset, a write and a read of one entry in one cycle with
the FIFO empty and full, each enable path at the slow corner, scan shift and
capture through every gate, stalls in each band, at the link and at the quad
port, frame boundaries and configuration changes in mid-frame. No fault of
function, reset, scan or cycles was found. The partition's ports and the
merger's and parser's outputs were compared cycle for cycle with the RTL
before the gates (669,193 cycles of the twelve bench runs, and 239,119 cycles
with 60 random resets) and were equal. The reviews found the document faults
G1 to G3, and each case that was not covered got a unit bench that was seen to
fail on a broken copy of the RTL.

The next table lists every finding with its failing case, its severity, the fix
and the test or run that covers it. Bench runs are those of the top's testbench,
named by their ``+test`` argument. The twelve runs that the ``signoff`` command
runs pass at this revision. The partition bench drives one plane partition at its
own ports, and its three runs (``+case=small +plane=0``,
``+case=frames +plane=3 +seed=1`` and ``+case=frames +plane=1 +seed=2
+resets=3``) pass under the partition's configuration. Runs of the flow are
named by their make target, their number in the run table and their run
record.
Flat timing across both levels has run on the top of run 13.

+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| No.  | Severity | Failing case                               | Fix                                      | Covered by                         |
+======+==========+============================================+==========================================+====================================+
| R1   | critical | Frame boundaries were merged. Level 2 then | Frames are kept apart. Each level        | Bench runs +test=small and         |
|      |          | entered frame f + 1 during level-1 slot    | flushes without input, and a frame       | +test=frames pass. The frames run  |
|      |          | A(539) of frame f and level 3 during       | starts with two lead-in slots, run in    | has a gap before frame 3, a last   |
|      |          | A(537), so each decoder's substream mixed  | the previous frame's last B slot and     | frame with nothing after it, and a |
|      |          | two frames. The last frame of a clip, or   | flush slot, or alone after reset or a    | sweep of frame headers offered     |
|      |          | the frame before a pause, never output its | gap. A frame takes PH + 1 slots back to  | from 32 cycles before to 4 cycles  |
|      |          | last 7 plane rows, the first frame after   | back and PH + 3 alone.                   | after the last quad of the frame   |
|      |          | reset had no lead-in, and playback could   |                                          | ahead. The partition bench run     |
|      |          | not start mid-clip.                        |                                          | +case=frames decodes the four      |
|      |          |                                            |                                          | frames back to back at the ports   |
|      |          |                                            |                                          | of plane 3.                        |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R2   | major    | Steps and frame size had one active copy,  | Values written go to a shadow. Decoders  | Bench run +test=change passes.     |
|      |          | loaded at level 1's frame start. A step    | take their steps at their first          |                                    |
|      |          | written between frames reached some band   | coefficient of a frame, and levels take  |                                    |
|      |          | of the wrong frame, and a width change     | the size at their first pass of a frame. |                                    |
|      |          | from 4096 to 3840 skewed levels 3 and 2.   | S2 and S3 complete this fix.             |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R3   | major    | pix_ready fell on the second sample of a   | pix_ready is a stop request with at most | Bench runs +test=phases and        |
|      |          | B-slot word. About 13 samples were already | 16 more samples. The merger keeps 48     | +test=stalls pass. The partition   |
|      |          | on their way and the merger had no room    | places per plane and stops a plane while | bench run +case=frames +seed=1     |
|      |          | for them, so samples were lost and the     | fewer than 16 plus its round trip are    | lowers pix_ready at random and     |
|      |          | planes fell out of step.                   | free.                                    | checks at its ports that at most   |
|      |          |                                            |                                          | 16 samples follow each stop        |
|      |          |                                            |                                          | request.                           |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R4   | major    | Every partition port was registered,       | Scan ports are not registered. At both   | The scan shift simulation          |
|      |          | rst_n, scan_en and scan_mode included. In  | levels a scan_mode multiplexer after the | (scripts/scan_shift.py, make       |
|      |          | shift the scanned reset register reset the | last reset register drives every reset   | scan-shift-partition) passes on    |
|      |          | partition from chain data, and the         | from the rst_n pin in test.              | the routed partition's netlist of  |
|      |          | registered scan_en put the partition       |                                          | run 9. It shifts alternating,      |
|      |          | segments one pulse out of step.            |                                          | walking and random patterns        |
|      |          |                                            |                                          | through both chains (6,669         |
|      |          |                                            |                                          | registers) with a capture pulse.   |
|      |          |                                            |                                          | Bench run +test=resets checks that |
|      |          |                                            |                                          | capture mode takes the core reset  |
|      |          |                                            |                                          | from its pin. make scan-shift-top  |
|      |          |                                            |                                          | passes through the top's eight     |
|      |          |                                            |                                          | chains (31,134 registers, 3,891 to |
|      |          |                                            |                                          | 3,894 each) on the final netlists  |
|      |          |                                            |                                          | of the routed top (run 13).        |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R5   | major    | A cell area of 300,000 um2 could not hold  | The core is about 1690 x 1000 um, from a | The floorplan report gave 55.93%   |
|      |          | the registers that the plan sized, about   | register count, with the south band      | at the first synthesis (run 2) and |
|      |          | 2,850 scan registers at 63.5 um2 before    | grown. The outline is set from the first | gives 55.99% with the frozen RTL   |
|      |          | band FIFOs, pipelines and contexts. At a   | synthesis with scan replacement and      | (runs 6 and 9), in a core of       |
|      |          | realistic 400,000 um2 the 1690 x 900 um    | fixed at RTL freeze.                     | 1668.96 x 1360.8 um. The floorplan |
|      |          | core started at 62%, not 56%.              |                                          | check holds it to 56% (make        |
|      |          |                                            |                                          | check-partition, in CI). The       |
|      |          |                                            |                                          | outline is frozen with the RTL, as |
|      |          |                                            |                                          | Largs-IDWT Specification, section  |
|      |          |                                            |                                          | 7.7 states. Run record "First      |
|      |          |                                            |                                          | partition synthesis and            |
|      |          |                                            |                                          | placement".                        |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R6   | major    | All ten subband streams, the samples and   | Each level's band FIFOs sit in its own   | Global route overflows nowhere in  |
|      |          | control climbed the 100 um gap between the | channel, so only the dequantizer         | run 6, whose congestion map is     |
|      |          | SRAM stacks, about 240 nets against about  | outputs, the samples and control cross   | kept in the runs. In run 2 the gap |
|      |          | 250 usable tracks on Metal2 and Metal4.    | the gap, about 150 nets. C1 completes    | was used to 40% on average and 93% |
|      |          |                                            | this fix.                                | at its peak. The routed partition  |
|      |          |                                            |                                          | of run 9 is clean in DRC. Run      |
|      |          |                                            |                                          | record "First partition synthesis  |
|      |          |                                            |                                          | and placement".                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R7   | major    | The top's clock tree ended at the          | The top's tree clocks each partition pin | Flat timing at the slow and fast   |
|      |          | partition clock pins, behind which the     | ahead by the insertion delay in the      | corners in both modes              |
|      |          | partition adds 0.6 to 0.8 ns at the fast   | partition's timing views. Partition      | (scripts/flat_timing.tcl, make     |
|      |          | corner. Every link, configuration and      | inputs carry a minimum input delay, and  | flat-timing) on the routed top of  |
|      |          | reset input of each partition missed hold  | the flat timing script checks hold at    | run 13, built on the views of run  |
|      |          | by 0.4 to 0.6 ns in flat timing.           | the fast corner.                         | 12. Every partition pin meets      |
|      |          |                                            |                                          | hold, at worst by +0.022 ns, and   |
|      |          |                                            |                                          | setup by more than 2.2 ns. The     |
|      |          |                                            |                                          | clock report of run 13 gives the   |
|      |          |                                            |                                          | u_plane0 pin at 2.157 ns at the    |
|      |          |                                            |                                          | slow corner, ahead of its          |
|      |          |                                            |                                          | registers by their insertion delay |
|      |          |                                            |                                          | of 1.617 ns. Flat timing still     |
|      |          |                                            |                                          | fails away from the partition pins |
|      |          |                                            |                                          | (Largs-IDWT Specification, section |
|      |          |                                            |                                          | 9.6).                              |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R8   | minor    | The SRAM data inputs need about 1.05 ns of | Each SRAM clock pin is clocked about 0.7 | The routed partition's sign-off    |
|      |          | hold at the slow corner, the address 0.85  | ns ahead of its registers by a designed  | run (run 12) meets hold at the     |
|      |          | ns. A register at the pins gives about     | skew, which also adds margin to the read | fast corner, worst +0.014 ns on    |
|      |          | 0.35 ns, so about 1,300 pins miss by 0.6   | path. Delay cells are the fallback, with | extracted parasitics, with each    |
|      |          | to 0.8 ns.                                 | their area budgeted beside each SRAM.    | SRAM clocked ahead of its          |
|      |          |                                            |                                          | registers (0.64 to 0.90 ns in the  |
|      |          |                                            |                                          | tree of run 8). In the routed top  |
|      |          |                                            |                                          | of run 13 the substream SRAM clock |
|      |          |                                            |                                          | pins arrive at 3.19 ns at the slow |
|      |          |                                            |                                          | corner, ahead of the top's         |
|      |          |                                            |                                          | registers at 3.525 to 4.268 ns,    |
|      |          |                                            |                                          | and the top meets hold at the fast |
|      |          |                                            |                                          | corner by +0.057 ns.               |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R9   | minor    | A truncated frame, or a packet with a      | Packet headers carry the frame parity,   | Bench run +test=errors passes. It  |
|      |          | decoder index of N or more, left a decoder | and packets with an index out of range   | starves every decoder of every     |
|      |          | reading the next frame's words as its own  | are dropped and flagged. At a frame end  | plane once, and has surplus words, |
|      |          | for every later frame.                     | each decoder drops words of the frame    | packets for plane 5 and decoder 7, |
|      |          |                                            | before. S1 and C4 complete this fix.     | and invalid frame headers, each    |
|      |          |                                            |                                          | followed by frames that must       |
|      |          |                                            |                                          | decode exactly.                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R10  | minor    | The 40 um channel between the lower        | A 60 um south band under the lower       | Global route of the top overflows  |
|      |          | partitions carried 105 south-edge nets     | partitions holds the register port, its  | nowhere, with 87 nets in the lower |
|      |          | against about 100 usable tracks a layer,   | crossing and the core side of the        | channel (run 4), and again in run  |
|      |          | beside the clock trunk.                    | register block, so about 70 nets climb   | 7, whose congestion map is kept in |
|      |          |                                            | the channel. C2 completes this fix.      | the runs. Run record "Top strip    |
|      |          |                                            |                                          | height at global route". The       |
|      |          |                                            |                                          | routed top of run 13 has no        |
|      |          |                                            |                                          | global-route overflow and no       |
|      |          |                                            |                                          | router marker, with a repeater at  |
|      |          |                                            |                                          | either end of the channel on each  |
|      |          |                                            |                                          | of the 65 nets between the south   |
|      |          |                                            |                                          | band and the strip.                |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| R11  | minor    | A throughput figure over one short frame,  | The workload decodes three back-to-back  | Bench run +test=workload passes    |
|      |          | lead-in and flush included, gave 434.5     | full-width frames of 64 lines and        | with FIGURE msps 457.61 (three     |
|      |          | Msamples/s for 32 plane rows and 400.2 for | measures from the first quad to the last | 4096 x 64 frames, goal 425).       |
|      |          | 16 rows, below 425.                        | (460.8 Msamples/s in steady state with   |                                    |
|      |          |                                            | no stalls).                              |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| S1   | major    | After the R9 fix a truncated frame still   | The link carries each word's frame tag,  | Bench run +test=errors passes      |
|      |          | corrupted the frames after it. The parity  | a parity bit at first and a two-bit      | (frames cut short on every decoder |
|      |          | lived only in the packet headers, which    | frame number since C4, and the top keeps | of every plane, and surplus        |
|      |          | the parser consumes, so a decoder could    | frame boundary marks with their tags     | words).                            |
|      |          | not tell a word of the next frame from one | beside each region's pointers. A decoder |                                    |
|      |          | of its own.                                | that meets a word of a later frame       |                                    |
|      |          |                                            | before its frame ends leaves the word    |                                    |
|      |          |                                            | and supplies zeros to its frame end. At  |                                    |
|      |          |                                            | a frame start it drops words of the      |                                    |
|      |          |                                            | frame before.                            |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| S2   | major    | A later frame header overwrote the single  | Each partition keeps a queue of four     | Bench run +test=change passes (128 |
|      |          | frame-size shadow before the buffered      | frame entries (size and commit), and the | x 32, 64 x 64 and 32 x 48 back to  |
|      |          | frame had started, so with sizes changing  | parser holds a header while four frames  | back), and so does the header      |
|      |          | back to back that frame was decoded with   | are in flight.                           | sweep of +test=frames over frames  |
|      |          | the next frame's size.                     |                                          | of alternating sizes.              |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| S3   | major    | Steps written during playback reached the  | Steps are written to shadows, and        | Bench runs +test=change (a commit  |
|      |          | planes and bands at different times, so    | CONTROL.COMMIT attaches the whole set of | between frames 1 and 2) and        |
|      |          | one frame was decoded with a mix of old    | all four planes to the next frame        | +test=regs pass. The change run    |
|      |          | and new steps across its planes and bands. | header. Decoders load it at their first  | then decodes a frame with large    |
|      |          |                                            | coefficient of that frame.               | steps committed before its header, |
|      |          |                                            |                                          | which saturates every band of      |
|      |          |                                            |                                          | every plane above 32767 and every  |
|      |          |                                            |                                          | band but LL3 below -32768.         |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| S4   | major    | When the next frame was only partly        | Level 1 finishes its last B slot and its | Bench run +test=pause passes       |
|      |          | received, its lead-in stalled for data,    | flush slot independently of the next     | (every quad of the first frame     |
|      |          | and because level 1's last B slot and      | frame's lead-in. Only the next frame's   | comes out during the pause).       |
|      |          | flush slot ran in step with that lead-in,  | A(0) waits for it.                       |                                    |
|      |          | the current frame's last rows did not come |                                          |                                    |
|      |          | out during the stream pause.               |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| C1   | major    | With the measured cell area and the plan's | Each channel is sized from its own       | make route-partition gives a       |
|      |          | channels (140 um at the west, about 212 um | levels' cell area at 65% density, and    | global-route overflow of 0 (runs 2 |
|      |          | at the east), the level logic spilled into | its cells are fenced in it. The west     | and 6), with the gap between the   |
|      |          | the south band, about 1,100 nets crossed   | channel is 384.7 um high, the east 457.2 | stacks used to 40% on average and  |
|      |          | the SRAM row, and global route overflowed  | um and the south band 593.5 um, in a     | 93% at its peak in run 2. The      |
|      |          | by 2,626.                                  | core of 1668.96 x 1360.8 um at 55.99%    | routed partition of run 9 is clean |
|      |          |                                            | with the frozen RTL.                     | in DRC. Run record "First          |
|      |          |                                            |                                          | partition synthesis and            |
|      |          |                                            |                                          | placement".                        |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| C2   | major    | With the top's netlist the plan's 270 um   | The strip is 340 um high. The die is     | make route-top gives a             |
|      |          | strip spread its cells into the channels.  | 3397.92 x 3143.44 um, the channels stay  | global-route overflow of 0, with   |
|      |          | The lower channel carried 290 nets against | at 39.84 um (40 um on the site grid),    | 87 nets in the lower channel (run  |
|      |          | the 70 of R10, and global route overflowed | and the south band at 60 um.             | 4), and 0 again in run 7. Global   |
|      |          | by 6,912.                                  |                                          | routing with guides after the      |
|      |          |                                            |                                          | top's clock tree overflowed by     |
|      |          |                                            |                                          | 8,329 (run 10). With channel       |
|      |          |                                            |                                          | repeaters on 65 nets, make gds-top |
|      |          |                                            |                                          | routes the top with no overflow    |
|      |          |                                            |                                          | and no router marker (run 13). Run |
|      |          |                                            |                                          | records "Top strip height at       |
|      |          |                                            |                                          | global route" and "Top routed to   |
|      |          |                                            |                                          | GDS".                              |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| C3   | minor    | The first synthesis set N_DEC to 3 by the  | None in the design. The band FIFOs'      | Bench run +test=workload measures  |
|      |          | rule of the nearest cell count (38,169     | read-ahead covers the peak, and the rate | 457.61 Msamples/s at N_DEC 3       |
|      |          | cells at 4, 34,019 at 3, against 17,000).  | is measured.                             | against the goal of 425.           |
|      |          | Decoder 0 then takes LL3 and the HL bands  |                                          |                                    |
|      |          | at a peak load of 1.0 in one A slot in     |                                          |                                    |
|      |          | four, with no spare cycle for a RUN        |                                          |                                    |
|      |          | symbol.                                    |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| C4   | major    | With one parity bit on the link, a frame   | lnk_frame[1:0] replaces lnk_par and      | The model's self-test and the      |
|      |          | with no word for a decoder made it drop    | carries the count of accepted frame      | decoder unit testbench (one and    |
|      |          | the next frame's words as surplus and      | headers modulo 4. A decoder drops words  | two frames in a row with no word   |
|      |          | decode two frames ahead, which cost it     | of the frame before only until it loads  | for a decoder). Three such frames  |
|      |          | every later frame.                         | its frame's first word, and starves on   | in a row are not recovered, as     |
|      |          |                                            | any other tag.                           | Largs-IDWT Interface, section 15   |
|      |          |                                            |                                          | states.                            |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| C5   | major    | The decoder's bit-window loop missed setup | Three copies of each one-hot offset      | Two independent reviews of the     |
|      |          | by 0.127 ns at the slow corner (run 12):   | register, each driving one group of      | change: old and new window equal   |
|      |          | one one-hot offset register drove all 47   | columns (16 at most), kept apart in      | for all 64 offsets (256,000 random |
|      |          | coarse and 40 fine window multiplexer      | synthesis; the bit buffers' next state   | cases, a SAT miter and a Yosys     |
|      |          | columns through a fanout tree, and the     | is formed for both outcomes of the       | induction proof of the whole       |
|      |          | same paths then passed three fanout trees  | symbol from registers, and the symbol    | module, 994 and 1,039 points);     |
|      |          | in a row to the bit buffers' load selects. | end selects between them. The loop stays | copies equal to the offset by an   |
|      |          |                                            | one cycle. RTL change after the freeze   | SBY proof. Unit benches at N_DEC 3 |
|      |          |                                            | (Largs-IDWT Specification, section 7.7). | to 6 with an assertion that the    |
|      |          |                                            |                                          | copies equal the offset, seen to   |
|      |          |                                            |                                          | fail on a wrong reset value.       |
|      |          |                                            |                                          | Partition run 14. The reviews      |
|      |          |                                            |                                          | noted that synthesis merges part   |
|      |          |                                            |                                          | of the select back (two fanout     |
|      |          |                                            |                                          | trees in a row remain) and that no |
|      |          |                                            |                                          | bench reaches a symbol ending      |
|      |          |                                            |                                          | exactly at bit 64 while a word     |
|      |          |                                            |                                          | waits.                             |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| C6   | major    | In the routed top (run 13) one register or | Each substream SRAM has its own write    | Independent review: a Yosys        |
|      |          | gate served the same bit of both substream | pipe, write data, address and enable     | induction proof of the old and new |
|      |          | SRAMs, 825 um apart: 44 SRAM data pins     | registers, and address logic that reads  | buffer with its pipes at N_DEC 3,  |
|      |          | were over the slew limit (worst 1.96 ns    | only its own planes' region pointers.    | 4 and 6, and 1.2 million cycles of |
|      |          | against 0.595 ns) and one setup path       | Latency and access order at every port   | side-by-side simulation with       |
|      |          | missed by 0.131 ns.                        | are unchanged. RTL change after the      | asynchronous resets. Top unit and  |
|      |          |                                            | freeze (Largs-IDWT Specification,        | top benches, coverage. Top run 15. |
|      |          |                                            | section 7.7).                            |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H1   | major    | A frame cut short, whose missing words     | Frame-close markers, a stream watchdog   | Bench run +test=truncation: with   |
|      |          | leave the other substream regions to fill, | (register WATCHDOG) that drops the rest  | the watchdog off the stream stays  |
|      |          | stalled the stream for good. The parser    | of the stopped frame, and, from H2, a    | stopped, with WATCHDOG at 1,024    |
|      |          | blocked on a full region before it reached | flush of the words in the regions        | every quad is out 10,210 cycles    |
|      |          | the next header, while the decoder that    | (Largs-IDWT Interface, section 4.7). RTL | after the cut frame's header       |
|      |          | lacked words waited for a word of the next | change after the freeze at the top alone | (bound 13,440), the frames after   |
|      |          | frame. Three frames in a row without a     | (Largs-IDWT Specification, section 7.7). | it exact; the markers case (three  |
|      |          | word for one decoder aliased the frame     | An independent review worked concrete    | frames without a word for one      |
|      |          | tag. Found with the reference model.       | cases through the change, H2 to H7.      | decoder) exact against the model.  |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H2   | critical | Review of H1: a cut in a substream of      | At an expiry the substream buffer marks  | Bench run +test=truncation,        |
|      |          | decoder 1 or 2 whose stream stopped lost   | every word then in a region, and the     | recovery case (plane 3, decoder 2, |
|      |          | the next frame too, and with one frame     | link senders read and drop those words   | one frame after the cut): one      |
|      |          | after the cut stopped the stream for good. | without a credit. Words written later,   | stop, the frame after it exact. At |
|      |          | The stopped planes' regions stayed full of | markers among them, are sent.            | commit 0c24ad9, before the flush,  |
|      |          | the stopped frame's words, in front of the |                                          | it stops for good at quad 2,048 of |
|      |          | next frame's first packets.                |                                          | 6,144.                             |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H3   | minor    | Review of H1: Largs-IDWT Interface,        | The table of section 4.7 says so.        | Bench run +test=truncation: the    |
|      |          | section 4.7 promised the model's output    |                                          | markers case decodes exactly with  |
|      |          | for a frame without a word for a decoder,  |                                          | no stop, and the recovery case     |
|      |          | but where that frame's other substreams    |                                          | stops once.                        |
|      |          | overfill a region the recovery goes        |                                          |                                    |
|      |          | through the watchdog, and the frame is not |                                          |                                    |
|      |          | specified.                                 |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H4   | minor    | Review of H1: the expiry was said to come  | Section 4.7 counts from the later of the | Bench run +test=truncation,        |
|      |          | within WATCHDOG + 8 cycles of the last     | two.                                     | recovery case at WATCHDOG 1,024    |
|      |          | region read or quad, but the count starts  |                                          | and 2,048: the stops start in the  |
|      |          | only when the parser begins to wait        |                                          | same cycle and differ by 1,024     |
|      |          | (16,662 to 16,916 cycles with WATCHDOG at  |                                          | cycles (measured 1,026 and 2,050). |
|      |          | 16,384).                                   |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H5   | minor    | Review of H1: a damaged substream can code | The model keeps the low 16 bits and      | Bench run +test=overflow, exact    |
|      |          | a value above 16 bits. The reference model | takes p from the zero count, as the      | against the model; the case        |
|      |          | kept it, the decoder keeps its low 16      | frozen decoder does, and Largs-IDWT      | generator checks that a model      |
|      |          | bits, so a packet cut short gave 34 quads  | Interface, sections 5.2 and 5.3 state    | keeping every bit gives other      |
|      |          | that differ from the model. A later case   | both. Conformant cases are unchanged.    | quads (91 of 6,144).               |
|      |          | showed the decoder also taking the         |                                          |                                    |
|      |          | parameter update from the zero count,      |                                          |                                    |
|      |          | where the model took it from the 16 bits   |                                          |                                    |
|      |          | kept (73 of 6,144 quads).                  |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H6   | major    | Where the parser has passed the damaged    | None at the top alone. The waiting       | Bench run +test=truncation, passed |
|      |          | frame's end before the regions fill, the   | decoder needs a word of the next frame,  | case: the one stop comes 12 words  |
|      |          | watchdog expires in the next frame and     | which stands behind the words that the   | into frame 3, frames 2 and 3 are   |
|      |          | drops the rest of it, so an intact frame   | stopped planes hold, and the decoder     | complete, frame 4 is exact.        |
|      |          | is lost with the damaged one (plane 3,     | word rules have no word that a decoder   |                                    |
|      |          | decoder 2 keeping 9 of its 19 packets:     | skips. Largs-IDWT Interface, sections    |                                    |
|      |          | frame 3 all zeros, frame 4 exact).         | 4.7 and 15.                              |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| H7   | minor    | A stream cut inside a packet makes the     | None. Largs-IDWT Interface, section 15   | Bench run +test=errors, overrun    |
|      |          | parser take the next frame header as       | says what the ports show.                | case: frames 1, 2 and 4 exact, no  |
|      |          | payload, so that frame is lost with        |                                          | quad of frame 3, ERRORS 0xF4.      |
|      |          | ERR_PARITY on its packets.                 |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| V1   | minor    | The gates of levels 2 and 3 stop their     | No fix in this release, the partition's  | Bench run +test=workload on copies |
|      |          | level's step phase with the clock, and     | RTL is frozen. The cost is 148 cycles of | of the RTL with the enable         |
|      |          | each pass leaves it at 1, so the first     | 204,154 (0.07%), and the rate stays      | registers of the partition's gates |
|      |          | step of every later pass waits an edge.    | above the goal of 425 Msamples/s         | tied to 1, run record "Cycle       |
|      |          | With quad_ready at 1 the rows after A      | (Largs-IDWT Specification, section 4.3). | checks at the ports and the cost   |
|      |          | slots follow after 19 and 27 cycles,       |                                          | of the clock gates". The bench's   |
|      |          | against 17 and 25 with the gates open, and |                                          | row gap checks hold the gated      |
|      |          | the workload takes 204,154 cycles against  |                                          | figures.                           |
|      |          | 204,006 (457.61 against 457.94             |                                          |                                    |
|      |          | Msamples/s).                               |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| G1   | minor    | Review of the partition's bank gates:      | Section 4.3 lists the gates and their    | Sign-off timing of the routed      |
|      |          | Specification 4.3 said that every gate     | enables and names the reset term as the  | partition, which checks every      |
|      |          | enable comes straight from a register and  | narrowest gate check. No RTL change.     | gate's enable at both corners;     |
|      |          | did not list the 147 new gates. Their      |                                          | unit benches band_fifo_gate_tb,    |
|      |          | enables decode a write select in up to     |                                          | link_rx_gate_tb and                |
|      |          | five logic levels, and the link and        |                                          | plane_cfg_gate_tb.                 |
|      |          | configuration gates also take the inverted |                                          |                                    |
|      |          | reset, whose path through the reset tree   |                                          |                                    |
|      |          | met by +0.558 ns at the slow corner on the |                                          |                                    |
|      |          | clock tree stage (the write selects by     |                                          |                                    |
|      |          | more than 5.9 ns).                         |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| G2   | minor    | Review of the top's bank gates: section    | Section 4.3 gives two to four levels at  | Sign-off timing of the routed top; |
|      |          | 4.3 still gave at most two logic levels    | the FIFOs and the merger. No RTL change. | unit bench top_bank_gates_tb,      |
|      |          | for the bank enables, while 24 of the      |                                          | which drives the whole top from    |
|      |          | merger's 128 enables have four             |                                          | its pins in function, shift and    |
|      |          | (write_index through an inverter and three |                                          | capture.                           |
|      |          | gates). With an ideal clock at the slow    |                                          |                                    |
|      |          | corner the worst enable meets by 6.904 ns. |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+
| G3   | minor    | Review of the top's bank gates: section    | Section 6.7 gives the built figures and  | Unit bench top_merger_places_tb:   |
|      |          | 6.7 planned a round trip of 8 cycles and a | derives the depth from both the stop and | every stop fills each plane to     |
|      |          | stop while fewer than 24 places are free.  | the restart round trip, the latter with  | exactly 48, no place is written    |
|      |          | The RTL counts 6 and lowers pix_ready      | the partition's restart of 7 cycles.     | while it waits to be read;         |
|      |          | after a cycle at a fill of 10 (22 free),   |                                          | top_merger_tb +overrun shows the   |
|      |          | so the worst-case stop fills a plane's     |                                          | 17th sample overflowing.           |
|      |          | FIFO to exactly 32 of 32 places with no    |                                          |                                    |
|      |          | spare. This predates the gates.            |                                          |                                    |
+------+----------+--------------------------------------------+------------------------------------------+------------------------------------+

2. Surviving mutants
====================

The mutant check of the ``signoff`` command draws 30 mutants over all modules
and 20 more in control logic at each level, and the benches run against them. At
the earlier revision that this table was written for it caught 26 of 30 and 18
of 20 at the top, and 26 of 30 and 17 of 20 at the partition (``signoff run``
with ``--only mutants`` on both configurations). In run 20 the top catches 25
of 30 (survivors 0, 5, 17, 22 and 24), the partition passes, and the ECO
partition's draw on the patched RTL catches 25 of 30 (survivors 3, 8, 15, 18
and 23); runs 22 and 24 draw and read the same at all three, and the ECO
top's draw in run 24 catches 25 of 30 with the frozen top's survivors (its
number 6 is the frozen top's 5). The partition's pass
counts its own bench at its ports: by the top's bench alone, which is what
the command counts at a release, its draw catches 83.3% and the ECO
partition's 80.0%. Each survivor of the earlier draws was also run through the ten bench
runs, in a copy of the bench that hashes every top output in every cycle; Top
17 and Partition 15, new in run 20, were argued from the RTL alone and not run
so. Ten of those thirteen leave every output unchanged in every cycle of every
run. Three change
only the cycles in which samples come, never their values or order. Two of
them, Top 22 and Partition 8, are caught since the bench checks the cycles
that Largs-IDWT Specification, sections 4.2 and 5.7 derive. With those checks
the top's draw catches 26 of 30 and 18 or 19 of 20, and the partition's draw 27 of
30 and 17 of 20 with both benches and 26 of 30 by the top's bench alone
(mutant runs of the run record "Cycle checks at the ports and the cost of the
clock gates"). On the patched RTL of the late change the ECO top's draw
catches 26 of 30 and 18 of 20, and the ECO partition's 26 of 30 and 17 of 20
with both benches but 83.3% by the top's bench alone, below the 85% that a
release needs. On the recovery RTL of this revision (``signoff run --only
mutants`` on each configuration) the top's draw catches 26 of 30 (survivors
0, 5, 20 and 24, where 20 is the earlier 17), the ECO top's 26 of 30 (0, 6, 20
and 24), the partition's 27 of 30 (3, 18 and 23) and the ECO partition's 26 of
30 (3, 15, 18 and 23), each with both benches. The command's equivalence
proofs stop at 20 s of processor time at any ``patience``; run by hand for
900 s, the proofs of Partition 18 and Top 22 find a difference, and the
others stay undecided.

Partition 18 and Partition 10 of the ECO draw, the survivor and the mutant
that only the partition's bench catches, were examined for a run of the top's
bench that would catch them. Each ran through the twelve runs of the top's
bench in a copy that logs every port and link transfer in every cycle, with
the command's mutated netlist, and Partition 18 also with the mutant made
again in a copy of the RTL, which gave the same log. That copy also ran
+test=stalls and +test=phases at seeds 2 to 5, and +test=workload with the
random stream gaps of +test=stalls at seeds 1 to 3, in which Partition 18
left every port transfer in its cycle. Neither mutant changes a value, or a
cycle that the specification fixes, at the top's ports, as the table gives.
The mutant run of this revision on the ECO configuration (``signoff run
--only lock,design,bench,mutants``) therefore still catches 26 of 30 and 17
of 20 with both benches, and 83.3% and 85.0% by the top's bench alone, with
survivors 3, 15, 18 and 23. The next table gives each survivor, numbered as
the check numbers it, with the two that are now caught and Partition 10 of
the ECO draw.

+---------------+------------------------------------+------------------------------------------------------------+
| Mutant        | Change                             | Why no output can differ, or what it changes               |
+===============+====================================+============================================================+
| Top 0         | ``queue[1].commit`` of             | Written before it is read. A queue entry is read only at a |
|               | ``u_plane2.u_plane_cfg`` is never  | frame start, which needs the write pointer past that       |
|               | reset.                             | entry, so a FRAME_PUSH has written it since reset cleared  |
|               |                                    | the pointers.                                              |
+---------------+------------------------------------+------------------------------------------------------------+
| Top 5         | ``act_pops`` of                    | Written before it is read. It is loaded on every edge and  |
|               | ``u_plane1.u_level3_vertical`` is  | is read only together with ``act``, which is reset and is  |
|               | never reset.                       | loaded on the same edges.                                  |
+---------------+------------------------------------+------------------------------------------------------------+
| Top 17        | ``value`` of the first stage of    | Written before it is read. Without its reset the stage     |
|               | ``u_write_pipe1`` is never reset.  | loads its input on every edge, and that input is the       |
|               |                                    | parser's write registers, which are 0 while the core is in |
|               |                                    | reset. It is therefore 0 before the release, since a core  |
|               |                                    | reset lasts at least 4 cycles with the clock running.      |
+---------------+------------------------------------+------------------------------------------------------------+
| Top 22        | ``scan_mode`` inverted as the      | Caught. The partitions leave reset three edges early in    |
|               | select of the partitions' reset    | functional mode, so level 1 steps at odd edges and the     |
|               | multiplexer, so the partitions     | first quad is offered at an even edge. The mutant run      |
|               | take ``rst_n`` from the pin in     | fails at +test=small, at edge 272, and on a copy of the    |
|               | functional mode and from the       | RTL each of the ten runs fails at its first quad. The      |
|               | distribution register in capture   | unsynchronized release itself is a structural fault that   |
|               | mode.                              | no simulation shows.                                       |
+---------------+------------------------------------+------------------------------------------------------------+
| Top 24        | ``buffer_work`` inverted in the    | The gate then closes in a credit stall while a word waits  |
|               | clock gate enable of ``u_plane2``  | to be loaded, and stays open in one without. No decode or  |
|               | decoder 2.                         | emit can take place in a credit stall in either design,    |
|               |                                    | and the load follows once the credit returns. No output    |
|               |                                    | changed in any cycle of the ten runs.                      |
+---------------+------------------------------------+------------------------------------------------------------+
| Top 92        | ``ahead_count != 0`` stuck at 0 in | A clock gate enable that only opens more often. The gate   |
|               | ``credit_stall`` of ``u_plane2``   | stays open in a credit stall, in which the decoder has no  |
|               | decoder 2.                         | credit, no word to load and no walk step. No output        |
|               |                                    | changed in any cycle of the ten runs.                      |
+---------------+------------------------------------+------------------------------------------------------------+
| Top 102       | ``~frame_loaded`` stuck at 0 in    | The term never decides. Within a frame ``word_count``      |
|               | ``buffer_work`` of ``u_plane3``    | reaches 2 only through a load, which sets                  |
|               | decoder 1.                         | ``frame_loaded``, and the frame end clears ``word_count``  |
|               |                                    | before the next frame start clears ``frame_loaded``. Out   |
|               |                                    | of a frame the enable term is unused.                      |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 3   | ``step`` stuck at 1 as the load    | ``low_even_last`` then copies ``low_even_sample`` one      |
|               | condition of ``low_even_last`` in  | cycle after each step instead of at the next one. The      |
|               | ``u_level3_horizontal``.           | vertical step reads it only in the cycle after a step,     |
|               |                                    | when both designs hold the same value, and                 |
|               |                                    | ``low_even_sample`` changes only in a step. No output      |
|               |                                    | changed in any cycle of the ten runs.                      |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 8   | Test enable inverted at pin SCE of | Caught by the top's bench. Level 3's step phase then runs  |
|               | ``u_level3_gate``'s                | free, and the rows after A slots in which level 3 runs     |
|               | ``sg13g2_slgcp_1`` cell, so the    | follow after 25 cycles instead of 27, so the seven runs    |
|               | level-3 gate is open in functional | with the row gap check fail, +test=small at row 1. The     |
|               | mode.                              | partition's own bench does not check cycles and does not   |
|               |                                    | catch it. The values and order of every output stay the    |
|               |                                    | same.                                                      |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 10  | ``sample_valid`` inverted in       | Caught by the partition's own bench only. The top leaves   |
| (ECO draw)    | ``sample_valid & sample_sof``, the | the ``pix_sof`` output of every partition without a load,  |
|               | input of ``pix_sof`` in            | since the merger counts frames from its own sizes, so no   |
|               | ``u_pix_out``.                     | run of the top's bench can see it. With the mutant every   |
|               |                                    | port and link transfer of the twelve runs keeps its cycle. |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 15  | ``act_flush`` of                   | Written before it is read. It is loaded on every edge and  |
| (ECO draw)    | ``u_level3_vertical`` is never     | is read only together with ``act``, which is reset and is  |
|               | reset.                             | loaded on the same edges (as Top 5).                       |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 18  | ``ahead_count == 3`` inverted in   | Not caught, and no cycle that the specification fixes at   |
|               | ``walk_idle`` of decoder 0.        | the top's ports changes. The gate would close with one or  |
|               |                                    | two entries ahead only at a frame start without an LL3     |
|               |                                    | credit. Decoder 0 starts a frame only after its last HL1   |
|               |                                    | coefficient of the frame before has gone into a FIFO of 16 |
|               |                                    | places, and level 1 takes a frame's HL1 only after level 3 |
|               |                                    | has taken that frame's LL3, so at most one LL3 coefficient |
|               |                                    | is then waiting. Within a frame the walk adds an entry at  |
|               |                                    | every edge, so a credit stall reaches three entries before |
|               |                                    | the value pipeline empties. What remains is a gate that    |
|               |                                    | stays open in a credit stall with three entries ahead, so  |
|               |                                    | a word that reaches the empty FIFO then is loaded one edge |
|               |                                    | earlier and its credit returns one edge earlier. This      |
|               |                                    | moves link transfers in every one of the twelve runs, and  |
|               |                                    | quads only in +test=change, where quads 90 to 97 of the    |
|               |                                    | commit case's first frame come 2 cycles later in both      |
|               |                                    | passes. Without the mutant quad 90 already comes 15 cycles |
|               |                                    | after quad 89, in the middle of a row, because a decoder   |
|               |                                    | has fallen behind, and output cycles are specified only    |
|               |                                    | while every decoder keeps ahead of its levels (Largs-IDWT  |
|               |                                    | Specification, section 5.7).                               |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 23  | ``act`` of ``u_level2_vertical``   | Written before it is read. It is loaded on every edge from |
|               | is never reset.                    | ``step_go``, which is 0 while the level is in reset, and   |
|               |                                    | the level's gate is open in reset. It is therefore 0       |
|               |                                    | before the release, since a core reset lasts at least 4    |
|               |                                    | cycles with the clock running.                             |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 93  | ``gate_enable`` of decoder 0 stuck | Not caught. The decoder's gate only opens more often, and  |
|               | at 1.                              | values and order stay the same. Some samples of            |
|               |                                    | +test=frames come in other cycles, and the other nine runs |
|               |                                    | are unchanged in every cycle.                              |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 99  | ``level3_start`` of                | Written before it is read. It is loaded on every edge from |
|               | ``u_plane_sched`` is never reset.  | ``issue_level3``, which is 0 while the scheduler is in     |
|               |                                    | reset, so it is 0 before the release.                      |
+---------------+------------------------------------+------------------------------------------------------------+
| Partition 102 | ``lead_two_begin`` inverted as the | ``level3_width`` then keeps the width loaded in the        |
|               | condition of the ``level3_width``  | frame's first lead-in slot. Every later load in the frame  |
|               | load in ``u_plane_sched``.         | writes that same width, since level 3 passes of a frame    |
|               |                                    | run only while level 1 is in the same frame. No output     |
|               |                                    | changed in any cycle of the ten runs.                      |
+---------------+------------------------------------+------------------------------------------------------------+
