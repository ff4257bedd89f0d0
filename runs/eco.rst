Timing ECO to 125 MHz
=====================

The 125 MHz revision is the signed-off base database with a cell-only ECO.
``make eco`` reads the base's ``final.odb`` and writes each round into a
folder of its own under ``build/demura_eco``. The scripts are in ``eco/``:
``round.tcl`` does the physical work of a round, ``roundN.tcl`` holds the
round's own changes, ``extract.tcl`` and ``timing.tcl`` measure the result,
and ``count.py`` counts the instances touched.

Starting point
--------------

The base was rebuilt from an empty folder by one ``make signoff`` (run f4).
Its synthesis netlist, placed DEF, routed and final databases and final DEF
are byte for byte those of run f3, so cell count, wire length and slacks are
f3's (66,331 cells, setup +0.045 ns at 8.2815 ns, hold +0.006 ns at the fast
corner). The GDS files differ only in their time stamps.

At 8.0 ns the base has 18 failing endpoints at the slow corner::

    round 0: setup WNS -0.237 ns, TNS -1.353 ns (slow), hold WNS 0.006 ns (fast)

Parasitics
----------

The ECO judges every round with its own OpenRCX extraction
(``eco/extract.tcl``): the kit's rules, the technology LEF's cut resistances
(the flow's ``setRC.tcl`` leaves a tenth of them in the database), and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. On the
base it gives the sign-off run's SPEF exactly, all 65,331 nets, with only the
``*DATE`` line different::

    scripts/same_spef.sh build/demura_eco/round0/eco.spef build/signoff/demura/parasitics/typ_1p20V_25C.spef
    same extraction: ... (65331 nets)

Since the parasitics are the same file and the timer is the same, the worst
slack and the 50 worst endpoints at 8.0 ns agree with sign-off's exactly, not
only within 20 ps. The flow's own extraction in ``flow/finish.tcl`` reads the
vias at a tenth of their resistance, which is why run f1's flow figures were
0.40 ns better than sign-off's. ``make signoff`` repeats the comparison on the
ECO's final layout. ``same_spef.sh`` was seen to fail on the slow-corner SPEF
against the typical one, whose capacitance units differ.

Failing paths at 8.0 ns
-----------------------

All 18 failing endpoints are pipeline registers of the multiplier arrays:

====================================  ===========================  =========
launch                                capture                      endpoints
====================================  ===========================  =========
vertical stage ``weight``             vertical ``mid_rows_v2``     8
vertical stage ``weight_neg``         vertical ``mid_rows_v2``     4
window ``row_select``                 vertical ``mid_rows_v2``     4
horizontal window value               horizontal ``mid_rows_p2``   2
====================================  ===========================  =========

The paths share one shape. A weight or select register fans out to every
plane's Booth rows through a tree of four or five buffers, most of them of
size 1 or 2, which takes 2.5 to 3.6 ns at slews of 0.4 to 0.9 ns. The
worst path then has one or two single-size gates that drive long wires in the
carry-save chain (a ``nor4_2`` at 0.77 ns of slew, a ``nor2_1`` at 0.51 ns).
The launching registers are clocked 0.3 to 0.46 ns after the capturing ones,
since they sit behind the vertical stage's clock gate, but the clock tree is
frozen. No path is an SRAM read or a port path.

Round 1
-------

Both classes have the same cure: a stronger cell on the slow net. Round 1
(``eco/round1.tcl``) runs OpenROAD's setup repair with size-up moves only
and a margin of 0.1 ns, with macros, registers and every clock tree cell set
``dont_touch``. Sizing adds no net, so the extracted wires stay valid while
the repair works, and its estimate after the round (+0.038 ns) was within
1 ps of the extraction of the rerouted result.

The round then takes out the fillers within 10 um of each resized cell in its
row, legalizes with every other cell locked, destroys the wires of the 80 nets
on a changed cell, and routes them with incremental global and detailed
routing. The router finished with no violation, and the antenna check found
none. Fillers go back into the gaps after routing.

=======  ===================================================  =========
class    cells resized                                        count
=======  ===================================================  =========
fan-out  ``buf_1`` to ``buf_2`` (17), ``buf_2`` to ``buf_4``  29
         (5), ``buf_4`` to ``buf_8`` (3), inverters (4)
gates    ``nor2``, ``a21oi``, ``nor3`` from size 1 to 2       7
=======  ===================================================  =========

Rounds
------

``eco/table.py`` writes this table from each round's reports; the counts are
against the base's 66,341 logic instances (macros included, filler, decap and
tap cells counted apart)::

    round  WNS ns  TNS ns  hold ns  added  removed  resized  moved  filler +/-  touched  total  total %  frozen, equiv
     base  -0.237  -1.353    0.006      0        0        0      0       +0/-0        0      0     0.00              -
        1   0.039   0.000    0.007      0        0       36      0   +266/-272       36     36     0.05     pass, pass

