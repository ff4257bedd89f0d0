Power on a streaming window (release 1.4)
=========================================

Release 1.3 took power on a window of the ``workload`` run that began at the
first active line and ended at ``wait_video_idle()``: 23,139 clocks at
8.2815 ns, which is 17 lines and 19 clocks. It included a front porch, so DE
was high on 88.5% of its edges where whole lines give 94.1%, and no row was
refilled in it, so the loader, the banks' write path and the macros' writes
were idle. Release 1.4 moves the window and counts the SRAMs' access energy
from their accesses. No RTL, constraint, flow script or layout changed.

Window and stream
-----------------

The frame has two lines of vertical blanking, 32 active lines of 1280 pairs
and a line of front porch. Rows 0 to 4 load at a word a clock in the
blanking. The window opens half a clock before the edge that samples the
HSYNC leading edge of the prefetch of line 16, and closes the same way at
the prefetch of line 32, so it spans 16 whole lines and two refill
intervals. Rows 5 and 6 stream in at the nominal rate of the chip's flash
loader, a word every 24 clocks (a quad SPI flash at half the pixel clock),
from the prefetch of line 16 and of line 24. The 125 MHz revisions serve a
panel whose longer horizontal blanking keeps the line rate, so their lines
are 1408 clocks at 8.0 ns. The testbench chooses the line from the period
(``+line_clocks`` overrides it). The specification's section "Power workload"
gives the reasons.

The workload's figures at 8.2815 ns (run rec14, from the run on the final
netlist)::

    FIGURE workload_start_ns 204432.889
    FIGURE workload_end_ns 384649.209
    FIGURE workload_clocks 21760
    FIGURE workload_words 642
    FIGURE workload_rows 2
    FIGURE workload_bank0_reads 2600
    FIGURE workload_bank0_writes 321

At 8.0 ns the window holds 22,528 clocks (16 x 1408) and the same counts.
Each bank whose row is valid is read 325 times a line. Bank 0 and bank 1 are
read for 8 lines and written with rows 5 and 6, banks 2 to 4 are read for 16
lines. The counts equal the ``A_REN`` and ``A_WEN`` duties of the final
netlist's activity times the window's clocks in every macro of all four
revisions (``scripts/macro_power.py`` fails on a difference of more than 1%
or 2 accesses).

The window checks its premise. The run fails unless the words accepted in
it equal 321 times the rows refilled in it, and unless every refilled row is
complete at the prefetch that first needs it. ``tests/bench/premise.sh`` runs
the bench with the last refilled row one word short, in a frame whose last
active line is the window's last. Both checks fail with their own messages,
and nothing else fails::

    ERROR 396043000 cycle 47818: workload: 641 knot words accepted in the window, expected 642 for 2 refilled rows
    ERROR 396043000 cycle 47818: workload: refilled row 6 not complete at the prefetch of line 32

Row 6 is needed at the prefetch of line 32, which is the window's end, so no
older check sees the missing word. Row 5 is needed inside the window, where
``refill_late`` and the rows-valid check already catch a late row. We found
no stream on which only one of the two new checks fails while every older
check passes.

With ``+stream_held`` no row after row 4 is loaded and the window ends at
the prefetch of line 24, the last that finds its rows without a refill. Over
lines 24 to 31 row 5 would be missing, which stops the array's clocks in the
fixed revisions and would mix a third effect into the comparison. That run
(``make power-held``, run ph14) gives the DE share alone.

Power of the three windows
--------------------------

Typical corner, mW. rel13 is release 1.3's old window, ph14 the new window
with the stream held off (lines 16 to 23), rec14 the new window with the
stream (``signoff run --record --only bench,power`` of each configuration).

==================  ============  ============  ============  ==========
revision            rel13         ph14          rec14         goal
==================  ============  ============  ============  ==========
base                70.73 (15.94) 74.79 (16.52) 74.80 (16.52) 73.0 (17.4)
base, fixed         70.73 (15.94) 74.79 (16.52) 74.80 (16.52) 73.0 (17.4)
125 MHz             73.20 (16.50) 75.30 (16.75) 75.31 (16.75) 75.6 (18.0)
125 MHz, fixed      73.20 (16.50) 75.30 (16.75) 75.31 (16.75) 75.6 (18.0)
==================  ============  ============  ============  ==========

