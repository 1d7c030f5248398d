.. ----------------------------------------------------------------------------
.. releases.rst  Release history
.. ----------------------------------------------------------------------------

===============
Release history
===============

A release is declared from one ``make -k -j3 signoff`` in a clean checkout of
its commit, with an empty build folder and the checkout never moved (record
"Clean-checkout sign-off run"). The releases so far are given in the next
table.

=======  =======  ===  =====================  =====================================================
Release  Commit   Run  Started                Sign-off runs of ``make signoff``
=======  =======  ===  =====================  =====================================================
1.0      ee23dc3  24   2026-12-25, 19:03 UTC  partition SIGNOFF PASS, top, ECO partition and ECO top
                                              open on their mutant draws
1.1      8466b71  28   2026-12-26, 20:19 UTC  SIGNOFF PASS on all four levels
=======  =======  ===  =====================  =====================================================

RTL freeze
==========

The RTL was frozen at commit d5efe12 with N_DEC = 3, and the outlines and
pins with it. The partition's die is 1675.68 x 1368.36 um (2,292,933 um2)
with a core of 1668.96 x 1360.80 um, and the top's die is
3397.92 x 3143.44 um (10,681,158 um2). The sign-off limits hold both die
areas as goals, and the partition's floorplan holds the frozen core height.

Two RTL changes after the freeze, each with a report as its reason and an
independent review, are given in Largs-IDWT Specification, section 7.7. They
are the decoder's bit-window loop (commit 2d2b708) and the per-SRAM registers
at the substream SRAMs (commit 5b50cbc). A third, after release 1.0, is at
the top alone, the recovery from damaged streams (hazard H1, commits dafd5d2
to e0b94d4).

Release 1.0
===========

Release 1.0 is commit ee23dc3, from run 24. It was not signed off. The
partition gave SIGNOFF PASS, while the top, the ECO partition and the ECO top
were open on their mutant draws (25 of 30 each), and the ECO top also on its
levels check, which follows the ECO partition's run. The bench run
``+test=truncation`` (hazard H1) failed there, since the stream stopped after
a frame cut short. Release 1.0 closed the following.

* The partition is signed off, with setup +0.080 ns, hold +0.025 ns and
  43,748 placed cells. Its netlist and DEF are those of runs 14, 20 and 22,
  byte for byte.
* Every check of the top passes but mutants: routing with no router
  violation, the kit's DRC and LVS, electrical, slack (setup +0.500 ns, hold
  +0.053 ns), clocks, crossings, IR drop (0.10%) and levels.
* Run 22's routing and DRC misses on the top, patches dropped by route
  repair's last extraction, are closed by commit 2a50060. It writes the
  routed database before each extraction, so a stage that extracts after
  routing must write its database first.
* Top capacitance. The electrical rounds of route repair buffer each driver
  within 5% of a limit after the last full reroute, and the electrical check
  passes in runs 22 and 24.
* Every check of the ECO partition passes but mutants (slack, frozen,
  equivalence, routing, DRC and LVS among them). Hold is +0.051 ns after the
  hold round of the ECO fix stage, 4.51% of the cells are added or changed,
  outline and pins are kept, and the fix round moves 98 frozen cells.
* Every check of the ECO top passes but mutants and levels (routing, DRC,
  LVS, slack with setup +0.500 ns and hold +0.048 ns, electrical and IR).
* Flat timing of the frozen design and of the four ECO partitions passes in
  both modes, with setup at the slow and hold at the fast corner. Scan shift
  through every chain of both levels, the four-state simulation, the
  floorplan checks and the clock report pass. The clock-path slew limit was
  not yet in the constraints.
* ``make signoff`` from a clean checkout runs every stage and both designs'
  sign-off. Run 24 took 4 h 21 min to the top's GDS and about 5 h 50 min to
  the ECO top's verdict, with three stages side by side.
* Hand-off. ``make handoff HANDOFF_RUN=24`` builds the views of both designs
  from run 24's databases (Largs-IDWT Integration Notes).
* The routed congestion maps are drawn by ``make congestion-map-partition
  congestion-map-top``.
* The unit benches' time-outs follow this machine, which runs them about half
  as fast as the earlier one (decoder units 400 s, top units 60 s). A hung run
  still fails.

Between the releases
====================

