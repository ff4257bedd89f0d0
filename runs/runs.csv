run,stage,core_um,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,endpoints_under_0.28_at_8.2815,record
s1,synthesis PLANES=5,,8.0,,,,,,727600,,,synthesis-size.rst
s2,synthesis PLANES=4,,8.0,,,,,,625629,,,synthesis-size.rst
s3,synthesis PLANES=6,,8.0,,,,,,834097,,,synthesis-size.rst
p1,placement (repair_design only),2050 x 1025,8.0,-4.266,-2234,,none,,852895,70.4,1322,placement.rst
p2,placement + repair_timing,2350 x 1175,8.0,-0.486,-5.061,,none,,860463,53.8,90,placement.rst
p3,placement + capture flops at the read pins,2350 x 1175,8.0,-0.138,-2.270,,none,,853641,53.5,51,placement.rst
p4,placement after the loader fix,2350 x 1175,8.0,-0.185,-2.541,,none,,849883,53.4,61,placement.rst
r1,route + sign-off timing (nominal RC in the flow),2350 x 1175,8.2815,-0.442,-4.0,-0.022,none,0,940587,56.7,,routing.rst
r2,route + sign-off timing (sign-off RC scaling and margins),2350 x 1175,8.2815,+0.127,0,+0.004,none,0,948334,57.0,,routing.rst
f1,whole sign-off (make signoff),2370.72 x 1186.92,8.2815,+0.046,0,+0.005,none,0,939487,55.6,,signoff-f1.rst
f3,whole sign-off: SIGNOFF PASS,2370.72 x 1186.92,8.2815,+0.045,0,+0.006,none,0,939540,55.6,17,signoff-f3.rst
f4,clean make signoff of the base: SIGNOFF PASS,2370.72 x 1186.92,8.2815,+0.045,0,+0.006,none,0,939540,55.6,17,signoff-f4.rst
e1,sign-off of the ECO revision (round 1): SIGNOFF PASS,2370.72 x 1186.92,8.0,+0.039,0,+0.007,none,0,939671,55.6,,signoff-e1.rst
f5,clean make signoff of both revisions: layouts as f4 and e1; sign-off refused --release with --record,2370.72 x 1186.92,8.0,+0.039,0,+0.007,none,0,939671,55.6,,release-f5.rst
rel1,release 1.0: clean make signoff --release of the base: SIGNOFF PASS,2370.72 x 1186.92,8.2815,+0.045,0,+0.006,none,0,939540,55.6,17,release-1.0.rst
rel1,release 1.0: same run, ECO revision: SIGNOFF PASS,2370.72 x 1186.92,8.0,+0.039,0,+0.007,none (incremental),0,939671,55.6,,release-1.0.rst
c1,clock tree A for power (4x leaves; 8x trunk); route; sign-off timing+power+clocks only: 70.24 mW (clock 15.68); setup and electrical fail,2370.72 x 1186.92,8.2815,-0.098,-0.098,+0.019,none,,897745,,,clock-tree-1.1.rst
c2,clock tree B (repeaters 150 um apart) to global route; flow timing there; power estimate only,2370.72 x 1186.92,8.0,+0.117,0,-0.018,none,,895234,,,clock-tree-1.1.rst
c3,tree A with 0.10 ns hold margin at global route; route; sign-off timing+power+clocks only: 70.53 mW (clock 15.69),2370.72 x 1186.92,8.2815,-0.099,-0.099,+0.062,none,,903537,,,clock-tree-1.1.rst
c4,tree A with the post-route repair on the sign-off's extraction; sign-off timing only,2370.72 x 1186.92,8.2815,+0.052,0,+0.022,none,,897792,,,clock-tree-1.1.rst
r11,make signoff SIGNOFF_FLAGS=--record of both revisions (release 1.1 flow): SIGNOFF PASS; 70.23 mW (clock 15.68); renewed runs/signoff.csv,2370.72 x 1186.92,8.2815,+0.052,0,+0.022,none,0,897792,54.1,15,clock-tree-1.1.rst
r11,same run, ECO revision (round 1: 19 resized): SIGNOFF PASS; 72.68 mW (clock 16.23),2370.72 x 1186.92,8.0,+0.096,0,+0.022,none (incremental),0,897854,54.1,,eco.rst
rel11,release 1.1: clean make signoff --release of f1bbfad: SIGNOFF PASS (power goals met),2370.72 x 1186.92,8.2815,+0.052,0,+0.022,none,0,897792,54.1,15,release-1.1.rst
rel11,release 1.1: same run, ECO revision: SIGNOFF PASS (power goals met),2370.72 x 1186.92,8.0,+0.096,0,+0.022,none (incremental),0,897854,54.1,,release-1.1.rst
sp1,placement with spare cells (kit's wire RC): spare check and tie names failed; equiv/rtl/structure/crossings passed after renaming; scan shift 9 chains clean,2370.72 x 1186.92,8.2815,,,,none,,,53.0,,layout-1.2.rst
r12,make signoff SIGNOFF_FLAGS=--record of both revisions (release 1.2 flow: spares, fitted wire RC): SIGNOFF PASS; 70.73 mW (clock 15.94); renewed runs/signoff.csv,2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none,0,909328,54.5,11,layout-1.2.rst
r12,same run, ECO revision (round 1: 23 resized and 1 diode): SIGNOFF PASS; 73.20 mW (clock 16.50),2370.72 x 1186.92,8.0,+0.102,0,+0.020,none (incremental),0,909432,54.5,,layout-1.2.rst
r12h,make handoff-both on run r12 layouts after the CDL read-back fix (214888c): every view of both revisions written and read back; untreated models fail the comparison (18 of 27),2370.72 x 1186.92,8.2815,,,,,,,,,layout-1.2.rst
rel12,release 1.2: clean make signoff --release of 214888c: SIGNOFF PASS (power goals met; layouts and views byte for byte r12's),2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none,0,909328,54.5,11,release-1.2.rst
rel12,release 1.2: same run, ECO revision: SIGNOFF PASS (power goals met),2370.72 x 1186.92,8.0,+0.102,0,+0.020,none (incremental),0,909432,54.5,,release-1.2.rst
fx1,make build/demura_fix/final.odb build/demura_eco_fix/final.odb on the release 1.2 build (rel12): fix stage passed; 4 nets rerouted; GDS differs on Metal1-5 and Via1-4 only,2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none (4 nets),0,909328,54.5,,fix-1.3.rst
r13,signoff run signoff/demura_fix.toml --record on fx1's base fix: SIGNOFF PASS (32 passed; faults 2 of 2); 70.73 mW (clock 15.94),2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none (4 nets),0,909328,54.5,,fix-1.3.rst
r13,"same, demura_eco_fix on fx1's 125 MHz fix: SIGNOFF PASS (32 passed; faults 2 of 2); 73.20 mW (clock 16.50)",2370.72 x 1186.92,8.0,+0.103,0,+0.020,none (4 nets),0,909432,54.5,,fix-1.3.rst
h13,"make handoff-fix and handoff-eco-fix on fx1's layouts: every view written and read back; LEF unchanged, models within 0.27 ps",2370.72 x 1186.92,8.2815,,,,,,,,,fix-1.3.rst
rel13,release 1.3: clean make signoff --release of 991af1d: SIGNOFF PASS demura (31) and demura_eco (32) with layouts byte for byte rel12,2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none,0,909328,54.5,11,release-1.3.rst
rel13,"same run, fixed base: SIGNOFF PASS demura_fix (33 passed, faults 2 of 2); layouts byte for byte fx1",2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none (4 nets),0,909328,54.5,,release-1.3.rst
rel13,"same run, fixed 125 MHz revision: SIGNOFF PASS demura_eco_fix (33 passed, faults 2 of 2); all own checks and hand-off views of the four revisions",2370.72 x 1186.92,8.0,+0.103,0,+0.020,none (4 nets),0,909432,54.5,,release-1.3.rst
rec14,"signoff --record --only bench,power of all four configurations on the new workload window (16 whole lines, rows 5 and 6 streaming): base and fixed base 74.80 mW (clock 16.52), 125 MHz and fixed 75.31 mW (clock 16.75); SRAMs computed from accesses 6.76 mW against 1.56 (base) and 1.52 (125 MHz) reported; corrected totals 79.99 and 80.55 mW",2370.72 x 1186.92,8.2815,,,,,,,,,power-1.4.rst
ph14,"signoff --only power of all four configurations with +stream_held (lines 16 to 23, no refill): 74.79 mW (clock 16.52) base, 75.30 mW (clock 16.75) at 125 MHz; corrected 79.61 and 80.18 mW",2370.72 x 1186.92,8.2815,,,,,,,,,power-1.4.rst
rel14,"release 1.4: clean make signoff of eb993cb (no --release, goals open): SIGNOFF OPEN demura (30 passed; open: goals, 74.80 mW against 73.0), layouts byte for byte rel13",2370.72 x 1186.92,8.2815,+0.124,0,+0.020,none,0,909328,54.5,11,release-1.4.rst
rel14,"same run, fixed base: SIGNOFF OPEN demura_fix (32 passed; open: goals); 125 MHz: SIGNOFF PASS demura_eco (32) and demura_eco_fix (33) at 75.31 mW; SRAM power check open on all four (corrected 79.99 and 80.55 mW); every own check and hand-off view",2370.72 x 1186.92,8.0,+0.102,0,+0.020,none,0,909432,54.5,,release-1.4.rst
rs20,"make reset-test on f514611: rst_n at its minimum length during bank reads (frame 0 line 20 in DE, frame 2 line 9 in the prefetch), gated RTL against the ungated RTL of 12b363d, 0 of 234173 clk cycles differing; planted faults mask and gate caught (make reset-test-control)",,8.2815,,,,,,,,,reset-2.0.rst
k1,"tree stage on rel14's 4_place.odb at 4 threads with the clock gate rule: 5_cts.odb byte for byte rel14's, every gate driving one buffer",2370.72 x 1186.92,8.0,,,,,,,,,clock-leaves-1.4.rst
k2,"finish stage on rel14's 7_route.odb at 4 threads with the clock leaf check: 943 leaves, the gen_bank[1] low tap upsized (0.411 to 0.259 ns, slow, extraction), clk_p4 leaf 0.195 ns left; flow's final figures as rel14's; run twice, same layout; router markers 0",2370.72 x 1186.92,8.2815,,,,,,909343,54.5,,clock-leaves-1.4.rst
k3,"make rc-fit on rel14's final database with the via count corrected (Via1 0.529, Via2 1.310, Via3 1.018, Via4 1.100): no layer at zero resistance; written to the build folder only",2370.72 x 1186.92,8.2815,,,,,,,,,clock-leaves-1.4.rst
k4,"make rc-correlation of the committed and the new fit on rel14's and rel11's final databases: new fit R per net 1.08 against 1.28, worst endpoints read 0.04 to 0.07 ns better than the committed fit",2370.72 x 1186.92,8.2815,,,,,,,,,clock-leaves-1.4.rst
est14,"make power-estimate on release 1.4's layouts with the workload activity of its synthesized netlist (same figures as the sign-off's activity): 5_cts 75.29 mW (clock 16.64), 6_grt 76.64 (16.89), final with the sign-off's extraction 74.67 (16.52) against rel14's 74.80 (16.52); corrected 80.48, 81.83, 79.87 against 79.99",2370.72 x 1186.92,8.2815,,,,,,,,,estimate-rel14.rst
est14,"same run, 125 MHz revision with its own activity: 5_cts 75.79 mW (clock 16.87), 6_grt 77.15 (17.13), ECO final with the sign-off's extraction 75.18 (16.75) against rel14's 75.31 (16.75); corrected 81.03, 82.39, 80.42 against 80.55",2370.72 x 1186.92,8.0,,,,,,,,,estimate-rel14.rst
gp1,"clock-gate proofs of f514611 against 12b363d (tests/formal/gates.sh, 92 s): banks with vertical stage (first compression trees cut, whole pair also proved as an option), gray ring, crossing, timing and loader proved by k-induction, bank alone fails after a clk reset as expected, all 11 controls fail; tests/formal/run.sh repaired: 10 of 10 pass, window_fill control times out (also on 12b363d)",,,,,,,,,,,proofs-2.0.rst
s3m,"signoff --only bench,coverage,mutants on the gated RTL (779a5e2): twelve runs pass, lines 99.68%, branches 99.26%, mutants 96.7% and 90%, survivors 17, 95 and 105 (release 1.4's 17, 96 and 104)",,8.2815,,,,,,,,,power-2.0.rst
r20a,"first layout of the gated RTL with release 1.1's wire RC, signoff --only parasitics,slack,clocks,electrical,power: 67.51 mW (clock 14.81), corrected 72.71 mW; clock slew 123.5 ps; router markers 0",2370.72 x 1186.92,8.2815,+0.297,0,+0.039,none,0,933248,55.4,0,layout-2.0.rst
est20,"make power-estimate on r20a's 5_cts and 6_grt at both periods: base 67.95 mW (clock 14.93) at 5_cts and 69.32 at 6_grt, corrected 73.14 and 74.51; 125 MHz 68.20 and 69.57, corrected 73.44 and 74.81; less est14's errors 72.65 to 72.97 mW corrected",2370.72 x 1186.92,8.2815,,,,,,,,,power-2.0.rst
rcf20,"make rc-fit on r20a's final database and sign-off extraction, vias corrected (Via1 0.526, Via2 1.311, Via3 1.008, Via4 1.121), Metal2 0.535 ohm/um; make rc-correlation: global-route WNS +0.216 against the sign-off's +0.297 (+0.074 with 1.1's fit)",2370.72 x 1186.92,8.2815,,,,,,,,,layout-2.0.rst
est20b,"make power-estimate on the base built with the new fit, 5_cts: 67.80 mW (clock 14.97), corrected 72.99 at 8.2815 ns; 68.05 and 73.29 mW at 8.0 ns; about 72.50 and 72.80 mW corrected less the error",2370.72 x 1186.92,8.2815,,,,,,,,,power-2.0.rst
r20b,"base with the new fit, gate rule and clock leaf check, signoff --only parasitics,slack,clocks,electrical,power: 67.50 mW (clock 14.81), corrected 72.70 mW; clock slew 132.5 ps; floorplan check fails at 42% and 41% along the south row",2370.72 x 1186.92,8.2815,+0.069,0,+0.024,none,0,932036,55.3,0,layout-2.0.rst
fp25,"floorplan and placement with the partial keep-out at 25%: south row 41% and 40%, floorplan check still fails",2370.72 x 1186.92,8.0,-0.104,-1.715,,none,,876580,53.4,51,layout-2.0.rst
fp15,"floorplan and placement with the partial keep-out at 15%: south row 39% and 39%, north 33%, floorplan check passes",2370.72 x 1186.92,8.0,-0.151,,,none,,,53.4,61,layout-2.0.rst
est20c,"make power-estimate on r20c's 5_cts: 67.71 mW (clock 14.85), corrected 72.90 at 8.2815 ns; 67.96 and 73.20 mW at 8.0 ns",2370.72 x 1186.92,8.2815,,,,,,,,,power-2.0.rst
r20c,"base from the floorplan with the partial keep-out at 15% and the leaf mark 0.17 ns (0c6b2db's flow), signoff --only parasitics,slack,clocks,electrical,power: 67.42 mW (clock 14.73), corrected 72.61; clock slew 104.4 ps; router markers 0; final layout fails the floorplan check at 45% and 42% (clock buffers of the capture gates)",2370.72 x 1186.92,8.2815,+0.091,0,+0.027,none,0,933131,55.4,0,layout-2.0.rst
est20d,"make power-estimate on r20d's 5_cts: 67.70 mW (clock 14.84), corrected 72.89 at 8.2815 ns; 67.94 and 73.18 mW at 8.0 ns; less the 0.49 mW error 72.40 and 72.69 corrected",2370.72 x 1186.92,8.2815,,,,,,,,,power-2.0.rst
r20d,"base from the floorplan with clock cells moved out of the partial keep-out in the tree stage and spares 44 um beyond the pin edges (18c5c75's flow), flow's final figures: +0.440 ns at 8.2815, +0.159 ns at 8.0; south row band 37% and 35% in the final layout; router markers 0",2370.72 x 1186.92,8.2815,+0.440,0,+0.024,none,0,932874,55.4,0,layout-2.0.rst
rec20,"make signoff SIGNOFF_FLAGS=--record of 926a395 on r20d's layouts: SIGNOFF PASS demura (31 passed) and demura_eco (32 passed), goals and faults passing, runs/signoff.csv renewed; base 67.38 mW (clock 14.72), corrected 72.57; 125 MHz 67.62 mW (clock 14.88), corrected 72.86, setup +0.006 ns at 8.0; ECO round 1 resized 27 cells (0.04%); all own steps passed; hand-off failed: APB early clock-to-output of the model 12 ps from the block's at the slow corner (check holds 10 ps)",2370.72 x 1186.92,8.2815,+0.125,0,+0.014,none,0,932870,55.4,0,layout-2.0.rst
gc20,"scripts/gating_checks.tcl on rec20's layouts at 8.0 ns: 42 gates, worst setup +0.166 ns (base) and +0.257 ns (125 MHz) at the slow corner, worst hold +0.322 and +0.323 ns at the fast corner; fails on 21 gates at 3.0 ns",2370.72 x 1186.92,8.0,+0.166,,+0.322,,,,,,layout-2.0.rst
h20,"make handoff-all on rec20's layouts with the delivered models' output pins at zero capacitance (flow/handoff_ocv.py): every view of both revisions written, every read-back passing, the model's clock-to-output equal to the block's at all corners (APB early 0.996 ns at the slow corner, was 1.008 against 0.996)",2370.72 x 1186.92,,,,,,,,,,handoff.rst
r20e,"base from synthesis with the gray stage's gap copy (RTL of 736ff7d, flow of 18c5c75, 8 threads), flow's final figures: +0.505 ns at 8.2815, +0.258 ns at 8.0; tree 1766 buffers for 5517 sinks; router markers 0; routed without the estimate before routing",2370.72 x 1186.92,8.2815,+0.505,0,+0.018,none,0,939562,55.6,0,layout-2.0.rst
est20e,"make power-estimate on r20e's 5_cts after its route: 68.40 mW (clock 15.38), corrected 73.59 at 8.2815 ns, 73.27 less the measured error; r20d's 5_cts rebuilt from 68e89b0 and estimated again gave est20d's 72.89; the rise is 0.54 mW of clock tree spread over the subtrees, 0.14 of hold buffers",2370.72 x 1186.92,8.2815,,,,,,,,,power-2.0.rst
rec20e,"make signoff SIGNOFF_FLAGS=--record of 431b304 on r20e's layouts: SIGNOFF PASS demura (31 passed) and demura_eco (32 passed), goals and faults passing, runs/signoff.csv renewed; base 68.13 mW (clock 15.33), corrected 73.32 against 73.0, the SRAM power check fails; 125 MHz 68.39 mW (clock 15.50), corrected 73.63, setup +0.099 ns at 8.0; ECO round 1 resized 20 cells (0.03%); every other own step passed, restart test and gray_gaps among them; gating checks of 43 gates, worst +0.311 ns setup and +0.242 ns hold",2370.72 x 1186.92,8.2815,+0.196,0,+0.019,none,0,939562,55.6,0,layout-2.0.rst
h20e,"make handoff-all on rec20e's layouts with the TopMetal1 obstruction and the port checks over every end: every view of both revisions written, every read-back passing (TopMetal1 obstruction and pins cover the outline, 12325 grid shapes covered)",2370.72 x 1186.92,,,,,,,,,,handoff.rst
rp20e,"probe: repair_timing -recover_power 100 on r20e's 6_grt at 8.0 ns: 969 cells resized, +0.05 ns left; estimate 73.69 to 73.50 mW corrected on placement parasitics; not routed",2370.72 x 1186.92,8.0,+0.05,0,,,,,,,power-2.0.rst
ct21a,"tree stage on r20e's placement with the 4x alone as root, trunk, repeater and delay buffer (8 threads): 1,137 4x / 36 8x / 2 16x trunk and root buffers, 101 4x delay buffers; estimate 65.68 mW (clock 12.36), corrected 70.87; setup +0.286 / +0.090 ns at 8.2815 / 8.0; mean register arrival 4.07 ns at slow, spread 1.41 ns; port registers up to 0.544 ns from the mean (make port-skew-estimate); 862 hold delay cells; not routed",2370.72 x 1186.92,8.2815,+0.286,0,+0.049,,,,55.2,0,power-2.0.rst
ct21b,"tree stage on r20e's placement with the 4x as root and delay buffer and the builder's choice of 4x or 8x for the trunk (4 threads): 328 4x / 845 8x / 2 16x trunk and root buffers, 73 delay buffers; estimate 67.36 mW (clock 14.29), corrected 72.55; setup +0.313 / +0.103 ns; mean arrival 3.37 ns, spread 1.17 ns; port registers up to 0.453 ns from the mean; the tree stage of r21 gave the same figures at 8 threads",2370.72 x 1186.92,8.2815,+0.313,0,+0.048,,,,55.3,0,power-2.0.rst
r21,"base from r20e's placement with the 4x in the clock trunks (flow of 2957358, 8 threads), flow's final figures: +0.381 ns at 8.2815, +0.100 ns at 8.0; tree 1,840 buffers (994 4x, 846 8x) and 73 delay buffers for 5,517 sinks; router markers 0; estimate before routing 72.55 mW corrected (ct21b)",2370.72 x 1186.92,8.2815,+0.381,0,+0.010,none,0,938408,55.6,0,layout-2.0.rst
rec21,"make signoff SIGNOFF_FLAGS=--record of 7fb3dde on r21's layouts: SIGNOFF PASS demura (31 passed) and demura_eco (32 passed), goals and faults passing, runs/signoff.csv renewed; base 67.16 mW (clock 14.26), corrected 72.35 against 73.0; 125 MHz 67.40 mW (clock 14.41), corrected 72.64, setup +0.086 ns at 8.0; ECO round 1 resized 58 cells (0.09%); every own step passed; port skew 0.387 ns, hold +0.007 ns; gating checks of 43 gates, worst +0.144 ns setup and +0.187 ns hold",2370.72 x 1186.92,8.2815,+0.053,0,+0.007,none,0,938408,55.6,0,layout-2.0.rst
h21,"make handoff-all at the end of rec21 on r21's layouts: every view of both revisions written, every read-back passing (TopMetal1 obstruction in 283 rectangles, 12325 grid shapes covered; model and block within 10 ps at every corner)",2370.72 x 1186.92,,,,,,,,,,handoff.rst
