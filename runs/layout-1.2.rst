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
