Hand-off views of the base revision
===================================

The views were written from a copy of the layout that run f3 signed off
(``final.odb`` and ``final.gds`` of ``build/demura2``, copied with their dates
into ``build/handoff_dev``)::

    make handoff HANDOFF_ODB=build/handoff_dev/final.odb HANDOFF_GDS=build/handoff_dev/final.gds \
      HANDOFF_DIR=build/handoff_dev/base

It took between 3 min 13 s and 3 min 45 s in three runs at three threads: one
session for the abstract, netlists and parasitics, six for the SDC of each mode
and corner and the three timing models, then the read-backs. Every figure below
comes from that database and the parasitics that the run extracted from it, at
the corner named.

Parasitics
----------

The kit's rules (``IHP_rcx_patterns.rules``) hold one density model, so they
have no separate minimum and maximum corner and one extraction serves all
three. The slow and fast files differ only in their ``C_UNIT`` (1.12 and
0.88), as in the sign-off. Apart from that line, both are byte for byte the
parasitics of run f3's sign-off. The via resistances that the sign-off sets
before extraction did not change the result.

Read-back
---------

=========================================  ==================================
check (fresh session each)                 result
=========================================  ==================================
abstract in OpenROAD                       289 signal pins, all on an edge,
                                           equal to the netlists' ports;
                                           ``VDD`` and ``VSS`` 47 TopMetal1
                                           straps each; obstructions Metal1
                                           to Metal5 over 2390.88 x 1209.6 um
GDS in KLayout                             top cell ``demura``, box and
                                           boundary equal to the outline
model and ``func`` SDC in OpenSTA,         worst setup 0.996, 2.119,
block as the only instance of a top        2.765 ns, hold 0.293, 0.157,
(slow, typical, fast)                      0.074 ns, no unmatched object
model and ``shift`` SDC, same top          read clean
netlist, SPEF and ``func`` SDC in OpenSTA  461 drivers without parasitics,
(slow, typical, fast)                      none with a load; worst setup
                                           0.079, 1.953, 2.657 ns, hold
                                           0.125, 0.071, 0.015 ns
scan description                           9 chains, 631 to 632 flops on
                                           ``clk`` and 268 on ``apb_pclk``,
                                           none inverting; ``scan_en``
                                           reaches all 5,323 scan flops and
                                           15 clock gates
=========================================  ==================================

Each check was seen to fail once on a bad input: the abstract as OpenROAD
writes it (obstruction on TopMetal1) and one without ``VDD``, the SRAM's GDS
in place of the block's, an SDC that names ``pixel_in_*``, the fast model
delivered as the slow one, a SPEF without one loaded net, and a view list
with a file that is not written (``missing or empty view``).

Model against the block
-----------------------

The model's figures are its arcs (clock-to-output at the SDC's 10 fF). The
block's are OpenSTA's on the database with the same corner's SPEF: the path
delay from the port to the first register plus its setup time minus its clock
arrival, the hold likewise, and the arrival at the output. Each is the worst
of its ports.

===============  =========  ===============  ==========  ==========  ==================
corner           ports      figure           model (ns)  block (ns)  block, 5% OCV (ns)
===============  =========  ===============  ==========  ==========  ==================
slow_1p08V_125C  pixel_in   setup            -1.082      -1.083      -0.919
slow_1p08V_125C  pixel_in   hold             1.814       1.814       1.943
slow_1p08V_125C  knot_in    setup            0.513       0.513       0.756
slow_1p08V_125C  knot_in    hold             1.787       1.787       1.923
slow_1p08V_125C  apb_in     setup            5.409       5.409       5.721
slow_1p08V_125C  apb_in     hold             0.021       0.021       0.066
slow_1p08V_125C  pixel_out  clock_to_output  3.320       3.320       3.486
slow_1p08V_125C  knot_out   clock_to_output  3.609       3.609       3.789
slow_1p08V_125C  apb_out    clock_to_output  1.252       1.252       1.315
typ_1p20V_25C    pixel_in   setup            -0.742      -0.742      -0.642
typ_1p20V_25C    pixel_in   hold             1.184       1.184       1.266
typ_1p20V_25C    knot_in    setup            0.238       0.238       0.390
typ_1p20V_25C    knot_in    hold             1.154       1.155       1.240
typ_1p20V_25C    apb_in     setup            3.115       3.115       3.298
typ_1p20V_25C    apb_in     hold             0.035       0.035       0.063
typ_1p20V_25C    pixel_out  clock_to_output  2.089       2.089       2.193
typ_1p20V_25C    knot_out   clock_to_output  2.260       2.260       2.373
typ_1p20V_25C    apb_out    clock_to_output  0.784       0.784       0.823
fast_1p32V_m40C  pixel_in   setup            -0.554      -0.554      -0.485
fast_1p32V_m40C  pixel_in   hold             0.848       0.848       0.905
fast_1p32V_m40C  knot_in    setup            0.057       0.057       0.158
fast_1p32V_m40C  knot_in    hold             0.823       0.823       0.882
fast_1p32V_m40C  apb_in     setup            1.838       1.838       1.950
fast_1p32V_m40C  apb_in     hold             0.046       0.046       0.065
fast_1p32V_m40C  pixel_out  clock_to_output  1.420       1.420       1.491
fast_1p32V_m40C  knot_out   clock_to_output  1.520       1.520       1.596
fast_1p32V_m40C  apb_out    clock_to_output  0.525       0.525       0.551
===============  =========  ===============  ==========  ==========  ==================

