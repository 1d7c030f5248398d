# Largs-IDWT

Largs-IDWT is the four-plane wavelet raw decoder of a cinema recorder's playback
path, in IHP SG13G2 at 118.8 MHz. It parses a 64-bit compressed stream of
4096 x 2160 12-bit Bayer frames, rebuilds each colour plane with a three-level
integer 5/3 inverse wavelet after adaptive Golomb-Rice and zero-run decoding,
and delivers one 2x2 Bayer quad a cycle to the debayer. Four hardened
`idwt_plane` partitions (four SRAMs each) sit under the `largs_idwt` top (two
SRAMs), which holds the stream parser, the substream buffer, the links, the
quad merger and the register port.

![Routed top, run 40](runs/largs_idwt_routed.png)

The routed top of release 1.2 (run 40) with its four partitions (run 39),
drawn from its GDS. The routed partition (run 39) is in
`runs/idwt_plane_routed.png`. The routed congestion maps
`runs/largs_idwt_routed_congestion.png` and
`runs/idwt_plane_routed_congestion.png` are runs 40's and 39's, with no
overflow on either level. Release 1.1's pictures stand at commit 8466b71.

The documents in `doc/` are Largs-IDWT Specification, Interface, Design Review
and Integration Notes. Run records are in `runs/` under the Run table, and the
releases are recorded in "Release history".

## Targets and results

The table gives each target against release 1.2's measured figure, with the
run of the Run table and the commit that made it; release 1.1's figures
(run 28) stand at commit 8466b71. Runs 39 and 40 used the flow of commit
450534b, and runs 43 and 44 that of commit 5d83cd4, which only gathers the
search for a stronger cell into one procedure. Routed figures are the
sign-off command's on extracted parasitics unless the row says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.318 ns at the slow corner, hold WNS +0.050 ns at the fast corner, both modes | `signoff run`, run 39, 450534b |
| Core clock, top | 8.417 ns at the slow corner, hold also at the fast corner | setup WNS +0.237 ns at the slow corner, hold WNS +0.016 ns at the fast corner, both modes | `signoff run`, run 40, 450534b |
| Flat timing, four partitions | no violation, setup slow, hold fast, both modes | setup +0.237 ns at the slow corner, hold +0.016 ns at the fast corner, both modes | flat timing script, runs 39 and 40, 450534b |
| Flat timing, four ECO partitions | the same | setup +0.237 ns at the slow corner, hold +0.016 ns at the fast corner, both modes | flat timing script, runs 43 and 44, 5d83cd4 |
| Clock tree slew | at most 0.40 ns at every clock pin, each corner and mode | 0.383 ns at the slow corner (`u_plane*/clkload9/A`), 0.314 ns at the typical corner, all six sessions pass; with the late change 0.386 and 0.315 ns | clock report script, runs 39 and 40 (450534b), 43 and 44 (5d83cd4) |
| Output rate | at least 425 Msamples/s | 457.83 Msamples/s (three 4096 x 64 frames) | bench `+test=workload`, run 40 sign-off, 450534b |
| Partition starting utilization | 56%, outline fixed at RTL freeze | 54.14% in the frozen outline (die 1675.68 x 1368.36 um), below the target, since the gated banks lost their enable multiplexers | partition floorplan check, run 32, a6cba50 |
| Plain channels between partitions | at most 40 um | 39.84 um (die 3397.92 x 3143.44 um) | floorplan check, run 35, 6d66ef1 |
| Partition routing layers | Metal1 to Metal5 | routed on Metal1 to Metal5, no router violation, DRC and LVS clean | `signoff run`, run 39, 450534b |
| Top routing layers | up to TopMetal1 | routed on Metal2 to TopMetal1, no global-route overflow, no router violation, DRC and LVS clean | `signoff run`, run 40, 450534b |
| Static IR drop | 3% per rail (2% partition, 1% top) | partition 0.07%, top 0.10% (each within its share) | `signoff run`, runs 39 and 40 |
| Scan | full scan, 2 chains a partition, 8 at the top | shift simulation passes through both partition chains and all 8 top chains, with and without the late change | scan shift script, runs 39, 40, 43 and 44 |
| Late change | ECO on the frozen partition, outline and pins kept, at most 5% of cells | 4.53% of cells by the command's count, 4.60% by `scripts/eco_cells.py`; outline and pins kept; setup +0.295 ns, hold +0.052 ns, equivalence and gate simulation pass | `signoff run`, run 43, 5d83cd4 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | partition SIGNOFF PASS, 29 checks (run 39); top SIGNOFF PASS, 30 checks (run 40); ECO partition SIGNOFF PASS, 30 checks (run 43); ECO top SIGNOFF PASS, 30 checks (run 44) | `signoff run`, runs 39, 40, 43 and 44 |
| Release bars (`signoff run --release`) | nothing open at a release | not run for release 1.2; release 1.1 passed on the partition and the top and failed on the ECO partition's mutant draw | release 1.1 at commit 8466b71 |
| Power, partition | at most 40.0 mW (15% below release 1.1) | 29.48 mW, against 47.10 mW in release 1.1 | `signoff run` power check, run 39, 450534b |
| Power, whole block | at most 194.4 mW | 153.50 mW, against 228.68 mW in release 1.1 | `signoff run` power check, run 40, 450534b |
| Power with the late change | at most 40.7 mW (partition) and 197.2 mW (whole block) | 30.24 mW (run 43); whole block 156.53 mW (run 44) | `signoff run` power check, runs 43 and 44, 5d83cd4 |

