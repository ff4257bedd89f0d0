Metal-only change of release 1.3, runs fx1 and r13
==================================================

Release 1.3 changes one rule of the specification. A line whose four knot
rows are not all valid at its prefetch now passes unchanged, as in bypass,
where release 1.2 interpolated it with zero knots in place of the missing
rows. The change is made on the spare cells of both released revisions, on
the metal and via layers alone, as the specification's section "Metal-only
changes" describes. Run fx1 built both fixed revisions with ``make`` from
the databases of the release 1.2 build (run rel12), and run r13 signed them
off with ``--record``.

The change
----------

In the RTL the valid flag of the correction at P0, ``stage_valid[0]`` in
``dm_timing``, gains the term ``!line_missing`` (``eco/fix/dm_timing.patch``).
In the released netlist that flag is the net
``u_interp.u_harray.u_gate_p1.enable``, driven by the NOR2 ``_094231_`` at
(217.0, 517.9) um. It has two loads, the enable of the horizontal array's
first clock gate (``u_interp.u_harray.u_gate_p1.u_icg/GATE``) and the first
flop of the valid delay line (``u_interp.u_gray.gen_gate[2].u_gate.enable``,
a scan flop at (375.8, 499.0) um). ``line_missing`` is a register at
(267.4, 517.9) um.

A mux whose ``A1`` stays on its low tie gives ``A0 & !S`` in one cell, so
the flag moves to ``A0``, ``line_missing`` to ``S``, and the two loads to the
mux output, the new net ``eco_stage_valid0``. The nearest module with a mux
is ``spare_r3c01`` at (296.6, 589.7) um, 151 um from the driver (Manhattan)
and between the driver and both loads. The next one, ``spare_r3c00``, is
177 um away and on the far side of the clock gate. No other spare is used.

=====================================  ==================================  ==================================
pin                                    release 1.2                         release 1.3
=====================================  ==================================  ==================================
``spare_r3c01_mux/A0``                 ``spare_r3c01_lo2`` (tie)           ``u_interp.u_harray.u_gate_p1.enable``
``spare_r3c01_mux/S``                  ``spare_r3c01_lo2`` (tie)           ``u_interp.u_timing.line_missing``
``spare_r3c01_mux/A1``                 ``spare_r3c01_lo2`` (tie)           ``spare_r3c01_lo2`` (tie)
``spare_r3c01_mux/X``                  open                                ``eco_stage_valid0``
``u_gate_p1.u_icg/GATE``               ``u_gate_p1.enable``                ``eco_stage_valid0``
``gen_gate[2].u_gate.enable`` flop D   ``u_gate_p1.enable``                ``eco_stage_valid0``
=====================================  ==================================  ==================================

