# Benson-DMI demura interpolator

The demura interpolator corrects the mura of a QHD LCD panel inside the monitor's timing controller. It takes two 30-bit RGB pixels a clock with DE, HSYNC and VSYNC, interpolates a correction from a 321 x 181 knot grid of signed 8-bit offsets (five gray planes, bicubic Catmull-Rom in space and linear between planes), adds and clips it, and returns the pair exactly 10 clocks later. The knot table streams in every frame and is held in five row banks of SRAM (ten IHP SG13G2 macros). The block is one flat level, `demura`, in IHP SG13G2. It is delivered in two revisions in the same outline: the base at 120.75 MHz, and a revision at 125 MHz made from the base's routed database by a cell-only timing ECO.

![Routed layout of the base revision](doc/images/layout_1.2.png)

*Routed layout of the base revision of release 1.2 (run r12; 2370.72 x 1186.92 um core), written by `flow/gds.py` and scaled to 800 pixels with ImageMagick: macros in two rows along the north and south edges with their pins towards the logic band; pixel in on the west edge, pixel out on the east edge, knot stream, APB, test and clock pins in the south gap.*

## Deliverables

Each revision is delivered as its GDS and the views that `make handoff-both` writes from its final database, each read back in a session of its own (the integration notes, `doc/integration.rst`):

| view | contents |
|---|---|
| `demura.gds` | the routed layout, without metal fill |
| `demura.lef` | abstract with pins, obstructions and, on every signal pin, the antenna gate and diffusion areas, the block's partial metal and cut areas and its cumulative ratio |
| `demura.v`, `demura_pwr.v` | netlist for simulation and timing, and with supplies |
| `demura.cdl` | SPICE netlist for the chip's LVS, with the kit's cell and SRAM CDLs named in place |
| `demura_<corner>.lib` | timing model per corner (slow, typ, fast), its setup and hold checks carrying the block's 5% OCV port by port, its clock-to-output arcs nominal |
| `demura_<corner>.spef`, `demura_{func,shift}_<corner>.sdc` | parasitics and constraints per corner and mode |
| `demura_scan.json` | the nine scan chains |

The layout carries 75 spare modules of 10 cells (inverters, NAND2, NOR2, AOI21, OAI21, XNOR2, MUX2 and a scan flip-flop, 750 cells and 300 tie cells) for metal-only changes, listed with their places in the finish stage's `reports/spare_cells_final.txt` (the specification's section "Spare cells") and drawn in `doc/images/spare_cells_1.2.svg` (run r12, `scripts/spare_map.py`: modules red with a 130 um circle, flip-flops and clock gates grey, macros yellow).

## Targets and results

**Release 1.2** is commit 214888c. It lays out both revisions again with spare cells, with the flow's wire RC fitted to the sign-off's extraction (`runs/parasitics-1.2.rst`), and with hand-off views that carry antenna figures, OCV in the models and a CDL netlist. Every target of release 1.1 stands. Its figures come from run rel12, one clean `make signoff SIGNOFF_FLAGS=--release` of that commit from an empty build folder (`runs/release-1.2.rst`): SIGNOFF PASS for `demura` and for `demura_eco` under the release bars, power goals included, the project's own checks passing on both final layouts, and every hand-off view of both revisions written and read back by the same run. The 1.1 figures are from run rel11 of commit f1bbfad (`runs/release-1.1.rst`). Releases 1.0 (commit d15f723) and 1.1 stay buildable from their own commits. Commits after 214888c change documents, pictures and run records only.

