Release 1.2: clean release run of both revisions, run rel12
============================================================

Run rel12 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of
commit 214888c, in a fresh checkout whose ``build/`` was a link to an empty
folder. It started at 05:06:55 UTC and ended at 07:04:49 UTC, 118 minutes
in all, with 8 threads for the physical stages and 7 jobs for each of the two
sign-off runs side by side. The sign-off command was version 1.6d. The
hand-off run r12h (05:07 to 05:25) and a CI run (05:28 to 05:46) shared the
machine during detailed routing.

A first release run of commit d9fb073 was stopped during detailed routing,
once run r12's hand-off had shown that the CDL read-back failed on the spare
gates' open outputs ("Layout of release 1.2"). Commit 214888c changes only
that read-back (``scripts/handoff_check_cdl.py``) and documents, so the
layout inputs and ``runs/signoff.csv`` are those of d9fb073.

=====================================  ==========  ===========================
part of the run                        minutes     end (UTC)
=====================================  ==========  ===========================
synthesis                              2           05:08:43
floorplan, grid, placement             5           05:13:50
clock tree                             6           05:20:01
global route with antenna repair       4           05:24:30
detailed route                         29          05:53:18
post-route repair, filler, final       8           06:01:30
database, GDS
ECO round 0 (extraction) and round 1   15          06:16:42
sign-off of ``demura``, release        19          06:20:14
sign-off of ``demura_eco``, release    23          06:39:23
own checks on both layouts             10          06:49:47
hand-off views of both revisions       15          07:04:49
=====================================  ==========  ===========================

The two sign-off runs overlapped (the base's from 06:01, the ECO's from
06:16).

Verdicts
--------

The sign-off command's last lines for the two configurations::

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults

``goals`` passed on both (4 of 4 items): the power goals of release 1.1,
which stand for 1.2 (``power_mw`` at most 73.0 and 75.6 mW,
``clock_power_mw`` at most 17.4 and 18.0 mW), and the goals of the
specification's limits. ``record`` passed on both: every main figure lies
within 2% of ``runs/signoff.csv``, which run r12 renewed and this run did not
change.

The project's own checks, in the order ``make signoff`` runs them
(``build/demura/signoff.txt``)::

    signoff passed
    eco-signoff passed
    scan passed          (every chain of both layouts shifts clean, spare flip-flops included)
    eco-scan passed
    fourstate passed
    formal passed        (the three redundancy proofs; the control faults fail)
    floorplan passed
    eco-floorplan passed
    endpoints passed     (base at 8.2815 ns: 11 endpoints under 0.28 ns, 0 failing;
                          at 8.0 ns before the ECO: WNS -0.158 ns, 12 failing)
    parasitics passed    (the ECO's extraction equals the sign-off's SPEF, both revisions)

Figures
-------

All from the sign-off command's ``report.json`` of each configuration, except
where the source is named.

==========================================  ==================  ==================
figure                                      ``demura``          ``demura_eco``
==========================================  ==================  ==================
period of ``clk``                           8.2815 ns           8.0 ns
power on the workload (typical)             70.73 mW            73.20 mW
clock power on the workload                 15.94 mW            16.50 mW
WNS, slow corner (``func``)                 +0.124 ns           +0.102 ns
TNS, slow corner                            0 (WNS positive)    0 (WNS positive)
hold, fast corner                           +0.020 ns           +0.020 ns
hold, slow corner (``func``)                +0.129 ns           +0.129 ns
clock latency, port skew (slow)             2.660 ns, 0.197 ns  2.660 ns, 0.197 ns
clock-pin slew (typical)                    134.0 ps            134.0 ps
global-route overflow (flow log)            0 on every layer    not produced (1)
router violations (sign-off)                0                   0
DRC violations                              0                   0
cell area                                   909,328 um2         909,432 um2
utilization                                 54.5%               54.5%
cells placed, logic cells                   66,961, 56,027      66,962, 56,027
spare modules, cells and tie cells          75, 750, 300        the base's, unchanged
die area, goal at most 2,892,100 um2        2,892,008 um2       2,892,008 um2
ECO instances touched (``eco/count.py``)    none                23 resized and 1
                                                                diode of 65,921
                                                                (0.04%)
