Clean make signoff of both revisions, run f5
============================================

Run f5 was ``make signoff SIGNOFF_FLAGS="--release --record"`` of commit
9a137c5 in a fresh checkout with an empty build folder. It took 42 minutes to
the end of the project's checks.

======================  ==================================  ==================================
figure                  base                                ECO
======================  ==================================  ==================================
stage reached           GDS, own checks                     round 1, GDS, own checks
layout                  byte for byte run f4's              byte for byte run e1's
WNS, TNS (own timing)   -0.237 ns, -1.353 ns at 8.0 ns      +0.039 ns, 0 at 8.0 ns
hold, fast              +0.006 ns                           +0.007 ns
global route overflow   none                                none (incremental)
router violations       0                                   0
cell area               939,540 um2                         939,671 um2
======================  ==================================  ==================================

The sign-off command stopped at once on both configurations::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``signoff``, ``eco-signoff``, ``endpoints`` and ``parasitics`` (which read
the sign-off's output) failed, and the hand-off views were not written. The
other steps passed: ``scan``, ``eco-scan``, ``fourstate``, ``formal``,
``floorplan`` and ``eco-floorplan``.

In the same folder, the checks whose figures the directed mutant tests could
move were then run with ``--record`` on both configurations (``--only
lock,design,bench,coverage,mutants,gatesim,power,ir``). All passed, and the
record came out unchanged: 29 of 30 mutants caught over all modules and 18 of
20 in control logic, with survivors 17, 96 and 104, which
``tests/formal/run.sh`` proves redundant (its ``--control`` run fails all ten
proofs, as it must).

``make signoff SIGNOFF_FLAGS=--release`` was then started in the same folder
at commit b2888ed, which differs from 9a137c5 only in documents. It had not
finished when this record was written.

That run was stopped with its session before it finished. Release 1.0 comes
from run rel1, a clean ``make signoff SIGNOFF_FLAGS=--release`` of commit
d15f723 (``runs/release-1.0.rst``).
