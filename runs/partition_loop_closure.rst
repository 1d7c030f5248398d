.. ----------------------------------------------------------------------------
.. partition_loop_closure.rst  Partition bit-window loop closed
.. ----------------------------------------------------------------------------

=================================
Partition bit-window loop closed
=================================

Run 14 took the partition from synthesis to GDS with ``make gds-partition
views-partition`` on eight threads, with the decoder's loop restructured in
the RTL (design review C5), the flow on sign-off's parasitics (run record
"Flow and sign-off correlation"), a setup margin of 0.3 ns at placement and at
the clock tree, and room kept beside the dequantizers for the late change.

Cause and fix
=============

The worst paths of run 12 started at a one-hot offset register whose fanout
tree reached all 47 coarse and 40 fine window multiplexer columns, and the
same paths then passed three fanout trees in a row to the bit buffers' load
selects::

    offset_byte[7]_reg/Q    fanout24579  fanout24576  fanout24575   (0.443 ns)
    rebuffer31062  fanout22959  fanout22958  ...  fanout22880       (1.45 ns)
    buffer_low[25]_reg/D    slack -0.1267

The decoder now holds three copies of each one-hot register, one for each
group of at most 16 columns, and forms the buffers' next state for both
outcomes of the symbol from registers, so that the symbol end selects between
them. Synthesis keeps the copies apart (``flow/synth.tcl`` marks the cells of
registers whose outputs carry ``keep``). The first review found that the cells
added two rows to the partition's outline, which the floorplan derived from
the cell area; the floorplan now holds the frozen core height, and the
starting utilization is 56.29%. The second review found that ABC merges part
of the new select back, so two fanout trees in a row remain where the RTL has
one.

Faults on the way
=================

Global routing after the repair at the route guides stage stopped on
congestion, although the first global route had none::

    [ERROR GRT-0116] Global routing finished with congestion.

The incremental router has no overflow iterations of its own. The stage now
lets the incremental routes through and makes the guides afresh once every
repair is in (overflow 0). The same stage showed the removal of threaded
buffer runs taking the worst path from -0.110 to -0.989 ns at global route;
the removal now keeps runs whose buffers stand more than 20 um apart, which
are a long wire's repeaters, but 144 buffers still went, and route repair
recovered the loss.

Figures
=======

The table gives the partition's figures after each stage, from the flow's own
reports, with sign-off's parasitic scaling from the route repair stage on.

==========================  ==============  ==============  ==============  ==============
Stage                       Setup WNS slow  Setup TNS slow  Hold WNS fast   Router markers
==========================  ==============  ==============  ==============  ==============
Clock tree (estimates)      +0.265 ns       0               +0.099 ns       -
Route guides (GR)           -0.039 ns       -0.178 ns       +0.037 ns       -
Detailed route (extracted)  +0.146 ns       0               +0.059 ns       0
Route fix (extracted)       +0.080 ns       0               +0.025 ns       0
Sign-off run                +0.0797 ns      0               +0.0254 ns      0
==========================  ==============  ==============  ==============  ==============

The flow's final figure and the sign-off run's agree within 0.001 ns on the
same database, against 0.182 ns in run 12. The whole sign-off run gives
SIGNOFF PASS with 29 checks passing (``runs/signoff.csv``), with the
partition's own mutant draw at 26 of 30 and 17 of 20. The room beside the
dequantizers reads 6,222 to 6,336 um2 each in the placed partition.

================================  ================  ================
Figure                            Run 12            Run 14
================================  ================  ================
Setup WNS, slow (ns)              -0.127            +0.080
Setup TNS, slow (ns)              -2.42             0
Hold WNS, fast (ns)               +0.014            +0.025
Placed cells                      43,095            43,748
Starting utilization              55.99%            56.29%
Sign-off verdict                  OPEN (27 pass)    PASS (29 pass)
================================  ================  ================

Stage times on eight threads: global placement 221 s, detailed placement
176 s, clock tree 118 s, route guides 840 s, detailed route 923 s, route
repair 738 s, route fix about 15 minutes, final with views about 2 minutes.
The target of 0.10 ns of setup margin at sign-off is missed by 0.02 ns; flat
timing of run 15 reads the same +0.080 ns.