The model and the block agree within 1 ps, and the fast model carries the
fast clock-to-output, since each corner is written alone. The setup of the
pixel inputs is negative because the clock reaches the input registers about
2.3 ns after the ``clk`` pin at the slow corner.

Two things first made the model disagree with the block. OpenSTA's
``write_timing_model`` counts the SDC's ``set_load`` into the clock-to-output
arcs and then adds the load again along the table's load axis, and it counts
the input driving cell into the setup and hold arcs. The models are therefore
written with no driver and no load at any port:

=================================  ======================  ==================
slow corner                        model with the SDC's    model with a free
                                   drivers and load        boundary
=================================  ======================  ==================
``pixel_out`` clock-to-output      3.369 (block 3.325)     3.320 (block 3.320)
``apb_out`` clock-to-output        1.299 (block 1.259)     1.252 (block 1.252)
``pixel_in`` setup, hold           -1.060, 1.796           -1.082, 1.814
=================================  ======================  ==================

OpenSTA also writes the model without the SDC's derates. The last column
shows what the chip loses where it times the block's inputs on the model
alone: up to 0.31 ns of setup and 0.14 ns of hold at the slow corner. The
integration notes ask the chip to keep that margin or to time the inputs
against the delivered SDC.

SDC
---

The delivered SDC gives each port delay as a number against the clock port:
the budget plus the clock arrival at the register nearest the mean arrival of
the tree, late for ``-max`` and early for ``-min``. The arrivals are measured
with no driving cell on the clock ports:

===============  ========================  ========================  ========================
corner           ``clk`` late, early,      ``apb_pclk`` late,        ``clk`` with the
                 mean (ns)                 early, mean (ns)          sign-off's ``buf_4``
===============  ========================  ========================  ========================
slow_1p08V_125C  2.3797, 2.1531, 2.2664    0.6264, 0.5668, 0.5966    2.6412, 2.3896, 2.5154
typ_1p20V_25C    1.5348, 1.3886, 1.4617    0.4051, 0.3665, 0.3859
fast_1p32V_m40C  1.0727, 0.9706, 1.0217    0.2852, 0.2580, 0.2715    1.1524, 1.0427, 1.0975
===============  ========================  ========================  ========================

With the sign-off's constraints (driving cell on the clock ports, reference
register) our own session gave the sign-off's worst slacks: setup 0.045 ns
at the slow corner and hold 0.006 ns at the fast one. With the delivered SDC
they read 0.079 ns and 0.015 ns, so the block times slightly better from an
undriven clock pin than behind the sign-off's driver.

A trial with ``HANDOFF_PERIOD=8.0`` on the same database wrote 3.6 ns for the
pixel input budget (``-max 5.9797``) and gave a worst setup of -0.203 ns at
the slow corner, as the base layout has before the ECO.

Not checked
-----------

The ECO revision's views were not written, since its database was not built
yet. The LVS netlist was only compared port for port with the abstract, not
run through LVS, and the abstract was read and listed but not placed or
routed in a top. The ``shift`` SDC was read against the ``func`` model, which
shows only that it reads. The TopMetal1 via enclosures 0.41 um beyond the
strap ends are not in the abstract, since TopMetal1 carries only the supply
pins there.