Power is read on the workload at the typical corner (Largs-IDWT
Specification, section 8.3). The partition synthesizes to 29,261 cells
(N_DEC = 3) and places 38,816, and the top 17,535 and 23,391, against trial
estimates of 17,000 and 11,000 (the command's counts, runs 32 and 35).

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
  197.2 mW with the late change). All four are met: 29.48 mW (run 39),
  153.50 mW (run 40), 30.24 mW (run 43) and 156.53 mW (run 44).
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
- The partition of release 1.2 is run 39: run 32's database through the
  route fix stage of commit 450534b, which sizes clock drivers on the
  extracted parasitics and sizes an input that the diode rounds leave over
  the antenna ratio (record "Clock slew and the late change's cell count").
  Its whole `signoff run` gives SIGNOFF PASS with 29 checks: setup +0.318
  ns, hold +0.050 ns, power 29.48 mW. Run 39 ran in a side build, and its
  sign-off and the top's in a second checkout of commit 450534b.
- The top of release 1.2 is run 40, rebuilt from its floorplan at commit
  450534b's flow, whose clock tree stage repeats a tree net that the tree
  builder left 1.2 mm from its loads. It was built on the views of run 38,
  which differ from run 39's only in the cell area line, and its GDS holds
  run 39's partition. Its whole `signoff run` gives SIGNOFF PASS with 30
  checks: setup +0.237 ns, hold +0.016 ns at the fast corner, power
  153.50 mW. Flat timing, the clock report (all six sessions) and the scan
  shift simulation pass.
- The late change is run 43, made on run 39 by `make eco-partition` with the
  patch's single sum in stage 2. It adds or changes 4.53% of the cells by
  the command's count and 4.60% by `scripts/eco_cells.py`. Its whole
  `signoff run` gives SIGNOFF PASS with 30 checks: setup +0.295 ns, hold
  +0.052 ns, power 30.24 mW, worst register clock pin 113.6 ps at the
  typical corner (record "Late change on the final partition").
- The ECO top is run 44, run 40's database over run 43's abstract. Its
  whole `signoff run` gives SIGNOFF PASS with 30 checks: setup +0.237 ns,
  hold +0.016 ns at the fast corner, power 156.53 mW.
  Flat timing with four copies of run 43 and the clock report pass in both
  modes and all six sessions.
- The hand-off views were built from these runs: `make handoff-frozen
  HANDOFF_RUN=40` at commit 5d83cd4 (runs 39 and 40) and `make handoff-eco
  HANDOFF_RUN=44` at commit d111055 (runs 43 and 44). Each manifest names
  its run and commit.
- The two top-level faults of release 1.1 were mended in the RTL and laid
  out again at both levels, not changed by an ECO or a metal change on
  release 1.1's databases, so no such script stands in the tree for them.

## Open

- The top's hold margin at the fast corner is +0.016 ns (run 40), against
  +0.042 ns in run 35; the flow's hold repair keeps 0.03 ns before its last
  reroute.
- OpenSTA's slew checks leave `set_max_transition -clock_path` out at clock
  pins, so neither the flow's repairs nor the sign-off command's electrical
  check see that limit; the project's clock report measures it, and the
  flow sizes clock drivers and repeats long tree nets against it.
- Release 1.2 has not had its clean-checkout `make signoff` or its
  `--release` verdicts, and is not declared. Its runs were made in the
  working build, stage by stage (runs 39, 40, 43 and 44), and a clean
  checkout's `make -k -j3 signoff` takes about six and a half hours.
- Release 1.1's release bars fail on the ECO partition's draw by the top's
  bench alone (83.3%, survivors 3, 10, 15, 18 and 23) and so on the ECO
  top's levels check. Survivors 18 and 10 cannot be caught at the top's
  ports (Largs-IDWT Design Review, section 2). Release 1.2's ECO partition
  draw reads 86.7% by that bench (run 43, survivors 3, 18 and 23); no
  `--release` run has been made on it.
- tool: The sign-off command runs its mutant proofs and set-aside analyses
  under fixed CPU limits (20 s, and 65 and 66 s for the analyses of the two
  tops) that `patience` does not change, although its help says that
  patience multiplies every tool's time-out. In release 1.1's ECO runs,
  mutant 15's analysis stopped at 20 s without a verdict at patience 2 and 8
  (record "Release 1.1 timing paths and mutant 15"). Tried again in run 36,
  on release 1.2's ECO partition, it was set aside as equivalent within the
  limit, and in run 43 it was set aside by rule and redrawn; the limit
  itself is unchanged.
- Hazard H6 (Largs-IDWT Design Review). A stop after a damaged frame's end
  costs the next frame too (Largs-IDWT Interface, section 15).
- Release 1.1's partition setup margin is +0.080 ns, short of the 0.10 ns
  aimed for; release 1.2's partition reads +0.229 ns (run 32).
- Release 1.1 carries both faults that release 1.2's top RTL mends: a
  register access met by a core reset can be acknowledged and lost, and quads
  stop for 4 or 5 cycles inside a row after the merger restarts a plane. Its
  top Liberty was written with the kit's later cell revision (Largs-IDWT
  Integration Notes, section 10); release 1.2's hand-off views (runs 40 and
  44) take the platform's cells.
- The partition's latency rose by about 0.7 ns in release 1.2, so the
  latency balance puts 31 delay buffers on the register port clock and
  16 at the head of the strip's tree (run 35). Each register port
  input then needs a delay cell for hold, since the early and late derates
  of 5.07 ns of latency are about 0.48 ns apart at the slow corner.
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
- Release 1.1's top flow set no layer RC, so route repair's first
  extraction read -2.815 ns (run 27). With the platform's layer values and
  sign-off's scaling (commit 3184b4f), run 35's first extraction read
  +0.318 ns, within 0.08 ns of its final database.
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
| Late change | `eco-partition`, `eco-count`, `eco-top`, `signoff-eco-partition`, `signoff-eco-top`, `flat-timing-eco`, `scan-shift-eco` |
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
