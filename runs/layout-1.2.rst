Layout of release 1.2: spare cells and fitted parasitics
========================================================

Release 1.2 lays out both revisions again with spare cells and with the
flow's wire RC fitted to the sign-off's extraction. The RTL, the outline, the
pins and the clock-tree plan are those of release 1.1. This record gives the
spare plan, the closure runs of the new layout and the ECO round on it. The
fit itself and its table on release 1.1's layout are in "Flow parasitics
fitted to the sign-off's extraction".

Spare plan
----------

The specification's section "Spare cells" gives the module and the grid.
Run sp1 tried the insertion on a placement with the kit's wire RC, and run
r12 placed it for the release. From ``reports/spare_cells.txt`` of run r12:

::

    spare_modules 75
    spare_instances 1050
    spare_area_um2 14832.7
    logic_instances_without_spares 62831
    spare_instances_pct 1.67
    spare_cells_without_ties_pct 1.19
    farthest_register_um 137.9 interval\[5\]$_DFFE_PN0P_
    farthest_register_manhattan_um 193.0

The 750 spare gates and flip-flops are 1.19% of the logic instances at
placement, and the 300 tie cells bring the total to 1.67%. They take
14,833 um2, 1.7% of the cell area. The farthest register is 137.9 um from a
module in a straight line (193 um along x and y). On release 1.1's
placement the same grid gave 128 um, before the legalizer moved the modules'
cells off their grid points.

Run sp1 found three faults, each fixed before run r12:

- The spare check first read the scan enable at the flip-flop's pin, which
  after ``buffer_ports`` is a buffered copy of ``scan_en``. It now follows
  buffers back to the port, for ``clk`` too.
- Tie cells and their nets had the same names, which the sign-off's netlist
  reader refuses ("Cannot add cell ... because a signal with the same name
  was already created"). Tie cells are now ``*_tielo0`` to ``*_tielo2`` and
  ``*_tiehi``.
- ``global_connect`` skips a ``dont_touch`` cell (ODB-0383), so the first
  spares had no supplies. Each spare is now connected to VDD and VSS before
  it is marked, and the spare check holds every spare's supply pins.

Before anything was routed, the sign-off's checks of the netlist ran on run
r12's placed database with the spares in
(``signoff run signoff/demura.toml --only equiv,rtl,structure,crossings``):

::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 30 s
            note: compared only with scan_en = 0
    PASS  crossings    7 of 7 items passed, 40 s
    PASS  rtl          6 of 6 items passed, 144 s

``constrained`` needs routed nets (on a placed database it stops with
"extraction found no routed net"), so it was judged by the full sign-off
runs of the routed layout. The scan shift of run sp1's placement passed on
all nine chains (641 or 642 flip-flops in the ``clk`` chains, 268 in the
``apb_pclk`` chain), with the spare flip-flops shifting like any other, and
``scripts/check_floorplan.py`` passed on it.

Closure run r12
---------------

Run r12 built the new layout from release 1.1's synthesis netlist (the RTL
and synthesis script are unchanged) with the fitted wire RC and the margins
of "Flow parasitics fitted to the sign-off's extraction" (0.1 ns at the tree
and at global route), then ran ``make signoff SIGNOFF_FLAGS=--record``. It
was the only closure run of the new layout. Setup and hold at each stage, on
the flow's own estimate (placement and tree: Steiner, global route: guides),
against run r11 of release 1.1:

=======================  =================  =================  =================  =================
stage                    r11 setup 8.2815   r12 setup 8.2815   r11 setup 8.0      r12 setup 8.0
=======================  =================  =================  =================  =================
placement                -0.032             +0.128             -0.314             -0.154
clock tree               +0.276             +0.259             +0.100             +0.101
global route             +0.400             +0.330             +0.160             +0.088
routed, sign-off's       -0.098             -0.017             --                 --
extraction, before the
post-route repair
=======================  =================  =================  =================  =================

Hold at the fast corner was +0.050 and +0.049 ns after the tree, +0.045 and
+0.044 ns at global route (r11, r12). The global-route repair now reads its
paths much as sign-off will, so it stops closer to the flow's period (+0.088
against +0.160 ns at 8.0 ns), and the routed layout read 17 ps short of the
base period on the sign-off's extraction, against 98 ps in release 1.1.
Cells and cell area, r11 and r12:

=======================  ====================  ====================
stage                    r11                   r12 (spares in)
=======================  ====================  ====================
clock tree               64,775, 887,285 um2   65,826, 901,011 um2
global route             65,978, 897,446 um2   66,933, 909,156 um2
=======================  ====================  ====================

