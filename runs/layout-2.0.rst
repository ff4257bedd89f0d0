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
