Clock leaves and wire RC on release 1.4's layout
================================================

Release 2.0 adds many clock gates, each a ``sg13g2_slgcp_1`` that comes in
one size, and its new subtrees add leaf nets like the one that raised release
1.2's clock slew at the registers to 134.0 ps ("Layout of release 1.2",
section "Clock slew at the registers"). The tree stage sizes its leaves on
placement parasitics, where that leaf read 0.187 ns against the 0.2 ns mark.
This record gives the changes to the tree and finish stages and to the wire
RC fit that the new base needs, each tried on release 1.4's databases (run
rel14), whose layout is release 1.2's. No stage of the new base has run yet.

Runs k1 to k4 ran at 4 threads (the flow's stages run at 8), each in a build
folder of its own, on copies of run rel14's databases and sign-off output.

Clock gates in the tree stage
-----------------------------

At the slow corner the gate's output transition reaches 0.2 ns at about
29 fF (0.163 ns at 23.4 fF, 0.259 ns at 39 fF), and a flip-flop clock pin is
2.7 fF. A gate may therefore drive 4 clock pins itself (specification,
section "Clock trees"), and the tree stage gives a 4x buffer to a gate that
the builder leaves with more. The builder puts a subtree below every gated
net of two sinks or more, even three 8x buffers for two registers, so the
rule is a guard.

Run k1 ran the tree stage on rel14's ``4_place.odb`` in 671 s. Its
``5_cts.odb`` equals rel14's byte for byte, and every one of the 15 gates
drives one buffer (``reports/cts_gates.txt``)::

    u_interp.u_harray.u_gate_p4.u_icg drives 1 pins after the tree

The buffering itself was tried on a small scratch case, not kept in the
repository: 5 gates of 2, 4, 5, 8 and 12 flip-flops and 2 flip-flops on
``apb_pclk``, placed on a 300 um die. The stage ran whole, with its builder
call wrapped to add ``-clk_nets`` for ``clk``, ``apb_pclk`` and the
12-flip-flop net, so that four gates were left driving their registers.
Slew at the slow corner on the placement estimate (fitted RC, capacitance
times 1.12):

==========================  ===============  ==================
gate                        without buffer   with the 4x buffer
==========================  ===============  ==================
5 flip-flops                0.158 ns         0.064 ns
8 flip-flops                0.213 ns         0.048 ns
==========================  ===============  ==================

The gates of 2 and 4 stayed as they were. With the 12-flip-flop net also left
out, the stage stopped with "clock gate u_gate4 drives 12 pins after the
tree".

Clock leaves in the finish stage
--------------------------------

The finish stage now measures every clock leaf driver (each cell that drives
clock pins of registers, macros or gates) on the sign-off's extraction of the
routed database at the slow corner, before its timing repair, and again on
the final extraction. It upsizes a leaf buffer over its mark and puts an 8x
buffer beside a gate over it. The marks:

- 0.2 ns for register and gate clock pins, the tree stage's mark. On run
  rel14's extraction the typical-corner slew of the 3,607 register clock
  pins over 80 ps is 0.60 to 0.69 times their slow-corner slew (sign-off's
  ``sta.tsv`` of both corners), so 0.2 ns reads 0.12 to 0.14 ns at the
  typical corner, under sign-off's 0.15 ns.
- 0.35 ns for a net that clocks only macros, the SRAM taps' budget in the
  specification. Sign-off's clock-pin limit leaves the macros out (run
  rel14's ``gen_bank[1]`` low tap read 0.260 ns at the typical corner and
  passed), and the macros' own limit is 0.595 ns.

Run k2 ran the finish stage on rel14's ``7_route.odb`` in 1,704 s. Of 943
leaf drivers one was over its mark and was repaired; the leaf of release
1.2's 134 ps reads 0.195 ns, under the mark, and was left. From
``reports/clock_leaves.txt`` (slow corner, ns):