Clock power is in parentheses. The DE share gives almost all of the rise:
4.05 mW at the base (88.5% to 94.1%) and 2.10 mW at 125 MHz, whose new line
has DE on 90.9% of its clocks. The horizontal array and the gray stage run
with DE, and their gated clocks account for the 0.58 mW of clock power that
the base gained. As the sign-off counts it, the stream adds 0.01 mW. No line
of either window misses a row, so the fixed revisions equal the released
ones to 0.001 mW.

SRAM access power
-----------------

The power tool prices each macro's access energy, which sits on ``A_CLK``
under ``when`` states of ``A_MEN``, ``A_WEN`` and ``A_REN``, from the pins'
duties taken as independent. A read with duty d counts as about d squared.
On release 1.3's report the ten macros read 1.19 mW at the base against
5.33 mW from their accesses, 4.1 mW low (1.24 against 5.52 mW at 125 MHz),
which is more than the headroom under the goals (the run record "SRAM access
power in the sign-off of release 1.3" gives the method, the energies and
each macro).

Every sign-off of release 1.4 therefore has the project check
``scripts/macro_power.py``. It computes each macro's power from the window's
reads and writes and the Liberty's energies of its ``when`` states (read
36.01 pJ, write 42.32 pJ for the 512x32; 19.57 and 23.47 pJ for the 512x16;
idle 0), keeps the tool's figures for the other pins, switching and leakage,
and holds the corrected total (the sign-off's total less its macro power plus
the computed one) to the power goal. A corrected total over its goal stands
in ``signoff/pending`` under ``macro_power_NAME``.

==================  ==========  ==========  ==========  ==========  ==========
run                 sign-off    SRAMs,      SRAMs,      corrected   goal
                    total       sign-off    computed    total
==================  ==========  ==========  ==========  ==========  ==========
base, rel13         70.73       1.19        5.33        74.87       73.0
base, ph14          74.79       1.64        6.47        79.61       73.0
base, rec14         74.80       1.56        6.76        79.99       73.0
125 MHz, rel13      73.20       1.24        5.52        77.48       75.6
125 MHz, ph14       75.30       1.59        6.46        80.18       75.6
125 MHz, rec14      75.31       1.52        6.76        80.55       75.6
==================  ==========  ==========  ==========  ==========  ==========

The fixed revisions give the same figures to 0.001 mW. Per macro in rec14
at the base, a 512x32 read for 16 lines takes 1.056 mW against 0.273 mW
reported, and one read for 8 lines and written with a row takes 0.609 mW
against 0.098 mW. With the stream, the computed SRAM power rises by 0.29 mW
(642 writes), and the corrected total by 0.38 mW. Every figure rests on the
typical-corner Liberty of the cells and the SRAMs, so all are estimates.

Where the power goes
--------------------

``scripts/power_breakdown.py`` on rec14's reports of the two fixed
revisions, by unit (mW). Each unit holds its RTL clock gates; "clock trees"
holds the buffers that the tree stage inserted; the flow's rows hold the
buffers that repair and hold fixing inserted, which serve mostly the
horizontal array (3.77 mW) and the gray stage (1.74 mW). The macro rows are
the sign-off's; counted from the accesses the five banks' macros take 0.94,
0.94, 1.63, 1.63 and 1.63 mW.

