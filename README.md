# Benson-DMI demura interpolator

The demura interpolator corrects the mura of a QHD LCD panel inside the monitor's timing controller. It takes two 30-bit RGB pixels a clock with DE, HSYNC and VSYNC, interpolates a correction from a 321 x 181 knot grid of signed 8-bit offsets (five gray planes, bicubic Catmull-Rom in space and linear between planes), adds and clips it, and returns the pair exactly 10 clocks later. The knot table streams in every frame and is held in five row banks of SRAM (ten IHP SG13G2 macros). The block is one flat level, `demura`, in IHP SG13G2. It is delivered in two revisions in the same outline: the base at 120.75 MHz, and a revision at 125 MHz made from the base's routed database by a cell-only timing ECO. Release 1.3 fixes both on the metal and via layers alone, so that a line whose knot rows are not all valid passes unchanged, which gives four mask revisions: each revision as released in 1.2 and as fixed in 1.3. Release 1.4 changes no layout. It measures power on a new workload window of whole lines in which the knot table streams in, and counts the SRAMs' access power from their accesses.

![Routed layout of the base revision](doc/images/layout_1.2.png)

*Routed layout of the base revision of release 1.2 (run r12; 2370.72 x 1186.92 um core), written by `flow/gds.py` and scaled to 800 pixels with ImageMagick: macros in two rows along the north and south edges with their pins towards the logic band; pixel in on the west edge, pixel out on the east edge, knot stream, APB, test and clock pins in the south gap. The routed base of release 2.0 (run r21, SIGNOFF PASS in run rec21 with every own check passing, release not yet made) is `doc/images/layout_2.0.png`, and its clock trees are drawn in `doc/images/clock_tree_2.0.png` (`flow/clock_tree_report.py` and `flow/clock_tree_picture.py`; trunks red, leaves blue, SRAM taps green, clock gates orange).*

## Deliverables

Each revision is delivered as its GDS and the views that `make handoff-all` writes from its final database, each read back in a session of its own (the integration notes, `doc/integration.rst`, which also list the views that the fix of release 1.3 moved):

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

**Release 2.0 is in progress** on main and is **not signed off**: both revisions of its base r21 gave SIGNOFF PASS in the record run rec21, every own check of `make signoff` passed on both, their power goals included, and their hand-off views pass every read-back, but the clean `--release` run of one commit has not been made. It builds a new base of both revisions from RTL in the frozen outline, with clock gates in the RTL to meet the power goals (`runs/power-2.0.rst`, `runs/layout-2.0.rst`). What stands:

