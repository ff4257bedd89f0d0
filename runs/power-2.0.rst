Power with clock gates (release 2.0)
====================================

Release 1.4 measured the block's power on a window of 16 whole lines with
the knot table streaming in, and missed both goals: the base took 74.80 mW
as the sign-off counts it and 79.99 mW with the SRAMs' accesses counted,
against 73.0 mW, and the 125 MHz revision 75.31 and 80.55 mW against
75.6 mW (run record "Power on a streaming window"). Release 2.0 adds 27
clock gates to the RTL and rebuilds the gray stage's pixel delay as a ring,
as the specification's section "Clock gates for power" describes, and builds
a new base from it. The workload, the window and the goals are unchanged.

Gates
-----

The new gates stop 1,499 flip-flops of the free-running ``clk`` whenever
they do not load: the banks' holding registers (285) and capture registers
(200), the configuration crossing's three copies (348), the video timing's
line state (43), the vertical stage's column address (19) and the pixel
ring (420 in seven entries, each clocked once in seven edges while video is
active). Every enable comes from flip-flops through at most two gates, and
no port register and no part of the loader's queue is gated. Synthesis gives
42 ``sg13g2_slgcp_1`` (15 before), 5,335 flip-flops (12 more: the ring's
pointer and each bank's ``read_done``) and 56,316 cells without buffers and
ties, 279 more than release 1.4, mostly the ring's read multiplexer.

Estimate before routing
-----------------------

``make power-estimate`` (run record "Power estimate before routing,
measured on release 1.4") takes its activity from the locked testbench's
workload on the synthesized netlist and reads the tree stage's or global
route's database. On release 1.4's layout it read 0.49 mW high at the tree
stage and 1.84 mW high at global route, in the total and the corrected
total alike, and 0.11 and 0.37 mW high in clock power. Those errors were
taken off before any decision.

Run est20 read the first layout of the gated RTL, built with release 1.1's
wire RC, typical corner, mW:

=====================  ========  =========  =====  ==========  =====================
database and period    estimate  corrected  clock  less error  corrected, less error
=====================  ========  =========  =====  ==========  =====================
5_cts, 8.2815 ns       67.95     73.14      14.93  67.46       72.65
6_grt, 8.2815 ns       69.32     74.51      15.19  67.48       72.67
5_cts, 8.0 ns          68.20     73.44      15.10  67.71       72.95
6_grt, 8.0 ns          69.57     74.81      15.36  67.73       72.97
=====================  ========  =========  =====  ==========  =====================

Both revisions cleared both goals once corrected (73.0 mW at the base and
75.6 mW at 125 MHz), the base by 0.35 mW on the corrected total, so the
layout was routed. The sign-off's power check on it (run r20a, only the
parasitics, timing and power groups) gave 67.51 mW, clock 14.81 mW, and
72.71 mW corrected with the SRAMs at 6.76 mW from their accesses. The
estimate at the tree stage, less its error, had read 67.46 mW, 0.05 mW
low, and the one at global route 67.48 mW.

The base that follows was built with the wire RC fitted on r20a. Its
estimate at the tree stage (run est20b) read 67.80 mW (clock 14.97 mW) and
72.99 mW corrected at 8.2815 ns, and 68.05 and 73.29 mW at 8.0 ns, so about
72.50 and 72.80 mW corrected once the error is taken off. Routing went on.

The base as built for the floorplan check (run r20c) read 67.71 mW (clock
14.85 mW) and 72.90 mW corrected at the tree stage, and 67.96 and 73.20 mW
at 8.0 ns (run est20c). The sign-off's power check gave 67.42 mW (clock
14.73 mW) and 72.61 mW corrected, 0.39 mW under the base's goal, so the
estimate read 0.29 mW high (0.49 mW on release 1.4, 0.44 mW on r20a).

==========  ===========================  ========  =========  =====
run         layout                       sign-off  corrected  clock
==========  ===========================  ========  =========  =====
rel14       release 1.4 base             74.80     79.99      16.52
r20a        gated RTL, 1.1's wire RC     67.51     72.71      14.81
r20b        new wire RC                  67.50     72.70      14.81
r20c        keep-out 15%, leaf 0.17 ns   67.42     72.61      14.73
==========  ===========================  ========  =========  =====

The margin on the corrected total is 0.3 to 0.4 mW, 0.5% of the total.
Every figure rests on the typical-corner Liberty of the cells and SRAMs and
is an estimate. The 125 MHz revision has not been built on the new base, so
its figures are only the estimates above.

The base as built with the clock cells out of the partial keep-out (run
r20d) read 67.70 mW (clock 14.84 mW) and 72.89 mW corrected at the tree
stage, and 67.94 and 73.18 mW at 8.0 ns (run est20d), so it was routed.