The spares add 1,050 cells and 14,833 um2, so the repairs of run r12 used
about 3,100 um2 less than those of run r11.

What the post-route repair changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``reports/finish_repair.txt`` of run r12::

    before: setup WNS -0.017 ns (slow, 8.2815 ns), hold WNS 0.020 ns (fast), slew violations 1, capacitance violations 1
    split gen_bank\[2\].u_bank.u_high.wdata\[13\]: 2 of 2 loads behind a buffer at 665.7 210.0 um
    split u_interp.u_gray.pixel_delay\[61\]: 1 of 2 loads behind a buffer at 1274.6 262.6 um
    after the repair, before legalization: setup WNS 0.124 ns (slow, 8.2815 ns), hold WNS 0.020 ns (fast), slew violations 0, capacitance violations 1
    changed sg13g2_buf_1 -> sg13g2_buf_2 fanout2150
    changed new -> sg13g2_buf_4 electrical_buffer_06887
    changed new -> sg13g2_buf_4 electrical_buffer_16888
    cells changed: 3, nets routed again: 6

It changed 3 cells (4 in release 1.1): one upsized fan-out buffer for setup,
and two buffers that split an SRAM write-data net over its slew limit and the
register output ``pixel_delay[61]`` over its capacitance limit, the same two
classes of net as in release 1.1. Why the fitted estimate still reads these
two nets within their limits was not examined. The capacitance count of 1
after the split is read on the unrouted new nets; the sign-off's
``electrical`` check passed on the routed result.

Sign-off and hand-off of run r12
--------------------------------

Both sign-off runs of r12 passed, with the power goals::

    SIGNOFF PASS demura: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS demura_eco: 31 passed; not applicable: levels, faults, record

``record`` only wrote ``runs/signoff.csv`` here. The kit's extra DRC rules
ran on both layouts and passed (4,164 s for the base). Every own check
passed (scan shift through all nine chains of both layouts, four-state
reset, the redundancy proofs, floorplan, ECO endpoints and the ECO's
extraction). The base was 0.50 mW and 0.26 mW of clock above release 1.1:

==========================  ==============  ==============  ==============  ==============
figure                      r11 base        r12 base        r11 ECO         r12 ECO
==========================  ==============  ==============  ==============  ==============
power (typical workload)    70.23 mW        70.73 mW        72.68 mW        73.20 mW
clock power                 15.68 mW        15.94 mW        16.23 mW        16.50 mW
setup WNS (slow)            +0.052 ns       +0.124 ns       +0.096 ns       +0.102 ns
hold WNS (fast)             +0.022 ns       +0.020 ns       +0.022 ns       +0.020 ns
cell area                   897,792 um2     909,328 um2     897,854 um2     909,432 um2
==========================  ==============  ==============  ==============  ==============

The hand-off of run r12 then stopped at the CDL read-back of the base::

    spare_r0c02_inv1/Y (sg13g2_inv_2): CDL _unconnected_19, Verilog None
    check_cdl: 675 differences between build/demura/handoff/demura.cdl and build/demura/handoff/demura_pwr.v

``write_cdl`` puts every open pin on a net of its own, ``_unconnected_N``,
and the 675 open outputs of the spare gates were the first open pins that
the read-back had met. It now accepts such a net only on a pin that the
Verilog netlist also leaves open, and fails when two pins share one (seen
on a copy of the CDL with two spare outputs on ``_unconnected_0``). With that
fix ``make handoff-both`` was run again on run r12's layouts (run r12h).

Clock slew at the registers
---------------------------

The sign-off's worst clock-pin slew at the typical corner rose from 111.7 ps
(run rel11) to 134.0 ps (runs r12 and rel12, one layout), against its limit
of 150 ps. The ``clocks`` check of each run's ``report.json`` names the pin::

    rel11: 111.67 ps (at most 150), u_interp.u_window.ahead[104]$_DFFE_PN0P_/CLK; 0 of 5323 pins over
    rel12: 134.02 ps (at most 150), u_interp.u_harray.gen_pixel[0].gen_plane[2].offset_p4[9]$_DFF_PN0_/CLK; 0 of 5398 pins over