- The rule of release 1.3 (a line with a knot row that is not valid passes unchanged) is in the RTL (`rtl/dm_timing.sv`), the testbench is the specification's locked one (release 1.4's with the rule), and the two faults of the rule (`tests/faults/fix_*.patch`) are planted in both revisions' configurations.
- 27 new clock gates stop 1,499 flip-flops of `clk` when they do not load, and the gray stage's pixel delay is a ring of seven entries, each clocked once in seven edges (the specification's section "Clock gates for power", with the decision on every gating candidate of release 1.4). The locked testbench passes all twelve runs, with 99.68% of lines and 99.26% of branches covered and mutants caught at 96.7% and 90%, the same three survivors (now numbered 17, 95 and 105) still proved redundant by `tests/formal/run.sh` (run s3m; the record run's mutants check found the same three).
- Each pair is corrected with the configuration of its own frame, also when VSYNC is first sampled right after the frame's last pair: the gray stage reads the gap from a copy of the gaps one clock behind the shadow, since it reads the levels one clock before the gap (the specification's section "Configuration"; review row F1). The directed test `make restart-test` changes the configuration at restarts one to three clocks after a frame's last pair, checks every pair against the model, and its control with the gray stage of commit 68e89b0 fails on the three pairs that took the next frame's gaps (`make restart-test-control`); the proof `gray_gaps` shows that P2's gap is always the one in force when P1 read the levels. Both run in CI and `make signoff`.
- Each changed part is proved equal to its ungated version of commit 12b363d by k-induction, the five banks with the vertical stage together (`make gate-proofs`, run gp1, `runs/proofs-2.0.rst`), and a reset of `clk` alone during a bank read leaves every output as the ungated RTL gives it (`make reset-test`, run rs20, `runs/reset-2.0.rst`). Both run in CI and `make signoff`, each with its planted faults.
- The power estimate before routing takes its activity from the workload on the synthesized netlist (`make power-estimate`) and read 0.49 mW high at the tree stage on release 1.4's layout (run est14, `runs/estimate-rel14.rst`). Every layout of the gated RTL but r20e was routed only after its estimate at the tree stage, less that error, cleared both goals; on the bases of 2.0 it read 0.32 mW high at both periods (est20d) and 0.20 mW high on r21 (ct21b against rec21). `make port-skew-estimate` gives, on the same database, how far the registers on port paths stand from the mean latency; on r21's tree stage it read 0.453 ns where the sign-off gave 0.387 ns on the routed layout (`runs/power-2.0.rst`).
- The flow's wire RC is fitted again on the first routed layout of the gated RTL (run r20a), with every layer given a resistance and the estimates' via count corrected (`flow/rc_fitted.tcl`, run rcf20). The tree stage builds the trunks from 4x and 8x buffers, the 4x wherever the builder finds that it meets the slew and delay, with 4x roots and balancing delay buffers (the specification's section "Clock trees"), gives a buffer to any clock gate left with more than 4 loads and moves every clock gate and every cell it adds out of the macros' partial keep-out, the spare modules stand beyond it, and the finish stage checks every clock leaf driver on the sign-off's extraction against 0.17 ns at the slow corner and repairs those over it.
- The base of release 2.0 is run r21 (RTL of commit 736ff7d with the gap copy, flow of commit 2957358 with 4x clock trunks, 8 threads, from the placement of r20e, whose stamps matched), and its 125 MHz revision ECO round 1 on it, which resized 58 cells (0.09% of 67,247 logic instances; `runs/eco.rst`). Run rec21, `make signoff SIGNOFF_FLAGS=--record` of commit 7fb3dde on those layouts, gave **SIGNOFF PASS** for `demura` and `demura_eco`, goals and faults included, renewed `runs/signoff.csv`, passed every own check of `make signoff`, the SRAM power check of both revisions among them, and wrote every hand-off view of both revisions with every read-back passing (run h21, `runs/handoff.rst`). The flow of commit ba0569e, whose tree stage differs from 2957358's in comments only, rebuilt r21's tree-stage database byte for byte (SHA-256), so the later stages' stamps held and the layouts stand. The clock trunks, roots and delay buffers had been 8x alone: on r20e, which passed everything else in run rec20e, the base took 73.32 mW corrected against 73.0 mW. With 4x where it serves, the tree stage's estimate fell from 73.59 to 72.55 mW corrected and the sign-off's clock power from 15.33 to 14.26 mW; the tree's latency spread grew, which cost setup, hold and port-skew margin (`runs/power-2.0.rst`, section "Clock trunks of 4x buffers", and `runs/layout-2.0.rst`). The abstract obstructs TopMetal1 over the block around the supply straps, and its read-back requires that and fails on the previous abstract (review row F2); the delivered Liberty models' output pins have no capacitance, since the clock-to-output tables hold it. The first base of release 2.0, r20d before the gap copy, passed everything in run rec20 with 72.57 mW corrected. Typical-corner power and sign-off timing:

| layout | power, clock | corrected (SRAMs from accesses) | goal | setup | hold (fast) | clock slew |
|---|---|---|---|---|---|---|
| release 1.4 base (rel14) | 74.80, 16.52 mW | 79.99 mW | 73.0 / 17.4 mW | +0.124 ns at 8.2815 | +0.020 ns | 134.0 ps |
| release 1.4 125 MHz (rel14) | 75.31, 16.75 mW | 80.55 mW | 75.6 / 18.0 mW | +0.102 ns at 8.0 | +0.020 ns | 134.0 ps |
| 2.0 first base r20d (rec20) | 67.38, 14.72 mW | 72.57 mW | 73.0 / 17.4 mW | +0.125 ns at 8.2815 | +0.014 ns | 109.4 ps |
| 2.0 125 MHz on r20d (rec20) | 67.62, 14.88 mW | 72.86 mW | 75.6 / 18.0 mW | +0.006 ns at 8.0 | +0.014 ns | 109.4 ps |
| 2.0 base r20e (rec20e) | 68.13, 15.33 mW | 73.32 mW (over) | 73.0 / 17.4 mW | +0.196 ns at 8.2815 | +0.019 ns | 117.4 ps |
| 2.0 125 MHz on r20e (rec20e) | 68.39, 15.50 mW | 73.63 mW | 75.6 / 18.0 mW | +0.099 ns at 8.0 | +0.019 ns | 117.4 ps |
| **2.0 base r21 (rec21)** | **67.16, 14.26 mW** | **72.35 mW** | 73.0 / 17.4 mW | +0.053 ns at 8.2815 | +0.007 ns | 108.8 ps |
| **2.0 125 MHz on r21 (rec21)** | **67.40, 14.41 mW** | **72.64 mW** | 75.6 / 18.0 mW | +0.086 ns at 8.0 | +0.007 ns | 109.0 ps |

  Both revisions of r21: static IR drop 0.064% at most, DRC, LVS and antenna clean, clock latency 3.20 ns and port skew 0.39 ns against 0.5 ns at the slow corner (r20e: 3.05 and 0.26 ns), utilization 55.6% by the sign-off. The 43 clock gates meet their gating checks at 8.0 ns at both corners on both layouts, the worst at +0.144 ns of setup and +0.187 ns of hold (`scripts/gating_checks.tcl` in `make signoff`). Earlier layouts of the gated RTL (r20a, r20b, r20c) broke the floorplan check and are not the base; they, r20d and r20e are in `runs/layout-2.0.rst`. The layout of r21 is drawn in `doc/images/layout_2.0.png` and its clock trees, with the gates, in `doc/images/clock_tree_2.0.png`.

Open for release 2.0: one clean `make signoff SIGNOFF_FLAGS=--release` of main from an empty build folder, with `runs/release-2.0.rst`, and the released checksums (`eco/fix/released.sha256`) and the list of released stage inputs (`scripts/released_inputs.sh`, out of `make signoff` until then), renewed from that run. The fixed revisions and the fix stage's change of release 1.3 have left `make signoff` and CI, since they build layouts of release 1.x. Releases 1.0 to 1.4 are built from their own commits (below), each by a clean `make signoff` of that commit. The fix stage's scripts stay in `eco/fix/` for the next metal-only change, which will bring its own change, patches and configurations and start from release 2.0's masks. Until release 2.0 is signed off, the figures below are those of the releases named.

**Release 1.4** is commit eb993cb and is **not signed off**: each revision misses its total power goal on the new window, the base revisions by the sign-off's total and by the corrected one, the 125 MHz revisions by the corrected one. Run rel14, one clean `make signoff` of eb993cb from an empty build folder without `--release` (`runs/release-1.4.rst`), gave SIGNOFF OPEN for the base and the fixed base (open: the power goal) and SIGNOFF PASS for both 125 MHz revisions, passed every own check with the SRAM power check open on all four, and wrote every hand-off view. The four layouts are those of release 1.3, checked byte for byte (`eco/fix/released.sha256`, `signoff/fixed_layouts.sha256`), and every other target of release 1.3 stands. Power is now taken on a window of 16 whole lines, from the prefetch of line 16 to that of line 32, in which rows 5 and 6 of the knot table stream in at the nominal rate of the chip's flash loader (one word every 24 clocks), with DE high on 1280 clocks of each line (the specification's section "Power workload"). The 125 MHz revisions run their panel's 1408-clock lines. The power tool counts each SRAM's access energy from independent pin duties, at about the square of the read duty, so the project's check `scripts/macro_power.py` computes the macros' power from the workload's reads and writes and gives a corrected total, which the goals must hold as well. Figures of the record run rec14 (`runs/power-1.4.rst`), which run rel14 reproduced to the last digit, typical corner:

| revision | 1.3, old window (rel13) | stream held off (ph14) | new window (rec14) | SRAMs, sign-off / computed | corrected total | goal, total / clock |
|---|---|---|---|---|---|---|
| base | 70.73 mW, clock 15.94 | 74.79 mW, clock 16.52 | 74.80 mW, clock 16.52 | 1.56 / 6.76 mW | 79.99 mW | 73.0 / 17.4 mW |
| base, fixed | 70.73 mW, clock 15.94 | 74.79 mW, clock 16.52 | 74.80 mW, clock 16.52 | 1.56 / 6.76 mW | 79.99 mW | 73.0 / 17.4 mW |
| 125 MHz | 73.20 mW, clock 16.50 | 75.30 mW, clock 16.75 | 75.31 mW, clock 16.75 | 1.52 / 6.76 mW | 80.55 mW | 75.6 / 18.0 mW |
| 125 MHz, fixed | 73.20 mW, clock 16.50 | 75.30 mW, clock 16.75 | 75.31 mW, clock 16.75 | 1.52 / 6.76 mW | 80.55 mW | 75.6 / 18.0 mW |

The held-off run measures lines 16 to 23, the part of the window that needs no refill. The DE share accounts for nearly all of the rise from release 1.3 (88.5% of the old window's clocks against 94.1%, and 90.9% on the 125 MHz panel), and the stream adds 0.01 mW as the sign-off counts it and 0.38 mW in the corrected total, mostly the SRAM writes. The goals are judged on both totals: the sign-off's `goals` check holds its own total, and the project's check holds the corrected one, which is the better estimate of the block's power and the one for the chip's budget. Clock power stays within its goals. Where the power goes, by unit and by kind, and the clock-gating candidates on the new window are in `runs/power-1.4.rst`.

**Release 1.3** is commit 991af1d. It adds the two fixed revisions. In each, the valid flag of the correction gains the term `!line_missing` (`eco/fix/dm_timing.patch`), wired on one spare mux of the released masks with only Metal1 to Metal5 and Via1 to Via4 changed (the specification's section "Metal-only changes", run record `runs/fix-1.3.rst`). The released revisions are those of release 1.2 (commit 214888c, `runs/release-1.2.rst`), rebuilt byte for byte, and the fix stage starts only from databases and GDS with their SHA-256 (`eco/fix/released.sha256`). All figures come from run rel13, one clean `make signoff SIGNOFF_FLAGS=--release` of commit 991af1d from an empty build folder (`runs/release-1.3.rst`), which gave SIGNOFF PASS for all four configurations, power goals and faults included, passed the project's own checks on all four layouts and wrote every hand-off view; its layouts equal those of runs rel12 (released) and fx1 (fixed), whose sign-off run r13 recorded the fixed revisions' figures. Every target of release 1.2 stands. Releases 1.0 (d15f723), 1.1 (f1bbfad) and 1.2 (214888c) stay buildable from their own commits. Commits after 991af1d change documents and run records only.

| target | specification | base 1.3 (fixed) | base 1.2 | 125 MHz 1.3 (fixed) | 125 MHz 1.2 |
|---|---|---|---|---|---|
| behaviour of a line with a knot row not valid | the specification's "Late and missing rows" | passes unchanged | zero knots in place of the row | passes unchanged | zero knots in place of the row |
| power on the workload (typical) | at most 73.0 mW (base), 75.6 mW (125 MHz) | 70.7 mW | 70.7 mW | 73.2 mW | 73.2 mW |
| clock power on the workload | at most 17.4 mW (base), 18.0 mW (125 MHz) | 15.9 mW | 15.9 mW | 16.5 mW | 16.5 mW |
| main clock | 8.2815 ns (base), 8.0 ns (125 MHz); slow corner, 5% OCV, 240 ps | setup +0.124 ns | +0.124 ns | +0.103 ns | +0.102 ns |
| hold | slow and fast corners, 50 ps | +0.020 ns (fast), +0.129 ns (slow) | same | +0.020 ns (fast) | +0.020 ns (fast) |
| clock latency, port skew | port skew at most 0.5 ns | 2.66 ns, 0.20 ns (slow) | same | same tree | same tree |
| clock slew at the registers | 150 ps (typical) | 134.0 ps | 134.0 ps | 134.0 ps | 134.0 ps |
| APB clock, scan shift | 20 ns; 40 ns, full scan | met; 9 chains shift clean | met | met; 9 chains shift clean | met |
| latency, throughput | 10 clocks, 2 pixels a clock | 10, 2.0 (bench) | 10, 2.0 | 10, 2.0 | 10, 2.0 |
| static IR drop | 3% per rail | 0.061% | 0.061% | 0.063% | 0.063% |
| utilization | 56% at 2:1, outline frozen | 54.5%, die 2,892,008 um2 | 54.5% | 54.5%, same outline | 54.5% |
| cells | about 33,000 (ceiling 66,000 logic cells) | 56,028 logic cells (one spare mux in use), 66,961 placed | 56,027, 66,961 | 56,028, 66,962 placed | 56,027, 66,962 |
| change against the released masks | metal-only, base layers kept | 0 cells added, removed, resized or moved; 4 nets rerouted; 9 metal and via layers differ | | the same | |
| wire length, vias | | 3,937,730 um, 449,488 | 3,937,414 um, 449,482 | 3,937,851 um, 449,495 | 3,937,534 um, 449,489 |
| slew, capacitance, fanout | Liberty and SDC | clean | clean | clean | clean |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| equivalence, frozen design | proved | to the released synthesis plus the mux and to the changed RTL; base layers, clock tree, pins, outline as released | to RTL and synthesis | the same, against the 125 MHz revision | to the base's synthesis |
| gate simulation, coverage, mutants, faults | sign-off bars; both faults of the new term caught | pass; 2 of 2 | pass | pass; 2 of 2 | pass |

Clock power rose by 0.26 mW from release 1.1 to 1.2: the spare flip-flops add 75 sinks to the `clk` tree, and the tree was built again on the fitted wire RC, so the two are not separated. Clock slew at the registers rose from 111.7 ps (release 1.1) to 134.0 ps (typical corner, against the sign-off's 150 ps) on one leaf net of the horizontal array's gated subtree, `clknet_4_5__leaf_u_interp.u_harray.clk_p4`, which drives seven clock pins over about 730 um. On the fitted clock wire RC the tree stage read its slowest sink at 0.187 ns, under its 0.2 ns mark for upsizing, so its driver stayed a `sg13g2_buf_8` where release 1.1 had a `sg13g2_buf_16`. The driver accounts for about 37 ps of the rise and 26.5 fF more extracted wire for the rest; the spare flip-flops play no part (`runs/layout-1.2.rst`, section "Clock slew at the registers"). The clock trees of release 1.1 are drawn in `doc/images/clock_tree_1.1.png`; the tree plan is unchanged. The fix's area is drawn in `doc/images/fix_1.3.svg` (`scripts/fix_picture.py`, run fx1).

## ECO rounds

The table restarts from the base of release 1.2 (`eco/table.py`, run r12):

| round | fixed | WNS at 8.0 ns | TNS | hold (fast) | added | removed | resized | moved | total touched | frozen, equiv |
|---|---|---|---|---|---|---|---|---|---|---|
| base | | -0.158 ns | -0.792 ns | +0.020 ns | | | | | 0 | |
| 1 | weak drivers on the vertical stage's weight and row-select fan-out trees (upsizing only, `eco/round1.tcl`) | +0.102 ns | 0 | +0.020 ns | 1 | 0 | 23 | 0 | 24 (0.04%) | pass, pass |

The added cell is an antenna diode that the round's detailed route needed. Filler is counted apart (154 removed, 139 put back), and so are the 1,050 spare cells, which no round touched (the round stops if one changed). The counts are `eco/count.py`'s against the base's 65,921 logic instances. The run record `runs/eco.rst` gives the causes and the method of releases 1.0 and 1.1; the round of 1.2 is the same script on the new base.

## What is closed and what is open

Main holds release 2.0 in progress, **not signed off**. Closed on main: the base r21 and its 125 MHz revision give SIGNOFF PASS with goals and faults in the record run rec21 (commit 7fb3dde; its figures are in the section above and in `runs/signoff.csv`), every own check of `make signoff` passes on both layouts (the SRAM power checks, the directed restart test, the gap proof and the gating checks of all 43 gates among them), and the hand-off views of both revisions are written with every read-back passing (run h21). Open: one clean `make signoff SIGNOFF_FLAGS=--release` of main from an empty build folder, `runs/release-2.0.rst`, and the renewed checksums and released-inputs list. The figures of release 2.0 in this README come from commit 7fb3dde (r21, rec21, h21; later commits change documents, records, comments and the port-skew estimate only; commit ba0569e's tree stage gives r21's database byte for byte), for r20e from commit 431b304 (rec20e, h20e) and, for the first base r20d, from commits 926a395 (rec20) and 3c2f526 (h20). Everything below is the state of release 1.4 and its layouts, which stay buildable from commit eb993cb.

Release 1.4 (commit eb993cb) is **not signed off**. Run rel14 gave, from an empty build folder with one `make signoff`,

    SIGNOFF OPEN demura (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN demura_fix (not signed off): 32 passed; open: goals; not applicable: levels
    SIGNOFF PASS demura_eco_fix: 33 passed; not applicable: levels

with every own check passing on the four layouts (which equal release 1.3's byte for byte) and the SRAM power check open on all four. Commits after eb993cb change documents, run records and the clock-gating analysis (`scripts/gating_candidates.py`, `scripts/gating_loads.py` and their test `tests/gating/bad_inputs.sh`), which neither `make signoff` nor CI runs. Its power goals stand in `signoff/pending` with their figures: `demura:goals:power_mw` and `demura_fix:goals:power_mw` (74.80 mW against 73.0 mW), and `macro_power_demura`, `macro_power_demura_fix` (corrected 79.99 mW against 73.0 mW), `macro_power_demura_eco` and `macro_power_demura_eco_fix` (corrected 80.55 mW against 75.6 mW). Everything else of release 1.3 is closed on the same layouts. The next job recovers power with clock gates in the RTL, from the candidates in `runs/power-1.4.rst`.

The RTL and the outline are frozen; the fixed revisions' RTL is the patch in `eco/fix/`. Release 1.3 (commit 991af1d) is **signed off**: run rel13 gave, from an empty build folder with one `make signoff SIGNOFF_FLAGS=--release`,

    SIGNOFF PASS demura: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demura_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS demura_fix: 33 passed; not applicable: levels
    SIGNOFF PASS demura_eco_fix: 33 passed; not applicable: levels

with the power goals met and both faults of the new term caught in each fixed configuration, the record check passing (every main figure within 2% of `runs/signoff.csv`, whose fixed rows run r13 renewed), scan shift through all nine chains of the four layouts, the four-state reset simulation and the redundancy proofs on both RTLs, the floorplan and utilization check on the four layouts, the ECO's extraction equal to the sign-off's, the fix stage's checks on bad inputs (10 of 10 fail as they must), every released stage input equal to release 1.2's, and every hand-off view of the four revisions written and read back. `signoff/pending` is empty. Releases 1.0 to 1.2 stay signed off at their own commits.

Open, each with its reason:

- Hold keeps 20 ps at the fast corner in all four revisions. A chip that times the block flat sees other clock arrivals at its ports than the sign-off's driver gives, so hold at the block's inputs must be judged again there.
- The fitted wire RC brings the global-route estimate within 0.09 ns of the sign-off in median over its worst endpoints, but on release 1.2's layout its worst slack still read 0.205 ns better than the sign-off's (+0.329 against +0.124 ns). The long nets of the vertical stage's fan-out trees read up to 26% less capacitance than extracted, which one value per layer cannot follow (`runs/parasitics-1.2.rst`). The post-route repair on the sign-off's extraction stays as the guard; on run r12 it changed 3 cells.
- The placement estimate was not improved by the fit: it still reads about 0.3 ns better than the sign-off over the worst endpoints (Steiner trees see no detours or via stacks).
- The CDL view was read back pin by pin against the Verilog netlist but not itself run through LVS; the sign-off's LVS compared the GDS with the database that the CDL is written from. Its net names keep the database's escaped brackets, and how a chip's LVS tool reads them was not tried.
- The abstract's partial metal and cut areas and cumulative ratios were accepted by OpenROAD's LEF reader, but no tool on this machine uses them; OpenROAD's `check_antennas` reads only the gate and diffusion areas. The integration notes give each input's ratio and what the chip must keep.
- Each model's clock-to-output read back up to 9 ps late against the block, since `write_timing_model` also puts the block's output wire on the pin as capacitance, which a timer adds to the chip's load.
- The abstract was read back but not placed or routed in a top.
- Under `--release` the sign-off's DRC ran without the kit's extra rules (a release of over 10,000 cells). Run r12 ran them on the same layouts and passed. Density was not checked in any run, and the GDS has no metal fill: that is the chip's.
- Three mutants survive (17, 95 and 105 on the gated RTL, 17, 96 and 104 in release 1.4). Each is proved redundant by `tests/formal/run.sh` (doc/design_review.rst).
- Finer clock gating: on the new window, 833 flip-flops on the free-running `clk` in 35 groups with a load enable in the RTL take 4.37 mW, and gates on those enables would save about 3.65 mW (typical corner, an estimate; `scripts/gating_candidates.py` with `scripts/gating_loads.py`, which count each group's loads in the RTL run of the workload). Fourteen groups never load in the window, among them the banks' `hold_data` and `hold_addr` and the configuration crossing's three 116-bit copies, and the banks' `rd_data` (0.95 mW) has no load enable today (`runs/power-1.4.rst`). Gating needs an RTL change, which is the next release's.
- Power figures rest on the typical-corner Liberty of the cells and SRAMs, and the corrected total also on the SRAM energies per access, so they are estimates. The window leaves out the vertical blanking, the loading of the table's first rows and APB writes, and its stream is the nominal one, not the fastest or burstiest that a loader may send.
- The workload's two premise checks fail together on the short stream of `tests/bench/premise.sh`. No stream was found at this window on which one fails alone while every older check passes: the only refilled row whose deadline is not inside the window is the last, and its deadline is the window's end.
- One spare mux (`spare_r3c01_mux`) is in use; 749 spare cells remain. The farthest register lies 138 um from a module in a straight line (193 um along x and y), a little over the 130 um aimed at.
- The fixed revisions' testbench reaches three missing rows only in mid-frame, never at the bottom edge with row 180 in three window slots, and with `enable` 0 only lines with all four rows missing occur. It counts a valid line as corrected when at least one pair changed, which a table of zero offsets would not show. Three released tests (`apb_reset`, `clk_reset`, `commit_no_vsync`) had to load more rows in the fixed testbench, because their lines would otherwise pass unchanged under the new rule (`runs/fix-1.3.rst`).
- The workload has no line with a missing row, so the power figures do not show the stopped array clocks of such lines.
- `equiv` compares the fixed layouts with the released synthesis plus the mux, not with a fresh synthesis of the changed RTL, which maps about 3,700 cells of the arithmetic differently; `rtl` compares them with the changed RTL.
- The fix stage is written for a change of connections on spare gates; a change that needs a spare flip-flop on a new clock or a new port is not covered by its checks.
- `flow/rc_fitted.tcl` is still release 1.1's fit, with Metal2 at no resistance and a header that names the local cache path of the database that it read. `flow/rc_fit.py` now corrects the estimates' via count, stops on a layer without resistance and names its inputs by make variable and SHA-256 only, but the file is written again only on the first routed layout of the new base.
- The clock-tree power estimate before routing (`make clock-power`) is an estimate on placement or global-route parasitics at the typical corner only.
- The workload power estimate before routing (`make power-estimate`) reads high by its wire estimates: on release 1.4 by 0.49 mW at `5_cts` and 1.84 mW at `6_grt` in total and corrected total, and by 0.11 and 0.37 mW in clock power, at both periods. Its activity, from the workload on the synthesized netlist, gives the sign-off's figures on the same database. The error was measured on 1.4's gates and wire RC only (`runs/estimate-rel14.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demura.sv` is the top |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact Python reference model and the generator of the bench's cross-check case |
| `tests/` | model unit tests, case files, four-state reset simulation, scan shift simulation, formal proofs of redundant logic and of the clock gates against the ungated RTL, the directed reset and restart tests, the bad inputs of the power, estimate, clock leaf and wire RC checks, the faults of the rule of release 1.3 |
| `constraints/` | SDC by mode (`func`, `shift`) with the period as a variable |
| `flow/` | Yosys synthesis and OpenROAD stages (Tcl, Python on OpenDB), settings in `flow/config.mk`, hand-off views |
| `eco/` | the timing ECO: round script, each round's changes, extraction, timing, instance count; `eco/fix/` the scripts of the metal-only fix stage of release 1.3, kept for the next metal-only change |
| `signoff/` | sign-off configurations of both revisions, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges every check of the four revisions), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with yosys-abc, Python 3, jq and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform files in `$FLOW_HOME`.

## Commands

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/demura.toml --only lock,design,bench,coverage,mutants` on the sources and bench,
- `signoff validate` on the 125 MHz revision's configuration,
- the flow through placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run --early` on the placed database,
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets,
- the model's unit tests and the four-state reset simulation,
- the directed reset test against the ungated RTL (`make reset-test`), the directed restart test with its control (`make restart-test`, `make restart-test-control`) and the clock gates' proofs with their planted faults (`make gate-proofs`),
- `tests/bench/premise.sh` on the bench that the first step built (the workload's premise checks must fail on a short stream, with their own messages), and `tests/power/bad_inputs.sh` (the SRAM power check must fail on eight damaged inputs).

`make signoff` rebuilds the base to GDS (with the post-route repair on the sign-off's extraction and the clock leaf check in its finish stage), runs the base's sign-off while the ECO rounds (`make eco`) run and then the sign-off command on the 125 MHz revision beside it, then the project's own checks on both final layouts (scan shift through every chain, four-state reset simulation, redundancy proofs, floorplan and utilization check, the ECO's extraction against the sign-off's, the premise checks, the SRAM power check on both sign-offs with its bad inputs, the directed reset test with its planted faults, the directed restart test with its control, the clock leaf check with its bad inputs, and the gating checks of every clock gate at 8.0 ns at both corners on both layouts, with a run at 3.0 ns that must fail), and writes the hand-off views of both revisions (`make handoff-all`) once all of that has passed. SIGNOFF_FLAGS passes `--record` or `--release` to the sign-off command, one at a time, since the command refuses both together. Other targets: `make synth`, `make place`, `make gds`, `make eco`, `make bench`, `make early`, `make scan`, `make handoff`, `make reset-test` and `make reset-test-control`, `make restart-test` and `make restart-test-control`, `make clock-power` (an estimate of the workload power of one stage's database, from a sign-off run's activity, for ranking clock trees before routing), `make power-estimate` (the workload power of one stage's database before routing, `POWER_STAGE=5_cts` or `6_grt`, with activity from a gate-level run of the workload on the synthesized netlist, failing on any register or clock gate that the run does not name; `POWER_NETLIST`, `POWER_ODB`, `POWER_ESTIMATE` and `POWER_PERIOD` point it at any build, and `make power-estimate-bad` shows it failing on bad inputs), `make port-skew-estimate` (on the same database, how far the registers on port paths stand from their clock's mean latency at each corner, on placement parasitics, for ranking clock trees before routing), `make rc-fit` (fits the flow's wire RC to a sign-off run's extraction of a routed database and rewrites `flow/rc_fitted.tcl`) and `make rc-correlation` (the estimates against a sign-off run's extraction and slack on a routed database) and `make power-held` (each revision's power with the knot stream held off, a sign-off power run of its own in `build/power_held/`). The physical stages and the ECO run at 8 threads (`FLOW_THREADS`, fixed, since another count gives another layout); `THREADS` sets the sign-off command's jobs elsewhere. `build/` is a scratch folder and may be a link.
