Sign-off of the ECO revision, run e1
====================================

Run e1 judged the ECO's final database (round 1 on run f4's base) with its
own configuration, ``clk`` at 8.0 ns::

    signoff run signoff/demura_eco.toml -j 6 -D base=build/demura -D eco=build/demura_eco --record
    PASS  frozen       6 of 6 items passed, 194 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  drc          3 of 3 items passed, 1930 s
    SIGNOFF PASS demura_eco: 31 passed; not applicable: levels, faults, record

The ECO scripts were those of commit a62545a. The testbench in the working
tree already held part of the directed mutant checks then being written, so
this run's bench, coverage and mutant figures are not those of a commit; the
release run repeats them.

==========================================  ============================
figure                                      e1 (base, f4)
==========================================  ============================
setup slack, slow, 8.0 ns                   +0.039 ns (-0.237 ns)
hold slack, fast                            +0.007 ns (+0.006 ns)
cells resized, moved with them              36, 5
nets rerouted                               88
cell area                                   939,671 um2 (939,540 um2)
wire length                                 3,925,161 um (3,925,144 um)
clock latency, skew, port skew              2.52 ns, 0.460 ns, 0.137 ns
power on the workload (typical)             90.2 mW (87.2 mW at 8.2815 ns)
static IR drop, worst rail                  0.100% (1.20 mV)
==========================================  ============================

The slacks are those that the ECO's own extraction gave for round 1, to the
picosecond, since the two extractions are the same file. The power rises
with the clock frequency, by 3.5%.
