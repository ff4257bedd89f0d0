Clock trees for power (release 1.1)
===================================

Release 1.0 spent 32.45 mW of its 87.20 mW workload power (base revision at
8.2815 ns, typical corner, the sign-off's ``power`` check of run rel1) in the
clock network. This record gives the reading of that tree, the trees built
in its place, their figures, and why the last one was kept. The tree plan
that came out of it is in the specification, section "Clock trees".

Runs c1 to c4 were made with the flow at 8 threads, each in its own build
folder; c1 and c3 to c4 share everything up to the clock tree, and c2 shares
everything up to placement. Estimates marked *est.* come from
``flow/clock_power.tcl`` (see "Power estimate" below); every other power and
timing figure is the sign-off command's, from runs of its ``timing``,
``power`` and ``clocks`` groups on each final database.

The 1.0 tree
------------

Read from run rel1's final database with ``flow/clock_tree_report.py`` and
from the sign-off's ``power/instances.tsv``. The per-level report of that
reading was not kept, and the rel1 folder is gone with its machine, so only
the counts below are given; the report does not tell the repeaters that
``-repair_clock_nets`` added from the builder's tree buffers (both carry the
``clkbuf_`` names), so they are counted together as tree buffers.

- 1,430 ``sg13g2_buf_16``: 747 leaf buffers, 585 tree and trunk buffers, 39
  balancing delay buffers and 59 dummy loads, with 63 ``sg13g2_buf_8`` and
  276 inverters also added as dummy loads, and 10 ``sg13g2_buf_4`` SRAM clock
  taps. The paths to the ungated registers passed 12 or 13 buffers.
- Power by master: the ``sg13g2_buf_16`` cells took 31.80 mW (20.82 mW
  internal, 10.98 mW switching of the clock nets and the sinks' clock pins),
  the scan flip-flops ``sg13g2_sdfrbpq_1`` 30.77 mW (27.96 mW internal).
- Why 16x at the leaves: the tree builder (TritonCTS, ``selectSinkBuffer``)
  picks the leaf buffer once for the whole design, as the smallest buffer
  whose maximum capacitance, derated, covers a wire as long as the core. On a
  2.37 mm core that is the 16x, which the log reports as
  ``Sink buffer is sg13g2_buf_16``. A leaf cluster of at most 8 flops within
  60 um is 30 to 60 fF, which a 4x drives within the slew limit.
- Clock activity on the workload, from the sign-off's activity file: the
  horizontal array's and gray stage's gates pass 88.5% of the ``clk`` edges,
  the vertical stage's busy gate and the window store's gate 44.6%, the
  vertical stage's line gate 0.07%.
- Timing: latency 2.515 ns (mean register arrival at the slow corner), port
  skew 0.138 ns, clock-pin slew 98 ps at the typical corner against the
  sign-off's 150 ps.

Trees tried
-----------

c1, tree A
    The builder's leaf buffer forced to ``sg13g2_buf_4`` (clusters of at most
    8 sinks within 60 um), ``sg13g2_buf_8`` for the root, trunk and
    repeaters (``-distance_between_buffers 100``), no dummy loads, each clock
    gate moved to the centre of its registers before the build, and each
    clock buffer whose sinks see more than 0.2 ns of slew at the slow corner
    upsized one step (one 8x became a 16x). Each SRAM clock tap is a 4x buffer
    beside the driver of a tree net with fewer than 8 sinks. Global-route
    hold margin 0.05 ns, as in 1.0.
c2, tree B
    As c1 with repeaters at most 150 um apart, for fewer trunk buffers.
    Carried to global route only.
c3, tree A with a larger hold margin
    As c1 with a hold margin of 0.10 ns at global route.
c4, tree A with the post-route repair
    As c1, with the repair on the sign-off's extraction after detailed
    route that ``flow/finish.tcl`` now runs (see "Closing c1" below). This is
    the flow of release 1.1. Run r11 rebuilt it from the committed files
    and gave the same final DEF byte for byte; the c4 column gives r11's
    whole sign-off.