=============================================  ============  =============  ====  ======  =====  ============
net                                            cell          sinks          mark  before  after  action
=============================================  ============  =============  ====  ======  =====  ============
``sram_clock_35950`` (``gen_bank[1]`` low)     buf_4, buf_8  1 macro        0.35  0.411   0.259  upsized to 8x
``sram_clock_75954``                           buf_4         1 macro        0.35  0.302   0.302
``sram_clock_25949``                           buf_4         1 macro        0.35  0.288   0.288
``clknet_4_5__leaf_u_interp.u_harray.clk_p4``  buf_8         7 registers    0.2   0.195   0.195
``clknet_leaf_2_clk``                          buf_4         1 gate         0.2   0.177   0.177
``clknet_4_9_0_u_interp.u_window.clk_store``   buf_8         1 register     0.2   0.161   0.161
=============================================  ============  =============  ====  ======  =====  ============

The ``clk_p4`` leaf read 0.195 ns here and 134.0 ps at the typical corner in
sign-off. A buffer left by the tree stage at 0.187 ns on placement parasitics
is caught here only once the routed wire takes it over 0.2 ns; this one ends
16 ps under sign-off's limit, as it did in release 1.2.

The tap's upsizing clocks its macro 0.130 ns earlier (2.188 to 2.058 ns at
the slow corner on the extraction before the repair), which the read path
gains and the address side, with nanoseconds to spare, gives up. The repair
changed 4 cells (the tap and release 1.4's 3) and routed 8 nets again, the
tap's input net among them; one rerouted net then took an antenna diode
in the stage's antenna loop. Against run rel14's finish stage::

    rel14: setup_wns_slow_8.2815_ns 0.546, setup_wns_slow_8.0_ns 0.265, hold_wns_fast_8.0_ns 0.024, cells 66961
    k2:    setup_wns_slow_8.2815_ns 0.546, setup_wns_slow_8.0_ns 0.265, hold_wns_fast_8.0_ns 0.024, cells 66962

The check fails when it should. ``tests/clock/leaf_bad.sh`` on run k2's
final layout passed the layout as it is and failed each damaged copy with
its own message (2.5 minutes)::

    good input: clock leaves: 943
    PASS over: exit 1, 'clock leaves over their slew mark'
    PASS empty: exit 1, 'no clock leaf driver found'
    PASS missing_spef: exit 1, 'couldn't open'

The damaged leaf was the ``clk_p4`` leaf with its buffer made a 1x, which read
1.289 ns. Run rel14's own final layout fails the check as it stands, on the
``gen_bank[1]`` low tap at 0.411 ns.

Wire RC fit
-----------

Release 1.1's fit gave Metal2 no resistance ("Flow parasitics fitted to the
sign-off's extraction"): the global-route estimate puts a via at every pin and
every layer change of its guides, and at the LEF's 20 ohm that alone read
1.23 times a median critical net's extracted R. ``flow/rc_fit.py`` now counts
the router's vias of each net by cut layer in the database, as OpenRCX counts
them (a via of n cuts as 1/n), scales each cut layer's resistance in the
estimates by the routed over the estimated count on the fitted nets, and
stops if any layer comes out without resistance. Run k3 (``make rc-fit`` on
rel14's final database, 251 s, written to the build folder only):

=========  ============  =======  =====
cut layer  global-route  routed   scale
           estimate
=========  ============  =======  =====
Via1       405,627       215,070  0.529
Via2       149,090       200,404  1.310
Via3       21,811        21,831   1.018
Via4       11,247        12,177   1.100
=========  ============  =======  =====

The scales come from the 4,909 critical signal nets of the layer fit. With
them the estimate's via resistance is 0.92 times the extracted total R of
the median fitted net, against 1.26 before. The same data without the
correction give Metal2 no resistance and Metal3 0.038 ohm/um, and the fit
now stops there.

===========  ========================  ========================
wire RC      committed fit (rel11)     new fit (rel14)
             ohm/um, fF/um             ohm/um, fF/um
===========  ========================  ========================
Metal2       0, 0.119                  0.527, 0.110
Metal3       0.100, 0.163              0.333, 0.165
Metal4       0.464, 0.134              0.422, 0.134
Metal5       0.366, 0.179              0.403, 0.176
signal wire  0.974, 0.168              0.935, 0.166
clock wire   1.097, 0.145              1.067, 0.148
===========  ========================  ========================

Run k4 read both fits with ``make rc-correlation`` (``RC_CANDIDATE``) on
rel14's final database, where the new fit is in sample and the committed one
out of sample. Global-route estimate over sign-off's nominal extraction, per
net, median (10% to 90%):

=========================  =====  ===================  ===================
nets                       count  committed fit        new fit
=========================  =====  ===================  ===================
signal nets, C             64240  1.34 (0.91 to 2.72)  1.29 (0.88 to 2.58)
signal nets, R             64240  1.28 (0.96 to 1.88)  1.08 (0.76 to 1.24)
signal nets over 10 fF, R  12115  1.06 (0.91 to 1.21)  1.01 (0.87 to 1.14)
clock-tree nets, R         1417   1.13 (0.98 to 1.29)  1.06 (0.93 to 1.17)
=========================  =====  ===================  ===================

Setup at 8.2815 ns, slow corner, worst slack and estimate minus sign-off
over the 100 worst endpoints of each (ns):

=========================  ============  ============  ==================  ======  ==================  ======
estimate, RC               WNS estimate  WNS sign-off  sign-off's, median  max     estimate's, median  max
=========================  ============  ============  ==================  ======  ==================  ======
global route, committed    +0.329        +0.124        +0.086              +0.386  -0.182              +0.295
global route, new          +0.352        +0.124        +0.128              +0.432  -0.149              +0.336
placement, committed       +0.309        +0.124        +0.302              +0.576  -0.217              +0.448
placement, new             +0.329        +0.124        +0.339              +0.615  -0.181              +0.394
=========================  ============  ============  ==================  ======  ==================  ======

Run k4 also read both on release 1.1's final database against run rel11's
sign-off, where the committed fit is in sample and the new one out of
sample. The committed fit's rows equal those of its own record:

=========================  ============  ============  ==================  ======  ==================  ======
estimate, RC               WNS estimate  WNS sign-off  sign-off's, median  max     estimate's, median  max
=========================  ============  ============  ==================  ======  ==================  ======
global route, committed    +0.022        +0.052        +0.089              +0.414  -0.135              +0.242
global route, new          +0.093        +0.052        +0.133              +0.466  -0.081              +0.282
placement, committed       +0.327        +0.052        +0.305              +0.581  -0.025              +0.509
placement, new             +0.364        +0.052        +0.345              +0.622  +0.001              +0.545
=========================  ============  ============  ==================  ======  ==================  ======

There the new fit reads R per net as on release 1.4 (median 1.08, long nets
1.01) and C a little lower (1.30 against 1.35).

The new fit reads each net's R closer to the extraction on both layouts,
but sign-off's worst endpoints 0.04 to 0.07 ns better than the committed fit
does. Their long nets read less capacitance on the estimate than in the
extraction ("Layout of release 1.2"), and the committed fit's high R made up
part of that. The repair margins of the tree and global-route stages rest on
the committed fit's table, so they must be derived again when the new base's
layout is fitted.

``tests/rc/fit_bad.sh`` ran the fit again on run k3's estimates: the good
input gave a fit whose header names no path of the machine, and three times
the routed vias ("the fit gives no Metal2 resistance, Metal3 resistance,
Metal4 resistance, Metal5 resistance"), a missing and an unreadable
``routed_vias.tsv`` each failed with its own message.

What was not run or checked
---------------------------

- No sign-off ran on run k2's layout; its figures are the flow's own on the
  extraction that the flow makes as sign-off does.
- The stages ran at 4 threads, not at the flow's 8. Run k2 ran twice from
  the same database, and both gave the same ``final.odb``, ``final.def``,
  extraction and leaf report byte for byte; the tree stage was not run twice.
- The gate buffer of the finish stage (a gate over its mark) did not occur on
  release 1.4's layout and was not tried on a routed database. Its nets are
  untimed between the insertion and the final extraction.
- Trunk nets are not held to the mark; an upsized leaf loads its trunk net
  more, and only a trunk net that also clocks a register, macro or gate is
  checked again.
- ``flow/rc_fitted.tcl`` was not written again; the new fit stands in run k3's
  build folder.
