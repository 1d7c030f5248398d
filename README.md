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
its GDS. The routed partition of release 1.2, with its bank clock gates
(run 32), is in `runs/idwt_plane_routed.png`, and its routed congestion map
in `runs/idwt_plane_routed_congestion.png`. The top's routed congestion map
`runs/largs_idwt_routed_congestion.png` is release 1.1's (run 28). Run 28's
final DEFs repeat run 27's (top) and run 24's (partition) byte for byte, and
its top picture and congestion map are identical to the committed files.

The documents in `doc/` are Largs-IDWT Specification, Interface, Design Review
and Integration Notes. Run records are in `runs/` under the Run table, and the
releases are recorded in "Release history".

## Targets and results

The table gives each target against its measured figure, with the run of the
Run table and the commit that made it. Routed figures are the sign-off
command's on extracted parasitics unless the row says otherwise.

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
| Release bars (`signoff run --release`) | nothing open at a release | partition SIGNOFF PASS (30 checks); top SIGNOFF PASS (31 checks); ECO partition SIGNOFF FAIL on mutants, 83.3% by the top's bench alone (25 of 30, against 85%); ECO top SIGNOFF FAIL on levels alone, which reads the ECO partition's release run | `signoff run --release` in the working build of commit 8466b71, whose final netlists and DEFs carry the SHA-256 of run 28's (Open) |
| Power, partition | at most 40.0 mW (15% below release 1.1) | 29.46 mW in release 1.2's partition (goal met), against 47.10 mW in release 1.1 | `signoff run` power check, run 32 (commit a6cba50), and run 28, 8466b71 |
| Power, whole block | at most 194.4 mW | 228.68 mW (release 1.1), four partitions and the top's own cells; release 1.2's top not yet built | `signoff run` power check, run 28, 8466b71 |

Power is read on the workload at the typical corner (Largs-IDWT
Specification, section 8.3). The partition synthesizes to 34,703 cells (N_DEC = 3) and places 43,748,
and the top 17,103 and 21,892, against trial estimates of 17,000 and 11,000.

## Status

Release 1.1 is the signed-off release.

- It is commit 8466b71, from run 28, one `make -k -j3 signoff` in a clean
  checkout (record "Clean-checkout sign-off run"). Every level gives SIGNOFF
  PASS and `signoff/pending` held no row at that commit.
- Its hand-off views were built by `make handoff HANDOFF_RUN=28` in run 28's
  clone (Largs-IDWT Integration Notes).
- The release bars pass on the partition and the top. They fail on the ECO
  partition's mutant draw and so on the ECO top's levels check (Open).

Release 1.2, for power, is in progress and not declared.

- Its goals are 15% below release 1.1 on the workload (`power_mw` at most
  40.0 mW for the partition, 194.4 mW for the whole block, and 40.7 and
  197.2 mW with the late change). The three that wait for the top and the
  late change stand in `signoff/pending` with run 28's figures.
- The RTL has the clock gates of the register banks chosen from release 1.1's
  power breakdown (Largs-IDWT Specification, sections 4.3 and 8.3): 147 in
  each partition and 192 in the top. Each level's gates had an independent
  review (Largs-IDWT Design Review, G1 to G3).
- The top's RTL mends two faults of release 1.1 (Largs-IDWT Specification,
  section 7.7). A register access met by a core reset is now held and
  performed after it (Largs-IDWT Interface, section 13.1), and the merger's
  FIFO of 48 places per plane restarts a plane without a hole inside a row
  (Specification, section 6.7). Unit benches of both run on the top with its
  partitions, and each was seen to fail on the RTL before the mend. The top
  bench's workload reads 457.83 Msamples/s (204,054 cycles).
- The partition of release 1.2 is run 32, built from synthesis to GDS at
  commit edf7f16's flow (record "Partition with bank clock gates"). Its
  route fix stage ends with a hold round on the extracted parasitics, which
  holds run 30's 0.003 ns scan hop. Its whole `signoff run` gives SIGNOFF
  PASS with 30 checks (lock, DRC, LVS, IR, slack, equivalence, gatesim,
  mutants 86.7% and 85%, coverage 100%, goals and record among them): setup
  +0.229 ns at the slow corner, hold +0.053 ns at the fast corner, power
  29.46 mW.
- The top has not been built on run 32's views with the mended RTL. Run 33
  reached the clock tree stage (setup +0.148 ns, hold +0.100 ns), and its
  global route was stopped after 240 rounds with its overflow not closed
  (record "Partition with bank clock gates"). The late change has not been
  made on the new partition.

## Open

- The release bars fail on the ECO partition's draw by the top's bench alone
  (83.3%, survivors 3, 10, 15, 18 and 23) and so on the ECO top's levels
  check. Survivors 18 and 10 cannot be caught at the top's ports (Largs-IDWT
  Design Review, section 2).