=====================================  ===========  ===========  ===========  ===========  ===========
figure                                 1.0 (rel1)   c1 tree A    c2 tree B    c3 A, 0.1    c4 A, repair
=====================================  ===========  ===========  ===========  ===========  ===========
clock buffers 16x / 8x / 4x            1,430 / 63   1 / 624 /    1 / 600 /    as c1        as c1
                                       / 10 (1)     757          757
dummy loads                            398          0            0            0            0
clock power (mW), at the tree (est.)                15.87        15.66
clock power (mW), at global route                   16.81        16.55
(est.)
total power (mW), at the tree (est.)                71.09        70.86
total power (mW), at global route                   73.05        72.72
(est.)
clock power (mW), sign-off             32.45        15.68        --           15.69        15.68
total power (mW), sign-off             87.20        70.24        --           70.53        70.23
latency at slow (ns), sign-off         2.515        2.651        --           2.651        2.652
register arrival spread at slow,                    0.481        0.492
after the taps (ns, flow)
port skew at slow (ns), sign-off       0.138        0.193        --           0.191        0.193
clock-pin slew at typical (ps)         98           111.7        --           111.1        111.7
setup at 8.2815 ns, after the tree                  +0.276       +0.289
(flow)
setup at 8.0 ns, after the tree                     +0.100       +0.092
(flow)
setup at 8.0 ns, global route (flow)                +0.160       +0.117       +0.160
setup at 8.2815 ns, sign-off           +0.045       -0.098       --           -0.099       +0.052
setup at 8.0 ns, sign-off's            -0.237                                                  -0.230
extraction (2)
hold at fast, after the tree (flow)                 +0.050       +0.048       +0.050
hold at fast, global route (flow)                   +0.045       -0.018 (3)   +0.099
hold at fast, sign-off                 +0.006       +0.019       --           +0.062       +0.022
hold buffers at the tree / global      232 / --     293 / 219    246 / --     293 / 574    293 / 219
route                                                                                      + 1 (4)
=====================================  ===========  ===========  ===========  ===========  ===========

(1) 16x: 747 leaf, 585 tree, 39 balancing and 59 dummy loads; 8x: 63 dummy
loads; 4x: the 10 SRAM taps. 276 inverters were also dummy loads.
(2) ``eco/timing.tcl`` on the ECO's round 0, which extracts as the sign-off
does. (3) ``repair_timing -hold`` left one scan input
(``u_interp.u_gray.pixel_delay[219]``, SCD) at -18 ps (RSZ-0064). (4) The
post-route repair's delay cell. "--": not run, or not given by the log.

Why tree A
----------

Both trees met the power targets by a wide margin at the tree and at global
route, and the global-route estimate reads about 2.8 mW high against the
sign-off on the routed layout (c1: 73.05 against 70.24 mW). Tree B saved only
0.3 mW over tree A, and its global route left a hold miss that the repair
could not mend, so it was not routed. Tree A (c1) met both power targets at
sign-off with room: 15.68 mW of clock power against 17.4, and 70.24 mW in
all against 73.0. The 125 MHz revision keeps the same tree, and at 3.5% more
it stays under its 18.0 and 75.6 mW.

Post-route hold
---------------

=====================  =========  ===============  ================  ======  ============================
tree                   margin at  hold at global   hold at sign-off  lost    worst hold path at sign-off
                       global     route (flow)     (fast)
                       route
=====================  =========  ===============  ================  ======  ============================
1.0 (rel1)             0.05 ns    +0.050 ns        +0.006 ns         44 ps   scan hop from the
                                                                             ``clk_store`` branch into
                                                                             ``clk_regs``
c1, tree A             0.05 ns    +0.045 ns        +0.0195 ns        26 ps   ``offset_p4[7]`` (clock gate
                                                                             p4) to ``offsets[40]``
                                                                             (clock gate p5), direct
c3, tree A             0.10 ns    +0.099 ns        +0.062 ns         37 ps   ``scan_in[6]`` to a bank's
                                                                             ``rd_data[39]``
c4, tree A + repair    0.05 ns    +0.045 ns        +0.0217 ns        --      ``offset_p4[10]`` to
                                                                             ``offsets[32]``
=====================  =========  ===============  ================  ======  ============================