Final figures (record run rec20)
--------------------------------

The record run rec20 (``make signoff SIGNOFF_FLAGS=--record`` on r20d's
layouts, commit 926a395) gave SIGNOFF PASS for both revisions with the
goals check passing, and the project's SRAM power check passed on both.
Typical corner, mW:

===================  ========  =========  =====  ==============  ======  ==============
revision             sign-off  corrected  clock  goal, clock     SRAMs   tree estimate
===================  ========  =========  =====  ==============  ======  ==============
1.4 base (rel14)     74.80     79.99      16.52  73.0, 17.4      6.76    -
1.4 125 MHz (rel14)  75.31     80.55      16.75  75.6, 18.0      6.76    -
2.0 base (rec20)     67.38     72.57      14.72  73.0, 17.4      6.76    67.70, 72.89
2.0 125 MHz (rec20)  67.62     72.86      14.88  75.6, 18.0      6.76    67.94, 73.18
===================  ========  =========  =====  ==============  ======  ==============

"SRAMs" is the macros' power computed from the workload's reads and writes,
which replaces the sign-off's 1.56 mW (1.52 mW at 125 MHz) in the corrected
total. The tree stage's estimate read 0.32 mW high at both periods (0.49 mW
on release 1.4, 0.29 mW on r20c). The base clears its goal by 0.43 mW on
the corrected total and 5.62 mW on the sign-off's, its clock power by
2.68 mW; the 125 MHz revision clears 75.6 mW by 2.74 mW corrected. The
125 MHz revision, with its 1408-clock lines, reads 0.25 mW more than the
base, 0.16 mW of it clock power; the parts were not separated.

By kind, from the sign-off's power report, mW:

===================  ========  =========  =======  ==========  =============  =====  ======
revision             internal  switching  leakage  sequential  combinational  clock  macros
===================  ========  =========  =======  ==========  =============  =====  ======
1.4 base (rel14)     46.61     28.17      0.013    32.87       23.84          16.52  1.57
1.4 125 MHz (rel14)  47.00     28.29      0.013    33.20       23.83          16.75  1.52
2.0 base (rec20)     40.61     26.75      0.014    26.24       24.86          14.72  1.56
2.0 125 MHz (rec20)  40.79     26.82      0.014    26.36       24.86          14.88  1.52
===================  ========  =========  =======  ==========  =============  =====  ======

The gates took 6.6 mW of sequential power (flip-flop clock pins and
internal switching) and 1.8 mW of clock power off the base, and gave back
1.0 mW of combinational power, mostly the ring's read multiplexer and the
repeaters on its output.

Where the power went
--------------------

``scripts/power_breakdown.py`` on the sign-off reports of runs rel14 and
rec20, both revisions, mW, typical corner:

========================================  ======  ======  ======  =======  =======  ======
unit                                      1.4     2.0     change  1.4      2.0      change
                                          base    base            125 MHz  125 MHz
========================================  ======  ======  ======  =======  =======  ======
knot loader                               0.984   0.970   -0.014  1.015    1.001    -0.014
bank 0 logic                              0.543   0.116   -0.427  0.559    0.116    -0.443
bank 1 logic                              0.524   0.103   -0.421  0.541    0.104    -0.437
bank 2 logic                              0.576   0.197   -0.379  0.593    0.198    -0.395
bank 3 logic                              0.588   0.185   -0.403  0.605    0.185    -0.420
bank 4 logic                              0.577   0.190   -0.387  0.594    0.190    -0.404
bank 0 macros                             0.150   0.150   +0.000  0.146    0.146    +0.000
bank 1 macros                             0.150   0.150   +0.000  0.146    0.146    +0.000
bank 2 macros                             0.422   0.421   -0.001  0.409    0.408    -0.001
bank 3 macros                             0.421   0.421   +0.000  0.408    0.408    +0.000
bank 4 macros                             0.421   0.421   +0.000  0.409    0.409    +0.000
vertical stage                            2.581   2.538   -0.043  2.587    2.541    -0.046
window                                    1.680   1.575   -0.105  1.682    1.576    -0.106
video timing and sync delay line          0.940   0.746   -0.194  0.960    0.760    -0.200
horizontal array                          20.558  20.612  +0.054  20.576   20.629   +0.053
gray stage                                16.413  14.097  -2.316  16.494   14.128   -2.366
apply and clip                            0.786   0.991   +0.205  0.795    1.000    +0.205
register file and configuration crossing  2.496   0.689   -1.807  2.563    0.692    -1.871
reset synchronizers                       0.015   0.015   +0.000  0.015    0.015    +0.000
clock trees                               16.446  14.553  -1.893  16.676   14.712   -1.964
spare cells                               0.423   0.420   -0.003  0.437    0.433    -0.004
flow: repair buffers                      6.683   7.516   +0.833  6.683    7.522    +0.839
flow: hold buffers                        0.311   0.190   -0.121  0.311    0.190    -0.121
flow: port buffers                        0.104   0.111   +0.007  0.104    0.111    +0.007
total                                     74.796  67.376  -7.420  75.306   67.622   -7.684
========================================  ======  ======  ======  =======  =======  ======

