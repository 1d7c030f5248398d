.. ----------------------------------------------------------------------------
.. top_clock_gate_taps.rst  Link sender clock gates on the register tree
.. ----------------------------------------------------------------------------

============================================
Link sender clock gates on the register tree
============================================

Run 25 is the top of run 24 rebuilt from its clock tree stage with the tree
of commit 9bf80b8, on a copy of run 24's build (placement, partition and
views unchanged): ``make route-guides-top``, then detailed route, route
repair and the final database, on eight threads. The flat clock report and
flat timing ran on the final database, and the sign-off command's timing
group with ``signoff run --only timing``.

Cause
=====

In run 24 the clock pins of the east link senders' gates read 0.456 and
0.450 ns of slew at the slow corner, where the partitions' own trees reach
0.325 ns. The tree builder does not take a clock gate's clock pin, nor a
buffer's input, for a register's. It put the four gates and the south band's
root on a sparse tree of their own from the register net's root, clustered
over the whole die::

    [INFO CTS-0011]  Clock net "clock_trunk6946" for macros has 5 sinks.
    [INFO CTS-0011]  Clock net "clock_trunk6946_regs" for registers has 4054 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 3351.4 um.

The sparse tree's root stood in the middle of its five sinks, in the lower
channel at (1684, 832) um, and its east branch buffer at (1707, 979) um,
450 um below the strip. That buffer drove the band's feed beside it and
both east gates, 1.3 to 1.5 mm away (net ``clknet_1_0_0_clock_trunk6946``,
half-perimeter 1,579 um, 0.16 pF). The tree builder then moved each gate to
the middle of its own registers, which put the east gates over substream
SRAM 1, and legalization left them at its east edge, 330 um east of where
placement had them. The west gates hung 70 um from their branch buffer,
whose own input wire ran 1.6 mm from the channel. The builder also moves
the register net's driver to the middle of that net, so with the band's
root on it the hub's driver went from (1681, 1502) to (1702, 888) um, and
the trunk ran 610 um down the channel and back.

Fix
===

The gates and the band's root leave the clock net while the trees are
built, as the partitions and SRAMs do, so the register net holds registers
alone and its driver stays in the strip. After the latency balance, each
gate is first tapped on the nearest tree node, which gives the delay from
its clock pin to its registers (0.564 to 0.571 ns at the slow corner), and
then on the node, or chain of buffers, that puts its registers on the
strip's mean. The SRAM branches use the same search. The band's root is fed
from the hub down the channel, with a repeater every 300 um (four, one more
than before). From ``clock_taps.rpt``::

    clock gate                           registers    branch    target buffers   length  node
    u_link_sender0.u_clock_gate.u_cell          70     0.564     3.139       1      443  clkbuf_1_0_1_clock_trunk6946/X at 2.986
    u_link_sender1.u_clock_gate.u_cell          70     0.571     3.132       0      121  clkbuf_2_2_0_clock_trunk6946/X at 3.137
    u_link_sender2.u_clock_gate.u_cell          70     0.566     3.137       0       92  clkbuf_2_1_0_clock_trunk6946/X at 3.130
    u_link_sender3.u_clock_gate.u_cell          70     0.568     3.135       0      112  clkbuf_2_2_0_clock_trunk6946/X at 3.146

The link senders' registers now arrive at 3.70 to 3.75 ns against the
strip's 3.72 ns, where run 24 had them 0.18 ns early.

Figures
=======

The next table compares runs 24 and 25 at the same stages. The tree stage
and global route are read on the stage databases with placement and global
route parasitics. The routed figures come from the flat clock report and
from the sign-off command on extracted parasitics. Slews are the same in
functional and shift mode at every stage, since the modes differ only in
case analysis. Skew is over the top's registers.