Tree A lost less hold through detailed routing than 1.0 did, not more: its
worst path is now a direct register-to-register hop between two gated
branches of the horizontal array, with 0.215 ns of skew between them at the
fast corner, not a scan hop. A margin of 0.10 ns at global route bought
42 ps more hold for 355 more hold cells and 0.29 mW, on a hold that was
already met, so the margin stays at 0.05 ns. The flow instead repairs hold
after detailed routing on the sign-off's extraction, with a 20 ps margin,
in the same step as the repair below; on c4 it added one delay cell.

Closing c1
----------

c1 failed three items at sign-off that the flow's own figures had passed:

- setup at 8.2815 ns, -0.098 ns, on one endpoint: from the vertical stage's
  ``weight_neg[23]`` (behind the line gate, clock arrival 2.88 ns) through a
  1x fan-out buffer driving 175 fF to ``gen_plane[3].mid_rows_v2[14]`` (behind
  the busy gate, 2.51 ns);
- slew at ``gen_bank[3].u_bank.u_high.u_macro/A_DIN[1]``, 0.629 ns against
  0.595 ns, behind an ``o21ai_1``, the only size of that gate;
- capacitance at ``u_interp.u_gray.pixel_delay[61]``'s output, 326 fF against
  300 fF, on a 1,235 um wire to ``pixel_delay[121]``.

The flow's own extraction keeps the cut resistances at a tenth of the
technology LEF's and had read these paths 0.4 to 0.5 ns better. The flow now
extracts the routed layout as the sign-off does, in a session of its own, and
repairs it before filler (``flow/finish.tcl``, report
``reports/finish_repair.txt``): each net over its slew or capacitance limit
gets a 4x buffer halfway to its farthest load, setup at 8.2815 ns is repaired
by upsizing only (0.05 ns margin), and hold at the fast corner with a 20 ps
margin. Registers, macros and the clock trees are not changed, the new and
resized cells are legalized with every other cell locked, and only their
nets are routed again. A first version used ``repair_design`` for slew and
capacitance: it counted the antenna diodes at the SRAM pins as fanout, split
28 such nets with 1x buffers on estimated wires, and lost 0.6 ns at sign-off
(48 failing endpoints), so it was replaced. On c4 the repair changed 4 cells
and routed 8 nets again::

    before: setup WNS -0.098 ns (slow, 8.2815 ns), hold WNS 0.019 ns (fast), slew violations 1, capacitance violations 1
    split gen_bank\[3\].u_bank.u_high.wdata\[1\]: 2 of 2 loads behind a buffer at 1468.3 202.4 um
    split u_interp.u_gray.pixel_delay\[61\]: 1 of 2 loads behind a buffer at 1272.9 264.7 um
    changed sg13g2_buf_1 -> sg13g2_buf_2 fanout2190
    changed new -> sg13g2_dlygate4sd3_1 hold7050

and the sign-off then read setup +0.052 ns at 8.2815 ns, hold +0.0217 ns at
the fast corner, and no slew or capacitance item over its limit.

SRAM clock taps
---------------

``reports/cts_sram_taps.txt`` of the tree stage gives the registers' clock
arrivals at the slow corner before and after the ten taps join (flip-flop
clock pins only), and the load of each feed and tap net. From run r11::

    before the macro clocks join: registers 5055 earliest 2.565 latest 3.038 spread 0.473 mean 2.873
    after the macro clocks join: registers 5055 earliest 2.565 latest 3.046 spread 0.481 mean 2.876

The loads of each tap, from the ``report_net`` entries of the same report
(placement parasitics at the tree stage, pF):

=====================================  =========================  =====  ======  ==========  ========
macro                                  feed net                   loads  feed    tap buffer  tap wire
                                                                         total   input
