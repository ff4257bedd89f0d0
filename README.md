# Benson-DMI demura interpolator

The demura interpolator corrects the mura of a QHD LCD panel inside the monitor's timing controller. It takes two 30-bit RGB pixels a clock with DE, HSYNC and VSYNC, interpolates a correction from a 321 x 181 knot grid of signed 8-bit offsets (five gray planes, bicubic Catmull-Rom in space and linear between planes), adds and clips it, and returns the pair exactly 10 clocks later. The knot table streams in every frame and is held in five row banks of SRAM (ten IHP SG13G2 macros). The block is one flat level, `demura`, in IHP SG13G2 at 120.75 MHz, with a cell-only ECO revision at 125 MHz.

![Routed layout](doc/images/layout.png)

*Routed layout (2370.72 x 1186.92 um core): macros in two rows along the north and south edges with their pins towards the logic band; pixel in on the west edge, pixel out on the east edge, knot stream, APB, test and clock pins in the south gap.*

## Targets and results

Figures come from the whole sign-off run f3 (SIGNOFF PASS, on the flow of commit 63f717c, see `runs/signoff-f3.rst`) unless another run is named. Timing is the sign-off command's, on parasitics it extracted from the routed layout.

| target | specification | measured | run |
|---|---|---|---|
| main clock, base | 8.2815 ns (120.75 MHz), slow corner, 5% OCV, 240 ps | setup +0.045 ns | f3 |
| hold | slow and fast corners, 50 ps | +0.006 ns (fast) | f3 |
| APB clock | 20 ns, asynchronous | met in both modes | f3 |
| scan shift | 40 ns | setup +16.5 ns, 9 chains shift clean | f3 |
| main clock, ECO | 8.0 ns (125 MHz) | -0.237 ns, 18 endpoints failing, before the ECO | f3 |
| ECO work list | endpoints under 0.28 ns at 8.2815 ns | 17 | f3 |
| latency, throughput | 10 clocks, 2 pixels a clock | 10, 2.0 (bench) | f3 |
| static IR drop | 3% per rail | 0.10% (1.16 mV), fed from a 100 um chip grid | f3 |
| power | | 87.2 mW on the workload, typical corner | f3 |
| utilization | 56% at 2:1 | 55.6% | f3 |
| cells | about 33,000 (ceiling 66,000) | 56,927 after synthesis, 66,331 placed | f3 |
| slew, capacitance, fanout | Liberty and SDC | clean | f3 |
| DRC, LVS, antenna | clean | clean | f3 |
| equivalence, gate simulation, coverage, mutants | sign-off bars | pass | f3 |

## What is closed and what is open

The RTL and the outline are frozen. The base revision at 120.75 MHz is **signed off**: run f3 of the sign-off command gave SIGNOFF PASS (30 checks passed, four not applicable), and the project's own checks (scan shift on the final netlist, four-state reset simulation, floorplan check) passed on the same layout. `signoff/pending` is empty. The run before it, f1, had failed only on two SRAM input slews, which the flow now repairs at global route.

Open: the ECO to 125 MHz, which has 18 failing endpoints at 8.0 ns to fix with at most 4% of the instances touched, and four mutants that the bench does not catch: two in the bank holding register, one in a branch of the loader that a marked word never takes, and one level bit of the gray stage (the bars are met). Hold at the fast corner keeps only 6 ps. The hand-off target `make handoff` has not been run to completion.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demura.sv` is the top |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact Python reference model and the generator of the bench's cross-check case |
| `tests/` | model unit tests, case files, four-state reset simulation, scan shift simulation |
| `constraints/` | SDC by mode (`func`, `shift`) with the period as a variable |
| `flow/` | Yosys synthesis and OpenROAD stages (Tcl, Python on OpenDB), settings in `flow/config.mk` |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, jq and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform files in `$FLOW_HOME`.

## Commands

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/demura.toml --only lock,design,bench,coverage,mutants` on the sources and bench,
- the flow through placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed database,
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets,
- the model's unit tests and the four-state reset simulation.

`make signoff` rebuilds every stage to GDS and runs the sign-off command, the scan shift simulation on the final netlist, the four-state simulation and the floorplan check on the final layout; it takes about 90 minutes at `THREADS=8`, most of it in DRC. Other targets: `make synth`, `make place`, `make gds`, `make bench`, `make early`, `make scan`, `make handoff`. Set `THREADS` to change the thread count (runs repeat exactly at a fixed count). `build/` is a scratch folder and may be a link.
