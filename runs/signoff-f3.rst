Whole sign-off of the base revision, run f3
===========================================

Run f3 judged the design rebuilt by the flow of the commit that widened the
global-route slew margin (the same RTL, outline and scripts otherwise as run
f1), with ``signoff/pending`` empty::

    signoff run signoff/demura.toml -D build=build/demura2 -j 8 --record
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2455 s
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS demura: 30 passed; not applicable: frozen, levels, faults, record

The folder was the flow's own output at ``THREADS=8`` (``make gds
BUILD=build/demura2 THREADS=8``); ``[vars] build`` points the configuration
at it. The project's own checks on the same layout passed: the scan shift
through all nine chains (``tests/scan/run.sh``, 9 passed, 0 failed), the
four-state reset simulation, the floorplan check, and the ECO work list.

==========================================  ===================================
figure                                      f3 (f1)
==========================================  ===================================
setup slack, slow, 8.2815 ns                +0.045 ns (+0.046)
hold slack, fast                            +0.006 ns (+0.005)
slew pins over                              0 (2)
clock latency, skew, port skew              2.52 ns, 0.464 ns, 0.138 ns
power on the workload (typical)             87.2 mW, 32.4 mW of it in the clock
static IR drop, worst rail                  0.096% (1.16 mV)
utilization                                 55.6%
cells placed                                66,331
endpoints under 0.28 ns at 8.2815 ns        17 (11)
worst setup slack at 8.0 ns                 -0.237 ns, 18 endpoints failing
==========================================  ===================================

The last two rows come from ``scripts/eco_endpoints.tcl`` on this run's
extracted parasitics, and are the ECO's starting point. Hold at the fast
corner keeps only 6 ps, which leaves the ECO little room for added cells on
short paths.