=====================================  =========================  =====  ======  ==========  ========
``gen_bank[0].u_bank.u_high.u_macro``  ``clknet_leaf_3_clk``      3      0.093   0.003       0.118
``gen_bank[0].u_bank.u_low.u_macro``   ``delaynet_19_clk``        2      0.011   0.003       0.106
``gen_bank[1].u_bank.u_high.u_macro``  ``delaynet_5_clk``         2      0.015   0.003       0.110
``gen_bank[1].u_bank.u_low.u_macro``   ``delaynet_18_clk``        2      0.014   0.003       0.051
``gen_bank[2].u_bank.u_high.u_macro``  ``clknet_2_1_0_clk_regs``  3      0.046   0.003       0.061
``gen_bank[2].u_bank.u_low.u_macro``   ``delaynet_3_clk``         3      0.023   0.003       0.124
``gen_bank[3].u_bank.u_high.u_macro``  ``delaynet_3_clk``         3      0.023   0.003       0.038
``gen_bank[3].u_bank.u_low.u_macro``   ``clknet_2_1_0_clk_regs``  3      0.046   0.003       0.125
``gen_bank[4].u_bank.u_high.u_macro``  ``clknet_2_3_0_clk_regs``  2      0.041   0.003       0.056
``gen_bank[4].u_bank.u_low.u_macro``   ``delaynet_10_clk``        3      0.038   0.003       0.107
=====================================  =========================  =====  ======  ==========  ========

Each feed net gains one buffer input of 3 fF and keeps at most 3 loads; the
38 to 125 fF of each tap's wire is driven by its own buffer.

The taps moved the mean register arrival by 3 ps and the latest by 8 ps. In
1.0 each tap's 87 to 162 fF of wire hung on a trunk net of the balanced tree.

Power estimate
--------------

``flow/clock_power.tcl`` (``make clock-power``) reads one stage's database
with placement or global-route parasitics and a sign-off run's activity file,
sets the pins of each clock tree to its root's activity (a clock gate's
output takes its own), and reports the power at the typical corner as the
sign-off's ``power`` check does. On rel1's final database with the sign-off's
typical SPEF it gave 87.14 mW in all and 32.45 mW in the clock, against the
sign-off's 87.20 and 32.45 mW. The estimates above used the activity of the
sign-off run on c1's final database.

Clock-gating candidates
-----------------------

The RTL stays frozen for this release. ``scripts/gating_candidates.py`` lists
register groups on the free-running ``clk`` whose outputs change on at most 5%
of the clock edges of the workload, from run r11's power report:

    5323 registers in 140 groups; 65 groups on the free-running clk with at most 0.05 output toggles per clock edge, 6.14 mW in all

The 15 groups with the most power:

====================================  =========  ==========  ==================  ==============
group                                 registers  power (mW)  Q toggles per edge  clock activity
====================================  =========  ==========  ==================  ==============
``gen_bank[*].u_bank.hold_data[*]``   240        1.274       0.0000              1.00
``gen_bank[*].u_bank.rd_data[*]``     200        1.103       0.0385              1.00
``u_cfg_cdc.holding[*]``              116        0.611       0.0000              1.00
``u_cfg_cdc.staging[*]``              116        0.604       0.0000              1.00
``cfg_gaps[*]``                       64         0.333       0.0000              1.00
``cfg_levels[*]``                     50         0.269       0.0000              1.00
``gen_bank[*].u_bank.hold_addr[*]``   45         0.251       0.0000              1.00
``u_loader.tail_data[*]``             48         0.248       0.0000              1.00
``gen_bank[*].u_bank.wr_data[*]``     48         0.248       0.0000              1.00
``bank_row[*]``                       40         0.210       0.0000              1.00
``u_loader.current[*]``               27         0.145       0.0000              1.00
``u_interp.row_select[*]``            20         0.106       0.0000              1.00
``gen_bank[*].u_bank.wr_addr[*]``     9          0.050       0.0000              1.00
``u_loader.tail_addr[*]``             9          0.048       0.0000              1.00
``u_interp.u_vstage.next_column[*]``  9          0.045       0.0246              1.00
====================================  =========  ==========  ==================  ==============

These registers take their clock power on every edge and load rarely; a
clock gate on their load enable is a later change. The sign-off counts
power from 24.2 to 215.8 us of the workload, after the knot table has
streamed in, so the loader's, the banks' write and the configuration
registers idle in that window; a panel that streams its table every frame
loads them more often.

Picture
-------

``doc/images/clock_tree_1.1.png`` shows the trees of run r11's final
database, drawn by ``flow/clock_tree_picture.py`` from
``flow/clock_tree_report.py``'s segments: each clock net as straight lines
from its driver to its sinks, trunk and gated subtrees in red, leaf clusters
in blue, SRAM taps in green, macros in grey.
