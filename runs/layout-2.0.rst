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

Clock cells out of the partial keep-out (run r20d)
--------------------------------------------------

Two changes keep the band from 20 to 40 um beyond each macro row's pin edge
under the floorplan check's 40%, both from commit 18c5c75:

- ``flow/spares.tcl`` moves a spare module's site 44 um beyond a macro's top
  or bottom edge (22 um before, which is still used at its sides), so the
  module's row, rounded down to the row grid, starts beyond the band. On
  r20c the spares filled 5.2 points of the south-west band; on r20d they
  fill 1.3 points there, all of it modules beside a macro's side within the
  row's span. The farthest register from a module is still 137.8 um in a
  straight line (194.0 um along x and y).
- ``flow/cts.tcl`` moves every clock gate, and every cell that the stage
  adds (tree and leaf buffers, balancing delay buffers, the macros' clock
  buffers, repair and hold buffers), that overlaps a band straight out of
  it to one row beyond its far edge, before each of the stage's four
  legalizations, and lists each move in ``reports/cts_keep_out.txt``. The
  first pass moved the ten capture gates about 20 um (a gate first stands at
  its registers' centre, among the capture flops), the second 86 tree
  buffers and the ten capture gates again (the builder's subtree had been
  built with them in the band), and the third and fourth about 40 cells
  each by 4.5 um, which the legalizer had pushed one row back into the
  band's far edge. About 0.7 points of clock cells still reach into the
  south-west band at the tree stage, at its far edge.

Share of the band covered by cells, as the floorplan check counts it
(filler, decap and antenna cells left out):

============  ==========  ==========  ==========
database      north       south-west  south-east
============  ==========  ==========  ==========
r20c final    33%         45%         42%
r20d 4_place  33%         34%         34%
r20d 5_cts    33%         37%         34%
r20d 6_grt    33%         37%         35%
r20d final    33%         37%         35%
============  ==========  ==========  ==========

The first tree stage of r20d stopped after it had written ``5_cts.odb``:
the stage's summary was printed, and then OpenROAD reported ``Ambiguous
command name "t"`` at the line that calls ``report_stage``, and make
deleted the database. That run's log was overwritten by the next one, so
the cause was not found. The rerun, from the same inputs except a change
that computes the bands once per pass instead of once per cell (the first
run spent about 15 minutes on that), finished without an error. The
later stages of r20d were started with standard input from ``/dev/null``;
whether the first run read a stray line from its terminal was not shown.

Run r20d built the base from the floorplan with commit 18c5c75's flow at 8
threads (stage times: placement 271 s, tree 367 s, global route 312 s,
detailed route 1,762 s, finish 941 s). Placement read -0.151 ns at 8.0 ns
(+0.131 ns at 8.2815 ns), the tree stage +0.258 and +0.042 ns, global route
+0.372 and +0.091 ns with no overflow (Metal2 54.9%, Metal3 57.5% of
resources), against r20c's +0.261 and +0.069 ns at the tree stage and the
same figures at global route. The tree stage's power estimate (run est20d)
read 67.70 mW (clock 14.84 mW) and 72.89 mW corrected at 8.2815 ns, and
67.94 and 73.18 mW at 8.0 ns, about 72.40 and 72.69 mW corrected once the
0.49 mW error is taken off, so the layout was routed. Detailed routing
ended with no marker. The finish stage read 1,116 clock leaves on its
extraction and upsized four (``reports/clock_leaves.txt``, slow corner,
ns)::

  net                                       driver cell    sinks        mark  before  after  action
  clknet_leaf_2_clk                         sg13g2_buf_8   1 gate       0.17  0.210   0.127  buf_4 to buf_8
  clknet_leaf_5_clk                         sg13g2_buf_8   2 gates      0.17  0.197   0.122  buf_4 to buf_8
  clknet_4_6_0_gen_bank[2].u_bank.clk_hold  sg13g2_buf_16  4 registers  0.17  0.172   0.115  buf_8 to buf_16
  clknet_leaf_4_clk                         sg13g2_buf_8   1 gate       0.17  0.171   0.099  buf_4 to buf_8

Its repair on the sign-off's extraction then split two nets and added five
hold delay cells (``reports/finish_repair.txt``). The flow's final figures:
+0.440 ns at 8.2815 ns, +0.159 ns at 8.0 ns, hold +0.024 ns at the fast
corner, 67,886 cells, 55.4% by the stage summary and 55.2% by the floorplan
check's measure. The trees, with the gates as orange squares, are drawn in
``doc/images/clock_tree_2.0.png``, and the layout in
``doc/images/layout_2.0.png``; both pictures were then of r20d and are now
of r21.

Record run rec20: whole sign-off of both revisions
--------------------------------------------------

Run rec20 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 926a395 on
r20d's layouts (the flow of 18c5c75; 926a395 changes only the order of
``make signoff``, which now runs the 125 MHz revision's sign-off beside the
base's once the ECO rounds are built). The ECO rounds are in the run record
"Timing ECO to 125 MHz", section "Release 2.0". The sign-off command's last
lines::

  SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, record

with ``N/A record: 30 figures were written to runs/signoff.csv`` on each,
the faults of both configurations caught (2 of 2 each, the rule's two
among them) and the goals passed (4 of 4 each). The project's own steps
all passed: scan shift through the nine chains of each layout, four-state
reset simulation, the redundancy proofs, the floorplan check on both final
layouts (37% and 35% in the south row's band), the ECO's extraction against
the sign-off's, the premise checks, the SRAM power check on both (72.571
and 72.864 mW corrected) with its bad inputs, the directed reset test and
its control, the gate proofs with their 11 controls, the clock leaf check
with its bad inputs, and the ECO work list. The hand-off step then failed
(below), so ``make signoff`` ended with an error and no hand-off view of
release 2.0 stands.

Sign-off figures, both revisions:

==========================  ======================  ======================
figure                      base (8.2815 ns)        125 MHz (8.0 ns)
==========================  ======================  ======================
setup, slow corner          +0.125 ns               +0.006 ns
hold, fast corner           +0.014 ns               +0.014 ns
clock slew at registers     109.4 ps (at most 150)  109.4 ps
port skew, clk, slow        0.422 ns (at most 0.5)  0.422 ns
static IR drop, VDD / VSS   0.061% / 0.068%         0.062% / 0.068%
DRC, LVS, antenna           clean                   clean
power, clock (typical)      67.38, 14.72 mW         67.62, 14.88 mW
corrected total             72.57 mW (goal 73.0)    72.86 mW (goal 75.6)
utilization (sign-off)      55.37%                  55.37%
==========================  ======================  ======================

Both worst setup paths end at ``u_gray.gen_subpixel[2].above_p2[8]``, from
``u_gray.gen_subpixel[2].value[1]``, whose last gate drives 0.212 pF of
wire (the ECO record gives the path). The worst hold path at the fast
corner is the scan input ``scan_in[0]`` to
``gen_bank[3].u_bank.low_data[8]/SCD``, and the worst functional hold path
at the typical corner ``u_vstage.gen_plane[1].mid_rows_v2[45]`` to
``u_window.ahead[95]/SCD`` (+0.079 ns). The worst slew against its limit is
at the macro data input ``gen_bank[1].u_bank.u_low.u_macro/A_DIN[10]``,
0.584 ns against 0.595 ns at the slow corner.

Gating checks. The sign-off's slack group times every gate's enable as an
ordinary setup and hold endpoint but reports only the worst of all, and the
base is signed off at 8.2815 ns, so ``scripts/gating_checks.tcl`` reports
each gate's enable (``GATE``) on its own, at 8.0 ns, at the slow and fast
corners, on the base's extraction (the ECO's round 0, which the parasitics
step holds equal to the sign-off's) and on the 125 MHz revision's
(``make signoff-gating-checks``, ``signoff-eco-gating-checks``; run gc20).
All 42 gates meet them, the worst in ns::

  layout     setup slow  setup fast  hold slow  hold fast  worst setup at
  base       0.166       4.881       1.012      0.322      u_window.u_gate_store
  125 MHz    0.257       4.910       1.012      0.323      u_window.u_gate_store

The next worst setup is 2.05 ns (a bank's hold gate). At 3.0 ns the check
fails on 21 gates (``make signoff-gating-checks-bad-inputs``). The test
enable ``SCE`` has no path in the functional mode, where ``scan_en`` is
held at 0. These three targets join the own steps of ``make signoff``
in the commit that follows rec20; rec20 itself did not run them, and they
were run by hand on its layouts.

Hand-off. ``scripts/handoff_check_lib.tcl`` reads each revision's Liberty
model back under the delivered SDC and holds its early and late
clock-to-output to the block's within 10 ps. On both revisions the APB
outputs' early figure at the slow corner came out 12 ps apart::

  apb_out clock_to_output_early: model with derates 1.008 ns, block with derates 0.996 ns, more than 10 ps apart

The block's figure is exactly 0.95 of its nominal 1.0486 ns. The model's
table gives the same nominal figure at the SDC's 10 fF, but the reader adds
the output pin's own 3.1 fF, which the table already holds. The delivered
model's output pins now have zero capacitance (``flow/handoff_ocv.py``),
and ``make handoff-all`` on rec20's layouts then wrote every view of both
revisions and passed every read-back, with the model's early and late
clock-to-output equal to the block's at all three corners (run h20, run
record "Hand-off views of the base revision", section "Release 2.0:
output pins without capacitance"). The record run itself
ended with the hand-off's error; its sign-off verdicts and own checks
stand, since the change touches only the hand-off's Liberty model.

Base with the gray stage's gap copy (runs r20e and rec20e)
----------------------------------------------------------

The gray stage now reads each pair's gap from a copy of the gaps one clock
behind the shadow (the specification's section "Configuration"), which adds
64 flip-flops and one clock gate (``u_gate_gaps``). The base was built again
from synthesis with the flow of 18c5c75, unchanged, at 8 threads (run
r20e, RTL of 736ff7d). Stage times on this machine were 189 s (placement),
254 s (tree), 195 s (global route), 878 s (detailed route) and 437 s
(finish). The tree has 1,766 buffers for 5,517 sinks, against 1,717 for
5,452 on the RTL before the change. The flow's final figures were +0.505 ns
at 8.2815 ns, +0.258 ns at 8.0 ns and +0.018 ns of hold, 55.6% by the stage
summary, with no router marker. The finish stage upsized seven clock leaves
and split six macro data nets (``reports/finish_repair.txt``). The pictures
of r20e were committed at 20c2d1a; those in ``doc/images`` are now r21's.

Run rec20e is ``make signoff SIGNOFF_FLAGS=--record`` of commit 431b304 on
r20e's layouts, with ECO round 1 for the 125 MHz revision (run record
"Timing ECO to 125 MHz", section "Release 2.0"). The sign-off command's last
lines::

  SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, record

Every own step of ``make signoff`` passed except the SRAM power check of the
base, so the run stopped before the hand-off views::

  FAIL macro_power_demura: corrected total 73.323 mW over the goal of 73.000 mW, and not listed in signoff/pending
  PASS macro_power_demura_eco: corrected total 73.631 mW within the goal of 75.600 mW

The steps that passed include the directed restart test and its control,
the gate proofs with ``gray_gaps``, and the gating checks of the 43 gates.
``make handoff-all`` was then run alone on the same layouts (run h20e) and
wrote every view of both revisions, with every read-back passing.

==========================  ======================  ======================
figure                      base (8.2815 ns)        125 MHz (8.0 ns)
==========================  ======================  ======================
setup, slow corner          +0.196 ns               +0.099 ns
hold, fast corner           +0.019 ns               +0.019 ns
clock slew at registers     117.4 ps (at most 150)  117.4 ps
port skew, clk, slow        0.264 ns (at most 0.5)  0.264 ns
static IR drop              0.072%                  0.072%
DRC, LVS, antenna           clean                   clean
power, clock (typical)      68.13, 15.33 mW         68.39, 15.50 mW
corrected total             73.32 mW (goal 73.0)    73.63 mW (goal 75.6)
utilization (sign-off)      55.61%                  55.61%
==========================  ======================  ======================

Gating checks at 8.0 ns (``scripts/gating_checks.tcl``), worst of the 43
gates, ns::

  layout     setup slow  setup fast  hold slow  hold fast  worst setup at
  base       0.311       4.925       0.630      0.242      u_window.u_gate_store
  125 MHz    0.327       4.931       0.630      0.242      u_window.u_gate_store

The new gate ``u_interp.u_gray.u_gate_gaps`` has +3.940 ns of setup and
+0.383 ns of hold at the fast corner.

The base misses the corrected power goal by 0.32 mW, 0.75 mW more than
r20d. The estimate before routing was not run on r20e before its detailed
route, as the flow asks, and it would have stopped the route: on r20e's tree
stage it reads 73.59 mW corrected, 73.27 mW less its measured error, where
r20d's, run again here from its own commit, reads 72.89 mW as in est20d.
The cause is in the run record "Power with clock gates (release 2.0)",
section "The base with the gap copy". It stands in ``signoff/pending``.

Base with 4x clock trunks (runs r21 and rec21)
----------------------------------------------

The tree stage now gives the tree builder the 4x and the 8x for the trunk
and its repeaters and the 4x as root buffer, which the builder also takes
for the delay buffers that balance the gated subtrees (the specification's
section "Clock trees"; the trees tried and their estimates are in the run
record "Power with clock gates (release 2.0)", section "Clock trunks of 4x
buffers"). The base was built again from r20e's placement, whose stamps
matched, with the flow of commit 2957358 at 8 threads (run r21). Stage times
were 294 s (tree), 349 s (global route), 964 s (detailed route) and 743 s
(finish). The tree has 1,840 buffers for 5,517 sinks, 994 4x and 846 8x
after the slew pass, and 73 delay buffers. Global routing left no overflow.
The flow's final figures were +0.381 ns at 8.2815 ns, +0.100 ns at 8.0 ns
and +0.010 ns of hold, 55.6%, with no router marker. The finish stage
upsized ten clock leaves and split ten macro data nets
(``reports/finish_repair.txt``). The pictures ``doc/images/layout_2.0.png``
and ``doc/images/clock_tree_2.0.png`` are of r21.

Run rec21 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 7fb3dde on
r21's layouts, with ECO round 1 for the 125 MHz revision (run record "Timing
ECO to 125 MHz", section "Release 2.0: base with 4x clock trunks"). The
sign-off command's last lines::

  SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, record

Every own step of ``make signoff`` passed, the SRAM power check of both
revisions among them::

  PASS macro_power_demura: corrected total 72.354 mW within the goal of 73.000 mW
  PASS macro_power_demura_eco: corrected total 72.644 mW within the goal of 75.600 mW

and ``make handoff-all`` then wrote the views of both revisions (run h21,
run record "Hand-off views of the base revision").

==========================  ======================  ======================
figure                      base (8.2815 ns)        125 MHz (8.0 ns)
==========================  ======================  ======================
setup, slow corner          +0.053 ns               +0.086 ns
hold, fast corner           +0.007 ns               +0.007 ns
clock slew at registers     108.8 ps (at most 150)  109.0 ps
clock latency, slow         3.203 ns                3.204 ns
port skew, clk, slow        0.387 ns (at most 0.5)  0.387 ns
static IR drop              0.064%                  0.064%
DRC, LVS, antenna           clean                   clean
power, clock (typical)      67.16, 14.26 mW         67.40, 14.41 mW
corrected total             72.35 mW (goal 73.0)    72.64 mW (goal 75.6)
cell area (sign-off)        938,408 um2             938,640 um2
==========================  ======================  ======================

Gating checks at 8.0 ns (``scripts/gating_checks.tcl``), worst of the 43
gates, ns::

  layout     setup slow  setup fast  hold slow  hold fast  worst setup at
  base       0.144       4.875       0.538      0.187      u_window.u_gate_store
  125 MHz    0.143       4.875       0.538      0.187      u_window.u_gate_store

Against r20e the base takes 0.97 mW less by the sign-off (68.13 to
67.16 mW), 1.07 mW less clock power, and clears the corrected goal by
0.65 mW. The tree costs timing margin: setup at 8.2815 ns fell from +0.196
to +0.053 ns, hold from +0.019 to +0.007 ns, the registers' spread at the
slow corner grew from 0.88 to 1.30 ns (the sign-off's clock skew), and the
port skew from 0.264 to 0.387 ns. The port registers farthest from the mean
are the banks' read-data capture registers at the ends of scan chains,
clocked behind the bank's read gate, 0.388 ns late (``gen_bank[4]``'s
``high_data[0]``, chain end at ``scan_out[5]``). ``make port-skew-estimate``
read 0.453 ns on r21's tree stage (0.364 ns on the final database with
placement parasitics) and 0.247 ns on r20e's; an earlier form of that
estimate left out the scan ports and read 0.186 and 0.211 ns, which is why
the tree was routed without that figure in view. The 125 MHz revision needed
58 resized cells where r20e's needed 20, and its gates' worst setup fell
from +0.311 to +0.143 ns.

After the record run the tree stage's comment was corrected (commits
ad3bd33 and ba0569e); rebuilt with each, the stage gave r21's ``5_cts.odb``
byte for byte (the same SHA-256), so the later stages' stamps held and r21's
layouts, its sign-off and its hand-off views stand for commit ba0569e.
