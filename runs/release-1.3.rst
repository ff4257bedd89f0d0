Release 1.3: clean release run of the four revisions, run rel13
================================================================

Run rel13 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` of
commit 991af1d, in a fresh checkout whose ``build/`` was a link to an empty
folder. It started at 10:32:47 UTC and ended at 13:17:45 UTC, 165 minutes
in all, with 8 threads for the physical stages and 5 jobs for each sign-off
run. CI (``bash .ci/run`` on a clean clone of the same commit with an empty
``HOME``) shared the machine from 10:34 to 10:50, during placement and the
clock tree, and passed (8 passed, 0 failed).

The run rebuilt the released revisions of release 1.2 and made the two fixed
revisions from them, as ``make fix`` does, before any sign-off of the fixes.

=====================================  ==========  ===========================
part of the run                        minutes     end (UTC)
=====================================  ==========  ===========================
synthesis                              2           10:34:55
floorplan, grid, placement             6           10:40:51
clock tree                             7           10:47:42
global route with antenna repair       6           10:53:07
detailed route                         37          11:31:15
post-route repair, filler, final       11          11:42:00
database, GDS
fixed base (``build/demura_fix``)      11          11:52:51
ECO rounds 0 and 1                     17          11:58:08
fixed 125 MHz revision                 14          12:11:37
sign-off of ``demura``, release        32          12:14:00
sign-off of ``demura_eco``, release    35          12:49:39
sign-off of ``demura_eco_fix``         40          12:54:30
sign-off of ``demura_fix``, release    42          12:56:00
own checks on the four layouts         18          13:14
hand-off views of the four revisions   4           13:17:45
=====================================  ==========  ===========================

The fixed base, the ECO rounds and the base's sign-off ran side by side,
and so did the three other sign-off runs after them.

The released layouts
--------------------

The run reproduced release 1.2 byte for byte: the synthesis netlist and the
final DEF of both released revisions equal those of run rel12, and the fix
stage found the SHA-256 of both final databases and GDS of
``eco/fix/released.sha256``::

    PASS build/demura/final.odb: 494a9d9eeec669f3605f4164bb82b00eec7aaa3b229b884b7b81934c2fce9a62
    PASS build/demura/final.gds: 02ce78131c05ef55dd281457159b9656b6653edbcb33d0e89bae27c4f88df398
    PASS build/demura_eco/final.odb: d74f63b045802376900073a0fd3e94c94fb0d9c70de47ae627deee79c295224a
    PASS build/demura_eco/final.gds: 60b29bd524ecd272e2eace40a6e4bf370d5509f8c0bbf1afcf208139c94f6a2c

The fixed databases and DEF equal those of run fx1 byte for byte, so the
figures of the fixed revisions equal run r13's, which ``record`` compared.

Verdicts
--------

The sign-off command's last lines for the four configurations::

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS demura_fix: 33 passed; not applicable: levels
    SIGNOFF PASS demura_eco_fix: 33 passed; not applicable: levels

``goals`` passed on all four (4 of 4 items), the fixed revisions held to
their released revision's power goals (at most 73.0 and 17.4 mW for the
base, 75.6 and 18.0 mW at 125 MHz). ``record`` passed on all four (18 of 18
items). ``faults`` caught both faults of the new term in each fixed
configuration (2 of 2, 238 and 236 s). ``frozen`` kept the base layers,
clock tree, ports, pins, pin order and outline of each released database,
with no cell added, removed, resized or moved and 4 nets rerouted.

The project's own checks (``build/demura/signoff.txt``)::

    layouts passed          (ECO rounds and both fixes, each fix stage passing its checks)
    scan, eco-scan, fix-scan, eco-fix-scan passed   (nine chains of each layout shift clean)
    fourstate, fix-fourstate passed                 (released and fixed RTL)
    formal, fix-formal passed                       (the redundancy proofs on both RTLs)
    floorplan, eco-floorplan, fix-floorplan, eco-fix-floorplan passed
    parasitics passed       (the ECO's extraction equals the sign-off's SPEF)
    endpoints passed
    released-inputs passed  (21 inputs of released stages equal those of 214888c)
    fix-bad-inputs passed   (10 of 10 damaged inputs fail their check)

Figures
-------

All from the sign-off command's ``report.json`` of each configuration.

==================================  ============  ============  ============  ============
figure                              ``demura``    ``demura_     ``demura_     ``demura_
                                                  fix``         eco``         eco_fix``
==================================  ============  ============  ============  ============
period of ``clk``                   8.2815 ns     8.2815 ns     8.0 ns        8.0 ns
power on the workload (typical)     70.73 mW      70.73 mW      73.20 mW      73.20 mW
clock power on the workload         15.94 mW      15.94 mW      16.50 mW      16.50 mW
WNS, slow corner (``func``)         +0.124 ns     +0.124 ns     +0.102 ns     +0.103 ns
hold, fast corner                   +0.020 ns     +0.020 ns     +0.020 ns     +0.020 ns
hold, slow corner                   +0.129 ns     +0.129 ns     +0.129 ns     +0.129 ns
clock latency, port skew (slow)     2.660 ns,     2.660 ns,     2.660 ns,     2.660 ns,
                                    0.197 ns      0.197 ns      0.197 ns      0.197 ns
clock-pin slew (typical)            134.0 ps      134.0 ps      134.0 ps      134.0 ps
router and DRC violations           0, 0          0, 0          0, 0          0, 0
cell area                           909,328 um2   909,328 um2   909,432 um2   909,432 um2
utilization                         54.5%         54.5%         54.5%         54.5%
cells placed, logic cells           66,961,       66,961,       66,962,       66,962,
                                    56,027        56,028        56,027        56,028
nets rerouted (``frozen``)          none          4             67 (ECO)      4
wire length                         3,937,414 um  3,937,730 um  3,937,534 um  3,937,851 um
vias                                449,482       449,488       449,489       449,495
static IR drop, worst rail          0.061%        0.061%        0.063%        0.063%
bench: pixels a clock, line and     2.0, 99.7%,   2.0, 99.7%,   2.0, 99.7%,   2.0, 99.7%,
branch coverage                     99.2%         99.2%         99.2%         99.2%
mutants caught, all and control     96.7%, 90.0%  96.7%, 90.0%  96.7%, 90.0%  96.7%, 90.0%
==================================  ============  ============  ============  ============

What the release bars did and did not check
-------------------------------------------

- Under ``--release`` the DRC check ran without the kit's extra rules (a
  release of over 10,000 cells), as in release 1.2. Density was not
  checked, and the GDS has no metal fill.
- The workload has no line with a missing row, so the power figures of the
  fixed revisions do not show the array clocks that such lines stop.
- ``equiv`` of the fixed revisions compares with the released synthesis
  plus the mux; ``rtl`` compares with the changed RTL, its undecided points
  (the multiplier arrays) resting on random runs as in the released
  configurations.
- The fixed revisions' testbench differs from the locked one as
  ``runs/fix-1.3.rst`` lists, three released tests' stimulus included.

Hand-off views
--------------

``make handoff-all``, the last step, wrote every view of the four revisions
into ``build/demura/handoff``, ``build/demura_eco/handoff``,
``build/demura_fix/handoff`` and ``build/demura_eco_fix/handoff``, side by
side, and read each back in a session of its own. Every read-back passed in all four: the
abstract, GDS, CDL and antenna read-backs clean, the models against the
block within 10 ps at all three corners, the untreated models failing the
comparison as they must (18 of 27 figures), and worst hold with the ``func``
SDC of 0.163, 0.083 and 0.026 ns from the models and 0.129, 0.070 and
0.027 ns from the netlist with its SPEF (slow, typical, fast). The
abstracts, netlists, CDLs and the slow and fast models of the fixed
revisions equal those of run h13 byte for byte, and their differences from
the released views are the ones the integration notes list (LEF unchanged,
checks of 17 input pins moved by at most 0.27 ps).

Not done by this run: the CDL was read back pin by pin but not run through
LVS, and the abstract was read back but not placed or routed in a top.