Both revisions
--------------

``make handoff`` was then run on run f4's base database (3 min 29 s) and on
the ECO's final database of run e1 at 8.0 ns (into ``build/demura_eco/handoff``).
Every view was written and read back, and the models agreed with the block
within the script's 10 ps at all three corners. At 8.0 ns the ECO's model
read worst hold 0.294, 0.158 and 0.074 ns at the slow, typical and fast
corners, and the netlist with its SPEF and SDC 0.128, 0.072 and 0.016 ns.

Release run
-----------

Run rel1, the clean ``make signoff SIGNOFF_FLAGS=--release`` of commit d15f723
that gives release 1.0, wrote every view of both revisions as its last step
and read each back; all checks passed. Its views equal the ones above byte for
byte, except the GDS and SPEF headers' time stamps (``runs/release-1.0.rst``).

On-chip variation in the models (run o1)
----------------------------------------

Up to release 1.1 the models carried no on-chip variation. OpenSTA's
``write_timing_model`` sets the SDC's derates aside while it builds a model,
and a chip's derates reach the model's clock-to-output arcs but not its setup
and hold checks, so a chip that timed the block's inputs on the model alone
saw up to 0.28 ns of setup and 0.14 ns of hold less than the block's own
figures at the slow corner.

``flow/handoff_ocv.py`` now moves the checks after the model is written. The
timing session measures the setup and hold of every input pin, data edge and
capturing clock on the block, with the sign-off's 5% derates and without
them (1,228 figures a corner: 155 pins, resets and scan inputs included), and
each scalar check table is moved by its pin's difference. A check whose
nominal figure is more than 1 ps from the one OpenSTA wrote, a check of the
model without a figure of the block or the reverse, a table that is not
scalar, a timing type other than the ones the writer uses for this block, or
a line that it cannot read stops the run. The clock-to-output arcs are left
nominal for the chip's derates.

Run o1 ran ``make handoff`` on run rel11's final databases of both revisions,
the base at 8.2815 ns and the ECO revision with ``HANDOFF_PERIOD=8.0``, side
by side at three threads each (10 min 19 s and 10 min 26 s). The measurement
port by port adds about a minute to each corner's timing session. The
checks of the two revisions agree within 0.1 ps, so the base's figures stand
for both:

===============  =========  ======  =================  ================  ==============
corner           ports      figure  model before (ns)  model after (ns)  block, 5% OCV
===============  =========  ======  =================  ================  ==============
slow_1p08V_125C  pixel_in   setup   -1.072             -0.900            -0.899
slow_1p08V_125C  pixel_in   hold    1.924              2.058             2.058
slow_1p08V_125C  knot_in    setup   0.391              0.639             0.639
slow_1p08V_125C  knot_in    hold    1.936              2.072             2.072
slow_1p08V_125C  apb_in     setup   4.676              4.960             4.960
slow_1p08V_125C  apb_in     hold    0.117              0.166             0.166
fast_1p32V_m40C  pixel_in   setup   -0.513             -0.441            -0.441
fast_1p32V_m40C  pixel_in   hold    0.843              0.899             0.898
fast_1p32V_m40C  knot_in    setup   0.069              0.169             0.169
fast_1p32V_m40C  knot_in    hold    0.826              0.884             0.884
fast_1p32V_m40C  apb_in     setup   1.653              1.757             1.757
fast_1p32V_m40C  apb_in     hold    0.065              0.086             0.086
===============  =========  ======  =================  ================  ==============

``flow/handoff_compare.py`` now holds the checks to the block's derated
figures and the clock-to-output arcs to its nominal ones, within its 10 ps.
Every model passed at all three corners. The same comparison runs on the
untreated model in every run and must fail; in o1 it did, on 18 of its 27
figures (every check at every corner)::

    FAIL: slow_1p08V_125C pixel_in setup: model -1.072 ns, block -0.899 ns (5% OCV)
    work/demura_{corner}_nominal.lib fails the comparison as expected (18 of 27 figures)

The read-back of each model now also times the clock-to-output under the
delivered SDC's derates and holds it to the block's early and late figures
within 10 ps (the earliest output of each group early, the latest late):