Tie cells, antenna diodes and filler read 0.000 mW in all four. The 42 RTL
clock gates take 0.165 mW in the base, counted with their units.

The banks saved 2.0 mW (2.3 planned), the crossing 1.8 mW (1.8 planned),
the gray stage 2.3 mW (about 2.5 planned) and the clock trees 1.9 mW
(about 2 planned, from the subtrees that now rest). Part of the ring's saving goes back
into wires: the ring sits near the pixel input, so its output crosses the
core to the apply stage on repeaters, where the shift register carried each
pair across in seven short hops. The repair buffers rose by 0.83 mW and the
apply stage's inputs by 0.21 mW. The tree has 95 of the builder's delay
buffers against 39 in release 1.4, which balance the new gated subtrees
against the free branches. The r20a breakdown that the first version of
this record gave differs from rec20's by less than 0.1 mW in every unit.

Candidates left
---------------

``scripts/gating_candidates.py`` on run rec20's base report and the locked
testbench's workload (loads counted on the gated RTL): of the flip-flops on
the free-running ``clk``, 146 in 22 groups have a load enable (0.72 mW, of
which gates would save 0.08 mW), 332 in 36 groups load on every edge
(2.16 mW: the pixel input and output registers, P1, the loader's row state,
the sync delay line, the gates' enables and the synchronizers), and 75 are
spares (0.42 mW). Release 1.4 had 1,848 flip-flops on ``clk`` with
10.91 mW. What is left is the loader's queue, which stays on the free clock
by rule, and single bits. Beyond gating, the largest contributors left are
the horizontal array (20.6 mW, which loads every edge while video is
active), the repair buffers (7.5 mW) and the tree's balancing delay
buffers; none was changed, since both goals are met.

The base with the gap copy
--------------------------

The gray stage's copy of the gaps (64 flip-flops and a gate, loaded only
when the shadow changes) takes 0.003 mW in the sign-off's instance report,
and its comparator's inputs are static. The base built with it (run r20e)
still takes 0.75 mW more than r20d, 68.13 mW (clock 15.33 mW) as the
sign-off counts it and 73.32 mW corrected, 0.32 mW over the goal (run
rec20e). The 125 MHz revision takes 68.39 mW and 73.63 mW corrected against
75.6 mW.

The estimate before routing shows the same rise, so it comes from the tree
stage's layout. Both tree stages were estimated on this machine, r20d's from
its own commit (which gave est20d's 72.89 mW again, to the last digit), by
``make power-estimate POWER_STAGE=5_cts``, and the instances were grouped by
kind, mW at the typical corner:

==========================  =======  =======  ======
kind                        r20d     r20e     change
==========================  =======  =======  ======
clock tree buffers          14.675   15.212   +0.537
hold buffers                0.177    0.318    +0.141
repair buffers              7.528    7.401    -0.127
flip-flops                  26.230   26.220   -0.011
RTL clock gates             0.165    0.167    +0.002
other cells and macros      18.922   19.079   +0.158
total                       67.697   68.397   +0.700
corrected total             72.891   73.591   +0.700
==========================  =======  =======  ======

The clock tree's rise is spread over its subtrees. Grouped by root, the
largest changes are +0.09 mW in the balancing delay buffers (99 against
95), +0.09 mW under the gray stage's third stage gate, +0.08 mW under the
horizontal array's P3 gate, +0.06 mW in the free tree of the registers and
+0.05 mW under the window's gate, and no root moves by more than 0.1 mW.
Placement of the changed netlist spread the registers a little more, and
the builder followed. The estimate reads 0.27 mW high against the sign-off
here, as it read 0.32 mW high on r20d.

A probe of power recovery at the global route (``repair_timing
-recover_power 100`` on r20e's ``6_grt.odb`` at the flow's 8.0 ns) resized
969 cells and left +0.05 ns of setup, and saved 0.19 mW of combinational
power in the estimate (73.69 to 73.50 mW corrected, both on placement
parasitics). That alone would not clear the goal with a margin, and it
was not routed. The goal was left open in ``signoff/pending`` with this
analysis until the trunk change below.

Clock trunks of 4x buffers
--------------------------

On r20e's tree stage the clock buffers took 15.21 mW of the estimate. The
tree builder had been given the 8x alone for the trunk, its repeaters and
each root, and it takes the delay buffers that balance the gated subtrees
from the root buffer, so the 1,173 trunk and root buffers (8.77 mW, with two
16x from the slew pass taking 0.05 mW more) and the 99 delay buffers
(1.31 mW) were all 8x, beside 592 4x leaves (4.94 mW). An 8x takes twice the
4x's internal energy a transition (0.037 against 0.018 pJ in the typical
corner's tables at light load) and 2.3 times its input capacitance (8.6
against 3.7 fF), while a trunk net between repeaters carries up to about
100 um of wire and one or two buffer inputs, which a 4x can drive within
the builder's slew.

