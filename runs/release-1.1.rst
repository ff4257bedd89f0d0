Release 1.1: clean release run of both revisions, run rel11
============================================================

Run rel11 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of
commit f1bbfad, in a fresh checkout whose ``build/`` was a link to an empty
folder. It started at 22:24:52 UTC and ended at 00:15:49 UTC, 111
minutes in all, with 8 threads for the physical stages and 7 jobs for each of
the two sign-off runs side by side. The sign-off command was version 1.6d.
Run r11 (``make signoff SIGNOFF_FLAGS=--record``) and a CI run of the same
commit shared the machine during the first hour, which is why detailed
routing took 27 minutes against 15 in run rel1.

=====================================  ==========  ===========================
part of the run                        minutes     end (UTC)
=====================================  ==========  ===========================
synthesis                              2           22:26:40
floorplan, grid, placement             5           22:31:53
clock tree                             6           22:37:50
global route with antenna repair       6           22:43:29
detailed route                         28          23:11:49
post-route repair, filler, final       10          23:21:20
database, GDS
ECO round 0 (extraction) and round 1   9           23:30:26
sign-off of ``demura`` (--release)     21          23:42:27
sign-off of ``demura_eco`` (--release) 26          23:56:33
own checks on both layouts             10          00:06:18
hand-off views of both revisions       10          00:15:49
=====================================  ==========  ===========================

The two sign-off runs overlapped (the base's from 23:21, the ECO's from
23:30).

Verdicts
--------

The sign-off command's last lines for the two configurations::

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults

``goals`` passed on both (4 of 4 items): the power goals of release 1.1
(``power_mw`` at most 73.0 and 75.6 mW, ``clock_power_mw`` at most 17.4 and
18.0 mW) and the goals of the specification's limits. ``record`` passed on
both (18 of 18 items): every main figure lies within 2% of
``runs/signoff.csv``, which run r11 renewed and this run did not change.

The project's own checks, in the order ``make signoff`` runs them
(``build/demura/signoff.txt``)::

    signoff passed
    eco-signoff passed
    scan passed          (every chain of both layouts shifts clean)
    eco-scan passed
    fourstate passed
    formal passed        (the three redundancy proofs; the control faults fail)
    floorplan passed
    eco-floorplan passed
    endpoints passed     (base at 8.2815 ns: 15 endpoints under 0.28 ns, 0 failing;
                          at 8.0 ns before the ECO: WNS -0.230 ns, 15 failing)
    parasitics passed    (the ECO's extraction equals the sign-off's SPEF, both revisions)

Figures
-------

All from the sign-off command's ``report.json`` of each configuration, except
where the source is named.

==========================================  ==================  ==================
figure                                      ``demura``          ``demura_eco``
==========================================  ==================  ==================
period of ``clk``                           8.2815 ns           8.0 ns
power on the workload (typical)             70.23 mW            72.68 mW
clock power on the workload                 15.68 mW            16.23 mW
WNS, slow corner (``func``)                 +0.052 ns           +0.096 ns
TNS, slow corner                            0 (WNS positive)    0 (WNS positive)
hold, fast corner (``func``)                +0.022 ns           +0.022 ns
hold, slow corner (``func``)                +0.108 ns           +0.108 ns
clock latency, port skew (slow)             2.652 ns, 0.193 ns  2.651 ns, 0.193 ns
clock-pin slew (typical)                    111.7 ps            111.7 ps
global-route overflow (flow log)            0 on every layer    not produced (1)
router violations (flow log, sign-off)      0, 0                0, 0
DRC violations                              0                   0
cell area                                   897,792 um2         897,854 um2
utilization                                 54.1%               54.1%
cells placed, logic cells                   66,036, 56,027      66,036, 56,027
die area, goal at most 2,892,100 um2        2,892,008 um2       2,892,008 um2
ECO instances touched (``eco/count.py``)    none                19 resized of
                                                                66,046 (0.03%)
wire length, vias                           3,915,666 um,       3,915,704 um,
                                                                446,052
                                            446,044
static IR drop, worst rail                  0.070% (0.85 mV)    0.073% (0.88 mV)
bench: pixels a clock, line and branch      2.0, 99.7%, 99.2%   2.0, 99.7%, 99.2%
coverage
mutants caught, all and control             96.7%, 90.0%        96.7%, 90.0%
==========================================  ==================  ==================

(1) The ECO's global route is incremental: OpenROAD prints no congestion
report for it. Only the nets whose pins changed were routed again.

Same layouts as run r11
-----------------------

The run reproduced run r11's layouts byte for byte: the synthesis netlist and
the final DEF of the base and the ECO round's DEF are those of run r11, so
the figures above equal r11's, and ``record`` compared them with the
``runs/signoff.csv`` that r11 wrote.

What the release bars did and did not check
-------------------------------------------

- Under ``--release`` the DRC check prints ``the kit's extra rules were not
  run: this is a release of over 10,000 cells``. Run r11, on the same final
  layouts, ran them and passed (its DRC took 4,709 s for the base).
- ``density was not checked``, here and in every earlier run. The GDS has no
  metal or active fill; the integration notes give density to the chip.
- The SRAM macros are black boxes to DRC and LVS (the kit's).
- ``equiv`` and ``rtl`` compare with ``scan_en = 0`` and leave the nine scan
  outputs out; the scan shift simulation (``scan``, ``eco-scan``) covers the
  chains.
- ``crossings`` lists ``rst_n`` with a reason and does not verify it, and
  checks structure only; Gray coding, pulse widths and data stability are
  left to the bench.
- The power figures rest on the typical corner only, as the sign-off's
  ``power`` check defines them.

Hand-off views
--------------

``make handoff-both``, the last step of the run, wrote every view of both
revisions into ``build/demura/handoff`` and ``build/demura_eco/handoff``:
``demura.gds``, ``demura.lef``, ``demura.v``, ``demura_pwr.v``,
``demura_scan.json``, and for each of the three corners the SPEF, the timing
model and the ``func`` and ``shift`` SDC. Each corner's views were written in
an OpenROAD session of its own, with only that corner's Liberty loaded, so the
fast model carries the fast clock-to-output (1.448 ns at the pixel outputs of
the base, against 3.593 ns at the slow corner). Every view was read back in a
session of its own, and ``flow/handoff_compare.py`` found the models within
its 10 ps of the block at all three corners.

=========================================  ======================  ======================
worst hold read back (slow, typ, fast)     ``demura``              ``demura_eco``
=========================================  ======================  ======================
timing model with ``func`` SDC             0.308, 0.165, 0.084 ns  0.308, 0.165, 0.084 ns
timing model with ``shift`` SDC            0.308, 0.165, 0.084 ns  0.308, 0.165, 0.084 ns
netlist, SPEF and ``func`` SDC             0.108, 0.055, 0.022 ns  0.108, 0.055, 0.022 ns
=========================================  ======================  ======================

The netlist read back with its SPEF and the delivered SDC gives the
sign-off's hold at each corner. The integration notes take their figures
(arrivals, port delays, clock-to-output, model margins) from run r11's views
of the same layouts.

Not done by this run, as before: the LVS netlist was compared port for port
with the abstract but not run through LVS; the abstract was read and listed
but not placed or routed in a top; the abstract carries no antenna areas
(the integration notes give the chip the diodes at the inputs).
