# Largs-IDWT

Largs-IDWT is the four-plane wavelet raw decoder of a cinema recorder's playback
path, in IHP SG13G2 at 118.8 MHz. It parses a 64-bit compressed stream of
4096 x 2160 12-bit Bayer frames, rebuilds each colour plane with a three-level
integer 5/3 inverse wavelet after adaptive Golomb-Rice and zero-run decoding,
and delivers one 2x2 Bayer quad a cycle to the debayer. Four hardened
`idwt_plane` partitions (four SRAMs each) sit under the `largs_idwt` top (two
SRAMs), which holds the stream parser, the substream buffer, the links, the
quad merger and the register port.

![Routed top, run 27](runs/largs_idwt_routed.png)

The routed top of run 27 (the recovery RTL) with its four partitions, drawn
from its GDS. The routed partition is in `runs/idwt_plane_routed.png` (run
24), and the routed congestion maps are `runs/idwt_plane_routed_congestion.png`
(run 24) and `runs/largs_idwt_routed_congestion.png` (run 27).

**Release 1.0** is commit ee23dc3, whose clean-checkout sign-off run (run 24)
started at 19:03 UTC on 2026-12-25 and ended at 00:49 UTC on 2026-12-26.
It is not signed off: the partition is signed off (SIGNOFF PASS), but the
top, the ECO partition and the ECO top are SIGNOFF OPEN on their mutant
draws (25 of 30 caught, against 85%), and the ECO top also on its levels
check; every other check of the command passes at all four levels, and so
do the project's own scripts. Later commits change the top (its RTL for the
recovery from damaged streams, its clock tree and clock-path slew limit) and
the bench, and the Status section says what has run on them (run 27).

The documents are in `doc/`: Largs-IDWT Specification (the plan, with its
floorplan and clocking), Largs-IDWT Interface (ports, stream format, code and
registers), Largs-IDWT Design Review (findings, fixes and the tests that cover
them) and Largs-IDWT Integration Notes. Run records are in `runs/`, under the
Run table.

## Targets and results

