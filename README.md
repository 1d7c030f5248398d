# Largs-IDWT

Largs-IDWT is the four-plane wavelet raw decoder of a cinema recorder's playback
path, in IHP SG13G2 at 118.8 MHz. It parses a 64-bit compressed stream of
4096 x 2160 12-bit Bayer frames, rebuilds each colour plane with a three-level
integer 5/3 inverse wavelet after adaptive Golomb-Rice and zero-run decoding,
and delivers one 2x2 Bayer quad a cycle to the debayer. Four hardened
`idwt_plane` partitions (four SRAMs each) sit under the `largs_idwt` top (two
SRAMs), which holds the stream parser, the substream buffer, the links, the
quad merger and the register port.

![Routed top, run 13](runs/largs_idwt_routed.png)

The routed top of run 13 with its four partitions, drawn from its GDS. The
routed partition (run 12) is in `runs/idwt_plane_routed.png`.

The documents are in `doc/`: Largs-IDWT Specification (the plan, with its
floorplan and clocking), Largs-IDWT Interface (ports, stream format, code and
registers), Largs-IDWT Design Review (findings, fixes and the tests that cover
them) and Largs-IDWT Integration Notes. Run records are in `runs/`, under the
Run table.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run (numbered as in the Run table) and the commit whose
files made it. Routed figures are the sign-off command's, on extracted
parasitics with its corner scaling, unless the row says otherwise. The design
is not signed off.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8.417 ns at the slow corner | setup WNS -0.127 ns (35 of 13,643 endpoints, TNS -2.42 ns) in the decoders' bit-window loop; hold +0.014 ns at the fast corner | `signoff run`, run 12, 5c7e091 |
| Core clock, top | 8.417 ns at the slow corner | setup WNS -0.131 ns (1 endpoint, write pointer to the substream SRAM address register); removal in shift -0.103 ns (4 endpoints at the port reset synchronizer) | `signoff run`, run 13, 23b6878 |
| Flat timing, four partitions | no violation, setup slow, hold fast, both modes | functional: setup -0.295 ns (547 endpoints, the bit-window loop in every copy), hold -0.012 ns (1 top endpoint); partition pins met (setup +2.2 ns, hold +0.02 ns at worst); shift: see Open | `make flat-timing`, run 13, 23b6878 |
| Output rate | at least 425 Msamples/s | 457.61 Msamples/s (three 4096 x 64 frames) | bench `+test=workload`, run 12 sign-off |
| Partition starting utilization | 56% | 55.99% (core 1668.96 x 1360.80 um) | `make floorplan-partition`, run 9, df79e61 |
| Plain channels between partitions | at most 40 um | 39.84 um (die 3397.92 x 3143.44 um) | `make place-top`, run 13, 23b6878 |
| Partition routing layers | Metal1 to Metal5 | routed on Metal1 to Metal5, no router marker, DRC and LVS clean | `signoff run`, run 12, 5c7e091 |
| Top routing layers | up to TopMetal1 | routed on Metal1 to TopMetal1, no overflow, no router marker | `make gds-top`, run 13, 23b6878 |
| Static IR drop | 3% per rail (2% partition, 1% top) | partition and top each within their share (ir check passes at both levels) | `signoff run`, runs 12 and 13 |
| Scan | full scan, 2 chains a partition, 8 at the top | shift simulation passes through all 8 top chains (31,134 registers, 3,891 to 3,894 each) and both partition chains | `make scan-shift-top`, run 13, 23b6878 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | not signed off. Partition: SIGNOFF OPEN, 27 checks pass, setup slack open. Top: SIGNOFF OPEN, 25 checks pass (DRC, LVS, IR, grid, routing, antenna, power, equivalence, rtl, gate simulation, mutants, coverage among them); open are slack, clocks, electrical, constrained and levels | `signoff run`, runs 12 and 13 |

Cell counts: the frozen partition synthesizes to 34,186 cells (N_DEC = 3,
6,669 scan flops), the top to 15,603; the plan's trial estimates were 17,000
and 11,000.

## RTL freeze

The RTL is frozen at commit d5efe12 with N_DEC = 3. The outlines that the 56%
starting utilization gave are fixed from then on, with the pins: partition
die 1675.68 x 1368.36 um (2,292,933 um2), core 1668.96 x 1360.80 um
(2,271,121 um2), measured starting utilization 55.99%; top die
3397.92 x 3143.44 um (10,681,158 um2), core 3391.20 x 3133.62 um
(10,626,732 um2). A later RTL change needs a reason from a report, a review
or a failing test. The sign-off limits hold both die areas as goals.

