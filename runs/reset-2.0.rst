Reset of ``clk`` during a bank read, run rs20
=============================================

In release 2.0 the capture register at each SRAM macro's outputs is clocked
only in the cycle after a read of that macro (``dm_bank``, ``read_done``
into one ``dm_clock_gate`` per macro). After a reset of ``clk`` alone the
gated register keeps 0 until the macro is read again, where the ungated
register of release 1.4 reloads the macro's last word at the first edge.
The vertical stage masks every bank's word with the row select of its line,
so the block's outputs must not change. The design review found that a bank
alone differs from its release 1.4 version in exactly this way. This run
shows, by simulation, that the whole block does not.

Method
------

``tests/reset/run.sh`` builds one Verilator simulation that holds two
blocks side by side. ``dut`` is the RTL of ``design.json``, and
``reference`` is the RTL of commit 12b363d, the last one without the clock
gates (release 1.4's RTL with the rule of release 1.3 moved in, so the same
function). ``tests/reset/reference_rtl.py`` reads that commit's files with
``git show`` and prefixes every module and package name with ``ref_``, in
``build/tb/reset/``. Both blocks take the same inputs. The testbench
compares, at every falling edge of ``clk``, the pixel outputs, the three
syncs, ``knot_ready`` and ``scan_out``, and at every falling edge of
``apb_pclk`` the APB outputs. Inside, it compares the vertical stage's
``column`` in every cycle in which ``column_valid`` is high. No reference
model is used. A comparison with the ungated RTL checks every output in every
cycle, blanking and syncs included, where the model would give pixel values
only and would need the banks' and the priming's state to be modelled for
the frame of a reset.

The stimulus is four frames of the base panel's line (1360 clocks, 1280
pairs with DE) with 2 lines of vertical blanking, 40 active lines and one
line of front porch. The knot stream sends rows 0 to 6 at one word a clock
from four clocks after each VSYNC, so rows 5 and 6 refill banks 0 and 1
during active lines. Knots and pixels come from a hash, with both extremes
of each now and then. The configuration (levels 40, 230, 470, 700 and 930,
their gaps, ``enable`` 1, ``bypass`` 0) is committed once after power-up,
and the reload after each reset of ``clk`` brings it back.

Each reset holds ``rst_n`` low for 60.2 ns, the specification's minimum
(4 ``clk`` and 3 ``apb_pclk`` cycles), and starts and ends at least 0.4 ns
away from every edge of both clocks. The testbench asserts it only between
two edges of a cycle in which ``rd_en`` of some bank is high, while the line
has four valid rows and correction is active, and it fails if it cannot find
such a cycle. The read issued for the next edge then never reaches the
macros. The second reset also waits for ``read_done``, so the capture of the
word read at the edge before is cut too.

======  ========================================  ===============  =================
reset   place                                     banks reading    captures pending
======  ========================================  ===============  =================
0       frame 0, line 20, clock 659 (in DE)       1, 2, 3, 4       none
1       frame 2, line 9, clock 5 (prefetch)       0, 1, 2, 3       0, 1, 2, 3
======  ========================================  ===============  =================

The run passes when every comparison holds, each reset has landed during a
read, the capture registers of the two blocks have differed after each
reset, and the frame after each reset is corrected from its first line on,
with reads of the banks. It also checks that the output DE is the input DE
of ten edges before, outside the reset and its synchronizer, and that every
frame without a reset takes all 2247 words.

What a reset of ``clk`` does to the line after it
-------------------------------------------------

The reset clears the bank tags and the primed state, and the block is primed
again only at the next VSYNC. The rest of the frame therefore passes
unchanged and reads no bank, in both blocks, whatever the capture registers
hold. The banks are read again in the next frame, after the table has been
reloaded in its vertical blanking. From then on the two blocks' capture
registers differ for banks 0 to 2 until the first prefetch, for bank 3
until line 8 and for bank 4 until line 16, the first lines that use those
rows. In lines 0 to 15 the vertical stage therefore reads with one or two
banks whose registers differ (0 in the gated block, a word of the last frame
in the ungated one), and the row select masks them. These lines are where
the masking is tested.

Results
-------