WNS, TNS and hold are at 8.0 ns, setup at the slow corner and hold at the fast
one. "frozen, equiv" is ``signoff run signoff/demura_eco.toml --only
frozen,equiv`` on the round's database: logic, clock tree, ports, pins, pin
order and outline unchanged against the base's final database, and the
netlist equal to the base's synthesis netlist (5,323 registers, 98 outputs and
1,240 macro inputs proved). Its own count gives 36 cells resized, 5 of them
also moved by the legalizer, and 88 nets rerouted, 8 more than the round
destroyed, since the router also moves neighbours. ``count.py`` checks that
all ten macros are where the base put them, and was seen to fail on a copy of
the database with one macro moved by 0.48 um.

One round met the target, so no second attempt was needed. The setup margin
left at 8.0 ns is 39 ps and the hold margin at the fast corner 7 ps.

Release 1.1: the same round on the new base
-------------------------------------------

Release 1.1 rebuilt the base with clock trees built for power and a repair
on the sign-off's extraction after detailed route (run record "Clock trees
for power"), so ``make eco`` ran round 1, unchanged, on the new base's final
database (run r11). At 8.0 ns the new base had 15 failing endpoints, all of
them ``mid_rows_v2`` registers of the vertical stage behind the same fan-out
trees as before::

    round 0: setup WNS -0.230 ns, TNS -0.903 ns (slow), hold WNS 0.022 ns (fast)

Round 1 resized 19 cells: fan-out buffers (11 ``buf_1`` to ``buf_2``, 2
``buf_2`` to ``buf_4``, 2 ``buf_4`` to ``buf_8``), two inverters, one
``nand2`` and one ``nor2``. It removed 142 fillers, put back 143, rerouted 40
nets, and passed ``--only frozen,equiv``::

    round  WNS ns  TNS ns  hold ns  added  removed  resized  moved  filler +/-  touched  total  total %  frozen, equiv
     base  -0.230  -0.903    0.022      0        0        0      0       +0/-0        0      0     0.00              -
        1   0.096   0.000    0.022      0        0       19      0   +143/-142       19     19     0.03     pass, pass

against the new base's 66,046 logic instances. The sign-off's figures for
the revision are in the release record of 1.1.

Release 1.2: the same round on the layout with spare cells
----------------------------------------------------------

Release 1.2 laid the base out again with spare cells and fitted wire RC
(run record "Layout of release 1.2"), and ``make eco`` ran round 1, unchanged,
on its final database (run r12). At 8.0 ns the base had 12 failing
endpoints, all ``mid_rows_v2`` registers of the vertical stage, behind the
same fan-out trees::

    round 0: setup WNS -0.158 ns, TNS -0.792 ns (slow), hold WNS 0.020 ns (fast)

Round 1 resized 23 cells: fan-out buffers (11 ``buf_1`` to ``buf_2``, 5
``buf_2`` to ``buf_4``, 2 ``buf_4`` to ``buf_8``, 1 ``buf_8`` to ``buf_16``),
two inverters and two ``nor2``, and its detailed
route added one antenna diode. It removed 154 fillers, put back 139,
rerouted 46 nets, found every spare cell unchanged, and passed
``--only frozen,equiv``::

    round  WNS ns  TNS ns  hold ns  added  removed  resized  moved  filler +/-  touched  total  total %  frozen, equiv
     base  -0.158  -0.792    0.020      0        0        0      0       +0/-0        0      0     0.00              -
        1   0.102   0.000    0.020      1        0       23      0   +139/-154       24     24     0.04     pass, pass

against the new base's 65,921 logic instances, the 1,050 spare cells and
their ties counted apart. The sign-off's figures for the revision are in the
release record of 1.2.

Release 2.0: the table restarts from the gated base
---------------------------------------------------