========================================  =========  =========  =========  =========  =========  =========  =========
unit                                       internal  switching    leakage      total      share    125 MHz      share
========================================  =========  =========  =========  =========  =========  =========  =========
knot loader                                   0.972      0.011     0.0003      0.984       1.3%      1.015       1.3%
bank 0 logic                                  0.500      0.043     0.0001      0.543       0.7%      0.559       0.7%
bank 1 logic                                  0.497      0.027     0.0001      0.524       0.7%      0.541       0.7%
bank 2 logic                                  0.503      0.074     0.0001      0.576       0.8%      0.593       0.8%
bank 3 logic                                  0.510      0.079     0.0001      0.588       0.8%      0.605       0.8%
bank 4 logic                                  0.516      0.062     0.0001      0.577       0.8%      0.594       0.8%
bank 0 macros                                 0.148      0.002     0.0003      0.150       0.2%      0.146       0.2%
bank 1 macros                                 0.148      0.002     0.0003      0.150       0.2%      0.146       0.2%
bank 2 macros                                 0.417      0.004     0.0003      0.422       0.6%      0.409       0.5%
bank 3 macros                                 0.417      0.004     0.0003      0.421       0.6%      0.408       0.5%
bank 4 macros                                 0.417      0.004     0.0003      0.421       0.6%      0.409       0.5%
vertical stage                                1.859      0.721     0.0015      2.581       3.5%      2.587       3.4%
window                                        1.307      0.372     0.0005      1.680       2.2%      1.682       2.2%
video timing and sync delay line              0.871      0.069     0.0002      0.940       1.3%      0.960       1.3%
horizontal array                             13.074      7.481     0.0034     20.559      27.5%     20.576      27.3%
gray stage                                   11.642      4.768     0.0027     16.413      21.9%     16.494      21.9%
apply and clip                                0.551      0.235     0.0001      0.786       1.1%      0.795       1.1%
register file and configuration crossing      2.495      0.000     0.0006      2.496       3.3%      2.563       3.4%
reset synchronizers                           0.015      0.000     0.0000      0.015       0.0%      0.015       0.0%
clock trees                                   7.831      8.614     0.0007     16.446      22.0%     16.676      22.1%
spare cells                                   0.423      0.000     0.0002      0.423       0.6%      0.437       0.6%
flow: repair buffers                          1.193      5.489     0.0010      6.683       8.9%      6.683       8.9%
flow: hold buffers                            0.264      0.047     0.0002      0.311       0.4%      0.311       0.4%
flow: port buffers                            0.041      0.063     0.0000      0.104       0.1%      0.104       0.1%
flow: tie cells                               0.000      0.000     0.0001      0.000       0.0%      0.000       0.0%
flow: antenna diodes                          0.000      0.000     0.0000      0.000       0.0%      0.000       0.0%
flow: filler cells                            0.000      0.000     0.0000      0.000       0.0%      0.000       0.0%
other                                         0.000      0.000     0.0000      0.000       0.0%      0.000       0.0%
total                                        46.611     28.172     0.0133     74.796     100.0%     75.307     100.0%
========================================  =========  =========  =========  =========  =========  =========  =========

By kind at the base, fixed: standard cells 45.06 mW internal, 28.16 mW
switching and 0.012 mW leakage; macros 1.55, 0.016 and 0.0015 mW; 74.80 mW in
all. The sums equal the report's total and its internal, switching, leakage
and macro figures within 0.01 mW, and no instance fell into "other". Half of
the power is the horizontal array and the gray stage, and a fifth is the
clock trees.

Clock-gating candidates
-----------------------

``scripts/gating_candidates.py`` (with ``scripts/gating_loads.py``) finds
each register of the free-running ``clk`` in the RTL, reads its load
condition from its ``always_ff``, and counts the edges at which that
condition holds in the window of the ``workload`` run on the RTL (a probe
bound into the RTL for the count, the bench unchanged). Power is each
flip-flop's from rec14's report of the fixed base. The saving of a gate on
the load condition is estimated as the flip-flops' internal power times the
share of edges without a load, less the power of an ``sg13g2_lgcp_1`` at that
clock (0.0155 pJ on its clock pin a cycle, typical corner). That leaves out
the clock net's own switching, the tree that each gate needs and the slow and
fast corners, so the savings are estimates.

Of 5,398 flip-flops, 1,848 sit on the free-running ``clk``: 833 in 35 groups
with a load enable in the RTL (4.37 mW), 940 in 35 groups that load on every
edge (6.12 mW) and the 75 spares (0.42 mW). Gates on today's enables would
save 3.65 mW in all. The largest (mW, typical corner, rec14):