The worst pin moved to another branch. In release 1.2 it is one of the seven
registers on ``clknet_4_5__leaf_u_interp.u_harray.clk_p4``, a leaf net of the
horizontal array's ``clk_p4`` subtree, driven by
``clkbuf_4_5__f_u_interp.u_harray.clk_p4``. Its seven clock pins are the only
register pins of run rel12 over 110 ps (113 to 134 ps). The net, the place of
its driver and its seven loads are the same in both layouts. The ``clk_p4``
subtree has no leaf buffers in either release (``Leaf buffers 0`` in the tree
stage's log), so this buffer drives the registers directly, spread over 732 um
in x. What changed is the driver, a ``sg13g2_buf_16`` in release 1.1 and a
``sg13g2_buf_8`` in release 1.2.

The tree stage upsizes each clock buffer whose slowest sink reads more than
0.2 ns of slew at the slow corner on the placement estimate (``flow/cts.tcl``,
"Clock buffers over their slew"). This was the one buffer that run rel11
upsized, and run rel12 upsized none. From ``logs/5_cts.log``::

    rel11: clock buffers upsized for slew: sg13g2_buf_8>sg13g2_buf_16 1
    rel12: clock buffers upsized for slew:

The placement estimate of a clock net uses the clock wire RC, which release
1.2 fitted to the sign-off's extraction at 1.097 ohm/um against the kit's
2.486 ohm/um, with the same 0.145 fF/um ("Flow parasitics fitted to the
sign-off's extraction"). On run rel12's tree-stage database the net read
0.235 ns with the kit's RC and 0.187 ns with the fitted one, so the buffer
kept its 8x. Routed to about the length it had in release 1.1, the net then
reached 134 ps at the typical corner on the sign-off's extraction.

=========================================  ======================  ======================
figure of the leaf net                     rel11                   rel12 (r12)
=========================================  ======================  ======================
driver                                     ``sg13g2_buf_16``       ``sg13g2_buf_8``
loads                                      7 clock pins            7 clock pins
routed length (Metal2 to Metal5)           935 um (627 on Metal5)  939 um (543 on Metal5)
wire, total capacitance (typical)          138.8 fF, 159.6 fF      165.3 fF, 185.5 fF
slew at the driver's output (typical)      50.2 ps                 107.3 ps
slew at ``offset_p4[9]`` (typical)         81.1 ps                 134.0 ps
worst sink, slow placement estimate,                               0.235 ns (kit),
8x driver (tree stage)                                             0.187 ns (fitted)
=========================================  ======================  ======================

About 37 ps of the 53 ps rise at ``offset_p4[9]`` comes from the driver. With
the driver changed to the 16x in memory on run rel12's extraction the pin
reads 96.7 ps, and the remaining 16 ps follow the 26.5 fF more wire that the
sign-off extracted on a route of the same length with more Metal3. Why the
router took that route was not examined. Release 1.1's worst pin,
``ahead[104]``, fell from 111.7 to 101.0 ps, with the same 8x driver and
14 fF less wire.

The spare cells play no part. Their 75 flip-flops join the ungated
``clk_regs`` tree (1,773 to 1,848 sinks, 260 to 279 leaf buffers) and the
worst of their clock pins reads 84.9 ps. The ``clk_p4`` subtree kept its 110
sinks, and its gate ``u_gate_p4`` stands where it stood in release 1.1
(``reports/cts_gates.txt``).

The upsizing rule was set at 0.2 ns at the slow corner as about 0.13 ns at the
typical one. This net passed it at 0.187 ns and ended 16 ps under the
sign-off's limit, so a leaf net a little longer or more loaded can pass the
rule and still fail at sign-off. No change was made for release 1.2.

What was read and run. Every figure comes from the files of runs rel11 and
rel12 (release 1.2's run r12 gave the same layout), and no flow stage or
sign-off ran. The slews of all register clock pins come from the sign-off's
``timing/func/typ_1p20V_25C/sta.tsv``. The net, its driver, loads and
capacitances were read in an OpenROAD session (one thread) from each run's
``final.odb`` with the sign-off's ``parasitics/typ_1p20V_25C.spef`` and its
``timing/func/typ_1p20V_25C/effective.sdc``, which reproduced 134.0 and
111.7 ps. The routed lengths were summed from ``final.def``. The driver swap
was a ``replace_cell`` in that session, with nothing written. The slow
estimates were read from run rel12's ``5_cts.odb`` with
``estimate_parasitics -placement``, the platform's ``setRC.tcl`` and then
``flow/rc_fitted.tcl``, and capacitance times 1.12 as in the tree stage.
That session had a plain clock on the ``clk`` port instead of the stage's SDC,
and ``5_cts.odb`` holds the placement after the stage's repairs, whereas the
upsizing ran before them. Run rel11's own tree-stage database was not read.