===============  =========  ==================  ==================  ===================  ===================
corner           ports      block late (ns)     model late (ns)     block early (ns)     model early (ns)
===============  =========  ==================  ==================  ===================  ===================
slow_1p08V_125C  pixel_out  3.773               3.779               2.747                2.751
slow_1p08V_125C  knot_out   3.999               4.005               3.536                3.541
slow_1p08V_125C  apb_out    1.461               1.467               0.994                1.002
fast_1p32V_m40C  pixel_out  1.521               1.523               1.154                1.155
fast_1p32V_m40C  knot_out   1.623               1.626               1.442                1.444
fast_1p32V_m40C  apb_out    0.586               0.588               0.406                0.409
===============  =========  ==================  ==================  ===================  ===================

The model is always a few ps late. OpenSTA writes the block's wire to each
output pin as the pin's capacitance (up to 3.9 fF), and the timer adds it to
the SDC's 10 fF, although the table already holds it. We left the pin
capacitances as OpenSTA wrote them.

With the derated checks the read-back's worst slacks at the block's ports
come closer to those of the netlist with its SPEF (base revision):

===============  ======================  ======================  ======================
corner           model before (setup,    model after (setup,     netlist and SPEF
                 hold, ns)               hold, ns)               (setup, hold, ns)
===============  ======================  ======================  ======================
slow_1p08V_125C  0.938, 0.308            0.691, 0.197            0.081, 0.108
typ_1p20V_25C    2.087, 0.165            1.935, 0.099            1.921, 0.055
fast_1p32V_m40C  2.748, 0.084            2.648, 0.028            2.641, 0.022
===============  ======================  ======================  ======================

The netlist's worst paths are inside the block, which the model does not
contain, so the two need not agree.

Each new check was seen to fail once on a bad input: ``flow/handoff_ocv.py``
on a model with an unknown line, with a ``setup_falling`` arc, with a
non-scalar check table and with its last brace removed, and on figures
without ``knot_data[7]``, with one nominal figure 5 ps off, with a figure for
``scan_en`` that the model has no check for, and with a malformed line; the
comparison with ``--expect-failure`` on the treated models (``agrees with the
block, but it must not``); the read-back on a model whose clock-to-output
tables were scaled by 1.05 (``3.968 ns`` against ``3.773 ns``) and on block
figures without the early clock-to-output.

Not checked: a chip that derates cell checks would count the OCV twice, and
nothing in the views can stop that. The ``shift`` SDC is still read against
the ``func`` model only to show that it reads.

Antenna figures and CDL (release 1.2)
-------------------------------------

The abstract of release 1.1 stated no antenna areas, so a chip check with
OpenROAD saw no gate behind any input pin, and the LVS view was a Verilog
netlist only. The hand-off now writes the antenna figures of every signal pin
into the abstract (``flow/handoff_antenna.py``) and a CDL view with
``write_cdl``. Both were run on release 1.1's layouts from run rel11, at four
threads into build folders of their own: run v1 on the base at 8.2815 ns
(7 min 19 s) and run v2 on the ECO revision at 8.0 ns (8 min 13 s). Both
passed every check of the hand-off.

In run v1, ``check_antennas`` on the block found no violation, as in the
sign-off. Of the 289 signal pins, 159 inputs drive gates, 23 inputs drive
nothing and 107 outputs state their driver's diffusion. The worst cumulative
ratio inside the block is that of ``clk`` (76.61 on Metal4, two 8x buffers
95 and 724 um inside the block), then ``apb_pclk`` (34.09 on Metal4) and the
knot inputs whose hold delay cell sits about 19 um from the pin (32.11 on
Metal2 at ``knot_data[26]``)::

    289 signal pins: 159 inputs with gates, 23 without, 107 outputs
    inputs with a diode inside: 0
    worst clk: 76.61 on Metal4, gate 1.4508 um2, metal 145.54 um2
    worst apb_pclk: 34.09 on Metal4, gate 0.7254 um2, metal 51.84 um2
    worst knot_data[26]: 32.11 on Metal2, gate 0.1092 um2, metal 3.79 um2

The antenna read-back puts the abstract in a small top of its own and draws
400 um of Metal2 from ``knot_data[0]``. OpenROAD's checker flagged it at the
ratio of the stated gate area (0.1807 um2), and passed it once an
``sg13g2_antennanp`` was on the net::

    pin knot_data[0]: gate area 0.1807 um2 in demura.lef
    without diode: 1 violations, cumulative ratio 442.33 (wire 80.0 um2)
    with sg13g2_antennanp: 0 violations