wire length, vias                           3,937,414 um,       3,937,534 um,
                                            449,482             449,489
static IR drop, worst rail                  0.061% (0.73 mV)    0.063% (0.75 mV)
bench: pixels a clock, line and branch      2.0, 99.7%, 99.2%   2.0, 99.7%, 99.2%
coverage
mutants caught, all and control             96.7%, 90.0%        96.7%, 90.0%
==========================================  ==================  ==================

(1) The ECO's global route is incremental: OpenROAD prints no congestion
report for it.

Same layouts as run r12
-----------------------

The run reproduced run r12's layouts byte for byte: the synthesis netlist,
the base's final DEF and the ECO round's DEF equal those of run r12, so the
figures above equal r12's, and ``record`` compared them with the
``runs/signoff.csv`` that r12 wrote.

What the release bars did and did not check
-------------------------------------------

- Under ``--release`` the DRC check prints ``the kit's extra rules were not
  run: this is a release of over 10,000 cells``. Run r12, on the same final
  layouts, ran them and passed (its DRC took 4,164 s for the base).
- ``density was not checked``, here and in every earlier run. The GDS has no
  metal or active fill; the integration notes give density to the chip.
- The SRAM macros are black boxes to DRC and LVS (the kit's).
- ``equiv`` and ``rtl`` compare with ``scan_en = 0`` and leave the nine scan
  outputs out; the scan shift simulation (``scan``, ``eco-scan``) covers the
  chains, spare flip-flops included.
- ``crossings`` lists ``rst_n`` with a reason and does not verify it, and
  checks structure only.
- The power figures rest on the typical corner only, as the sign-off's
  ``power`` check defines them.
- No metal-only change was made on the spare cells. The placement, finish
  and ECO stages only checked that every spare kept its master, ties,
  supplies, clock and scan enable.

Hand-off views
--------------

``make handoff-both``, the last step of the run, wrote every view of both
revisions into ``build/demura/handoff`` and ``build/demura_eco/handoff``:
``demura.gds``, ``demura.lef`` (with antenna figures on every signal pin),
``demura.v``, ``demura_pwr.v``, ``demura.cdl``, ``demura_scan.json``, and for
each of the three corners the SPEF, the timing model (its checks carrying the
block's OCV) and the ``func`` and ``shift`` SDC. Each corner's views were
written in an OpenROAD session of its own with only that corner's Liberty.
Every view was read back in a session of its own:

==========================================  ======================  ======================
read-back                                   ``demura``              ``demura_eco``
==========================================  ======================  ======================
models against the block, 10 ps             pass, 3 corners         pass, 3 corners
untreated models (must fail)                fail, 18 of 27 figures  fail, 18 of 27 figures
worst hold, model with ``func`` SDC         0.163, 0.083, 0.026 ns  0.163, 0.083, 0.026 ns
(slow, typ, fast)
worst hold, netlist, SPEF, ``func`` SDC     0.129, 0.070, 0.027 ns  0.129, 0.070, 0.027 ns
abstract, GDS                               clean                   clean
antenna read-back (``knot_data[0]``)        flagged without a       flagged without a
                                            diode, clean with one   diode, clean with one
CDL against the Verilog netlist             clean                   clean
==========================================  ======================  ======================

The netlist read back with its SPEF gives the sign-off's hold at the slow
and typical corners. At the fast corner it gives 0.027 ns against the
sign-off's 0.020 ns, whose worst hold is a removal check from the APB reset
synchronizer to a configuration register; why the read-back does not report
that check was not traced. The integration notes take their figures from
run r12's views, and the abstracts, CDLs, netlists and the slow and fast
models of this run equal r12's byte for byte.

Not done by this run: the CDL was read back pin by pin but not run through
LVS, and the abstract was read back but not placed or routed in a top.
