Power estimate before routing, measured on release 1.4 (run est14)
===================================================================

Release 2.0 adds clock gates to the RTL, and its detailed routing may start
only when a power estimate made before routing, corrected by its measured
error, clears both goals. ``make clock-power`` cannot make that estimate,
because it reads the activity of a sign-off run, which exists only after
routing and names no new gate. ``make power-estimate`` takes its activity
from the locked testbench's workload run on the synthesized netlist instead.
This record gives the method and measures its error on the release 1.4
layouts against run rel14's sign-off.

Method
------

``make power-activity`` builds a Verilator simulation of ``1_synth.v`` with
``tb/demura_tb.sv`` as it stands. The standard cells come from the kit's
typical Liberty through Yosys, the clock gate ``sg13g2_slgcp_1`` is a latch
that is open while ``CLK`` is low (as in the scan test), and the SRAMs are
the kit's functional models. A first run of ``+test=workload`` at the
period gives the window from the bench's ``workload_start_ns`` and
``workload_end_ns``. A second run of the same binary writes SAIF over that
window only (``flow/workload_main.cpp``), and it must print the same
figures as the first. Verilator's SAIF writer counts a bit that is 1 when
the file opens as a toggle and gives the duration from time 0, so a second
SAIF file is opened and closed at the window's start, and
``scripts/saif_activity.py`` subtracts its counts. ``tests/cases/activity_window``
checks that arithmetic against counts made by hand. The clock toggles
exactly twice per clock of the window (43,520 for 21,760 clocks at the
base), and the window is the sign-off's to the picosecond.

``make power-estimate`` reads the stage's database with the typical set-up
of ``make clock-power`` (now ``flow/power_setup.tcl``: the flow's fitted
wire RC, layers and global-route adjustments). It sets the output of every
cell that the synthesized netlist already had from the simulation and lets
the timer carry it to the loads and through the buffers that the flow
added. Input pins are not set by name, because repair swaps the inputs of
commutative gates: on the 1.4 layout 290 input pins sit on another net than
in the synthesized netlist. Each clock tree takes its root's activity, the
clock port or the gate's output from the simulation, as in
``make clock-power``. Tie cells that the flow added are set to their
constant, since the timer gives a cell without inputs the default input
activity (0.11 mW too much on the 300 spare ties). The power is reported
by the timer's groups, and ``scripts/macro_power.py`` runs on the
estimate's folder for the corrected total.

The estimate fails when a register, clock gate, macro or input port of the
database gets no activity from the simulation, and it lists them in
``missing.txt``. The only exception is a spare flip-flop whose data and
reset come from tie cells while its scan enable is low in the window (75 on
the 1.4 layout). New clock-tree buffers take their tree's activity.

Activity against the sign-off's
-------------------------------

The activity of the synthesized netlist equals the activity that the
sign-off counted on the final netlist. Of the 185,333 pins that both name,
all but 297 agree within 0.1% in density and 0.001 in duty, at both periods.
The 297 are the 290 swapped inputs and 7 scan outputs, which the scan chains
drive only in the final netlist. In power the two activities give the same
figures to 0.1 uW on the same database (``flow/power_estimate.tcl`` with
each table, mW):

==================  ==============  ===============
database            this activity   sign-off's
==================  ==============  ===============
5_cts, placement    75.2881         75.2881
6_grt, global       76.6404         76.6404
final, SPEF         74.6722         74.6722
==================  ==============  ===============

The error below is therefore the parasitics' and the set-up's, not the
activity's.

Estimate against the sign-off
-----------------------------

Typical corner, mW, estimate and its difference from run rel14's sign-off.
"Corrected" is the total with the SRAMs' access power from the workload's
reads and writes (``scripts/macro_power.py``).

Base revision at 8.2815 ns (sign-off: 74.80 total, 16.52 clock, 79.99
corrected):

===============  ================  ===============  ===============  ================  ===============  ================
stage            total             clock            sequential       combinational     macro            corrected
===============  ================  ===============  ===============  ================  ===============  ================
sign-off         74.80             16.52            32.87            23.83             1.56             79.99
5_cts            75.29 (+0.49)     16.64 (+0.11)    32.97 (+0.10)    24.14 (+0.30)     1.55 (-0.02)     80.48 (+0.49)
6_grt            76.64 (+1.84)     16.89 (+0.37)    33.04 (+0.17)    25.16 (+1.32)     1.55 (-0.02)     81.83 (+1.84)
final, SPEF      74.67 (-0.12)     16.52 (+0.00)    32.77 (-0.11)    23.83 (+0.00)     1.55 (-0.02)     79.87 (-0.12)
===============  ================  ===============  ===============  ================  ===============  ================