``write_cdl`` with the cell CDL and both SRAM CDLs logged no ODB-0286. It
logged 288 ODB-0284 warnings, one for each inner cell of the SRAM CDLs, which
the database does not hold. The read-back against ``demura_pwr.v`` compared
345,071 pins of 66,046 instances, 1,380 of them SRAM bus pins, and found no
difference. The 146,309 filler cells are left out, since their CDL holds no
devices.

Every other view of run v1 equals run rel11's byte for byte, apart from the
SPEF headers' date and the database path in the scan description, and the
abstract differs only by its ``ANTENNA`` lines. Run v2 gave the same figures: its
abstract equals run v1's byte for byte, since the ECO round touched no cell
on a pin's net, and its CDL differs from run v1's only on the lines of the 19
resized cells.

=====================================  ==================  ==================
check                                  abstract of rel11   abstract of v1
=====================================  ==================  ==================
gate area of ``knot_data[0]``          none                0.1807 um2
400 um wire, no diode                  not flagged         flagged, 442.33
same wire with a diode                 not flagged         clean
=====================================  ==================  ==================

Each new check was seen to fail once on a bad input: the antenna read-back
on the abstract of run rel11 (``without diode: 0 violations``), the CDL
read-back on run v1's CDL with two SRAM address nets swapped (``A_ADDR<8>``
and ``A_ADDR<7>`` of ``gen_bank[0].u_bank.u_low.u_macro``), the ODB-0286 step
on a CDL session given an SRAM CDL whose ``A_DLY`` was renamed (ODB-0286, and
``_unconnected_`` nets in the CDL), the antenna figures on a report with one
line changed, and the abstract writer with one pin missing from the figures.
Without the SRAM CDLs, ``write_cdl`` stops with ODB-0287.

Not checked: the CDL was not run through LVS, and the antenna figures were
read back only by OpenROAD, which uses the gate and diffusion areas alone. No
tool on the machine reads the partial areas and ``ANTENNAMAXAREACAR``, so
those statements were checked for syntax by OpenROAD's LEF reader only.

Release 1.2 (run r12)
---------------------

Run r12 wrote the views of release 1.2 as the last step of its ``make
signoff``, from the base's ``build/demura/final.odb`` at 8.2815 ns into
``build/demura/handoff`` and from the ECO revision's
``build/demura_eco/final.odb`` at 8.0 ns into ``build/demura_eco/handoff``, at
three threads one after the other. The first attempt stopped at the CDL
read-back of the base::

    spare_r0c00_nand0/Y (sg13g2_nand2_2): CDL _unconnected_2, Verilog None
    check_cdl: 675 differences between build/demura/handoff/demura.cdl and build/demura/handoff/demura_pwr.v

The 675 pins are the outputs of the spare gates, which the Verilog netlist
leaves open and ``write_cdl`` puts on a net of its own each. The read-back
now accepts such a net only where the Verilog pin is open too, and fails on
one that two pins share. ``make handoff-both`` was then run again on the same
databases and passed every check of both revisions. It took about 9 min for
the base and 8 min 20 s for the ECO revision, from the time stamps of their
log folders. The figures below are from those views. Run rel12's views were
not compared with them.

=====================================  ======================  ======================  ======================
figure                                 base                    ECO revision            release 1.1
=====================================  ======================  ======================  ======================
model against the block, 27 figures    within 1 ps             within 1 ps             within 1 ps (o1)
at three corners
untreated model against the block      fails 18 of 27          fails 18 of 27          fails 18 of 27 (o1)
OCV shift of the checks, slow:         +0.132 to +0.263,       the base's, within      +0.127 to +0.247,
setup and hold at ``clk`` (ns)         +0.139 to +0.180        0.01 ps                 +0.130 to +0.184 (o1)
setup and hold at ``apb_pclk`` (ns)    +0.040 to +0.287,       the base's              +0.038 to +0.284,
                                       +0.040 to +0.156                                +0.038 to +0.148 (o1)
clock-to-output under the SDC's        1 to 9 ps late          1 to 9 ps late          1 to 8 ps late (o1)
derates, model against block
worst antenna ratio of an input        ``clk`` 86.85 (Metal4)  the base's abstract,    ``clk`` 76.61 (v1)
                                                               byte for byte
400 um of Metal2 at ``knot_data[0]``   flagged at 442.33,      the same                the same (v1)
                                       clean with a diode
