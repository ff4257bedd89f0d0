Release 1.4: clean run of the four revisions on the new power window, run rel14
===============================================================================

Run rel14 is one uninterrupted ``make signoff`` of commit eb993cb, without
``--release``, in a fresh checkout whose ``build/`` was a link to an empty
folder. The release misses its power goals, which stand in
``signoff/pending``, so the release bars could not pass. The run started at
14:42:50 UTC and ended at 19:18:37 UTC, 276 minutes in all, with 8 threads for the physical stages
and 5 jobs for each sign-off run. Without ``--release`` the DRC check ran the
kit's extra rules, which took 81 to 89 minutes a configuration and made the
run longer than release 1.3's. CI (``bash .ci/run`` on a clean clone of the
same commit with an empty ``HOME``) shared the machine from 14:43 to 15:03
and passed (10 passed, 0 failed).

======================================  ==========================
part of the run                         end (UTC)
======================================  ==========================
synthesis to GDS of the base            about 16:00 (route 40 min)
fixed base, ECO rounds, fixed 125 MHz   during the base's sign-off
sign-off of ``demura``                  about 17:22
the other three sign-offs, side by side about 18:57
own checks on the four layouts          19:07
hand-off views of the four revisions    19:18:37
======================================  ==========================

Layouts
-------

The run rebuilt all four layouts byte for byte. The fix stage found the
SHA-256 of ``eco/fix/released.sha256`` for both released revisions, and
``fixed-layouts`` found those of ``signoff/fixed_layouts.sha256`` (run
rel13) for both fixed ones::

    PASS build/demura_fix/final.odb: 4ca09befd8993f7836a68c23ba97c2862b8fc53cb8bb7519d9905fa935d6431e
    PASS build/demura_fix/final.gds: 2aebdabbec74a224b3ab99408f7d5346555c7ea9743752be1927f4f7116c5976
    PASS build/demura_eco_fix/final.odb: 207e6a33a6966399f7cd66ebf448cd0d7fb21bee5812fdb3ddbcb604cdd9c7c3
    PASS build/demura_eco_fix/final.gds: ebf9aeb275ce1a01cf223ff9dd520de32a14ef0dfe55026e9c8ea9d5993d19e7

Verdicts
--------

The sign-off command's last lines::

    SIGNOFF OPEN demura (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN demura_fix (not signed off): 32 passed; open: goals; not applicable: levels
    SIGNOFF PASS demura_eco_fix: 33 passed; not applicable: levels

The open item of both base revisions is the total power goal::

    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 74.796 (at most 73) [open: 74.80 mW against 73.0 mW on the workload window ...]

The 125 MHz revisions meet their goals as the sign-off counts power
(75.31 mW against 75.6 mW), so the command passes them. ``record`` passed
on all four against the figures of run rec14, which the run reproduced to
the last digit of ``report.json``. ``faults`` caught both faults of the new
term in each fixed configuration.

The project's own checks (``build/demura/signoff.txt``) all passed. The
SRAM power check passes a step only when its miss is listed, and printed::

    OPEN macro_power_demura: corrected total 79.990 mW over the goal of 73.000 mW
    OPEN macro_power_demura_eco: corrected total 80.547 mW over the goal of 75.600 mW
    OPEN macro_power_demura_fix: corrected total 79.990 mW over the goal of 73.000 mW
    OPEN macro_power_demura_eco_fix: corrected total 80.548 mW over the goal of 75.600 mW

The other steps: scan shift through the nine chains of each layout, the
four-state reset simulation and the redundancy proofs on both RTLs, the
floorplan check on all four layouts, the ECO's extraction against the
sign-off's, the ECO's endpoints, every released stage input equal to
release 1.2's, the fixed layouts equal to release 1.3's, the premise checks
on the base's and the fixed bench (both messages, nothing else failing),
the SRAM power check on eight damaged inputs, and the fix stage's checks on
ten damaged inputs.

Figures
-------

==================================  ============  ============  ============  ============
figure                              ``demura``    ``demura_     ``demura_     ``demura_
                                                  fix``         eco``         eco_fix``
==================================  ============  ============  ============  ============
power on the new window (typical)   74.80 mW      74.80 mW      75.31 mW      75.31 mW
clock power                         16.52 mW      16.52 mW      16.75 mW      16.75 mW
SRAMs, sign-off and computed        1.56, 6.76    1.56, 6.76    1.52, 6.76    1.52, 6.76
corrected total                     79.99 mW      79.99 mW      80.55 mW      80.55 mW
goal, total and clock               73.0, 17.4    73.0, 17.4    75.6, 18.0    75.6, 18.0
static IR drop, worst rail          0.064%        0.064%        0.064%        0.064%
WNS, slow corner; hold, fast        +0.124,       +0.124,       +0.102,       +0.103,
                                    +0.020 ns     +0.020 ns     +0.020 ns     +0.020 ns
bench: pixels a clock               2.0           2.0           2.0           2.0
coverage, lines and branches        99.7%, 99.2%  99.7%, 99.2%  99.7%, 99.2%  99.7%, 99.2%
mutants caught, all and control     96.7%, 90.0%  96.7%, 90.0%  96.7%, 90.0%  96.7%, 90.0%
==================================  ============  ============  ============  ============

Timing, layout, DRC, LVS and antenna figures equal release 1.3's
(``runs/release-1.3.rst``), since the layouts are the same.

What was not checked
--------------------

- Density was not checked, and the GDS has no metal fill.
- Power is at the typical corner only, and the corrected totals rest on the
  SRAMs' Liberty energies per access. Both are estimates.
- The window leaves out the vertical blanking, the first rows' load and APB
  writes, and the stream is the nominal one.

Hand-off views
--------------

``make handoff-all``, the last step, wrote every view of the four revisions
into their ``handoff`` folders and read each back in a session of its own,
as in release 1.3. The layouts are the same, so the views are too, apart
from what a write stamps (dates).