Two trees were built on r20e's placement with the tree stage otherwise
unchanged, each estimated with ``make power-estimate POWER_STAGE=5_cts`` and
``make port-skew-estimate POWER_STAGE=5_cts``:

ct21a
    The 4x alone as root, trunk, repeater and delay buffer (8 threads).
ct21b
    The 4x as root and delay buffer, and the builder's choice between the 4x
    and the 8x for the trunk and its repeaters (4 threads). Run r21's tree
    stage, at 8 threads from the same placement, gave the same database
    figures to the last digit.

Tree stage, estimates at the typical corner (mW) and the flow's timing
(ns; arrivals at the slow corner):

====================================  ==============  ==============  ==============
figure                                r20e (est20e)   ct21a           ct21b (r21)
====================================  ==============  ==============  ==============
trunk and root buffers, 4x / 8x /     0 / 1,173 / 2   1,137 / 36 / 2  328 / 845 / 2
16x
delay buffers                         99 8x           101 4x          72 4x, 1 8x
clock buffers, all (est.)             15.21           12.21           14.14
clock power (est.)                    15.38           12.36           14.29
total (est.)                          68.40           65.68           67.36
corrected total (est.)                73.59           70.87           72.55
hold delay cells                      457             862             606
mean register arrival                 3.23            4.07            3.37
registers' spread                     0.82            1.41            1.17
port registers, worst from the mean   0.247           0.544           0.453
setup at 8.2815 / 8.0                 +0.276 /        +0.286 /        +0.313 /
                                      +0.101          +0.090          +0.103
hold, fast corner                     +0.050          +0.049          +0.048
====================================  ==============  ==============  ==============

The builder took the 4x for 328 of the 1,175 trunk and root positions when
given the choice, and the balancing needed fewer delay buffers (73 against
99). ct21a saved 1.7 mW more, but every timing figure of its tree was worse:
the 4x's longer stages raised the mean latency by 0.84 ns and the spread by
0.59 ns, the port registers stood up to 0.54 ns from the mean, over the
sign-off's 0.5 ns, and hold repair took 862 delay cells. ct21b cleared the
power estimate's gate, 72.55 mW corrected less the 0.27 to 0.32 mW that the
estimate read high on r20d and r20e, with setup and hold after the tree
near r20e's, but with its spread 0.35 ns wider and its port registers up to
0.45 ns from the mean. It is the tree of run r21 (flow of commit 2957358).

An earlier form of ``make port-skew-estimate`` left out the scan ports and
read 0.211, 0.383 and 0.186 ns for the three trees; the figures above are
from the estimate as committed, which counts them and finds 335 port
registers of ``clk`` on r21, as many as the sign-off's clocks check.
r21 was routed on the earlier form's 0.186 ns.

The record run rec21 on r21's layouts (run record "New base of release
2.0: wire RC, clock trees and closure", section "Base with 4x clock
trunks"), typical corner, mW:

==========================  ==============  ==============  ===========
revision                    total, clock    corrected       goal
==========================  ==============  ==============  ===========
base, r20e (rec20e)         68.13, 15.33    73.32           73.0 / 17.4
base, r21 (rec21)           67.16, 14.26    72.35           73.0 / 17.4
125 MHz, r20e (rec20e)      68.39, 15.50    73.63           75.6 / 18.0
125 MHz, r21 (rec21)        67.40, 14.41    72.64           75.6 / 18.0
==========================  ==============  ==============  ===========

The estimate at the tree stage read 0.20 mW high on r21 (72.55 against
72.35 mW corrected). Both revisions now meet both goals by both totals,
the base's corrected total by 0.65 mW.

Not checked
-----------

- Every figure rests on the typical-corner Liberty of the cells and SRAMs
  and on the workload's window, and is an estimate of the silicon's power.
- The window, as in release 1.4, leaves out the vertical blanking, the
  loading of the first rows and APB writes.
- The clean ``--release`` run of release 2.0 has not been made; the
  figures above come from the record runs on the layouts of runs r20d,
  r20e and r21.
