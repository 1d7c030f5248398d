.. ----------------------------------------------------------------------------
.. partition_routed.rst  Partition routed to GDS
.. ----------------------------------------------------------------------------

=======================
Partition routed to GDS
=======================

Run 9 took the partition of commit df79e61 from synthesis to GDS with
``make gds-partition views-partition`` on eight threads, and the whole
sign-off run followed on its final database. The first pass of the route
repair stage stopped in the router, and the second ended 0.37 ns below its
own figure.

Cause and fix
=============

The detailed route left no marker and no antenna, and extraction gave
+0.020 ns at the slow corner. The route repair stage then stopped twice when
it routed again over the router's own wires read back from the database:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(849.12, 0.42) end=(849.6, 14.4), layer Metal2 on net pix_data[10]
    [ERROR DRT-0206] checkConnectivity error.

Every such wire was orthogonal in the database. The break showed at the
off-grid pins of the SRAMs and ports, and then at tie cells, so the stage now
takes every signal wire off and routes all nets afresh on their guides
(twelve minutes).

The repair first worked on the extracted parasitics. Each net that it
touched then lost its annotation and was timed as a bare pin (EST-0027), so
it counted +0.278 ns that routing took back (-0.090 ns after the new route).
The repair now works on placement estimates, which had come within 0.02 ns
of the extracted slack, and diodes go in on the guides.

Figures
=======

The table gives the sign-off figures of the final database before and after
the change.

================================  ================  ================
Figure                            First repair      Placement repair
================================  ================  ================
Setup WNS, slow (ns)              -0.270            -0.097
Endpoints missing setup           116               53
Hold WNS (ns)                     +0.067            +0.014
Antenna nets                      7                 4
Pins over 300 fF, slow            3                 4
================================  ================  ================

The whole run gave SIGNOFF OPEN: DRC, LVS, routing, grid, IR drop, power,
equivalence, gate-level simulation, crossings, clocks and placement pass,
and the misses stand in the pending list. The worst setup paths are the
decoders' bit-window loop, whose one-cycle loop ends in buffer trees of
four or more 16x buffers to the 64-bit window's multiplexers. The mutants
check of the partition (a draw over the partition's modules, not run in CI
before) caught 23 of 30 against a bar of 26. No ECO stage has run on the
final database yet.

Top on these views
==================

Run 10 took the top through its clock tree on run 9's views, with the
partition pins clocked ahead by the views' insertion delay. Global routing
with guides then stopped with overflow on the routing layers:

::

    Total           916569        240596           26.25%             4 /  8 / 8329
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion map of that run was not read, and the top has no routed
database yet.