The table gives each target of the requirements against the measured figure,
with the run (numbered as in the Run table) and the commit whose files made
it. Run 24 is one `make -k -j3 signoff` from a clean checkout of commit
ee23dc3 with an empty build folder, started at 19:03 UTC on 2026-12-25, with
the checkout never moved (run record "Clean-checkout sign-off run"). Routed
figures are the sign-off command's, on extracted parasitics with its corner
scaling, unless the row says otherwise. The partition is signed off (SIGNOFF
PASS); the top, the ECO partition and the ECO top are open on their mutant
draws, and the open items follow the table.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.080 ns at the slow corner, hold WNS +0.025 ns at the fast corner, both modes | `signoff run`, run 24, ee23dc3 |
| Core clock, top | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.500 ns at the slow corner; hold WNS +0.066 ns at the fast corner and +0.053 ns at the slow corner (shift); both modes met | `signoff run`, run 24, ee23dc3 |
| Flat timing, four partitions | no violation, setup slow, hold fast, both modes | setup +0.080 ns at the slow corner (the partition's loop, as in its own run), hold +0.025 ns at the fast corner, both modes; every partition pin met | `make flat-timing`, run 24, ee23dc3 |
| Flat timing, four ECO partitions | the same | setup +0.112 ns at the slow corner, hold +0.051 ns at the fast corner, both modes | `make flat-timing-eco`, run 24, ee23dc3 |
| Output rate | at least 425 Msamples/s | 457.61 Msamples/s (three 4096 x 64 frames) | bench `+test=workload`, run 24 sign-off, ee23dc3 |
| Partition starting utilization | 56%, outline fixed at RTL freeze | 56.29% in the frozen outline (die 1675.68 x 1368.36 um); the RTL changes after the freeze added cells | partition floorplan check of `make signoff`, run 24, ee23dc3 |
| Plain channels between partitions | at most 40 um | 39.84 um (die 3397.92 x 3143.44 um) | floorplan check, run 24, ee23dc3 |
| Partition routing layers | Metal1 to Metal5 | routed on Metal1 to Metal5, no router violation, DRC and LVS clean | `signoff run`, run 24, ee23dc3 |
| Top routing layers | up to TopMetal1 | routed on Metal2 to TopMetal1, no global-route overflow, no router violation, DRC and LVS clean | `signoff run`, run 24, ee23dc3 |
| Static IR drop | 3% per rail (2% partition, 1% top) | partition 0.05%, top 0.10% (each within its share) | `signoff run`, run 24, ee23dc3 |
| Scan | full scan, 2 chains a partition, 8 at the top | shift simulation passes through both partition chains (6,765 registers) and all 8 top chains (31,652 registers, lockup latches in chain 5) | `make scan-shift-partition scan-shift-top`, run 24, ee23dc3 |
| Late change | ECO on the frozen partition, outline and pins kept, at most 5% of cells | 4.51% of cells added or changed (1,949 added, 22 changed, 521 removed; 4.45% by the command's own count); outline and pins kept, 98 frozen cells moved by at most 19.2 um and every net routed again by the fix round; equivalence with the patched synthesis and RTL and gate simulation pass; setup +0.112 ns at the slow corner, hold +0.051 ns at the fast corner | `scripts/eco_cells.py` as `make eco-count` runs it, and `signoff run`, run 24, ee23dc3 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | partition SIGNOFF PASS (28 checks; lock not applicable in the clone, passing in this checkout); top SIGNOFF OPEN, 28 checks passing, open on mutants (25 of 30); ECO partition SIGNOFF OPEN, 28 checks passing, open on mutants (25 of 30); ECO top SIGNOFF OPEN, 27 checks passing, open on mutants (25 of 30) and on levels, which follows the ECO partition's open run | `signoff run`, run 24, ee23dc3 |

On the recovery RTL (run 27, commit 9fe8dfe, not a release) the top's
whole sign-off run gives setup +0.229 ns at the slow corner and hold
+0.069 ns at the fast corner, routing, DRC and LVS clean, IR 0.09%, mutants
86.7% and 95.0%, flat timing and the clock report passing; its open checks
are given under Status.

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
5b50cbc). The partition's floorplan holds the frozen core height. A third,
after release 1.0, is at the top alone: the recovery from damaged streams
(hazard H1, commits dafd5d2 to e0b94d4).

## Status

Release 1.0 is declared at commit ee23dc3, from the clean-checkout run 24
(started 2026-12-25, 19:03 UTC). The release is not signed off: only the
partition gives SIGNOFF PASS; the top, the ECO partition and the ECO top are
open on their mutant draws in run 24. The figures of the table above come from
run 24 unless a row names another run.

Since release 1.0 the top has changed, and no clean-checkout run of the
changed design has been made yet, so release 1.1 is not declared. The
partition's RTL, scripts and database are unchanged. Run 27 rebuilt the top
from synthesis on the recovery RTL, on a copy of run 24's build (so the
partition's and the ECO partition's databases and views are run 24's), with
the commits up to 9fe8dfe, and ran the whole sign-off of the top and the ECO
top and the ECO partition on it (run record "Top rebuilt on the recovery
RTL").

- Top RTL (commits dafd5d2 to e0b94d4): the recovery from damaged streams
  of Largs-IDWT Interface, section 4.7 (frame-close markers, the stream
  watchdog with its WATCHDOG register, and the flush of the regions at an
  expiry), and the configuration-access check in the top's RTL, where every
  bench and mutant run makes it. An independent review worked concrete cases
  through the change (Design Review, H2 to H7). Commit 019d750 starts the
  check only once the partitions' reset has acted, since sign-off's
  gate-level runs start every register at random or at one and the check
  had fired before any reset (ECO partition gatesim 0 of 20); a copy whose
  top sends an access in the partitions' first cycle after reset fails every
  bench run with the check's error.
- Bench: twelve runs (Largs-IDWT Specification, section 10.4) pass, among
  them `+test=truncation` (hazard H1) and `+test=overflow`. The cycle checks
  of Specification, sections 4.2 and 5.7 catch top mutant 22 and partition
  mutant 8.
- Top placement and routing (run 27, commits 52e10c1 and 9fe8dfe): the
  register block's read path has a fence of its own in the band, the
  register port's output buffers stay in the port's fence beside their
  pins, and Metal5 keeps 0.05 of its tracks at global route (Metal3 0.45).
  The global route closes in 7 rounds with no overflow, detailed routing and
  route repair end with no router marker and no antenna net, and the final
  database reads setup +0.229 ns and hold +0.069 ns by the flow's own timing.
- Project scripts on run 27: flat timing of the frozen design and of the
  four ECO partitions in both modes, the clock report in all six sessions of
  each (worst clock pin 0.325 ns, and 0.388 ns with the ECO partitions,
  against 0.40 ns; ECO flat timing setup +0.112 ns, hold +0.051 ns), scan
  shift through all
  eight top chains, the floorplan check and the four-state simulation pass.
- Sign-off on run 27 (whole runs of `signoff run`, without `--record`): the
  top passes 29 checks, among them routing, the kit's DRC (0 violations,
  3,838 s), LVS, antenna, electrical, IR (0.09%), slack (setup +0.229 ns,
  hold +0.069 ns) and mutants (86.7% and 95.0%); the ECO top passes 30. Both
  give SIGNOFF FAIL on the record check alone, since `runs/signoff.csv`
  holds run 24's figures and the recovery RTL changes them (cells, area,
  wire, setup), and the top also on its levels check, since the partition's
  whole run that it reads is run 24's, older than the top RTL. The three
  rows stand in `signoff/pending`; a clean-checkout `make signoff` records
  the figures and runs the partition first.
