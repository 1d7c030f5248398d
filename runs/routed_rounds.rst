.. ----------------------------------------------------------------------------
.. routed_rounds.rst  Electrical and hold rounds on the routed databases
.. ----------------------------------------------------------------------------

==================================================
Electrical and hold rounds on the routed databases
==================================================

Run 20 left two misses that both came from the last full reroute of a
stage: one top register output at 300.8 fF (limit 300 fF) and hold at
-0.017 ns on 5 frozen scan paths of the ECO partition. Both stages now end
with rounds that extract the routed database as sign-off extracts it, fix
what is within a margin of a limit, and route only the nets that the fix
changed, with every other cell held (``reroute_round`` in the shared
rerouting script). Run 21 tried each round on run 20's routed databases
(commit 59514cb for the top, the ECO fix stage of commit 4bf0968 for the
ECO partition); run 22 is the clean-checkout ``make -k signoff`` of commit
4bf0968.

Top: capacitance after the reroute
==================================

The route repair stage reads its electrical margin on the extraction of the
routed top before ``repair_design``, then routes every changed net again.
Run 20's ``u_stream_parser.write_data[33]_reg/Q`` drives the same bit's
register of both per-SRAM write pipes. Its load as read from run 20's
databases (the flow's extraction, with sign-off's corner scaling):

::

    before route repair (10_detail_route.odb)   244.3 fF   wire 236.5 fF
    after route repair (final.odb)               300.6 fF
    sign-off, run 20                             300.8 fF   limit 300 fF

At 244.3 fF it was 19% under the limit, outside the 15% margin of the
repair, and the reroute added 56 fF of wire. Of the 388 nets of over
150 fF at the slow corner, 24 grew by more than 15% in that reroute and one
by 45%, so no margin before the reroute covers it. The pending row had said
that the flow read the net under 300 fF. That was wrong: the flow's own
extraction of the final database reads 300.6 fF. Only the closure report's
miss count (``sta::max_capacitance_violation_count``) read 0 on that
database; why it does was not found, and the rounds below read the limits
with ``report_check_types`` instead.

The fix (commit 59514cb): after the antenna rounds, the routed top is
extracted again and each driver within 5% of a slew or capacitance limit
gets a buffer beside it (``electrical_round``); only its nets are routed
again. At most two rounds. The stage report gains the line
``electrical round buffers``.

Run 21, top (route repair on run 20's ``10_detail_route.odb``, eight
threads, 1,788 s):

::

    nets changed                810
    electrical round 1          4 drivers buffered (write_data[33], write_data[39],
                                plane_queue[2] and plane_queue[0] chain[37])
    incremental reroute         333 violations -> 0 in the same session
    electrical round 2          0 drivers
    router markers              0
    antenna nets                0

Flow figures on its final database: setup +0.318 ns at the slow corner,
hold +0.053 ns slow and +0.066 ns fast, no slew or capacitance miss; the
largest load is 0.28 of 0.30 pF (``chain[28]_reg/Q``) and the worst slew
0.40 of 0.60 ns.

ECO partition: hold after the fix round
=======================================

The ECO's fix round sizes the frozen drivers that the change loaded and
routes every net afresh. The frozen fifo's clock and scan wires moved with
it, and hold at the fast corner on the same scan endpoints of
``g_band[7].u_fifo`` (``entries[14][8]_reg/SCD`` the worst) went from
+0.025 ns in the frozen partition to +0.007 ns after the ECO stage and to
-0.017 ns after the fix round. Ten endpoints were under 0.03 ns and twelve
under 0.05 ns.

The fix (commit 4bf0968): after the fix round's antenna rounds, the routed
ECO partition is extracted as sign-off extracts it; where hold at the fast
corner is under 0.05 ns, ``repair_timing -hold`` adds delay buffers with the
placed cells locked, and only their nets are routed again. The fix report
gains ``hold round cells`` and one ``hold:`` line a buffer.

Run 21, ECO partition (fix stage on run 20's ECO database, eight threads,
928 s):

