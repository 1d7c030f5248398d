# Largs-IDWT

Largs-IDWT is the four-plane wavelet raw decoder of a cinema recorder's playback
path, in IHP SG13G2 at 118.8 MHz. It parses a 64-bit compressed stream of
4096 x 2160 12-bit Bayer frames, rebuilds each colour plane with a three-level
integer 5/3 inverse wavelet after adaptive Golomb-Rice and zero-run decoding,
and delivers one 2x2 Bayer quad a cycle to the debayer. Four hardened
`idwt_plane` partitions (four SRAMs each) sit under the `largs_idwt` top (two
SRAMs), which holds the stream parser, the substream buffer, the links, the
quad merger and the register port.

![Top level after placement](runs/largs_idwt_layout.png)

The routed partition (run 9) is in `runs/idwt_plane_routed.png`.

The documents are in `doc/`: Largs-IDWT Specification (the plan, with its
floorplan and clocking), Largs-IDWT Interface (ports, stream format, code and
registers), Largs-IDWT Design Review (findings, fixes and the tests that cover
them) and Largs-IDWT Integration Notes. Run records are in `runs/`, under the
Run table.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run (numbered as in the Run table) and commit that made it.
Timing before routing is from placement parasitics with ideal clocks and is an
estimate; the partition's routed figures are the sign-off command's, on
extracted parasitics.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8.417 ns at the slow corner | routed: setup WNS -0.097 ns (53 endpoints, TNS -3.04 ns), hold +0.014 ns, sign-off on extracted parasitics | `signoff run`, run 9, df79e61 |
| Core clock, top | 8.417 ns at the slow corner | WNS +0.945 ns placed, +0.810 ns at global route; hold -0.484 ns at the SRAM inputs before the clock tree | `make route-top`, run 7, db3b7f6 |
| Output rate | at least 425 Msamples/s | 457.61 Msamples/s (three 4096 x 64 frames) | bench `+test=workload`, db3b7f6 |
| Partition starting utilization | 56% | 55.99% (core 1669.0 x 1360.8 um) | `make floorplan-partition`, run 6, db3b7f6 |
| Plain channels between partitions | at most 40 um | 39.84 um (die 3397.92 x 3143.44 um) | `make place-top`, run 7, db3b7f6 |
| Partition routing layers | Metal1 to Metal5 | global route on Metal2 to Metal5, overflow 0 | `make route-partition`, run 6, db3b7f6 |
| Top routing layers | up to TopMetal1 | global route on Metal2 to TopMetal1, overflow 0 | `make route-top`, run 7, db3b7f6 |
| Static IR drop | 3% per rail (2% partition, 1% top) | partition within its 2% (ir check passes); top not measured | `signoff run`, run 9, df79e61 |
| Hold at the fast corner, flat timing | no violation | not measured yet | needs clock trees and routing |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | not signed off. Partition: SIGNOFF OPEN, 24 checks pass (DRC, LVS, routing, grid, IR, power, equivalence, gate-level simulation, crossings), open are setup slack, 4 antenna nets, 4 pins over 300 fF and mutants 23 of 30 at that run (bar 26; 24 of 30 with the later bench of 0f8ce5f, 25 with the partition bench). Top: not routed | `signoff run`, run 9, df79e61 |

Cell counts at the first synthesis with scan replacement: partition 34,019
(N_DEC = 3, 6,663 scan flops, 2,750 tie cells), top 15,173 (4,325 scan
flops), against the plan's trial estimates of 17,000 and 11,000; with the
four partitions the block has 151,249 cells at synthesis.

## Status

Closed:

- Specification, interface, review table and integration notes.
- Bit-exact reference model (`model/`) and its generated bench cases
  (`tests/cases/`, written by `model/make_cases.py`).
- Full-size RTL of both levels, N_DEC = 3 (the value nearest the planned cell
  count; run record First partition synthesis and placement).
- The top-level bench, written from the specification: ten runs pass under the
  sign-off command, from a zero start, 20 random starts and all ones, and its
  mutants check passes (26 of 30 and 18 of 20).
- The link carries a two-bit frame number, so a frame with no word for a
  decoder costs only that frame.
- Constraints by level and mode; synthesis with scan replacement; the
  partition flow through global route and the top flow through global route on
  the partition's abstract; floorplan and flow checks.

- The partition is routed to GDS (run 9, commit df79e61) and has had a
  whole sign-off run; its timing views come from the final database, one
  corner a session. The scan shift simulation passes through both of its
  chains (6,669 registers). Coverage is in CI on both levels (100% of lines
  and branches).

Open:

- Partition misses, each in `signoff/pending`: setup -0.097 ns at the slow
  corner in the decoders' bit-window loop, 4 antenna nets, 4 repair-buffer
  outputs over 300 fF, and the partition's own mutant draw (24 of 30 by the
  top bench, 25 with the partition bench, bar 26; three survivors change no
  output and two change timing only). No ECO stage has run on the final database yet.
- The top's scan stitching (eight chains through the partitions), clock tree,
  routing stages and GDS merge are written (`flow/top/`); on run 9's views the
  top went through its clock tree, and global routing with guides then
  overflowed (8,329), so the top has no routed database, GDS or sign-off run.
- The flat timing and clock report scripts (`scripts/flat_timing.tcl`,
  `scripts/clock_report.tcl`) are written and were tried on an older routed
  partition only; they wait for the routed top and are not yet in make.
- RTL freeze is not declared, since the top is not routed.
- The top's closure, clock tree, route repair, detailed route and stream
  scripts repeat parts of the partition's (buffer-run removal, the SRAM
  clock branch, the repair and antenna rounds, the GDS merge); they are not
  yet factored into shared scripts.
- No whitespace is kept yet beside the dequantizers for the late change.
- Hazard H1: a truncated frame whose missing data leave the other substream
  regions to fill can stall the stream, since the parser blocks on a full
  region before it reaches the next header. No fix and no test yet.
- Three frames in a row with no word for one decoder are not recovered.
- `signoff/pending` lists every open sign-off check with its figure, and the
  project's own open scripts (flat timing, the top's scan shift).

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

Main make targets: `synth-partition`, `place-partition`, `route-partition`,
`views-partition`, `clock-tree-partition`, `detail-route-partition`,
`final-partition`, `gds-partition`, `picture-partition`, `scan-shift-partition`, `synth-top`, `place-top`, `route-top`,
`check-partition`, `check-top-floorplan`. `runs/signoff.csv` is written by
`signoff run signoff/idwt_plane.toml --record`. Every result is rebuilt from the
committed files; a stage reruns when its inputs' content changes. `build/` may
be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `partition/`, `top/` |
| `tb/` | top-level bench and the four-state bench |
| `tests/` | generated cases and unit benches |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification and notes |
| `runs/` | run table, run records, pictures |
| `scripts/` | CI and the project's own checks |