CDL read-back: instances, pins         66,971, 349,490         66,972, 349,493         66,046, 345,071 (v1)
pins open in both netlists             675                     675                     none (v1)
filler cells left out of the CDL       146,208                 146,193                 146,309 (v1)
scan chains on ``clk``, flops each     641 or 642              641 or 642              631 or 632
scan flops that ``scan_en`` reaches    5,398 and 15 gates      5,398 and 15 gates      5,323 and 15 gates
drivers without parasitics in SPEF     738                     738                     63
=====================================  ======================  ======================  ======================

Worst slacks at the three corners (setup, hold, ns): the model read back in a
top with the delivered ``func`` SDC, the netlist with its SPEF and the same
SDC, and the sign-off (``report.json``, driving cell on the clock ports). The
release 1.1 columns are run o1's read-backs of run rel11's databases and that
run's sign-off:

===============  ================  ============  ============  ============  ============
corner           read-back         base          ECO           1.1 base      1.1 ECO
===============  ================  ============  ============  ============  ============
slow_1p08V_125C  model             0.510, 0.163  0.369, 0.163  0.691, 0.197  0.550, 0.197
slow_1p08V_125C  netlist and SPEF  0.133, 0.129  0.116, 0.129  0.081, 0.108  0.096, 0.108
slow_1p08V_125C  sign-off          0.124, 0.129  0.102, 0.129  0.052, 0.108  0.096, 0.108
typ_1p20V_25C    model             1.842, 0.083  1.701, 0.083  1.935, 0.099  1.794, 0.099
typ_1p20V_25C    netlist and SPEF  1.828, 0.070  1.687, 0.070  1.921, 0.055  1.781, 0.055
typ_1p20V_25C    sign-off          1.820, 0.070  1.679, 0.070  1.912, 0.055  1.772, 0.055
fast_1p32V_m40C  model             2.599, 0.026  2.459, 0.026  2.648, 0.028  2.507, 0.028
fast_1p32V_m40C  netlist and SPEF  2.592, 0.027  2.451, 0.027  2.641, 0.022  2.500, 0.022
fast_1p32V_m40C  sign-off          2.586, 0.020  2.446, 0.020  2.635, 0.022  2.495, 0.022
===============  ================  ============  ============  ============  ============

Against the runs on release 1.1, the OCV moves the checks a little more (up
to 0.287 ns of setup at the slow corner), and the model's worst setup at the
block's ports fell by 0.18 ns at the slow corner, at ``knot_valid`` in both
releases. The latest APB output of the slow model now reads 9 ps late against
the block (1.446 against 1.437 ns), 1 ps more than run o1's worst, and the
output pins carry up to 4.2 fF of the block's wire (3.9 fF in release 1.1).
The antenna ratio of ``clk`` rose from 76.61 to 86.85 with more of its net on
Metal4, which lowers the chip's own allowance on that net from 123 to 113.
The 675 open outputs of the spare gates are also the 675 nets without
parasitics that the netlist read-back counts on top of release 1.1's 63, and
none of them has a load. The hold at the fast corner reads 7 ps better with
the delivered SDC than in the sign-off (0.027 against 0.020 ns), where
release 1.1 read the same.

The ECO revision's views differ from the base's where the round changed
cells: the CDL on 47 lines (the 23 resized cells and the added antenna
diode), the netlists, the SPEF, the models, the SDC with its period, budgets
and arrivals, and the database path in the scan description. Its comparison
table and clock-to-output figures equal the base's, and its abstract is the
base's byte for byte, since the round touched no cell on a pin's net.

Not checked: the CDL was not run through LVS and the abstract was not placed
in a top other than the antenna read-back's. The spare gates' open outputs
were checked only as open pins in both netlists, not by a chip's LVS tool.

Release 2.0: output pins without capacitance (run h20)
------------------------------------------------------

