# Benson-DMI demura interpolator

The demura interpolator corrects the mura of a QHD LCD panel inside the monitor's timing controller. It takes two 30-bit RGB pixels a clock with DE, HSYNC and VSYNC, interpolates a correction from a 321 x 181 knot grid of signed 8-bit offsets (five gray planes, bicubic Catmull-Rom in space and linear between planes), adds and clips it, and returns the pair exactly 10 clocks later. The knot table streams in every frame and is held in five row banks of SRAM (ten IHP SG13G2 macros). The block is one flat level, `demura`, in IHP SG13G2. It is delivered in two revisions in the same outline: the base at 120.75 MHz, and a revision at 125 MHz made from the base's routed database by a cell-only timing ECO.

![Routed layout of the ECO revision](doc/images/layout_eco.png)

*Routed layout of the 125 MHz revision of release 1.1 (run r11; 2370.72 x 1186.92 um core), written by `flow/gds.py` and scaled to 800 pixels with ImageMagick: macros in two rows along the north and south edges with their pins towards the logic band; pixel in on the west edge, pixel out on the east edge, knot stream, APB, test and clock pins in the south gap.*

## Targets and results

**Release 1.1** is commit f1bbfad. It rebuilds both revisions with clock trees built for power (the specification's section "Clock trees", the run record `runs/clock-tree-1.1.rst`) and keeps every target of release 1.0. Its figures come from run rel11, one clean `make signoff SIGNOFF_FLAGS=--release` of that commit from an empty build folder (111 minutes, `runs/release-1.1.rst`): SIGNOFF PASS for `demura` and for `demura_eco` under the release bars, power goals included, the project's own checks passing on both final layouts, and every hand-off view of both revisions written and read back by the same run. Every 1.1 figure below is from run rel11, whose layouts and hand-off views are byte for byte those of run r11; the 1.0 figures are from run rel1 of commit d15f723 (`runs/release-1.0.rst`), which stays buildable from its own commit. Commits after f1bbfad change documents, pictures and run records only.

| target | specification | base 1.1 (120.75 MHz) | ECO 1.1 (125 MHz) | base 1.0 | ECO 1.0 |
|---|---|---|---|---|---|
| power on the workload (typical) | at most 73.0 mW (base), 75.6 mW (ECO) | 70.2 mW | 72.7 mW | 87.2 mW | 90.2 mW |
| clock power on the workload | at most 17.4 mW (base), 18.0 mW (ECO) | 15.7 mW | 16.2 mW | 32.4 mW | 33.6 mW |
| main clock | 8.2815 ns (base), 8.0 ns (ECO); slow corner, 5% OCV, 240 ps | setup +0.052 ns | setup +0.096 ns | +0.045 ns | +0.039 ns |
| hold | slow and fast corners, 50 ps | +0.022 ns (fast) | +0.022 ns (fast) | +0.006 ns | +0.007 ns |
| clock latency, port skew | port skew at most 0.5 ns | 2.65 ns, 0.19 ns (slow) | same tree | 2.52 ns, 0.14 ns | same tree |
| APB clock | 20 ns, asynchronous | met in both modes | met in both modes | met | met |
| scan shift | 40 ns, full scan | met; 9 chains shift clean | met; 9 chains shift clean | met | met |
| latency, throughput | 10 clocks, 2 pixels a clock | 10, 2.0 (bench) | 10, 2.0 (bench) | 10, 2.0 | 10, 2.0 |
| static IR drop | 3% per rail | 0.070% (0.85 mV) | 0.073% (0.88 mV) | 0.096% | 0.100% |
| utilization | 56% at 2:1, outline frozen | 54.1%, die 2,892,008 um2 | 54.1%, same outline | 55.6% | 55.6% |
| cells | about 33,000 (ceiling 66,000 logic cells) | 56,027 logic cells, 66,036 placed | same; 19 resized | 56,027, 66,331 placed | same; 36 resized |
| ECO instances touched | at most 4% | | 19 of 66,046 (0.03%), one round | | 36 of 66,341 (0.05%) |
| wire length, global-route overflow | | 3,915,666 um, none | 3,915,704 um, incremental (no report) | 3,925,144 um, none | incremental |
| slew, capacitance, fanout | Liberty and SDC | clean | clean | clean | clean |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| equivalence, frozen design | proved | to RTL and synthesis | to the base's synthesis; logic, clock tree, pins, outline unchanged | proved | proved |
| gate simulation, coverage, mutants | sign-off bars | pass | pass | pass | pass |

The clock trees of release 1.1 are drawn in `doc/images/clock_tree_1.1.png` (trunk and gated subtrees red, leaf clusters blue, SRAM taps green; run r11).

Utilization fell from 55.6% to 54.1% with the smaller tree (cell area 897,792 against 939,540 um2); the outline is frozen, so the target of 56% is not re-met by shrinking it.

## ECO rounds

The table restarts from the base of release 1.1 (`eco/table.py`, run rel11):

| round | fixed | WNS at 8.0 ns | TNS | hold (fast) | added | removed | resized | moved | total touched | frozen, equiv |
|---|---|---|---|---|---|---|---|---|---|---|
| base | | -0.230 ns | -0.903 ns | +0.022 ns | | | | | 0 | |
| 1 | fan-out trees of the vertical stage's weight and row-select registers (15 failing `mid_rows_v2` endpoints) | +0.096 ns | 0 | +0.022 ns | 0 | 0 | 19 | 0 | 19 (0.03%) | pass, pass |

Filler is counted apart (round 1: 142 removed, 143 put back). The counts are `eco/count.py`'s against the base's 66,046 logic instances; the sign-off command's own count adds that 1 of the 19 resized cells was also moved by the legalizer. The run record `runs/eco.rst` gives the causes and the method, for 1.0 and 1.1.

## What is closed and what is open

The RTL and the outline are frozen. Release 1.1 (commit f1bbfad) is **signed off**: run rel11 gave, from an empty build folder with one `make signoff SIGNOFF_FLAGS=--release`,

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults

with the power goals met in both configurations, the record check passing (every main figure within 2% of `runs/signoff.csv`, renewed by run r11), scan shift through all nine chains of both layouts, the four-state reset simulation, the redundancy proofs, the floorplan and utilization check on both layouts, the ECO's extraction equal to the sign-off's, and every hand-off view of both revisions written and read back. `signoff/pending` is empty. Release 1.0 (commit d15f723, run rel1) stays signed off at its own commit.

Open, each with its reason:

- Hold keeps 22 ps at the fast corner in both revisions, and setup 52 ps (base) and 96 ps (ECO). A chip that times the block flat sees other clock arrivals at its ports than the sign-off's driver gives, so hold at the block's inputs must be judged again there.
- The timing models carry no on-chip variation (OpenSTA writes none), so the chip must keep the block's margin at its inputs or time them against the delivered SDC (doc/integration.rst).
- The LVS netlist view (`demura_pwr.v`) was compared port for port with the abstract but not run through LVS.
- The abstract was read back but not placed or routed in a top. It carries no antenna areas; the integration notes ask the chip for a diode beside each used input pin.
- Under `--release` the sign-off's DRC ran without the kit's extra rules (a release of over 10,000 cells). Run r11 ran them on the same layouts and passed. Density was not checked in any run, and the GDS has no metal fill: that is the chip's.
- Three mutants survive (17, 96, 104). Each is proved redundant by `tests/formal/run.sh` (doc/design_review.rst).
- Finer clock gating: 65 register groups on the free-running `clk` load on at most 5% of the workload's edges and take 6.1 mW (run r11's power report, `scripts/gating_candidates.py`); gating them needs an RTL change, which the freeze leaves to a later release.
- The clock-tree power estimate before routing (`make clock-power`) is an estimate on placement or global-route parasitics at the typical corner only; it read 2.8 mW high at global route against the sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demura.sv` is the top |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact Python reference model and the generator of the bench's cross-check case |
| `tests/` | model unit tests, case files, four-state reset simulation, scan shift simulation, formal proofs of redundant logic |
| `constraints/` | SDC by mode (`func`, `shift`) with the period as a variable |
| `flow/` | Yosys synthesis and OpenROAD stages (Tcl, Python on OpenDB), settings in `flow/config.mk`, hand-off views |
| `eco/` | the timing ECO: round script, each round's changes, extraction, timing, instance count |
| `signoff/` | sign-off configurations of both revisions, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges every check of both revisions), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with yosys-abc, Python 3, jq and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform files in `$FLOW_HOME`.

## Commands

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/demura.toml --only lock,design,bench,coverage,mutants` on the sources and bench,
- `signoff validate` on the ECO's configuration,
- the flow through placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed database,
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets,
- the model's unit tests and the four-state reset simulation.

`make signoff` rebuilds the base to GDS (with the post-route repair on the sign-off's extraction in its finish stage), runs the ECO rounds on its final database (`make eco`), runs the sign-off command on both revisions side by side, then the project's own checks on both final layouts (scan shift through every chain, four-state reset simulation, floorplan and utilization check, the ECO's extraction against the sign-off's), and writes the hand-off views of both revisions (`make handoff-both`) once all of that has passed. SIGNOFF_FLAGS passes `--record` or `--release` to the sign-off command, one at a time, since the command refuses both together. Other targets: `make synth`, `make place`, `make gds`, `make eco`, `make bench`, `make early`, `make scan`, `make handoff`, and `make clock-power` (an estimate of the workload power of one stage's database, from a sign-off run's activity, for ranking clock trees before routing). The physical stages and the ECO run at 8 threads (`FLOW_THREADS`, fixed, since another count gives another layout); `THREADS` sets the sign-off command's jobs elsewhere. `build/` is a scratch folder and may be a link.