=================================  =========================================================================================================  ====  =========  =====  ======
group                              load enable                                                                                                bits  load duty  power  saving
=================================  =========================================================================================================  ====  =========  =====  ======
``gen_bank[*].u_bank.hold_data``   ``!hold_valid && (wr_en && rd_en)`` (dm_bank.sv:33,37)                                                     240   0.0000     1.276  1.267 
``u_cfg_cdc.shadow``               ``frame_start && load_pending`` (dm_cfg_cdc.sv:139)                                                        116   0.0000     0.615  0.613 
``u_cfg_cdc.holding``              ``commit_keep`` (dm_cfg_cdc.sv:120)                                                                        116   0.0000     0.611  0.609 
``u_cfg_cdc.staging``              ``commit_copy`` (dm_cfg_cdc.sv:112)                                                                        116   0.0000     0.605  0.603 
``gen_bank[*].u_bank.hold_addr``   ``!hold_valid && (wr_en && rd_en)`` (dm_bank.sv:33,37)                                                     45    0.0000     0.253  0.244 
``u_interp.u_timing.row_select``   ``hsync_start`` (dm_timing.sv:139)                                                                         20    0.0007     0.105  0.103 
``u_interp.u_timing.interval``     ``hsync_start || frame_start`` (dm_timing.sv:139,146)                                                      8     0.0007     0.043  0.041 
``u_interp.u_vstage.next_column``  ``line_start || (issue && next_column != 9'(LAST_COLUMN) && !repeat_first)`` (dm_vstage.sv:83,99,101,103)  9     0.2360     0.044  0.030 
``u_interp.u_vstage.rd_addr``      ``issue && !line_start`` (dm_vstage.sv:83,99)                                                              9     0.2390     0.044  0.030 
=================================  =========================================================================================================  ====  =========  =====  ======

Fourteen groups load in no edge of the window. The banks' ``hold_data``,
``hold_addr`` and ``hold_valid`` wait for a write that meets a read of the
same bank, and the bank being filled is not read, so they load in no legal
frame. In all twelve bench runs they loaded only in the ``knot_first`` frames
with a marked word inside a loading table, which refills banks that the
current line reads. The configuration crossing's ``staging``, ``holding`` and
``shadow`` (116 bits each) load only on a commit or at a frame start that
follows one. Note that one gate driving 116 flip-flops exceeds the 0.3 pF of
``sg13g2_lgcp_1``'s table, so such a register needs a larger gate or a
buffer.

Groups without a load enable today: the gray stage's ``pixel_delay``
(480 bits, 3.51 mW), which carries pixels through blanking and is no
candidate, and the banks' ``rd_data`` (200 bits, 0.95 mW), which loads on
every edge. A gate on ``rd_en`` delayed by one clock would save about
0.8 mW at this window's read duties. The loader's write queue (``head_*``
and ``tail_*``, 0.64 mW) has enables (``pop || !head_valid``) that are true on
every edge here, so a gate pays only if the push joins the enable. The
``apb_pclk`` domain was not analysed, and 18 flip-flops of the gray stage's
gated clocks could not be traced to an RTL register. On release 1.3's window
the same groups save 3.65 mW (run record "Clock-gating candidates on ``clk``, run rel13"), since only five load duties differ.

Gate-level run times
--------------------

The longer workload frame (35 lines against 19, 94,589 clocks for the whole
run against about 72,800) makes every run of ``+test=workload`` longer.
Measured in the clean run rel14 and in release 1.3's run rel13, base
revision, seconds of wall time (the machine shared with other runs in both):

======================================  =============  =============  ===========
run                                     rel13          rel14          time-out
======================================  =============  =============  ===========
RTL bench, all twelve runs              12.4           15.3           40 (budget)
workload, final netlist, four starts    16.4 to 26.4   24.6 to 32.2   3,600
workload, synthesis netlist             5.0 to 7.9     6.2 to 9.3     3,600
all gate-level runs, final netlist      401            439
all gate-level runs, synthesis netlist  132            137
power's workload run (activity)         35.2           52.5           7,200
======================================  =============  =============  ===========

The RTL figures are from runs rel13 and the bench run of release 1.4's
testbench (``signoff run --only lock,design,bench,coverage,mutants``), the
budget being the bench's own 40 seconds for all runs together. The tool
times out a gate-level run after 20 minutes and the power's workload run
after 40, each tripled by ``patience = 3``. The longest run stays under 1% of
its time-out, so ``patience`` stays 3 in all four configurations, as the
released configurations (which the released-inputs check holds) need.

The testbench's other checks ran again on the changed workload: coverage
99.67% of lines and 99.23% of branches, mutants 96.7% (29 of 30) and 90%
of the control draw, the same as in run rel13, with the same three survivors
(17, 96, 104), each still proved redundant by ``tests/formal/run.sh`` in the
release run.

What failed on the way
----------------------

- The first premise test script read the bench's last line for its verdict,
  which is Verilator's report, and failed on a passing run. It now looks for
  the bench's own ``BENCH PASS`` line.
- An unknown ``+workload_fault`` value ran as no fault, so a mistyped test
  passed silently. The bench now fails on it.
- Release 1.3's goals passed on the old window, but both totals miss them on
  the new one except the sign-off's total at 125 MHz (75.31 against
  75.6 mW). The misses stand in ``signoff/pending`` for the next release,
  which gates clocks in the RTL.

Not checked
-----------

- The vertical blanking, the loading of rows 0 to 4 and APB writes are not
  in any window, nor a faster or burstier stream than the nominal one.
- Only the typical corner's power was computed.
- ``+stream_held`` covers 8 lines, not 16, so its figures are per time and
  not per window.