::

    hold round cells            12
    incremental reroute         53 violations -> 0
    router markers              0
    antenna nets                0
    setup WNS slow (flow)       +0.112 ns
    hold WNS fast (flow)        -0.017 ns -> +0.051 ns

A delay-cell round tried in run 20 had routed every net again and stopped
in detailed routing with 370,000 violations in its first pass; this round
routes only the nets that the buffers changed.

Run 22
======

Run 22 is ``make -k signoff`` in a clean clone of commit 4bf0968 (record
"Clean-checkout sign-off run"). Both rounds acted as in run 21, to the
figure.

ECO partition: the hold round added the same 12 buffers; the flow reads
setup +0.112 ns and hold +0.051 ns at the fast corner, and sign-off's slack
check passes at every corner in both modes (it then failed on the pending
row that still listed the old miss, which has been removed). Flat timing
across the four ECO partitions passes: setup +0.112 ns at the slow corner,
hold +0.051 ns at the fast corner, both modes.

Top: route repair (2,914 s) changed 810 nets, electrical round 1 buffered
the same 4 drivers and round 2 none; no router marker, no antenna net; the
final stage reads setup +0.318 ns and hold +0.053 ns (slow) and +0.066 ns
(fast), no slew or capacitance miss. Sign-off's electrical check passes
(it too failed only on the old pending row), and so does slack. But its
routing check fails:

::

    FAIL  routing      5 of 9 items passed, 748 s
      fail rules/Metal_Spacing/Metal2: 2 ... u_link_sender2.credit_counter[2].credit[1] at 653.757 1525.628 um
      fail rules/Min_Area/Metal2: 7697 ... _00038_ at 1321.920 1475.460 um ... and 7694 more
      fail rules/Min_Area/Metal3: 1470 ... and 1467 more
      fail rules/Min_Area/Metal4: 778 ... and 775 more
      note: no wire has a patch: extract_parasitics drops them, so write the
            database and the DEF before it

Cause: round 2 extracted the routed top, found no driver to buffer, and the
stage then wrote its database, whose wires had lost the router's patches in
that extraction. Run 21's trial had been read on the flow's figures only,
not by sign-off's routing check. The ECO partition passed routing in the
same run because its hold round routed after its extraction. Every other
stage of both levels writes its database before it extracts.

Fix (commit 2a50060): route repair writes its database before the rounds
and again after each round that routes, never after an extraction; the ECO
fix stage writes its database before the hold round's extraction and again
after the round's routing. The top's route repair, final and stream stages
were run again on a copy of run 22's build at that commit (run 23, below).

Run 23 (commit 2a50060, ``make gds-top`` in a clone whose build folder was a
copy of run 22's, so that only route repair, final and stream ran; eight
threads): route repair took 3,940 s beside other runs, changed the same 810
nets, and its rounds buffered the same 4 drivers in round 1 and none in
round 2; no router marker, no antenna net. Sign-off on its GDS, with
``signoff run signoff/largs_idwt.toml --only routing,electrical,slack``:

::

    PASS  electrical   19 of 19 items passed, 84 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  routing      6 of 6 items passed, 221 s
    figures: ... setup_slack_ns=0.49983 hold_slack_ns=0.053319

Router violations 0 (run 22: 9,947). The timing figures equal run 22's, as
the wires are the same and only the patches are kept. The kit's DRC on its GDS (``--only drc``) was started twice and stopped
both times unfinished (the second time after 3 hours beside run 24, to free
memory for it); it gave no result.

Run 24
======

Run 24 is ``make -k -j3 signoff`` in a clean clone of commit ee23dc3, which
holds the fix (record "Clean-checkout sign-off run"). The top's final
netlist and DEF are identical, byte for byte, to run 23's, and its whole
sign-off run passes every check but mutants:

::

    PASS  routing      6 of 6 items passed, 542 s
    PASS  lvs          11 of 11 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 3087 s
    SIGNOFF OPEN largs_idwt (not signed off): 28 passed; open: mutants; ...

The ECO partition's DEF is identical to run 22's: its hold round routes
after its extraction, so the new write before that extraction changes
nothing there.