125 MHz revision at 8.0 ns, with its own activity (sign-off of
``demura_eco``: 75.31 total, 16.75 clock, 80.55 corrected). The 125 MHz
revision is an ECO of the base's routed layout, so its stages before routing
are the base's databases clocked at 8.0 ns:

===============  ================  ===============  ===============  ================  ===============  ================
stage            total             clock            sequential       combinational     macro            corrected
===============  ================  ===============  ===============  ================  ===============  ================
sign-off         75.31             16.75            33.20            23.83             1.52             80.55
5_cts            75.79 (+0.49)     16.87 (+0.11)    33.29 (+0.09)    24.13 (+0.30)     1.50 (-0.02)     81.03 (+0.49)
6_grt            77.15 (+1.84)     17.13 (+0.37)    33.37 (+0.16)    25.15 (+1.32)     1.50 (-0.02)     82.39 (+1.84)
final, SPEF      75.18 (-0.13)     16.75 (+0.00)    33.09 (-0.11)    23.83 (+0.00)     1.50 (-0.02)     80.42 (-0.13)
===============  ================  ===============  ===============  ================  ===============  ================

On the final layout with the sign-off's extraction the clock and
combinational groups agree to 0.001 mW, so the groups are the sign-off's
(every instance whose outputs are all clock pins is clock power, as in the
timer's report). The sequential group reads 0.11 mW low at the capture
registers of the SRAM outputs and the macros 0.02 mW low: the sign-off reads
its own copy of the SRAM Liberty, whose ``A_DOUT`` arcs differ from the
kit's in ``timing_type``, which we take to give other slews on those nets. The SRAMs
computed from the accesses give 6.743 mW against the sign-off's 6.759 mW for
the same reason.

Before routing the estimate reads high, and all of it comes from the wire
estimates. Placement parasitics add 0.49 mW, mostly switching power of
signal nets. The global route adds 1.84 mW, of which 1.32 mW is in the
combinational logic, and 0.37 mW of clock power. Both errors are the same at
the two periods to 0.01 mW. Release 1.1's global-route estimate read 2.8 mW
high on another tree and wire RC.

The database at ``4_place`` has no clock tree. It read 110.93 mW, 83.69 mW
of it in the flip-flops and 2.35 mW in the clock, and is of no use for power.

Error to apply
--------------

The corrected estimate of a new layout is its estimate less the error of its
stage, on all three figures:

==========  ==========  ==========  ==========
stage       total       clock       corrected
==========  ==========  ==========  ==========
5_cts       -0.49       -0.11       -0.49
6_grt       -1.84       -0.37       -1.84
==========  ==========  ==========  ==========

For example, a new base whose global route reads 74.5 mW in all, 17.6 mW of
clock power and 79.0 mW corrected is taken as 72.66, 17.23 and 77.16 mW.
It would clear the total and clock goals (73.0 and 17.4 mW) but not the
corrected total, which is held to 73.0 mW as well.

Runs and times
--------------

Run est14 used the scripts of commit 88b1737 and read the release 1.4
inputs in place (``/var/cache/demura-rel14``), at 4 threads::

    make power-estimate POWER_NETLIST=/var/cache/demura-rel14/demura/1_synth.v POWER_ESTIMATE=build/rel14 \
      POWER_STAGE=6_grt POWER_ODB=/var/cache/demura-rel14/demura/6_grt.odb [POWER_PERIOD=8.0]

The simulation build took 611 s, about as long as the sign-off's own
gate-level build. Each period's two runs took 90 to 100 s (8 to 9 s for the
first, 72 to 82 s traced), and each estimate 54 to 94 s, global route
included. Tracing the cells' internal nets as well had made the traced run
181 s. The test at commit 7fc4f61 made the activity again and gave the same
``5_cts`` figures. ``make power-estimate-bad`` (``tests/power/estimate_bad.sh``) on
the 1.4 ``5_cts`` database passes every case. It fails as it must on a
database with an added ``sg13g2_slgcp_1`` and one with an added flip-flop
that the simulation does not know, on an activity table with one register
left out, on a missing database, activity file or netlist, on an empty table,
on a table without its window, on a bench run that opens no window, on SAIF
files that do not fit the window, and on a window that the run never closes.

Not checked
-----------

The error was measured on one layout, whose 15 gates are those of release
1.4. The new base has about 1,200 sinks behind new gates and new subtrees
under them, and the wire estimates of those subtrees may err differently.
The fit of the flow's wire RC to the new base's first routed layout will
change the error, which must then be measured again. Glitches are counted
by neither the estimate nor the sign-off. Both rest on the typical corner
only. The sign-off's own copy of the SRAM Liberty was not used, which leaves
0.13 mW of the error at the final layout.
