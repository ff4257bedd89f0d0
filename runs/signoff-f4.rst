Clean rebuild and sign-off of the base revision, run f4
=======================================================

Run f4 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` of commit
3b39b38 in a fresh checkout with an empty build folder. That commit pins the
physical stages to 8 threads (``FLOW_THREADS``), the count that run f3's
layout was built with, because placement, the clock tree and routing give
another layout at another count. The lock was renewed first, so the run also
judged the new goal on the die area.

The run took 63 minutes: synthesis and the flow to GDS 29 (detailed routing
14 of them), the sign-off command 33 (DRC 1,975 s of it), then the project's
checks 2::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS demura: 30 passed; not applicable: frozen, levels, faults, record
    signoff passed
    scan passed
    fourstate passed
    floorplan passed
    endpoints passed

The clean build reproduces run f3 exactly. The synthesis netlist, the placed
DEF, the routed database, the final database and the final DEF are byte for
byte those of f3's folder; only the GDS differs, in its time stamps. The
sign-off figures are therefore f3's, and ``--record`` left
``runs/signoff.csv`` unchanged:

==========================================  ============================
figure                                      f4 (= f3)
==========================================  ============================
cells placed                                66,331
wire length                                 3,925,144 um, 446,992 vias
setup slack, slow, 8.2815 ns                +0.045 ns
hold slack, fast                            +0.006 ns
die area, goal at most 2,892,100 um2        2,892,008 um2
utilization                                 55.6%
power on the workload (typical)             87.2 mW
static IR drop, worst rail                  0.096% (1.16 mV)
worst setup slack at 8.0 ns                 -0.237 ns, 18 endpoints failing
==========================================  ============================

The four-state simulation prints assertion messages of the bank's port rules
while its inputs are still unknown, before the resets are applied; the script
counts them apart and fails only on one after the resets. This final
database is the ECO's start; the ECO reads it and never writes into its
folder.
