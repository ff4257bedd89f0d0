Release 1.0: clean release run of both revisions, run rel1
==========================================================

Run rel1 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of
commit d15f723, in a fresh checkout whose ``build/`` was a link to an empty
folder. It started at 14:52:55 UTC and ended at 16:00:54 UTC, 68 minutes in
all, with 8 threads for the physical stages and 7 jobs for each of the two
sign-off runs side by side. The sign-off command was version 1.6d.

=====================================  ==========  ===========================
part of the run                        minutes     end (UTC)
=====================================  ==========  ===========================
synthesis                              1           14:53:59
floorplan, grid, placement             3           14:57:14
clock tree                             4           15:00:46
global route with antenna repair       3           15:03:59
detailed route                         15          15:18:55
filler, final database, GDS            3           15:21:33
ECO round 0 (extraction) and round 1   8           15:29:24
sign-off of ``demura`` (--release)     14          15:35:41
sign-off of ``demura_eco`` (--release) 16          15:45:40
own checks on both layouts             7           15:52:55
hand-off views of both revisions       8    16:00:54
=====================================  ==========  ===========================

The two sign-off runs overlapped (the base's from 15:21, the ECO's from
15:29).

Verdicts
--------

The sign-off command's last lines for the two configurations::

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults

``record`` passed on both (18 of 18 items): every main figure lies within 2%
of ``runs/signoff.csv``, which this run did not change. The ``frozen`` check
has nothing to judge in the base revision; ``levels`` has no hardened block to
judge, and ``faults`` no fault of the project's own (the command's general
faults need no entry).

The project's own checks, in the order ``make signoff`` runs them
(``build/demura/signoff.txt``)::

    signoff passed
    eco-signoff passed
    scan passed          (9 passed, 0 failed: every chain of the base shifts clean)
    eco-scan passed      (9 passed, 0 failed)
    fourstate passed
    formal passed        (the three redundancy proofs; the control faults fail)
    floorplan passed
    eco-floorplan passed
    endpoints passed     (base at 8.2815 ns: 17 endpoints under 0.28 ns, 0 failing;
                          at 8.0 ns before the ECO: WNS -0.237 ns, 18 failing)
    parasitics passed    (the ECO's extraction equals the sign-off's SPEF, both revisions)

Figures
-------

All from the sign-off command's ``report.json`` of each configuration, except
where the source is named.

==========================================  ==================  ==================
figure                                      ``demura``          ``demura_eco``
==========================================  ==================  ==================
period of ``clk``                           8.2815 ns           8.0 ns
stage reached                               GDS, sign-off,      round 1, GDS,
                                            own checks,         sign-off, own
                                            hand-off views      checks, hand-off
                                                                views
WNS, slow corner (``func``)                 +0.045 ns           +0.039 ns
TNS, slow corner                            0 (WNS positive)    0 (WNS positive)
hold, fast corner (``func``)                +0.006 ns           +0.007 ns
hold, slow corner (``func``)                +0.092 ns           +0.095 ns
global-route overflow (flow log)            0 on every layer    not produced (1)
router violations (flow log, sign-off)      0, 0                0, 0
DRC violations                              0                   0
cell area                                   939,540 um2         939,671 um2
utilization                                 55.6%               55.6%
cells placed, logic cells                   66,331, 56,027      66,331, 56,027
die area, goal at most 2,892,100 um2        2,892,008 um2       2,892,008 um2
ECO instances touched (``eco/count.py``)    none                36 resized of
                                                                66,341 (0.05%)
ECO, sign-off's count                       none                0 added, 0
                                                                removed, 36
                                                                resized, 5
                                                                moved; 88 nets
                                                                rerouted
wire length, vias                           3,925,144 um,       3,925,161 um,
                                            446,992             447,009
power on the workload (typical)             87.2 mW             90.2 mW
static IR drop, worst rail                  0.096% (1.16 mV)    0.100% (1.20 mV)
bench: pixels a clock, line and branch      2.0, 99.7%, 99.2%   2.0, 99.7%, 99.2%
coverage
mutants caught, all and control             96.7%, 90.0%        96.7%, 90.0%
==========================================  ==================  ==================

(1) The ECO's global route is incremental: OpenROAD prints no congestion
report for it. Only the 80 nets whose pins changed were routed again, over
the base's guides, which had no overflow; its detailed route ended with 0
violations.

The sign-off command gives no total negative slack; where its worst slack is
positive, the total is zero. The ECO's own timing (``eco/timing.tcl`` on the
same parasitics) gives TNS 0.000 ns for round 1.

Same layouts as before
----------------------

The run reproduced the earlier layouts byte for byte: the synthesis netlist,
the placed, routed and final databases and the final DEF of the base are
those of run f4, and the ECO's final database and DEF are those of run e1
(as rebuilt in run f5). The figures above therefore equal f4's and e1's.

What the release bars did and did not check
-------------------------------------------

- Under ``--release`` the DRC check prints ``the kit's extra rules were not
  run: this is a release of over 10,000 cells``. Runs f4 and e1, on the same
  final databases, did run them (DRC took 1,975 s and 1,930 s there against
  658 s and 851 s here) and passed.
- ``density was not checked``, here and in every earlier run. The GDS has no
  metal or active fill; the integration notes give density to the chip.
- The SRAM macros are black boxes to DRC and LVS (the kit's).
- ``equiv`` and ``rtl`` compare with ``scan_en = 0`` and leave the nine scan
  outputs out; the scan shift simulation (``scan``, ``eco-scan``) covers the
  chains.
- ``crossings`` lists ``rst_n`` with a reason and does not verify it, and
  checks structure only; Gray coding, pulse widths and data stability are
  left to the bench.

Hand-off views
--------------

``make handoff-both``, the last step of the run, wrote every view of both
revisions into ``build/demura/handoff`` and ``build/demura_eco/handoff``:
``demura.gds``, ``demura.lef``, ``demura.v``, ``demura_pwr.v``,
``demura_scan.json``, and for each of the three corners the SPEF, the timing
model and the ``func`` and ``shift`` SDC. Every view was read back in a
session of its own (``check_lef``: abstract read back clean; ``check_gds``:
GDS read back clean; the models and SDC in OpenSTA; the netlist with its
SPEF and SDC), and ``flow/handoff_compare.py`` found the models within its
10 ps of the block at all three corners.

=========================================  ======================  ======================
worst hold read back (slow, typ, fast)     ``demura``              ``demura_eco``
=========================================  ======================  ======================
timing model with ``func`` SDC             0.293, 0.157, 0.074 ns  0.294, 0.158, 0.074 ns
timing model with ``shift`` SDC            0.293, 0.157, 0.074 ns  0.294, 0.158, 0.074 ns
netlist, SPEF and ``func`` SDC             0.125, 0.071, 0.015 ns  0.128, 0.072, 0.016 ns
=========================================  ======================  ======================

The views equal those written earlier from the f4 and e1 databases
(``runs/handoff.rst``) byte for byte, except the GDS and the SPEF, whose
headers carry the time they were written; the SPEF bodies are the same. The
base's model-against-block table is that of ``runs/handoff.rst``.

Not done by this run, as before: the LVS netlist was compared port for port
with the abstract but not run through LVS; the abstract was read and listed
but not placed or routed in a top; the abstract carries no antenna areas
(the integration notes give the chip the diodes at the inputs).