| target | specification | base 1.2 (120.75 MHz) | ECO 1.2 (125 MHz) | base 1.1 | ECO 1.1 |
|---|---|---|---|---|---|
| power on the workload (typical) | at most 73.0 mW (base), 75.6 mW (ECO) | 70.7 mW | 73.2 mW | 70.2 mW | 72.7 mW |
| clock power on the workload | at most 17.4 mW (base), 18.0 mW (ECO) | 15.9 mW | 16.5 mW | 15.7 mW | 16.2 mW |
| main clock | 8.2815 ns (base), 8.0 ns (ECO); slow corner, 5% OCV, 240 ps | setup +0.124 ns | setup +0.102 ns | +0.052 ns | +0.096 ns |
| hold | slow and fast corners, 50 ps | +0.020 ns (fast), +0.129 ns (slow) | +0.020 ns (fast) | +0.022 ns (fast) | +0.022 ns (fast) |
| clock latency, port skew | port skew at most 0.5 ns | 2.66 ns, 0.20 ns (slow) | same tree | 2.65 ns, 0.19 ns | same tree |
| clock slew at the registers | 150 ps (typical) | 134.0 ps | 134.0 ps | 111.7 ps | 111.7 ps |
| APB clock | 20 ns, asynchronous | met in both modes | met in both modes | met | met |
| scan shift | 40 ns, full scan | met; 9 chains shift clean | met; 9 chains shift clean | met | met |
| latency, throughput | 10 clocks, 2 pixels a clock | 10, 2.0 (bench) | 10, 2.0 (bench) | 10, 2.0 | 10, 2.0 |
| static IR drop | 3% per rail | 0.061% (0.73 mV) | 0.063% (0.75 mV) | 0.070% | 0.073% |
| utilization | 56% at 2:1, outline frozen | 54.5%, die 2,892,008 um2 | 54.5%, same outline | 54.1% | 54.1% |
| cells | about 33,000 (ceiling 66,000 logic cells) | 56,027 logic cells, 66,961 placed (1,050 of them spare) | same; 23 resized, 1 diode | 56,027, 66,036 placed | same; 19 resized |
| ECO instances touched | at most 4% | | 24 of 65,921 (0.04%), one round | | 19 of 66,046 (0.03%) |
| wire length, vias | | 3,937,414 um, 449,482 | 3,937,534 um, 449,489 | 3,915,666 um | 3,915,704 um |
| slew, capacitance, fanout | Liberty and SDC | clean | clean | clean | clean |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| equivalence, frozen design | proved | to RTL and synthesis | to the base's synthesis; logic, clock tree, pins, outline unchanged | proved | proved |
| gate simulation, coverage, mutants | sign-off bars | pass | pass | pass | pass |