Run rs20 is ``make reset-test`` on f514611 with the files of this record.
Its summary reads::

    compared 234173 clk cycles and 96970 apb_pclk cycles, 35621 vertical stage columns, 159 output lines, 204781 pairs
    bank reads 132050, writes held behind a read 0
    reset 0 at 255182.343 ns: 4 banks reading (11110), captures pending 00000
      capture registers apart after the release, cycles by bank 0 to 4: 29257 29257 29257 41497 52377
      rest of frame 0: 19 lines, 24320 pairs compared, 0 changed, bank reads 0 0 0 0 0
      first line after the reset: 1280 pairs, 0 changed
      frame 1: 40 lines, 51200 pairs compared, 51200 changed, bank reads 10412 10412 10406 10400 7806
      its first line: 1280 pairs, 1280 changed
    reset 1 at 1094529.915 ns: 4 banks reading (01111), captures pending 01111
      capture registers apart after the release, cycles by bank 0 to 4: 44871 44871 44871 57111 67991
      rest of frame 2: 31 lines, 39680 pairs compared, 0 changed, bank reads 0 0 0 0 0
      first line after the reset: 1280 pairs, 0 changed
      frame 3: 40 lines, 51200 pairs compared, 51200 changed, bank reads 10412 10412 10406 10400 7806
      its first line: 1280 pairs, 1280 changed
    0 output mismatches, 0 column mismatches, 0 errors
    RESET PASS

"Changed" counts the pairs whose output differs from the input, so it shows
where correction was active. The two blocks agreed in every compared cycle.
The whole target took 39 s (build 36 s on three compile jobs, simulation
2 s). Earlier runs on the same machine took up to 55 s.

Planted faults
--------------

``run.sh --control mask`` removes from both blocks' vertical stage the mask
of a bank that the line does not use, so that bank's capture register is
added to every row. Before a reset both blocks hold the same word there, so
this fault shows only after a reset. ``run.sh --control gate`` clocks the
gated block's capture registers on ``rd_en`` in place of ``read_done``, one
cycle early. ``make reset-test-control`` runs both and requires each to fail
with output mismatches, and the mask fault to fail only after a reset.

=====================  ===========  ======================  ==================================================
run                    verdict      output mismatches       first mismatch
=====================  ===========  ======================  ==================================================
``make reset-test``    RESET PASS   0                       none
``--control mask``     RESET FAIL   40,960                  cycle 61,499, first active line of frame 1
``--control gate``     RESET FAIL   139,163                 cycle 3,027, frame 0 before any reset
=====================  ===========  ======================  ==================================================

The mask fault's 40,960 mismatching pairs fill lines 0 to 15 of frames 1
and 3 (``frame 1: 16 lines with differing pairs, lines 0 to 15``, and the
same for frame 3), exactly the lines after each reset in which bank 3 or
bank 4 has not been read yet. The gate fault differs in every active line
from the first one of frame 0. The control target took 84 s.

A capture register without its reset was also tried, with a copy of the
script that is not kept. It passed (0 mismatches). Such a register holds
the word of the macro's last capture, which is what the ungated register
reloads, so it is not a fault that this comparison can see. After reset 1,
whose capture was cut, its registers held an older word than the ungated
ones for 44,874 cycles, and the mask hid that as well.

What was not checked
--------------------

- No write met a read in a bank (``writes held behind a read 0``), so the
  gated ``hold_addr`` and ``hold_data`` were not exercised. No legal frame
  does this, and the locked testbench's ``knot_first`` run is where it
  happens.
- The comparison is with the RTL before the gates, not with the reference
  model, so a fault that both share is not seen here. The locked testbench
  checks the function.
- Verilator simulates two states, so values unknown after a reset are not
  modelled. The four-state reset simulation covers that for the gated RTL.
- Two landing points, one seed and the minimum reset length were run. A
  reset of ``apb_presetn``, alone or with ``rst_n``, is not part of this
  test.
- The loader's ``wr_data``, which the design review also found to differ
  alone, is compared only through the block's outputs.
- Verilator warns ``MULTIDRIVEN`` on ``u_interp.u_gray.ring`` of the gated
  RTL, whose entries are written from one block per gated clock. The
  comparison held regardless.