Runs 25 to 27 changed the top alone, on a copy of run 24's build, so the
partition's and the ECO partition's databases and views stayed run 24's.
Run 25 tapped the link senders' clock gates on the register tree, and runs 26
and 27 rebuilt the top on the recovery RTL (records "Link sender clock gates
on the register tree" and "Top rebuilt on the recovery RTL"). Commit 8466b71
removed run 27's levels and record rows from ``signoff/pending`` before the
clean-checkout run that renews them.

Release 1.1
===========

Release 1.1 is commit 8466b71, from run 28, which started at 20:19 UTC on
2026-12-26 and ended with exit code 0 at 02:55 UTC on 2026-12-27 (6 h
36 min). It is signed off, and ``signoff/pending`` held no row at that
commit. Release 1.1 closed the following.

* Sign-off. SIGNOFF PASS on the partition (29 checks, lock among them, since
  the clone stood beside the locked limits), the top (30 checks, among them
  routing, the kit's DRC with 0 violations, LVS, antenna, electrical, IR drop
  0.09%, slack +0.229 and +0.069 ns, levels and record), the ECO partition
  (30 checks, among them frozen, equivalence and 4.45% of cells changed) and
  the ECO top (30 checks). Run 27's levels and record rows are closed.
* The partition's final netlist and DEF are run 24's, byte for byte, and so
  is the ECO partition's DEF. The top's final netlist and DEF are run 27's,
  byte for byte, and so are the ECO top's. The SHA-256 of each is given in
  record "Clean-checkout sign-off run".
* Hazard H1 and three frames in a row without a word for one decoder. The top
  recovers without a reset (Largs-IDWT Interface, section 4.7) by frame-close
  markers, the stream watchdog with its WATCHDOG register and the flush of
  the regions at an expiry (commits dafd5d2 to e0b94d4), and
  ``+test=truncation`` passes. An independent review worked concrete cases
  through the change (Largs-IDWT Design Review, H2 to H7).
* The configuration-access check stands in the top's RTL, so every bench and
  mutant run makes it. It starts only once the partitions' reset has acted
  (commit 019d750), because sign-off's gate-level runs start every register
  at random or at one. A copy whose top sends an access in the partitions'
  first cycle after reset fails every bench run with the check's error.
* Bench. The twelve runs of Largs-IDWT Specification, section 10.4 pass,
  ``+test=truncation`` and ``+test=overflow`` among them. The cycle checks of
  Specification, sections 4.2 and 5.7 catch top mutant 22 and partition
  mutant 8.
* Mutant draws of run 28. The partition catches 27 of 30 and 17 of 20 with
  both benches (86.7% and 85% by the top's bench alone), the top 26 of 30 and
  19 of 20, the ECO partition 26 of 30 and 17 of 20 with both benches (83.3%
  by the top's bench alone) and the ECO top 26 of 30 and 19 of 20.
* Top placement and routing (commits 52e10c1 and 9fe8dfe). The register
  block's read path has a fence of its own in the band, the register port's
  output buffers stay in the port's fence beside their pins, and Metal5 keeps
  0.05 of its tracks at global route (Metal3 0.45). The global route closes
  with no overflow, and detailed routing and route repair end with no router
  marker and no antenna net.
* Clock-path slew. The trees meet the constraints' 0.40 ns limit at every
  clock pin in both designs in all six sessions of the clock report (worst
  clock pin 0.325 ns at the slow corner, and 0.388 ns with the ECO
  partitions).
* Project scripts of run 28. Flat timing of the frozen design and of the four
  ECO partitions in both modes, the clock report, scan shift through every
  chain of both levels, the four-state simulation, the floorplan checks of
  both levels and the routed congestion maps pass.
* The ``[frozen]`` table's reason, the ECO record and the integration notes
  say what the ECO keeps and moves.
* Hand-off. ``make handoff HANDOFF_RUN=28`` was run in run 28's clone after
  the final databases and flat timing of both designs were written. Its
  manifests name run 28 and commit 8466b71 (Largs-IDWT Integration Notes).
* Release bars. ``signoff run --release`` gives SIGNOFF PASS on the partition
  (30 checks) and the top (31 checks). It was run in the working build of
  commit 8466b71 beside run 28, on databases that carry the SHA-256 of run
  28's final netlists and DEFs. A release run compares the record and may not
  write it, so the working build's ``runs/signoff.csv`` rows of both tops
  were written first by ``signoff run --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record``.
  They equal run 28's, which the repository holds. The release bars fail on
  the ECO partition's draw by the top's bench alone (83.3%) and so on the ECO
  top's levels check, which stay open (README, Status).
* A clean-checkout CI run (``.ci/run``, empty home) of commit 925fc8e passed
  its ten steps in about 40 minutes. The later commits of the release change
  only records and ``signoff/pending``.

The worst paths of each level in release 1.1, the cause of the top's drop at
its first routed extraction and the verdict on ECO partition mutant 15 are
given in record "Release 1.1 timing paths and mutant 15".