Clock power rose by 0.26 mW against release 1.1: the spare flip-flops add 75 sinks to the `clk` tree, and the tree was built again on the fitted wire RC, so the two are not separated. The spares take 14,833 um2 of cell area, which raised utilization from 54.1% to 54.5%. Clock slew at the registers rose from 111.7 to 134.0 ps (typical corner, against the sign-off's 150 ps); the tree of release 1.2 was built on the fitted wire RC, and the cause of the rise was not examined further. The clock trees of release 1.1 are drawn in `doc/images/clock_tree_1.1.png`; the tree plan is unchanged.

## ECO rounds

The table restarts from the base of release 1.2 (`eco/table.py`, run r12):

| round | fixed | WNS at 8.0 ns | TNS | hold (fast) | added | removed | resized | moved | total touched | frozen, equiv |
|---|---|---|---|---|---|---|---|---|---|---|
| base | | -0.158 ns | -0.792 ns | +0.020 ns | | | | | 0 | |
| 1 | weak drivers on the vertical stage's weight and row-select fan-out trees (upsizing only, `eco/round1.tcl`) | +0.102 ns | 0 | +0.020 ns | 1 | 0 | 23 | 0 | 24 (0.04%) | pass, pass |

The added cell is an antenna diode that the round's detailed route needed. Filler is counted apart (154 removed, 139 put back), and so are the 1,050 spare cells, which no round touched (the round stops if one changed). The counts are `eco/count.py`'s against the base's 65,921 logic instances. The run record `runs/eco.rst` gives the causes and the method of releases 1.0 and 1.1; the round of 1.2 is the same script on the new base.

## What is closed and what is open

The RTL and the outline are frozen. Release 1.2 (commit 214888c) is **signed off**: run rel12 gave, from an empty build folder with one `make signoff SIGNOFF_FLAGS=--release`,

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults

with the power goals met in both configurations, the record check passing (every main figure within 2% of `runs/signoff.csv`, renewed by run r12), scan shift through all nine chains of both layouts (spare flip-flops included), the four-state reset simulation, the redundancy proofs, the floorplan and utilization check on both layouts, the ECO's extraction equal to the sign-off's, and every hand-off view of both revisions written and read back. `signoff/pending` is empty. Releases 1.0 and 1.1 stay signed off at their own commits.

Open, each with its reason:

- Hold keeps 20 ps at the fast corner in both revisions. A chip that times the block flat sees other clock arrivals at its ports than the sign-off's driver gives, so hold at the block's inputs must be judged again there.
- The fitted wire RC brings the global-route estimate within 0.09 ns of the sign-off in median over its worst endpoints, but on release 1.2's layout its worst slack still read 0.205 ns better than the sign-off's (+0.329 against +0.124 ns). The long nets of the vertical stage's fan-out trees read up to 26% less capacitance than extracted, which one value per layer cannot follow (`runs/parasitics-1.2.rst`). The post-route repair on the sign-off's extraction stays as the guard; on run r12 it changed 3 cells.
- The placement estimate was not improved by the fit: it still reads about 0.3 ns better than the sign-off over the worst endpoints (Steiner trees see no detours or via stacks).
- The CDL view was read back pin by pin against the Verilog netlist but not itself run through LVS; the sign-off's LVS compared the GDS with the database that the CDL is written from. Its net names keep the database's escaped brackets, and how a chip's LVS tool reads them was not tried.
- The abstract's partial metal and cut areas and cumulative ratios were accepted by OpenROAD's LEF reader, but no tool on this machine uses them; OpenROAD's `check_antennas` reads only the gate and diffusion areas. The integration notes give each input's ratio and what the chip must keep.
- Each model's clock-to-output read back up to 9 ps late against the block, since `write_timing_model` also puts the block's output wire on the pin as capacitance, which a timer adds to the chip's load.
- The abstract was read back but not placed or routed in a top.
- Under `--release` the sign-off's DRC ran without the kit's extra rules (a release of over 10,000 cells). Run r12 ran them on the same layouts and passed. Density was not checked in any run, and the GDS has no metal fill: that is the chip's.
- Three mutants survive (17, 96, 104). Each is proved redundant by `tests/formal/run.sh` (doc/design_review.rst).
- Finer clock gating: 65 register groups on the free-running `clk` load on at most 5% of the workload's edges and take 6.1 mW (run r11's power report, `scripts/gating_candidates.py`); gating them needs an RTL change, which the freeze leaves to a later release.
- The spare cells are placed and checked, but no metal-only change was tried on them. The farthest register lies 138 um from a module in a straight line (193 um along x and y), a little over the 130 um aimed at.
- The clock-tree power estimate before routing (`make clock-power`) is an estimate on placement or global-route parasitics at the typical corner only.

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

`make signoff` rebuilds the base to GDS (with the post-route repair on the sign-off's extraction in its finish stage), runs the ECO rounds on its final database (`make eco`), runs the sign-off command on both revisions side by side, then the project's own checks on both final layouts (scan shift through every chain, four-state reset simulation, floorplan and utilization check, the ECO's extraction against the sign-off's), and writes the hand-off views of both revisions (`make handoff-both`) once all of that has passed. SIGNOFF_FLAGS passes `--record` or `--release` to the sign-off command, one at a time, since the command refuses both together. Other targets: `make synth`, `make place`, `make gds`, `make eco`, `make bench`, `make early`, `make scan`, `make handoff`, `make clock-power` (an estimate of the workload power of one stage's database, from a sign-off run's activity, for ranking clock trees before routing), `make rc-fit` (fits the flow's wire RC to a sign-off run's extraction of a routed database and rewrites `flow/rc_fitted.tcl`) and `make rc-correlation` (the estimates against a sign-off run's extraction and slack on a routed database). The physical stages and the ECO run at 8 threads (`FLOW_THREADS`, fixed, since another count gives another layout); `THREADS` sets the sign-off command's jobs elsewhere. `build/` is a scratch folder and may be a link.