- ECO partition: its whole sign-off run on the RTL and bench of commit
  019d750 (database of run 24) gives SIGNOFF PASS, 30 checks (setup
  +0.112 ns, hold +0.051 ns, 4.45% of cells changed by the command's count,
  mutants 26 of 30 and 17 of 20).
- Partition: on the RTL and bench of commit 019d750 the checks that read
  them pass under `signoff run --only` (lock, design, bench, coverage,
  mutants 86.7% and 85.0% by the top's bench alone, gatesim 20 of 20); its
  physical checks stand from run 24, whose database it keeps.

Closed in release 1.0 (run 24, commit ee23dc3):

- Partition signed off: SIGNOFF PASS in run 24 from a clean checkout (setup
  +0.080 ns, hold +0.025 ns, 43,748 placed cells); its netlist and DEF are
  the same, byte for byte, as in runs 14, 20 and 22.
- Top: every check of the command passes in run 24 but mutants: routing
  with no router violation, the kit's DRC and LVS clean, electrical, slack
  (setup +0.500 ns, hold +0.053 ns), clocks, crossings, IR (0.10%), levels.
  Run 22's routing and DRC misses (patches dropped by route repair's last
  extraction) are closed by commit 2a50060, which writes the routed
  database before each extraction; the fix stands at each stage's save
  point, so a stage that extracts after routing must write its database
  first.
- Top capacitance: the electrical rounds of route repair buffer each driver
  within 5% of a limit after the last full reroute; the electrical check
  passes in runs 22 and 24.
- ECO partition: every check but mutants passes in run 24 (slack, frozen,
  equivalence, routing, DRC, LVS among them); hold +0.051 ns after the hold
  round of the ECO fix stage; 4.51% of the cells added or changed, outline
  and pins kept, 98 frozen cells moved by the fix round.
- ECO top: every check but mutants and levels passes in run 24 (routing,
  DRC, LVS, slack with setup +0.500 ns and hold +0.048 ns, electrical, IR).
- Flat timing of the frozen design and of the four ECO partitions passes in
  both modes, setup at the slow and hold at the fast corner; scan shift
  through every chain of both levels, the four-state simulation, the
  floorplan checks and the clock report pass (run 24, before the clock-path
  slew limit).
- `make signoff` from a clean checkout runs every stage and both designs'
  sign-off; run 24 took 4 h 21 min to the top's GDS and about 5 h 50 min to
  the ECO top's sign-off verdict, three stages side by side, with stage
  times in its record.
- Hand-off: `make handoff HANDOFF_RUN=24` builds the views of both designs
  from run 24's databases (Largs-IDWT Integration Notes).
- The routed congestion maps are drawn by `make congestion-map-partition
  congestion-map-top` (run 24).
- The unit benches' time-outs follow this machine, which runs them about
  half as fast as the earlier one (decoder units 400 s, top units 60 s). A
  hung run still fails.

Closed since release 1.0, on the RTL and benches of this revision:

