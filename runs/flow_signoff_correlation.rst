.. ----------------------------------------------------------------------------
.. flow_signoff_correlation.rst  Flow and sign-off correlation
.. ----------------------------------------------------------------------------

=============================
Flow and sign-off correlation
=============================

The flow's own timing and the sign-off command's disagreed in two ways, each
with one cause, and flat timing across both levels read a third figure for
the same paths. This record gives the causes, the report lines and the fixes,
and the agreement reached on one database.

Parasitics
==========

Sign-off extracts the final layout with the kit's extraction rules after
setting the cut resistances (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm,
TopVia2 2.2 ohm, the technology LEF's values), writes one SPEF and times the
slow corner with its capacitance scaled by 1.12 and the fast corner by 0.88,
through the SPEF's capacitance unit:

::

    *C_UNIT 1.12 PF        (parasitics/slow_1p08V_125C.spef)
    *C_UNIT 0.88 PF        (parasitics/fast_1p32V_m40C.spef)

The flow's post-route stages read one unscaled SPEF at both corners. On the
final database of run 12 the route fix stage read +0.055 ns of setup slack,
the sign-off run -0.127 ns, a difference of 0.182 ns on the same wires. The
extraction itself agrees: the net totals of the flow's and the sign-off's
SPEF of run 12 are equal (ratio 1.0000 over 15,989 nets above 5 fF).

Every post-route stage of both levels now extracts through one shared
procedure (``extract_as_signoff`` in ``flow/common/routing.tcl``) that sets
the same cut resistances, writes the SPEF and a copy per corner with the
capacitance unit scaled, and reads each copy for its corner. Placement and
global-route estimates carry the same scaling per corner
(``scale_estimates``). The final stage keeps the unscaled ``final.spef`` and
writes ``final_slow.spef`` and ``final_fast.spef``, and the partition's timing
views read the copy of their corner.

Cell views
==========

Sign-off reads the cell Liberty of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The kit's own copy
under ``libs.ref`` is revision 0.1.4, and 80 of its 84 cells have other
tables. The partition flow read the platform's copy, while the top flow, the
partition's timing views and the flat timing script read the kit's. The SRAM
views of both folders are the same once the read data's capacitance limit is
given in picofarads, and the LEF files differ only in a bus bit character and
a wire extension.

The same path in the partition's sign-off database, from
``g_decoder[2].u_decoder.ahead_local0[1]_reg`` to ``buffer_low[25]_reg``, read
as follows, the flat figure with the kit's Liberty:

::

    partition, platform Liberty    data path 7.353 ns   slack -0.097 ns
    flat, kit Liberty              data path 7.530 ns   slack -0.294 ns

Each cell of the path is 2 to 4% slower in the later revision (the first
fanout buffer 0.288 against 0.294 ns, an a221oi 0.599 against 0.620 ns). That
is the 0.17 ns between the partition's own run (-0.127 ns) and flat timing
(-0.295 ns) of run 13, and the flat hold miss at the top (-0.012 ns). It is not
the clock at the partition pins: common path pessimism removal gave back the
whole derate of the shared clock path (0.374 ns flat, 0.108 ns in the
partition). The top flow, the partition's views and the flat script now read
the platform's Liberty, as sign-off does.

Flat timing of run 13 (top) and run 12 (partition), the same databases, with
each cell view:

==========================  ======================  ======================
Figure                      Kit Liberty (0.1.4)     Platform Liberty (0.1.3)
==========================  ======================  ======================
Setup WNS, func, slow       -0.295 ns (547)         -0.131 ns (141)
Worst setup endpoint        partition loop          top SRAM address
                                                    register, then the
                                                    partition loop at
                                                    -0.13 ns
Hold WNS, func, fast        -0.012 ns (1)           +0.014 ns
==========================  ======================  ======================

With the sign-off's views the flat figures equal each level's own sign-off
run: the top's one setup miss (-0.131 ns) and the partition's loop
(-0.127 ns).