The tie net ``spare_r3c01_lo2`` keeps exactly the tie cell, ``xnor/A``,
``xnor/B``, ``mux/A1`` and ``flop/D``. In the hand-off netlist the change
reads (``diff`` of ``demura.v``, release 1.2 against the fixed base)::

    >  wire eco_stage_valid0;
    <  sg13g2_mux2_2 spare_r3c01_mux (.A0(spare_r3c01_lo2),
    >  sg13g2_mux2_2 spare_r3c01_mux (.A0(\u_interp.u_harray.u_gate_p1.enable ),
    <     .S(spare_r3c01_lo2));
    >     .S(\u_interp.u_timing.line_missing ),
    >     .X(eco_stage_valid0));
    <     .D(\u_interp.u_harray.u_gate_p1.enable ),
    >     .D(eco_stage_valid0),
    <  sg13g2_slgcp_1 \u_interp.u_harray.u_gate_p1.u_icg  (.GATE(\u_interp.u_harray.u_gate_p1.enable ),
    >  sg13g2_slgcp_1 \u_interp.u_harray.u_gate_p1.u_icg  (.GATE(eco_stage_valid0),

Route
-----

The edit left four nets without wires, and only those were routed, with
every other net held as a special net. From the fix stage's comparison
(``reports/fix_check.txt``, the same for both revisions):

==========================  =====================================  =====================================
net                         release 1.2                            release 1.3
==========================  =====================================  =====================================
``u_gate_p1.enable``        3 pins, 229.5 um, 11 vias, Metal2 to   2 pins, 164.2 um, 10 vias, Metal2
                            Metal5                                 and Metal3
``eco_stage_valid0``        none                                   3 pins, 295.2 um, 9 vias, Metal2 and
                                                                   Metal3
``line_missing``            4 pins, 72.6 um, 10 vias, Metal2 and   5 pins, 157.2 um, 11 vias, Metal2 to
                            Metal3                                 Metal4
``spare_r3c01_lo2``         7 pins, 38.3 um, 13 vias               5 pins, 40.8 um, 10 vias
==========================  =====================================  =====================================

::

    cells 213179, released 213179, added, removed, resized or moved 0
    nets_rerouted 4: eco_stage_valid0 spare_r3c01_lo2 u_interp.u_harray.u_gate_p1.enable u_interp.u_timing.line_missing
    clock nets 536, wiring changed 0
    unconnected input pins 0
    spare faults 2, expected 2, others 0
    antenna violations 0
    fix check: passed

The detailed router reported no violation and ``check_antennas`` none, so
no jumper was needed. The layer comparison of each fixed GDS with its
released one (``reports/gds_layers.txt``) found differences on Metal1 to
Metal5 and Via1 to Via4 only, nine layers in all, from 40 via placements and
40 top-cell shapes (46 um2 on Metal2, 109 um2 on Metal3, 16 um2 on Metal4 and
7 um2 on Metal5, the last being the removed Metal5 run of the old flag).

.. image:: ../doc/images/fix_1.3.svg

Timing
------

The paths through the touched nets were timed before and after on the
sign-off-equal extraction (``reports/timing_released.txt`` and
``timing_fixed.txt``). They keep several nanoseconds of setup slack, and
hold at the fast corner keeps more than 0.2 ns, so nothing needed resizing.

==============================  ========  ===============  ===============  ===============  ===============
pin                             period    setup, slow      setup, slow      hold, fast       hold, fast
                                (ns)      (1.2)            (1.3)            (1.2)            (1.3)
==============================  ========  ===============  ===============  ===============  ===============
clock gate ``GATE``             8.2815    4.297            4.085            0.468            0.424
clock gate ``GATE``             8.0       4.015            3.803            0.468            0.424
valid flop ``D``                8.2815    4.792            4.565            0.341            0.343
valid flop ``D``                8.0       4.511            4.283            0.341            0.343
``line_missing`` ``Q``          8.2815    5.768            5.675            0.210            0.233
==============================  ========  ===============  ===============  ===============  ===============

Slew at the loads fell from 0.624 to 0.189 ns (slow corner), because the
mux drives them in place of the NOR2's long wire. The design's worst setup
and hold slack did not move: base +0.124 / +0.020 ns at 8.2815 ns, 125 MHz
revision +0.102 (+0.103 after) / +0.020 ns at 8.0 ns.

Synthesis
---------

A fresh synthesis of the changed RTL (``build/fix_src/synth``) has the same
5,323 registers as the released one but 57,308 cells against 56,937, with
3,667 cells moved between 37 cell types (``eco/fix/compare_synth.py``). ABC
maps the whole flat design again, so the arrays change as well as the
flag's cone. ``equiv`` would then have to prove the arrays again, and an
undecided point there fails it for a reason that has nothing to do with the
fix. ``files.synth`` of both fixed configurations is therefore the released
synthesis plus the one mux (``eco/fix/patch_synth.py``), and ``rtl``
compares each fixed layout with the changed RTL.

Testbench
---------

The fixed revisions' testbench is the locked testbench with
``eco/fix/demura_tb.patch`` (18 hunks, 119 lines added, 9 changed). Every
pair of a line with a row that is not valid must leave equal to its input,
in every test, and ``late_row`` checks its frames line by line. The frames
cover one missing row at the frame start and in mid-frame, a row that
completes at the HSYNC edge itself (corrected) and one edge later (passed),
rows 0 to 3 arriving late (four and two rows missing at the frame start,
three, two and one in mid-frame), the same with ``bypass`` 1, and ``enable``
0. ``refill_late`` is checked after each frame against the testbench's own
count of late lines.

Every other test was meant to run unchanged. Three could not, because their
stimulus relied on the old rule:

- ``apb_reset`` and ``clk_reset`` load only row 0 before their short
  frames. Under the new rule those lines pass unchanged, so ``apb_reset``
  could no longer tell its two configurations apart and failed, while
  ``clk_reset`` passed without checking any correction. Their short frames
  now have 11 lines of vertical blanking and send rows 0 to 2, and
  ``clk_reset`` fails on any line whose rows are not all valid (its
  watchdog rose from 60,000 to 80,000 cycles for the longer frames).
- ``commit_no_vsync`` now sends row 3 in its first frame, so lines 8 to 13
  are corrected again and a configuration taken there is still seen (544
  corrected pairs, as released).

Why each hunk of the patch changed:

=========  ==========  ===============================================================
hunk       locked      why
           line
=========  ==========  ===============================================================
1          805         ``line_missing`` holds how many of the four window rows of the
                       line being decided are not valid
2          836         ``hist_line`` and ``hist_missing`` carry each pair's line and
                       that count through the ten-stage history to the output check
3          863         per-line records at the output (missing rows, pairs, changed
                       pairs), keyed by the source's line
4          1143        ``decide_line`` counts the rows that are not valid
5          1216        ``model_edge`` stores the line and the count with each pair
6          1233        the scoreboard's rule: a candidate configuration corrects a pair
                       only if its line has every row valid
7          1296        ``check_outputs`` fails any pair with DE on a line with rows not
                       valid whose output differs from its input, in every test
8          1891        the short frame gets 11 lines of vertical blanking instead of 4,
                       so that rows 0 to 2 load before its line
9          2145        ``check_lines``: a line with rows not valid is unchanged, and
                       with correction on every other line changes
10         2172        ``late_row`` frame 2: a row completed at the HSYNC edge itself
                       leaves its line corrected
11         2185        frame 3: a row completed one edge later leaves its line unchanged
12         2202        frame 4 checked line by line, and the new frames 5 (rows 0 to 3
                       late), 6 (the same with ``bypass`` 1) and 7 (``enable`` 0), each
                       with its status check
13         2215        ``clk_reset``: watchdog 60,000 to 80,000 cycles for the longer
                       frames, and a line whose rows are not all valid fails the run
14 to 17   2231 to     the short frames of ``clk_reset`` and ``apb_reset`` send rows 0
           2547        to 2 instead of row 0
18         2601        ``commit_no_vsync`` sends row 3 in its first frame, so that lines
                       8 to 13 are corrected again
=========  ==========  ===============================================================

Both faults of each fixed configuration fail the testbench:
``tests/faults/fix_drop_term.patch`` (the term dropped) fails ``late_row``,
``knot_first`` and ``late_start`` ("pair x 0 y 0: out 2af7e4c8_17992b5a,
input 2c27bcdb_1759776d, on a line with 1 rows not valid"), and
``tests/faults/fix_invert_term.patch`` fails all twelve runs. The model has
the new rule as the option ``pass_missing_rows`` of ``correct_line``, and
``tests/test_model.py`` checks one, two and three missing rows under both
rules and four missing rows equal under both.

Checks of the fix stage on bad inputs
-------------------------------------

``tests/fix/bad_inputs.sh`` ran each check of the fix stage on a damaged
input, and each failed with its own message:

================================  =============================================
bad input                         message
================================  =============================================
released database, one byte       ``FAIL .../released.odb: ..., released ...``
released GDS, one coordinate      ``FAIL .../released.gds: ..., released ...``
mux ``A1`` off its tie            ``unconnected input pins: ['spare_r3c01_mux/A1']``
mux ``A1`` on another tie         ``spare_r3c01_lo2 joins ...``
another spare's input moved       ``spare cells changed beyond the change``
an untouched net unrouted         ``rerouted nets ... are not the touched nets``
a clock net unrouted              ``clock wiring changed``
a filler cell moved one site      ``cells differ from the release``
a shape added on Activ            ``NOT ALLOWED 1/0``
the released GDS against itself   ``no layer differs, so the fix is missing``
================================  =============================================

Stage inputs
------------

``scripts/released_inputs.sh 214888c`` compares the inputs of every
released stage (``rtl``, ``tb``, ``constraints``, ``flow``, both design
descriptions, the ECO's scripts, ``tests/cases``, the stamp script, the
floorplan check and the released sign-off configurations) with release 1.2
and found no difference. ``make signoff`` runs it as one of the own checks.
The ``Makefile`` changed, but no stage stamp reads it. Between 214888c and
the release candidate 991af1d, 37 files changed, all outside the released
stages' inputs::

    $ git diff --name-only 214888c 991af1d -- rtl tb constraints flow design.json eco/design.json \
        eco/eco.mk eco/round.tcl eco/round1.tcl eco/extract.tcl eco/timing.tcl eco/count.py \
        eco/table.py scripts/stamp.py scripts/check_floorplan.py tests/cases signoff/demura.limits.toml \
        signoff/demura_common.toml signoff/demura_sources.toml signoff/demura.toml signoff/demura_eco.toml
    $

    changed: eco/fix (13 files), tests/fix (3), tests/faults (2), tests/test_model.py, tests/formal/run.sh,
    signoff/demura_fix.toml, signoff/demura_eco_fix.toml, scripts/released_inputs.sh, scripts/fix_picture.py,
    model/demura_model.py, Makefile, README.md, doc/ and runs/ files

Sign-off
--------

Run r13 ran the sign-off command with ``--record`` on both fixed layouts of
run fx1, side by side with 4 jobs each while the hand-off and the own checks
shared the machine (88 minutes)::

    SIGNOFF PASS demura_fix: 32 passed; not applicable: levels, record
    SIGNOFF PASS demura_eco_fix: 32 passed; not applicable: levels, record

``frozen`` kept the base layers, clock tree, ports, pins, pin order and
outline of each released database, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 4.
``equiv`` proved each layout against the released synthesis plus the mux,
and ``rtl`` against the changed RTL. Both faults failed the testbench in
each configuration. The mutant check drew the same mutants as on the
released RTL and left the same three survivors (17, 96 and 104), which
``tests/formal/run.sh`` also proves redundant on the fixed RTL.

====================================  ===============  ===============  ===============  ===============
figure                                base 1.2         base 1.3         125 MHz 1.2      125 MHz 1.3
====================================  ===============  ===============  ===============  ===============
setup, slow (ns)                      +0.124           +0.124           +0.102           +0.103
hold, fast (ns)                       +0.020           +0.020           +0.020           +0.020
power on the workload (mW)            70.73            70.73            73.20            73.20
clock power (mW)                      15.94            15.94            16.50            16.50
IR drop                               0.061%           0.061%           0.063%           0.063%
wire length (um)                      3,937,414        3,937,730        3,937,534        3,937,851
vias                                  449,482          449,488          449,489          449,495
====================================  ===============  ===============  ===============  ===============

The workload has no line with a missing row, so its power does not see the
stopped clocks of such lines.

What failed on the way
----------------------

- The first route held the other nets as special rectangles of shape type
  ``NONE``, and the router stopped at one Metal2 spacing violation between
  the new net and ``net4969`` at (378.0, 501.0) um that no deck would flag.
  The router turns such a rectangle into a path and extends it again by
  half its width (0.1 um here), so the neighbour's end looked 0.1 um
  closer than it is. With shape type ``COREWIRE`` the rectangles are taken
  as they are, and the route had no violation.
- That first route also ran on one thread (7 minutes of detailed routing),
  because ``openroad -python`` ignores ``-threads``. The stage now sets the
  thread count itself, and routing takes under a minute.
- The layer comparison read its paths before KLayout had defined them, and
  the GDS check of ``tests/fix/bad_inputs.sh`` first ran its damage script
  from standard input, which KLayout cannot run. Both failed loudly and were
  mended.
- GNU patch refuses to follow ``build/`` when it links outside the tree, so
  the faults cannot be applied by hand with ``patch -p1`` from the project's
  root. The sign-off's own copy applies them.

What was not checked
--------------------

- The testbench reaches three missing rows only in mid-frame (row 0 fills
  two window slots at the frame start), never the bottom edge with row 180
  in three slots. With ``enable`` 0 only lines with all four rows missing
  occur.
- A valid line counts as corrected when at least one pair changed, which
  holds for the testbench's random tables but not for a table of zero
  offsets.
- The fixed layouts went through no LVS other than the sign-off's.