- Hazard H1 and three frames in a row without a word for one decoder: the
  top recovers without a reset (Largs-IDWT Interface, section 4.7), and
  `+test=truncation` passes.
- The configuration-access check stands in the top's RTL, so every bench
  and mutant run makes it.
- The mutant draws of the top, the ECO top and the ECO partition reach the
  command's bars with both benches (figures in the list above).
- The `[frozen]` table's reason, the ECO record and the integration notes
  say what the ECO keeps and moves.
- The top's global route, detailed route and GDS on the recovery RTL
  (run 27), with the project's scripts passing on it; rows
  `largs_idwt:routing` and `largs_idwt_eco:routing` are closed.
- Clock-path slew: run 27's trees meet the 0.40 ns limit at every clock pin
  in both designs (run 24's database missed it at two link sender clock
  gates); the `clock_report` row is closed.
- The ECO partition's whole sign-off run is SIGNOFF PASS, and the ECO top's
  levels check passes on it.
- A clean-checkout CI run (`.ci/run`, empty home) of commit 925fc8e passed
  its ten steps in about 40 minutes, beside the sign-off runs of run 27;
  later commits change only records and `signoff/pending`.

Open (each miss stands in `signoff/pending` with its figure):

- The clean-checkout release run of the changed design (release 1.1), and
  `signoff run --release` at all four configurations, have not run. Run 27
  was made on a copy of run 24's build, stage by stage, so the top's levels
  and both tops' record checks stay open there (rows `largs_idwt:levels`,
  `largs_idwt:record`, `largs_idwt_eco:record`).
- `signoff run --release` would fail on the ECO partition's draw by the
  top's bench alone (83.3%, survivors 3, 15, 18 and 23, argued in Design
  Review, section 2). Neither survivor 18 nor mutant 10, which only the
  partition's bench catches, can be caught at the top's ports. Mutant 18
  moves link transfers, and quads only in a row where a decoder has already
  fallen behind, and the specification fixes neither. Mutant 10 changes
  `pix_sof`, which the top does not use. The mutant run of this revision on
  the ECO configuration gives 26 of 30 with both benches, as before.
- Hazard H6 of the Design Review: a stop after the damaged frame's end costs
  the next frame too (Largs-IDWT Interface, section 15); no fix at the top
  alone.
- The partition's setup margin at sign-off is +0.080 ns, short of the 0.10 ns
  aimed for.
- The command's mutant proofs run under a fixed CPU limit of 20 s
  (`prlimit --cpu=20`) at every `patience`, where its help says that
  patience multiplies every time-out; given 900 s by hand, no undecided
  survivor was decided except ECO partition 18 and top 22, which differ
  (22 is caught by the cycle checks). No verdict rests on it, so no pending
  row is written.
- The flow's closure report counts capacitance misses with
  `sta::max_capacitance_violation_count`, which read 0 on run 20's top with
  one output over its 300 fF limit; the electrical rounds read the limits
  with `report_check_types` instead, and the cause was not found.
- Repeated code: the partition's and the top's closure procedures, clock
  tree and stream scripts, from earlier revisions; and, from this
  revision's bench work, the case generator's cut cases (alike in shape
  after their packet and lost-frame checks were shared) and the truncation
  run's recovery tasks (about 18 lines), which the duplicates tool lists
  against commit 301be4d. The top's global-route layer adjustments stand in
  three places (the route guides stage, the placement's global route and the
  congestion map); a shared setting in the top's settings would send every
  top stage from its floorplan again, so it waits for the next rebuild.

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
`route-repair-top`, `final-top`, `gds-top`, `picture-top`; `eco-partition`,
`eco-count`, `eco-top`, `signoff-eco-partition`, `signoff-eco-top`,
`flat-timing-eco`, `handoff`; and
`scan-shift-partition`, `scan-shift-top`, `flat-timing`, `clock-report`,
`check-partition`, `check-top-floorplan`, `congestion-map-partition`,
`congestion-map-top`. `make signoff` rebuilds both levels
to GDS and runs the sign-off command on the partition and then the top,
the scan shift simulations, flat timing, the clock report, the routed
congestion maps and the late change's ECO and its sign-off (about six hours
with `make -k -j3 signoff` on this machine; outside CI). `runs/signoff.csv` is written by `signoff run ... --record`. Every result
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
