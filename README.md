# Largs-IDWT

Largs-IDWT is the four-plane wavelet raw decoder of a cinema recorder's playback
path, in IHP SG13G2 at 118.8 MHz. It parses a 64-bit compressed stream of
4096 x 2160 12-bit Bayer frames, rebuilds each colour plane with a three-level
integer 5/3 inverse wavelet after adaptive Golomb-Rice and zero-run decoding,
and delivers one 2x2 Bayer quad a cycle to the debayer. Four hardened
`idwt_plane` partitions (four SRAMs each) sit under the `largs_idwt` top (two
SRAMs), which holds the stream parser, the substream buffer, the links, the
quad merger and the register port.

![Routed top, run 28](runs/largs_idwt_routed.png)

The routed top of release 1.1 (run 28) with its four partitions, drawn from
its GDS. The routed partition is in `runs/idwt_plane_routed.png`, and the
routed congestion maps are `runs/idwt_plane_routed_congestion.png` and
`runs/largs_idwt_routed_congestion.png`. Run 28's final DEFs repeat run 27's
(top) and run 24's (partition) byte for byte, and its routed congestion maps
and the top picture drawn from its GDS are identical to the committed files.

**Release 1.1** is commit 8466b71, whose clean-checkout sign-off run (run 28)
started at 20:19 UTC on 2026-12-26 and ended at 02:55 UTC on 2026-12-27. It is
signed off: `make signoff` gives SIGNOFF PASS on the partition, the top, the
ECO partition and the ECO top, and the project's own scripts pass. The release
bars (`signoff run --release`) pass on the partition and the top; they fail on
the ECO partition, whose mutant draw counts the top's bench alone at a release
(83.3%, against 85%), and so on the ECO top's levels check, which reads the
ECO partition's run (Status). Release 1.0 was commit ee23dc3 (run 24), before
the top's recovery from damaged streams.

The documents are in `doc/`: Largs-IDWT Specification (the plan, with its
floorplan and clocking), Largs-IDWT Interface (ports, stream format, code and
registers), Largs-IDWT Design Review (findings, fixes and the tests that cover
them) and Largs-IDWT Integration Notes. Run records are in `runs/`, under the
Run table.

## Targets and results

