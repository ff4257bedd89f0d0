New base of release 2.0: wire RC, clock trees and closure
=========================================================

Release 2.0 builds a new base from the gated RTL in the frozen outline, with
the floorplan, pin plan and grid of release 1.2. This record follows the
layout from its first routed pass to the base that goes to sign-off.

First routed layout and the wire RC (runs r20a and rcf20)
---------------------------------------------------------

The first layout of the gated RTL (commit 779a5e2's RTL) was built by the
flow of that time, with release 1.1's wire RC, from synthesis to GDS at 8
threads, and read by the sign-off command's parasitics, timing, clock and
power groups (run r20a). It met setup at 8.2815 ns by 0.297 ns and hold by
0.039 ns at the fast corner, with the clock slew at the registers at
123.5 ps (typical corner) and no router marker. The flow's own final figures
at 8.0 ns read +0.327 ns.

``make rc-fit`` then fitted the flow's wire RC to that run's extraction
(run rcf20). The estimates' via count is now corrected by the routed count
of each cut layer on the fitted nets, because global routing counts about
twice the Via1 cuts that the router lays (409,680 against 217,269) and too
few on Via2, which in release 1.1's fit had pushed Metal2's resistance to
zero:

=========  ============================  =====================
cut layer  routed over estimated vias     scale on the LEF's R
=========  ============================  =====================
Via1       13,535 / 25,731                0.526
Via2       13,159 / 10,041                1.311
Via3       2,372 / 2,354                  1.008
Via4       1,625 / 1,449                  1.121
=========  ============================  =====================

================  ============================  ============================
wire              release 1.1's fit, R, C       new fit, R, C
                  (ohm/um, fF/um)               (ohm/um, fF/um)
================  ============================  ============================
Metal2            0, 0.119                      0.535, 0.107
Metal3            0.100, 0.163                  0.334, 0.161
Metal4            0.464, 0.134                  0.389, 0.143
Metal5            0.366, 0.179                  0.413, 0.173
placement signal  0.974, 0.168                  1.020, 0.166
placement clock   1.097, 0.145                  1.091, 0.151
================  ============================  ============================

``make rc-correlation`` on r20a compares each estimate with the sign-off's
extraction and slack (per net, estimate over extraction, median with 10%
and 90%; slack at 8.2815 ns, slow corner, capacitance x1.12):

==========================  =====================  =====================
figure                      release 1.1's fit       new fit
==========================  =====================  =====================
signal nets over 10 fF, C   1.04 (0.86 to 1.28)    1.00 (0.84 to 1.24)
signal nets over 10 fF, R   1.06 (0.91 to 1.21)    1.00 (0.86 to 1.13)
clock-tree nets, C          1.09 (0.90 to 1.40)    1.05 (0.87 to 1.36)
clock-tree nets, R          1.13 (0.97 to 1.32)    1.07 (0.93 to 1.19)
WNS, global route           +0.074 ns              +0.216 ns
WNS, placement              +0.274 ns              +0.282 ns
==========================  =====================  =====================

The sign-off read +0.297 ns. Over its 100 worst endpoints the global-route
estimate with the new fit reads a median 0.122 ns better than the sign-off
(0.055 ns with release 1.1's), and the placement estimate 0.145 ns better
(0.100 ns). The new fit is closer net by net but reads the worst paths more
optimistically, since release 1.1's fit made up for too little capacitance
on long nets with too much resistance. The flow keeps its margins (repair
to 8.0 ns for a sign-off at 8.2815 ns), and the post-route repair on the
sign-off's extraction stays as the guard. The fit's inputs are named in the
header of ``flow/rc_fitted.tcl`` by their SHA-256 (r20a's ``final.odb`` and
its nominal SPEF).

Base built with the new fit (run r20b) and the floorplan check
--------------------------------------------------------------

The base was then built again from floorplan to GDS with the new fit, the
tree stage's gate rule and the finish stage's clock leaf check (run r20b).
Its estimate at the tree stage cleared both goals (run record "Power with
clock gates"), so it was routed. The sign-off's parasitics, timing, clock and
power groups gave:

=============================  ==============  ==============
figure                         r20a            r20b
=============================  ==============  ==============
setup at 8.2815 ns (slow)      +0.297 ns       +0.069 ns
hold (fast)                    +0.039 ns       +0.024 ns
clock slew at the registers    123.5 ps        132.5 ps
power, clock power             67.51, 14.81    67.50, 14.81
corrected power                72.71           72.70
flow's setup at 8.0 ns         +0.327 ns       +0.145 ns
=============================  ==============  ==============

The finish stage upsized one leaf over 0.2 ns at the slow corner on r20a
(``clkbuf_5_26_0_clk_regs``, 0.203 to 0.137 ns) and none on r20b, where the
worst register leaf stayed just under the mark at 0.199 ns
(``clkbuf_5_26_0_clk_regs``, an ``sg13g2_buf_8`` driving a spare flip-flop
among its sinks), 132.5 ps at the typical corner. Only three leaves of 1,108
read over 0.17 ns, so the finish stage's mark is now 0.17 ns, about 0.11 ns
at the typical corner.

CI failed on this commit's placement: the project's floorplan check holds
the 20 um beyond each macro row's hard keep-out to 40% of cells, and the
gated RTL legalized to 42% and 41% along the south row (it was 42% on r20a
as well, which had not been checked). The cells there are the capture
flip-flops, the crossing's copies and logic that the placer pulls to the
pins. The partial keep-out that global placement sees was lowered from 30%
to 25% (41% and 40%, run fp25) and then to 15% (39% and 39%, run fp15),
which was kept. Placement then read -0.151 ns at 8.0 ns, against -0.104 ns
at 30%, the same as release 1.4's -0.154 ns. Layouts r20a and r20b are
therefore not the base of release 2.0. The base is built again from the
floorplan with both changes.

Base with both changes (run r20c)
---------------------------------

Run r20c built the base again from the floorplan with commit 0c6b2db's flow
at 8 threads. Placement passed the floorplan check (39% and 39% along the
south row, 33% along the north). Global route read +0.372 ns at 8.2815 ns
and +0.091 ns at 8.0 ns with no overflow. The tree stage's estimate cleared
both power goals (run est20c), so it was routed. The finish stage checked
1,116 clock leaves on its extraction and upsized three, two of them leaves
that drive clock gates (``reports/clock_leaves.txt``, slow corner, ns)::

  net                      driver cell    sinks        mark  before  after  action
  clknet_leaf_5_clk        sg13g2_buf_8   2 gates      0.17  0.197   0.119  buf_4 to buf_8
  clknet_leaf_2_clk        sg13g2_buf_8   1 gate       0.17  0.190   0.113  buf_4 to buf_8
  clknet_5_18_0_clk_regs   sg13g2_buf_16  3 registers  0.17  0.171   0.110  buf_8 to buf_16

The sign-off's parasitics, timing, clock and power groups then gave setup
+0.091 ns at 8.2815 ns and hold +0.027 ns at the fast corner, clock slew at
the registers of 104.4 ps at the typical corner (release 1.1: 111.7 ps,
release 1.2: 134.0 ps), port skew 0.41 ns against 0.5 ns, 67.42 mW with
14.73 mW of clock power and 72.61 mW corrected. The flow's own final figures
were +0.460 ns at 8.2815 ns, +0.178 ns at 8.0 ns and +0.010 ns of hold, with
no router marker. The trees are drawn in ``doc/images/clock_tree_2.0.png``
(trunks red, leaves blue, SRAM taps green; the picture does not mark the
gates), and the layout in ``doc/images/layout_2.0.png``.

The final layout fails the floorplan check that ``make signoff`` runs on it:
the partial keep-out holds 45% of cells along the south-west row and 42%
along the south-east row. Counted over the south-west zone, placement left
39% there, and the tree stage added 4.4 points of clock buffers and 0.5 of
clock gates (release 1.4 had 1.2 points of clock buffers there), with hold
buffers and spare ties making up the rest. The capture gates stand beside
the capture flip-flops, which are fixed just beyond the hard keep-out, and
the builder puts their leaf buffers among them. The fix belongs in the tree
stage (clock cells placed outside the zone, or the zone kept as a soft
blockage through the tree's legalization), and the base must be built again
from the tree stage before it is signed off. No whole sign-off run has read
any of these layouts, so DRC, LVS, antenna, IR drop, equivalence and the
gate-level runs are not yet known for the gated RTL.