- tool: The sign-off command runs its mutant proofs and set-aside analyses
  under fixed CPU limits (20 s, and 65 and 66 s for the analyses of the two
  tops) that `patience` does not change, although its help says that
  patience multiplies every tool's time-out. On the ECO partition, mutant 15's
  analysis stopped at 20 s without a verdict at patience 2 and 8, where the
  partition's release run proved it in 2.11 s, so 15 stays a survivor at the
  release (record "Release 1.1 timing paths and mutant 15").
- Hazard H6 (Largs-IDWT Design Review). A stop after a damaged frame's end
  costs the next frame too (Largs-IDWT Interface, section 15).
- Release 1.1's partition setup margin is +0.080 ns, short of the 0.10 ns
  aimed for; release 1.2's partition reads +0.229 ns (run 32).
- Release 1.1 carries both faults that release 1.2's top RTL mends: a
  register access met by a core reset can be acknowledged and lost, and quads
  stop for 4 or 5 cycles inside a row after the merger restarts a plane. Its
  top Liberty was written with the kit's later cell revision (Largs-IDWT
  Integration Notes, section 10), and the top's views are written with the
  platform's cells from the next top build on.
- The top's global route on run 32's views and the mended RTL overflows in
  the south band under the register port's pins, just west of the foot of
  the channel between the lower partitions (x = 1400 to 1600 um, y = 0 to
  30 um), where release 1.1's route also needed rounds that gave up the wide
  rule on the band's clock nets. A side run of 10 rounds left 203
  edges of overflow there; 31 delay buffers of the register port clock now
  stand at the channel's foot, since the partition's latency rose by about
  0.7 ns. The top's tap search now takes 0.19 ns a chain stage, as run 31
  measured, which no routed top has run yet.
- The partitions' own output pauses 2 or 4 cycles at a time with `pix_ready`
  at 1 in the rows where all three levels take input, 50 to 143 times in each
  run of the restart bench and about 880 to 900 times on the workload. The
  restart bench lists them and does not count them, since section 6.7 bounds
  only the restart. The output rate goal holds with them.
- The locked top bench's capture-mode check (`+test=resets`) counts edges to
  `cs_ready` after two releases at different clock phases, so its verdict
  moves with the phase. The merger change alone failed it (5 against 4
  edges), and so does release 1.1's RTL with the bench clock at 8.410 or
  8.420 ns. With both mends it passes.
- Release 1.1's top setup margin is +0.229 ns (+0.500 ns in run 24). Its flow
  set no layer RC, so its estimates took about 0.09 fF/um against 0.16 to
  0.20 in extraction, and route repair's first extraction read -2.815 ns (run
  27). The top flow now takes the platform's layer values with sign-off's
  scaling (commit 3184b4f), which no routed top has run yet.
- The partition's clock latency at the slow corner rose from about 1.7 to
  2.4 ns mean with its 152 gates (runs 30 and 32), which the top takes from the
  partition's views. Its starting utilization is 54.14% in the frozen
  outline, below the 56% target, since the gated banks lost their enable
  multiplexers; the floorplan check reports it and fails only above the
  target.
- `sta::max_capacitance_violation_count` read 0 on run 20's top with one
  output over 300 fF (cause not found), so the flow reads `report_check_types`.
- Repeated code in both levels' closure, clock tree and stream scripts, the
  case generator, the truncation run and the top's layer adjustments waits
  for the next rebuild. The gate benches of release 1.2 repeat the unit
  benches' instantiations and clock and reset blocks beside them (about 20
  to 30 lines each). The restart bench repeats the locked top bench's case
  file reading (about 30 lines), since that bench cannot change, and the
  register reset bench repeats the register unit bench's header.

## Tools

The machine's sign-off command `signoff` (version 1.6d) judges every check,
and only SIGNOFF PASS is signed off. The flow needs Yosys with read_slang,
OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, Python 3.11 and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the model's self-test, the unit benches, the four-state check, the
top's lock, design, bench, coverage and mutant checks and the partition's
coverage, the partition flow through placement with its checks, and
`signoff run --early` on both levels.

The main make targets are listed by level in the next table.

| Level | Targets |
|---|---|
| Partition | `synth-partition`, `place-partition`, `clock-tree-partition`, `route-guides-partition`, `detail-route-partition`, `route-repair-partition`, `route-fix-partition`, `final-partition`, `gds-partition`, `views-partition`, `picture-partition` |
| Top | `synth-top`, `place-top`, `clock-tree-top`, `route-guides-top`, `detail-route-top`, `route-repair-top`, `final-top`, `gds-top`, `picture-top` |
| Late change | `eco-partition`, `eco-count`, `eco-top`, `signoff-eco-partition`, `signoff-eco-top`, `flat-timing-eco` |
| Checks and hand-off | `scan-shift-partition`, `scan-shift-top`, `flat-timing`, `clock-report`, `check-partition`, `check-top-floorplan`, `congestion-map-partition`, `congestion-map-top`, `handoff` |

`make signoff` rebuilds both levels to GDS and the late change, and runs the
sign-off command and the project's scripts on each (about six and a half
hours with `make -k -j3 signoff`, outside CI). A stage reruns when its
inputs' content changes, and `build/` may be a link to a cache folder.

The repository is laid out as follows.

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