=========================================  ========================  ========================
Figure                                     Run 24                    Run 25
=========================================  ========================  ========================
Tree stage, gate clock pins, slow          0.045 west, 0.176 east    0.055 to 0.083 ns
Tree stage, gate clock pins, fast          0.022 west, 0.114 east    0.025 to 0.037 ns
Tree stage, worst top clock slew, slow     0.198 ns                  0.138 ns
Tree stage, skew, slow and fast            0.470, 0.150 ns           0.198, 0.082 ns
Tree stage, setup WNS slow (flow)          +1.101 ns                 +1.095 ns
Tree stage, hold WNS slow, fast (flow)     +0.220, +0.103 ns         +0.218, +0.100 ns
Tree stage, hold buffers                   314                       277
Global route, gate clock pins, slow        0.049 west, 0.235 east    0.059 to 0.089 ns
Global route, gate clock pins, fast        0.025 west, 0.178 east    0.028 to 0.041 ns
Global route, worst top clock slew, slow   0.235 ns                  0.143 ns
Global route, skew, slow and fast          0.512, 0.191 ns           0.215, 0.098 ns
Global route, setup WNS slow (flow)        +0.702 ns                 +0.926 ns
Global route, hold WNS slow, fast (flow)   +0.246, +0.072 ns         +0.259, +0.071 ns
Global route, overflow                     0                         0
Routed, gate clock pins, slow              0.055 west, 0.456 east    0.070 to 0.115 ns
Routed, gate clock pins, fast              0.025 west, 0.276 east    0.030 to 0.053 ns
Routed, worst top clock slew, slow         0.456 ns                  0.206 ns (``reg_clk``)
Routed, worst clock slew, both levels      0.456 ns                  0.325 ns (partitions)
Routed, skew, slow (flat)                  0.681 ns                  0.264 ns
Routed, setup WNS (sign-off)               +0.500 ns                 +0.330 ns
Routed, hold WNS (sign-off)                +0.053 ns                 +0.039 ns
Routed, router markers, antenna nets       0, 0                      0, 0
=========================================  ========================  ========================

The partitions' own gates read 0.106 to 0.109 ns at their clock pins at the
slow corner, so the link senders' gates are now in line with them. On the
``clk`` tree of the top the worst routed pin is a leaf buffer's input at
0.154 ns. The ``reg_clk`` port's wire to its root driver went from 0.276 to
0.206 ns and is unchanged in structure.

Setup at sign-off lost 0.17 ns. Its worst path runs from ``quad_ready`` to
``u_quad_merger.frame_done_reg`` in the south band, whose registers now sit
at the strip's mean, where in run 24 the band's feed through the sparse tree
made them about 0.2 ns late. The worst hold is now the shift-mode crossing
from ``u_reg_port.request_data[8]_reg`` into the band at the fast corner,
+0.039 ns, where run 24 read +0.066 ns. Flat timing across both levels is
unchanged (setup +0.080 ns, hold +0.025 ns, inside the partitions).

Stage times on eight threads were: clock tree 131 s, route guides 1,168 s,
detailed route 1,832 s, route repair 2,879 s and final 56 s. The first
global route took 15 min 24 s against 7 min 21 s. It needed three
rounds of extra iterations, dropping the wide spacing rule on
``clock_band_feed6956``, ``reg_clock6955`` and
``reg_clock_registers_delay6970`` at the channel's foot, against one net in
run 24, and ended with no overflow.

Clock-path slew limit
=====================

The functional and shift constraints now hold every clock path to 0.40 ns,
which the routed tree meets at the slow corner with 0.075 ns to spare at
the partitions' buffers. The clock report runs in both modes at all three
corners and fails where any pin of a clock network is over the limit, or
where a clock has none. Run 25 passes all six sessions. Run 24's final
database fails both slow sessions::

    clock report func slow: clk max slew 0.456 ns, reg_clk max slew 0.276 ns; see /tmp/topcts/flat24/clock_func_slow.rpt
    FAIL clock report func slow: 2 pins of clock clk over the 0.4 ns slew limit

and the constraints of run 24, without the limit, fail on the new layout::

    FAIL clock report func slow: clock clk has no clock-path slew limit; clock reg_clk has no clock-path slew limit

Not run
=======

The GDS stream, the sign-off command's other groups (function, logic,
layout, decks, project), the scan shift simulation, the congestion map, the
ECO top and the hand-off views were not run on run 25, and there has been
no clean-checkout run with the new tree. The release database of run 24 was
not run through the sign-off command against the new limit, which its
electrical check also reads. Area was not read.