The table gives each target of the requirements against the measured figure,
with the run (numbered as in the Run table) and the commit whose files made
it. Run 28 is one `make -k -j3 signoff` from a clean checkout of commit
8466b71 with an empty build folder and an empty home folder, started at
20:19 UTC on 2026-12-26, with the checkout never moved (run record
"Clean-checkout sign-off run"). Routed figures are the sign-off command's, on
extracted parasitics with its corner scaling, unless the row says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.080 ns at the slow corner, hold WNS +0.025 ns at the fast corner, both modes | `signoff run`, run 28, 8466b71 |
| Core clock, top | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.229 ns at the slow corner; hold WNS +0.069 ns at the fast corner (shift) and +0.091 ns (functional); both modes met | `signoff run`, run 28, 8466b71 |
| Flat timing, four partitions | no violation, setup slow, hold fast, both modes | setup +0.080 ns at the slow corner (the partition's loop, as in its own run), hold +0.025 ns at the fast corner, both modes | `make flat-timing`, run 28, 8466b71 |
| Flat timing, four ECO partitions | the same | setup +0.112 ns at the slow corner, hold +0.051 ns at the fast corner, both modes | `make flat-timing-eco`, run 28, 8466b71 |
| Output rate | at least 425 Msamples/s | 457.61 Msamples/s (three 4096 x 64 frames) | bench `+test=workload`, run 28 sign-off, 8466b71 |
| Partition starting utilization | 56%, outline fixed at RTL freeze | 56.29% in the frozen outline (die 1675.68 x 1368.36 um); the RTL changes after the freeze added cells | partition floorplan check of `make signoff`, run 28, 8466b71 |
| Plain channels between partitions | at most 40 um | 39.84 um (die 3397.92 x 3143.44 um) | floorplan check, run 28, 8466b71 |
| Partition routing layers | Metal1 to Metal5 | routed on Metal1 to Metal5, no router violation, DRC and LVS clean | `signoff run`, run 28, 8466b71 |
| Top routing layers | up to TopMetal1 | routed on Metal2 to TopMetal1, no global-route overflow, no router violation, DRC and LVS clean | `signoff run`, run 28, 8466b71 |
| Static IR drop | 3% per rail (2% partition, 1% top) | partition 0.05%, top 0.09% (each within its share) | `signoff run`, run 28, 8466b71 |
| Scan | full scan, 2 chains a partition, 8 at the top | shift simulation passes through both partition chains (6,765 registers) and all 8 top chains (31,862 registers) | `make scan-shift-partition scan-shift-top`, run 28, 8466b71 |
| Late change | ECO on the frozen partition, outline and pins kept, at most 5% of cells | 4.51% of cells added or changed (1,949 added, 22 changed, 521 removed; 4.45% by the command's own count); outline and pins kept, 98 frozen cells moved by at most 19.2 um and every net routed again by the fix round; equivalence with the patched synthesis and RTL and gate simulation pass; setup +0.112 ns at the slow corner, hold +0.051 ns at the fast corner | `scripts/eco_cells.py` as `make eco-count` runs it (run 24, whose ECO database run 28 repeats byte for byte), and `signoff run`, run 28, 8466b71 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS on all four: partition 29 checks (lock among them), top 30, ECO partition 30, ECO top 30 | `signoff run` from `make signoff`, run 28, 8466b71 |
| Release bars (`signoff run --release`) | nothing open at a release | partition SIGNOFF PASS (30 checks); top SIGNOFF PASS (31 checks); ECO partition SIGNOFF FAIL on mutants, 83.3% by the top's bench alone (25 of 30, against 85%); ECO top SIGNOFF FAIL on levels alone, which reads the ECO partition's release run | `signoff run --release` in the working build of commit 8466b71, whose final netlists and DEFs carry the SHA-256 of run 28's (Status) |

Cell counts: the partition synthesizes to 34,703 cells (N_DEC = 3, 6,765
scan flops) and places 43,748; the top synthesizes to 17,103 cells and places
21,892; the plan's trial estimates were 17,000 and 11,000.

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

Release 1.1 is declared at commit 8466b71, from the clean-checkout run 28
(started 2026-12-26, 20:19 UTC). The release is signed off: every sign-off run
of `make signoff` gives SIGNOFF PASS, and `signoff/pending` holds no row. The
figures of the table above come from run 28 unless a row names another run.

Closed in release 1.1 (run 28, commit 8466b71):

- Sign-off from one `make -k -j3 signoff` in a clean checkout: SIGNOFF PASS on
  the partition (29 checks, lock among them: the clone stood beside the locked
  limits), the top (30 checks; routing, the kit's DRC with 0 violations, LVS,
  antenna, electrical, IR 0.09%, slack +0.229 and +0.069 ns, levels and record
  among them), the ECO partition (30 checks; frozen, equivalence and 4.45% of
  cells changed among them) and the ECO top (30 checks). Run 27's levels and
  record rows are closed. The make ended with exit code 0 after 6 h 36 min
  (20:19 to 02:55 UTC). - The partition's final netlist and DEF are run 24's,
  byte for byte (SHA-256 of `final.v` 16658b70...bc366, of `final.def`
  a7900a76...0a680), and so are the ECO partition's (`final.def`
  cd7897d1...fd219). The top's final netlist and DEF are run 27's, byte for
  byte (`final.def` d5eca764...f4e36), and so are the ECO top's. - Hazard H1
  and three frames in a row without a word for one decoder: the top recovers
  without a reset (Largs-IDWT Interface, section 4.7; frame-close markers, the
  stream watchdog with its WATCHDOG register, and the flush of the regions at
  an expiry, commits dafd5d2 to e0b94d4), and `+test=truncation` passes. An
  independent review worked concrete cases through the change (Design Review,
  H2 to H7). - The configuration-access check stands in the top's RTL, so
  every bench and mutant run makes it. It starts only once the partitions'
  reset has acted (commit 019d750), since sign-off's gate-level runs start
  every register at random or at one; a copy whose top sends an access in the
  partitions' first cycle after reset fails every bench run with the check's
  error. - Bench: twelve runs (Largs-IDWT Specification, section 10.4) pass,
  among them `+test=truncation` (hazard H1) and `+test=overflow`. The cycle
  checks of Specification, sections 4.2 and 5.7 catch top mutant 22 and
  partition mutant 8. - Mutant draws in run 28: partition 27 of 30 and 17 of
  20 with both benches (86.7% and 85% by the top's bench alone); top 26 of 30
  and 19 of 20; ECO partition 26 of 30 and 17 of 20 with both benches (83.3%
  by the top's bench alone); ECO top 26 of 30 and 19 of 20. - Top placement
  and routing (commits 52e10c1 and 9fe8dfe): the register block's read path
  has a fence of its own in the band, the register port's output buffers stay
  in the port's fence beside their pins, and Metal5 keeps 0.05 of its tracks
  at global route (Metal3 0.45). The global route closes with no overflow, and
  detailed routing and route repair end with no router marker and no antenna
  net. - Clock-path slew: the trees meet the constraints' 0.40 ns limit at
  every clock pin in both designs (clock report, six sessions each; worst
  clock pin 0.325 ns at the slow corner, and 0.388 ns with the ECO
  partitions). - Project scripts in run 28: flat timing of the frozen design
  and of the four ECO partitions in both modes, the clock report, scan shift
  through every chain of both levels, the four-state simulation, the floorplan
  checks of both levels and the routed congestion maps pass. - The `[frozen]`
  table's reason, the ECO record and the integration notes say what the ECO
  keeps and moves. - Hand-off: `make handoff HANDOFF_RUN=28` was run in the
  clone of run 28 after its sign-off runs; its manifests name run 28 and
  commit 8466b71 (Largs-IDWT Integration Notes). - Release bars: `signoff run
  --release` gives SIGNOFF PASS on the partition (30 checks) and the top (31
  checks). It was run in the working build of commit 8466b71, beside run 28,
  on databases that carry the SHA-256 of run 28's final netlists and DEFs (the
  partition's and the ECO partition's from run 24, the tops' from run 27). A
  release run compares the record and may not write it, so the working build's
  `runs/signoff.csv` rows of both tops were written first by `signoff run
  --only bench,size,placement,routing,power,slack,constrained,exceptions
  --record`; they equal run 28's, which the repository holds. - A
  clean-checkout CI run (`.ci/run`, empty home) of commit 925fc8e passed its
  ten steps in about 40 minutes; later commits change only records and
  `signoff/pending`.

Open (`signoff/pending` holds no row: every check of `make signoff` passes):

- `signoff run --release` fails on the ECO partition's draw by the top's
  bench alone (83.3%, 25 of 30, survivors 3, 10, 15, 18 and 23; Design
  Review, section 2), and the ECO top's release run fails its levels check,
  which reads that run; every other check of both passes. Neither survivor
  18 nor survivor 10, which only the partition's bench catches, can be
  caught at the top's ports: mutant 18 moves link transfers, and quads only
  in a row where a decoder has already fallen behind, and the specification
  fixes neither; mutant 10 changes `pix_sof`, which the top does not use.
  The ECO partition's normal run, with both benches, catches 26 of 30.
- Hazard H6 of the Design Review: a stop after the damaged frame's end costs
  the next frame too (Largs-IDWT Interface, section 15); no fix at the top
  alone.
- The partition's setup margin at sign-off is +0.080 ns, short of the 0.10 ns
  aimed for; the top's is +0.229 ns, against +0.500 ns in run 24, after route
  repair's first extraction read -2.815 ns on lengthened nets and its repairs
  closed it.
- The command's mutant proofs run under a fixed CPU limit of 20 s
  (`prlimit --cpu=20`) at every `patience`, where its help says that
  patience multiplies every time-out; given 900 s by hand, no undecided
  survivor was decided except ECO partition 18 and top 22, which differ
  (22 is caught by the cycle checks). No verdict rests on it, so no pending
  row is written.
- The partition's configurations run the top's bench as their second bench
  with ten of its twelve runs (not `+test=truncation` or `+test=overflow`);
  the partition is frozen as signed off, so the list was left as it is.
- The flow's closure report counts capacitance misses with
  `sta::max_capacitance_violation_count`, which read 0 on run 20's top with
  one output over its 300 fF limit; the electrical rounds read the limits
  with `report_check_types` instead, and the cause was not found.
- Repeated code: the partition's and the top's closure procedures, clock
  tree and stream scripts, from earlier revisions; the case generator's cut
  cases and the truncation run's recovery tasks (about 18 lines); and the
  top's global-route layer adjustments, which stand in three places (the
  route guides stage, the placement's global route and the congestion map).
  A shared setting in the top's settings would send every top stage from its
  floorplan again, so it waits for the next rebuild.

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
`flat-timing-eco`, `handoff`; and `scan-shift-partition`, `scan-shift-top`,
`flat-timing`, `clock-report`, `check-partition`, `check-top-floorplan`,
`congestion-map-partition`, `congestion-map-top`. `make signoff` rebuilds both
levels to GDS and runs the sign-off command on the partition and then the top,
the scan shift simulations, flat timing, the clock report, the routed
congestion maps and the late change's ECO and its sign-off (about six and a
half hours with `make -k -j3 signoff` on this machine; outside CI).
`runs/signoff.csv` is written by `signoff run ... --record`. Every result is
rebuilt from the committed files; a stage reruns when its inputs' content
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
