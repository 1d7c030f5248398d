.. ----------------------------------------------------------------------------
.. partition_route_fix.rst  Partition fixes on the routed database
.. ----------------------------------------------------------------------------

======================================
Partition fixes on the routed database
======================================

Run 12 added the route fix stage (``flow/partition/route_fix.tcl``,
``make route-fix-partition``) between route repair and the final database
of run 9, on eight threads in 1,093 s. It is an ECO on the routed database
for the three kinds of miss that the whole sign-off run of run 9 left:
setup in the decoders' bit-window loop, four repair-buffer outputs over
300 fF and four antenna nets. The whole sign-off run followed on the new
final database.

Cause and fix
=============

Sign-off's slow corner takes the extracted capacitance times 1.12. The
repair of run 9 judged capacitance on placement estimates, which put the
four buffer outputs well under their limit, and the kit's extraction then
gave 2 misses unscaled and 4 scaled. The stage sizes up every driver whose
extracted load is above 80% of its limit in the slow library (9 drivers).

On the worst setup paths, repair had left runs of single-load buffers
next to their driver and their load, each about 0.11 ns:

::

    rebuffer33670/X (sg13g2_buf_1)    0.128    8.086
    rebuffer33427/X (sg13g2_buf_8)    0.123    8.209
    rebuffer31896/X (sg13g2_buf_8)    0.106    8.315

Every such buffer within 20 um of both neighbours on a path below 0.25 ns
of slack is taken out (27), and sizing and pin swaps follow on placement
estimates, with no new buffer. The stage then routes every net afresh with
diodes on the guides, as route repair does. Routing only the changed nets
failed. The global router stopped on the guides kept in the database, and
on the kept wires after extraction:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

and repair without the global router initialized crashed in
``GlobalRouter::addDirtyNet``, so the buffers go before the global route
and the incremental repair skips buffer removal.

Figures
=======

The table gives the figures of the whole sign-off run on run 9 and on
run 12 (extracted parasitics, capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast corner).

================================  ================  ================
Figure                            Run 9             Run 12
================================  ================  ================
Setup WNS, slow (ns)              -0.097            -0.127
Setup TNS, slow (ns)              -3.04             -2.42
Endpoints missing setup           53                35
Hold WNS, fast (ns)               +0.014            +0.014
Pins over 300 fF                  4                 0
Antenna nets                      4                 0
Router markers                    0                 0
================================  ================  ================

The electrical and antenna checks now pass, and the setup slack stays open.
On the kit's rules without scaling, the stage's own report reads +0.067 ns
before and +0.055 ns after, so the worst path moved by about 0.01 ns on the
unscaled wires and by 0.03 ns scaled. The worst path now starts at
``offset_byte[7]`` in decoder 2 and runs through another branch of the same
loop, a chain of fanout buffers of about 0.14 ns each with 2 to 8 loads
into the window multiplexers. With the delay buffers out, placement
estimates gave the loop +0.246 ns, which routing did not keep, so on this
loop the estimates no longer agree with extraction within 0.02 ns as they
did in run 9.

What is left
============

The bit-window loop misses by 0.127 ns at the slow corner with the sign-off
scaling. Three attempts have been made: repair at route repair with a
0.45 ns margin (run 9), repair on extracted parasitics (run 9's first pass,
-0.270 ns), and this ECO. The remaining cause is the loop's structure, an
offset register whose fanout tree reaches all 64 window multiplexers in the
same cycle as the leading-zero count and the length add. Closing it needs a
balanced fanout tree built for the loop's endpoints, or register duplication
of the offset in the RTL, which is frozen and would need this report as its
reason.