## Status

Closed:

- Specification, interface, review table and integration notes; bit-exact
  reference model and its generated cases.
- Full-size RTL of both levels, frozen; the top-level bench written from the
  specification and the partition bench at its own ports (resets in traffic
  included); coverage in CI (100% of lines and branches at both levels).
- Both levels routed to GDS from the frozen RTL: the partition (run 12, with
  the route fix ECO stage on its routed database) and the top with the four
  partitions merged (run 13). Timing views of the partition come from its
  final database, one corner a session, in functional mode.
- Whole sign-off runs on both levels (`runs/signoff.csv`, written by
  `--record`); the partition's mutants check passes (26 of 30, 17 of 20).
- Scan shift simulation through every chain of both levels; flat timing and
  the clock report across both levels (`make flat-timing clock-report`).

Open (every sign-off miss and the flat timing stand in `signoff/pending` with
their figures):

- `make signoff` has not run end to end from a clean checkout. The figures
  come from the committed scripts run stage by stage (runs 12 and 13), and
  run 13 was built on run 12's views.

- Partition setup at the slow corner, -0.127 ns in the decoders' bit-window
  loop (run record Partition fixes on the routed database). Three attempts
  have not closed it; the remaining fix is in the loop's structure.
- Top (run 13): one setup path at the slow corner (-0.131 ns); removal of
  the reset pins at their synchronizers in shift mode (-0.103 ns); 44 SRAM
  data pins over the SRAM's slew limit at the slow corner (worst 1.96 ns
  against 0.595 ns) and 6 outputs over 300 fF; clock pin slew of 194 ps at
  the typical corner at 3 pins; 40 ports with no port buffer; the unbounded scan path from scan_in[5]
  into the register port clock in functional mode; and the levels check, which waits for the partition's
  PASS. The run record Top routed to GDS gives the causes.
- Flat timing fails on the partition's bit-window loop (-0.295 ns in the flat
  context, against -0.127 ns in the partition's own run) and on one top hold
  path at the fast corner (-0.012 ns). In shift mode it fails on removal at
  the reset synchronizers (-0.381 ns slow, -0.236 ns fast).
- The top's shift-mode chains cross from `reg_clk` to `clk` flops without a
  lockup latch; the shift simulation runs both clocks in phase and leaves
  hold to the shift-mode timing.
- The late change (an ECO of the reconstruction offset on the frozen
  partition) has not started, and no whitespace is kept beside the
  dequantizers for it.
- Hazard H1 (a truncated frame can stall the stream) and three frames in a row
  with no word for one decoder are known limitations with no fix and no test.
- Repeated flow code, found by the duplicates tool and not yet factored
  into shared procedures: the post-route antenna rounds (partition detailed
  route and route fix, top detailed route and route repair), the net
  comparison and the removal of every wire before routing again (partition
  route repair and route fix, top route repair), and the stage headers.
- Congestion maps committed are those of the placed levels (runs 6 and 7);
  the routed runs' maps are in their build reports only.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
which judges every check of the sign-off; only SIGNOFF PASS is signed off. The
flow needs Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, Icarus
Verilog, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the model's self-test, the unit benches, the four-state check,
`signoff run` for lock, design, bench, coverage and mutants on the top and
for coverage on the partition, the partition flow through placement with its flow and floorplan checks, and
`signoff run --early` on both levels.

Main make targets, by level: `synth-partition`, `place-partition`,
`clock-tree-partition`, `route-guides-partition`, `detail-route-partition`,
`route-repair-partition`, `route-fix-partition`, `final-partition`,
`gds-partition`, `views-partition`, `picture-partition`; `synth-top`,
`place-top`, `clock-tree-top`, `route-guides-top`, `detail-route-top`,
`route-repair-top`, `final-top`, `gds-top`, `picture-top`; and
`scan-shift-partition`, `scan-shift-top`, `flat-timing`, `clock-report`,
`check-partition`, `check-top-floorplan`. `make signoff` rebuilds both levels
to GDS and runs the sign-off command on the partition and then the top,
the scan shift simulations, flat timing and the clock report (hours; outside
CI). `runs/signoff.csv` is written by `signoff run ... --record`. Every result
is rebuilt from the committed files; a stage reruns when its inputs' content
changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `partition/`, `top/` |
| `tb/` | top-level bench, partition bench, four-state bench, scan shift bench |
| `tests/` | generated cases and unit benches |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification and notes |
| `runs/` | run table, run records, pictures |
| `scripts/` | CI and the project's own checks |