The record run rec20 of release 2.0 failed at the hand-off views: read back
with its SDC, each revision's slow model gave the earliest APB output at
1.008 ns early with derates, against the block's 0.996 ns, 12 ps apart
where the read-back check holds 10 ps. The block's figure is 0.95 of its
nominal 1.0486 ns, and the model's table for ``apb_prdata[2]`` gives
1.0486 ns at the SDC's 10 fF too; the reader had added the pin's own
3.1 fF to the load (``report_net``: 13.1 fF on the port's net), which the
table already holds, and with 6.9 fF set on the port it gave 0.9962 ns.
This is the pin capacitance that the sections above left as OpenSTA wrote
it. ``flow/handoff_ocv.py`` now writes every output pin of the delivered
model with zero capacitance. Run h20, ``make handoff-all`` on rec20's
layouts after that change, wrote every view of both revisions and passed
every read-back; the model's clock-to-output now equals the block's at all
three corners, early and late (base, ns)::

  apb_out clock_to_output_early: model with derates 0.996 ns, block with derates 0.996 ns  (slow)
  apb_out clock_to_output_early: model with derates 0.613 ns, block with derates 0.613 ns  (typical)
  apb_out clock_to_output_early: model with derates 0.401 ns, block with derates 0.401 ns  (fast)

The comparison of the base's model with the block, ns::

  corner           ports      figure           model   block, nominal  block, 5% OCV  held to
  slow_1p08V_125C  pixel_in   setup            -1.162  -1.347          -1.162         5% OCV
  slow_1p08V_125C  apb_in     hold             0.042   -0.002          0.042          5% OCV
  slow_1p08V_125C  pixel_out  clock_to_output  4.129   4.129           4.335          nominal
  slow_1p08V_125C  apb_out    clock_to_output  1.483   1.483           1.557          nominal
  fast_1p32V_m40C  apb_in     hold             0.033   0.015           0.033          5% OCV
  fast_1p32V_m40C  apb_out    clock_to_output  0.572   0.572           0.601          nominal

and the model as OpenSTA writes it, without derates on its checks, still
fails the same comparison on 18 of 27 figures. The views of release 2.0
are to be written again by its clean release run.

Release 2.0: TopMetal1 obstructed and every end searched (run h20e)
-------------------------------------------------------------------

The abstract obstructed Metal1 to Metal5 only and left TopMetal1 to the
supply straps, so a chip router could use TopMetal1 between two straps,
over the block's Metal5 wiring and grid. In a small top around the block,
a chip net on TopMetal1 was routed straight across it between two straps
(1,396 um), and with the new abstract around it
(3,232 um), and the chip's grid landed the same 564 TopVia2 per net on the
pins either way. ``flow/handoff_lef.py`` now obstructs TopMetal1 over the
outline less the VDD and VSS strap pins, in rectangles that meet the pins
edge to edge. The read-back requires that obstruction, the obstruction and
the pins covering the outline exactly without overlap, and every TopMetal1
shape of the database's grid under a pin or the obstruction. On the
previous abstract it fails::

  abstract: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5, not on Metal1 to Metal5 and TopMetal1; TopMetal1 obstruction and pins cover 245571.3 of 2892008.4 um2 of the outline

and on r20e's base it passes::

  TopMetal1: 283 obstruction rectangles, 94 pin shapes, 2892008.4 of 2892008.4 um2 of the outline
  TopMetal1 shapes of the grid in final.odb: 12325, 0 outside the pins and the obstruction

On this layout the via enclosures at the strap ends lie inside the straps'
pins, since the grid extends those straps over them, and they would fall
under the obstruction otherwise.

On r20e's base the model's recovery check of ``apb_presetn`` read 1.03 ps
above the block's figure and failed ``flow/handoff_ocv.py``'s 1 ps
agreement. The block's figure came from the end with the least slack,
the first flip-flop of the APB reset synchronizer (0.01736 ns), while the
model takes the largest check, that of the second (0.01839 ns). The port
checks of ``flow/handoff_timing.tcl`` now search every end. Run h20e,
``make handoff-all`` on rec20e's layouts, wrote every view of both
revisions and passed every read-back, and the model without derates still
fails the comparison on 18 of 27 figures.

Release 2.0: base with 4x clock trunks (run h21)
------------------------------------------------

The record run rec21 ended with ``make handoff-all`` on r21's layouts and
its 125 MHz revision (run h21). It wrote every view of both revisions, and
every read-back passed: the abstract with TopMetal1 obstructed in 283
rectangles around 94 pin shapes and 12,325 TopMetal1 grid shapes covered,
the models agreeing with the block within 10 ps at all three corners (the
model without derates failing the comparison on 18 of 27 figures, as it
must), and the netlist and model timing checks with a worst hold slack of
0.010 ns at the fast corner on the model and 0.013 ns on the netlist.
