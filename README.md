# Benson-DMI demura interpolator

The demura interpolator corrects the mura of a QHD LCD panel inside the monitor's timing controller. It takes two 30-bit RGB pixels a clock with DE, HSYNC and VSYNC, interpolates a correction from a 321 x 181 knot grid of signed 8-bit offsets (five gray planes, bicubic Catmull-Rom in space and linear between planes), adds and clips it, and returns the pair exactly 10 clocks later. The knot table streams in every frame and is held in five row banks of SRAM (ten IHP SG13G2 macros). The block is one flat level, `demura`, in IHP SG13G2 at 120.75 MHz, with a cell-only ECO revision at 125 MHz.

![Placed layout](doc/images/place.png)

*Placed layout (run p3): macros in two rows along the north and south edges, pins facing the logic band; pixel in on the west edge, pixel out on the east edge, knot stream, APB, test and clock pins in the south gap.*

## Targets and results

Figures come from the runs named in `runs/`, on the commit that states them.

| target | specification | measured | run |
|---|---|---|---|
| main clock, base | 8.2815 ns (120.75 MHz), slow corner | placed WNS +0.144 ns (ideal clocks) | p3 |
| main clock, flow and ECO | 8.0 ns (125 MHz) | placed WNS -0.138 ns, TNS -2.27 ns (ideal clocks) | p3 |
| endpoints under 0.28 ns at 8.2815 ns | ECO work list | 51 | p3 |
| APB clock | 20 ns, asynchronous | constrained, not yet timed after routing | |
| latency | exactly 10 clocks | 10 (bench, RTL) | bench |
| throughput | 2 pixels a clock | see bench | bench |
| utilization | 56% at a 2:1 outline | 53.5% at placement, 2350 x 1175 um core | p3 |
| cells | about 33,000 (ceiling 66,000) | 56,348 after synthesis | s1 |
| static IR drop | 3% per rail | not measured yet | |
| hold, DRC, LVS, antenna, power | sign-off | not run yet | |

## What is closed and what is open

Closed: the specification, reference model, RTL of every unit at full size, the self-checking bench, and the flow through placement with CI.

Open: clock tree, routing, GDS and the first whole sign-off run; the outline is not frozen yet; the ECO to 125 MHz. Open sign-off items stand in `signoff/pending`.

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

The project needs these tools on the path: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform files in `$FLOW_HOME`.

## Commands

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/demura.toml --only lock,design,bench` on the sources and bench,
- the flow through placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed database,
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets.

Other targets: `make synth`, `make place`, `make bench`, `make early`. Set `THREADS` to change the thread count (runs repeat exactly at a fixed count). `build/` is a scratch folder and may be a link.
