# Largs-IDWT

Largs-IDWT is the four-plane wavelet raw decoder of a cinema recorder's playback
path, in IHP SG13G2 at 118.8 MHz. It parses a 64-bit compressed stream of
4096 x 2160 12-bit Bayer frames, rebuilds each colour plane with a three-level
integer 5/3 inverse wavelet after adaptive Golomb-Rice and zero-run decoding,
and delivers one 2x2 Bayer quad a cycle to the debayer. Four hardened
`idwt_plane` partitions (four SRAMs each) sit under the `largs_idwt` top (two
SRAMs), which holds the stream parser, the substream buffer, the links, the
quad merger and the register port.

![Routed top, run 15](runs/largs_idwt_routed.png)

The routed top of run 15 with its four partitions, drawn from its GDS. The
routed partition (run 14) is in `runs/idwt_plane_routed.png`.

The documents are in `doc/`: Largs-IDWT Specification (the plan, with its
floorplan and clocking), Largs-IDWT Interface (ports, stream format, code and
registers), Largs-IDWT Design Review (findings, fixes and the tests that cover
them) and Largs-IDWT Integration Notes. Run records are in `runs/`, under the
Run table.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run (numbered as in the Run table) and the commit whose
files made it. Routed figures are the sign-off command's, on extracted
parasitics with its corner scaling, unless the row says otherwise. The
partition is signed off (SIGNOFF PASS, run 14); the top and the late change
are not, and the open items follow the table.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.080 ns at the slow corner, hold WNS +0.025 ns at the fast corner, both modes | `signoff run`, run 14, 234cd11 |
| Core clock, top | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.460 ns at the slow corner, hold WNS +0.009 ns at the fast corner, both modes | `signoff run`, run 15, 234cd11 |
| Flat timing, four partitions | no violation, setup slow, hold fast, both modes | setup +0.080 ns (the partition's loop, equal to its own run); hold -0.002 ns at the fast corner on 8 `cs_data` inputs, where the flat script's port reference differs from the top's own; every partition pin met | `make flat-timing`, run 15, 234cd11 |
| Output rate | at least 425 Msamples/s | 457.61 Msamples/s (three 4096 x 64 frames) | bench `+test=workload`, run 14 sign-off |
| Partition starting utilization | 56%, outline fixed at RTL freeze | 56.29% in the frozen outline (die 1675.68 x 1368.36 um); the RTL changes after the freeze added cells | `make floorplan-partition`, run 14, 234cd11 |
| Plain channels between partitions | at most 40 um | 39.84 um (die 3397.92 x 3143.44 um) | floorplan check, run 15, 234cd11 |
| Partition routing layers | Metal1 to Metal5 | routed on Metal1 to Metal5, no router marker, DRC and LVS clean | `signoff run`, run 14, 234cd11 |
| Top routing layers | up to TopMetal1 | routed on Metal2 to TopMetal1, no overflow, no router marker | `make gds-top`, run 15, 234cd11 |
| Static IR drop | 3% per rail (2% partition, 1% top) | partition 0.05%, top 0.10% (each within its share) | `signoff run`, runs 14 and 15 |
| Scan | full scan, 2 chains a partition, 8 at the top | shift simulation passes through both partition chains (6,765 registers) and all 8 top chains (31,652 registers, lockup latches in chain 5) | `make scan-shift-partition scan-shift-top`, runs 14 and 15 |
| Late change | ECO on the frozen partition, outline and pins kept, at most 5% of cells | 2.94% of cells added or changed (1,247 added, 38 changed, 177 removed); setup +0.184 ns and hold +0.014 ns on the flow's sign-off-scaled extraction; outline and pins kept; **not functionally correct**: its sign-off run finds 46 coef_data registers whose next state differs from the patched RTL, and gate simulation fails one run | `make eco-partition eco-count` and `signoff run`, run 16, 861791b |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | partition SIGNOFF PASS (29 checks); top SIGNOFF OPEN with 28 checks passing (DRC, LVS, slack, clocks, levels among them), open on electrical (4 pins over slew, 1 over 300 fF) and mutants (25 of 30 against 85%) | `signoff run`, runs 14 and 15 |

Cell counts: the partition synthesizes to 34,703 cells (N_DEC = 3, 6,765
scan flops) and places 43,748; the plan's trial estimate was 17,000.

## RTL freeze

The RTL was frozen at commit d5efe12 with N_DEC = 3, and the outlines and pins
with it: partition die 1675.68 x 1368.36 um (2,292,933 um2), core
1668.96 x 1360.80 um; top die 3397.92 x 3143.44 um (10,681,158 um2). The
sign-off limits hold both die areas as goals. Two RTL changes after the
freeze, each with a report as its reason and an independent review, are
given in Largs-IDWT Specification, section 7.7: the decoder's bit-window loop
(commit 2d2b708) and per-SRAM registers at the substream SRAMs (commit
5b50cbc). The partition's floorplan holds the frozen core height.

## Status

Closed:

- Partition signed off: a whole `signoff run` on run 14 gives SIGNOFF PASS with
  29 checks (`runs/signoff.csv`); the flow's final slack and sign-off's agree
  within 0.001 ns (run record "Flow and sign-off correlation").
- Both levels routed to GDS from the committed scripts (partition run 14, top
  run 15 on its views); at the top, slack, clocks, constrained, DRC, LVS, IR,
  equivalence, rtl, gate simulation, coverage and the rest of the checks pass
  except those listed below.
- Scan shift through every chain, the clock report and flat setup timing pass;
  room for the late change is kept beside the dequantizers and held by the
  floorplan check.
- The late change defined, patched and tested on the RTL (`eco/`,
  `make eco-test`: the patched benches pass and the frozen cases fail on the
  patched RTL). `make handoff` builds the hand-off views of both levels
  (GDS, LEF, Liberty at three corners, netlist, SPEF per corner, SDC by mode,
  flat timing reports, manifest) for the frozen design and for the ECO, 33
  files each (run on runs 14 to 16).

Open (each miss stands in `signoff/pending` with its figure):

- Top electrical: 4 pins over their slew limit (two address gates of one
  substream SRAM and the registers they drive, worst 2.762 ns against
  2.507 ns) and one register output at 304.5 fF. A route fix stage that
  sized them stopped on global-route congestion and is not in the flow.
- Top mutants: 25 of 30 caught against 85%; the per-SRAM write pipes brought
  in a survivor that changes no output (Design Review, section 2).
- Flat hold at the fast corner, -0.002 ns on 8 stream inputs: the flat
  script takes the ports' clock reference from a partition register 0.2 ns
  ahead of the top's registers.
- Hazard H1: `+test=truncation` shows the stream stopping after a frame cut
  short; it is a listed miss, not a sign-off run. Three frames in a row with
  no word for one decoder are not recovered either.
- The partition's setup margin at sign-off is +0.080 ns, short of the 0.10 ns
  aimed for.
- The late change as an ECO (run 16, `make eco-partition eco-top`) is
  physically clean (2.94% of cells, outline and pins kept; frozen placement,
  routing with no router marker, slack, electrical and LVS pass; DRC not read) but wrong: equivalence,
  rtl and gate simulation find 46 dequantizer `coef_data` registers whose
  logic differs from the patched RTL, so the ECO's cone copy is faulty and the
  ECO is not to be handed on. Its mutant draw catches 25 of 30. The ECO top's
  sign-off run was stopped before its end; the ECO hand-off views are built
  by `make handoff-eco` but carry the faulty partition.
- The assertion that the top never sends a configuration access in a
  partition's first cycle after its reset cannot stand in the top's bench,
  whose sign-off design check forbids a bench that reaches inside the design;
  it held in a copy of the bench (52 releases a partition in the resets run),
  and the bench now checks the release at the top's ports instead.
- `make signoff` has not run end to end from a clean checkout; the figures come
  from stage-by-stage runs of the committed scripts. Its stage times are in
  the run records (partition about 1 h 15 min, top about 37 min, sign-off
  runs 33 and 35 minutes, ECO 40 minutes), so a full run takes about five
  hours on eight threads.
- Routed congestion maps are not drawn; the congestion reports are in the
  build folders, and the committed maps are those of the placed runs 6 and 7.
- Repeated flow code left: the partition's and the top's closure procedures,
  stream scripts and clock-fanout splitting share lines that the duplicates
  tool lists.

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