Release 2.0 builds a new base from the gated RTL (run record "Layout of
release 2.0", run r20d), so the rounds restart from its final database, and
``make eco`` ran round 1, unchanged, on it in the record run rec20. At
8.0 ns the base had 17 failing endpoints: nine ``mid_rows_v2`` registers of
the vertical stage behind the same fan-out trees as before, and, new with
the gated RTL, two ``above_p2`` and two ``step`` registers of the gray
stage, two ``ahead`` registers of the window, one ``mid_rows_p2`` register
of the horizontal array and one pixel output::

    round 0: setup WNS -0.157 ns, TNS -1.032 ns (slow), hold WNS 0.012 ns (fast)

Round 1 resized 27 cells: fan-out buffers (11 ``buf_1`` to ``buf_2``, 6
``buf_2`` to ``buf_4``, one ``buf_2`` and one ``buf_4`` to ``buf_8``), four
``nor2``, two ``nand2``, one inverter and one ``a21o``. It removed 203
fillers, put back 191, rerouted 60 nets, found every spare cell unchanged,
and passed ``--only frozen,equiv``::

    round  WNS ns  TNS ns  hold ns  added  removed  resized  moved  filler +/-  touched  total  total %  frozen, equiv
     base  -0.157  -1.032    0.012      0        0        0      0       +0/-0        0      0     0.00              -
        1   0.006   0.000    0.012      0        0       27      0   +191/-203       27     27     0.04     pass, pass

against the new base's 66,846 logic instances. The repair stopped at
-0.001 ns on its own estimate with one endpoint left, which read +0.006 ns
on the extraction after the reroute. That endpoint,
``u_gray.gen_subpixel[2].above_p2[8]``, ends on an ``sg13g2_a21oi_2`` that
drives 0.212 pF of wire to the one register, with 1.38 ns of slew at the
slow corner and 0.62 ns of setup time at the register. The cell has no
larger size, so a round that only resizes cannot move it; a buffer on that
wire would, and the next endpoint stands at +0.06 ns. No such round was
run, since the revision meets its target without it. The sign-off's
figures for the revision are in the record run's section of the run record
"New base of release 2.0: wire RC, clock trees and closure".

Release 2.0: base with the gap copy (run rec20e)
------------------------------------------------

The base was built again with the gray stage's gap copy (run r20e), so the
table restarts from its final database, and ``make eco`` ran round 1,
unchanged, on it in the record run rec20e. At 8.0 ns the base had 11 failing
endpoints, seven ``mid_rows_v2`` registers of the vertical stage, three
``above_p2`` registers of the gray stage and one ``mid_rows_p2`` register of
the horizontal array::

    round 0: setup WNS -0.086 ns, TNS -0.585 ns (slow), hold WNS 0.019 ns (fast)

Round 1 resized 20 cells, 19 fan-out buffers and one inverter, removed 149
fillers, put back 138 and passed ``--only frozen,equiv``::

    round  WNS ns  TNS ns  hold ns  added  removed  resized  moved  filler +/-  touched  total  total %  frozen, equiv
     base  -0.086  -0.585    0.019      0        0        0      0       +0/-0        0      0     0.00              -
        1   0.099   0.000    0.019      0        0       20      0   +138/-149       20     20     0.03     pass, pass

against the base's 67,077 logic instances. The sign-off read +0.099 ns at
8.0 ns, so no further round was needed.

Release 2.0: base with 4x clock trunks (run rec21)
--------------------------------------------------

The base was built again with 4x buffers in the clock trunks (run r21), so
the table restarts from its final database, and ``make eco`` ran round 1,
unchanged, on it in the record run rec21. At 8.0 ns the base had 32 failing
endpoints, 16 ``mid_rows_v2`` registers of the vertical stage, 15
``above_p2`` registers of the gray stage and one ``mid_rows_p2`` register of
the horizontal array::

    round 0: setup WNS -0.228 ns, TNS -2.621 ns (slow), hold WNS 0.011 ns (fast)

Round 1 resized 58 cells (49 buffers, six inverters, one AOI and two NORs),
removed 406 fillers, put back 385 and passed ``--only frozen,equiv``::

    round  WNS ns  TNS ns  hold ns  added  removed  resized  moved  filler +/-  touched  total  total %  frozen, equiv
     base  -0.228  -2.621    0.011      0        0        0      0       +0/-0        0      0     0.00              -
        1   0.086   0.000    0.011      0        0       58      0   +385/-406       58     58     0.09     pass, pass

against the base's 67,247 logic instances. The sign-off read +0.086 ns at
8.0 ns, so no further round was needed. The base's worst paths at 8.0 ns
are those of r20e, 0.14 ns further from their target, since the tree's
latency spread grew (run record "New base of release 2.0: wire RC, clock
trees and closure", section "Base with 4x clock trunks").
