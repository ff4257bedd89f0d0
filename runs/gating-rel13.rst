Clock-gating candidates on ``clk``, run rel13
=============================================

Of the 5,398 flip-flops of the fixed base revision, 1,848 sit on the
free-running ``clk``: 833 in registers that load under an enable written in
the RTL, 940 in registers that load on every edge and 75 spares. This record
gives, for each of those registers, the condition under which it loads, how
often that condition holds on the workload, and what a clock gate on it would
save. The power figures are those of run rel13, revision ``demura_fix``
(``power/instances.tsv`` and ``activity/activity.tcl`` of its sign-off
folder, typical corner). The load counts come from the RTL in Verilator, on
the bench's ``workload`` test. Nothing in the RTL was changed.

Method
------

``scripts/gating_loads.py`` reads the RTL with Yosys as synthesis does
(``read_slang``) and lists every register with its clock and the wire names
that alias its output. For each register on ``clk`` it reads the load
condition from the register's ``always_ff``: the ``if`` conditions on the
paths to its assignments, the reset branch aside, simplified as a sum of
products of the conditions as written. A probe module bound into each RTL
module counts the ``clk`` edges at which each condition holds between the
bench's ``FIGURE workload_start_ns`` and ``workload_end_ns``. The bench runs
twice, once for the window and once to count, and is not changed. It fails on
a failing bench, a missing window, and any register on ``clk`` whose
``always_ff`` it cannot read (it reads ``begin``/``end``, ``if``/``else`` and
nonblocking assignments), listing those registers.

``scripts/gating_candidates.py`` traces each flip-flop of the power report to
its RTL register through those wire names, since synthesis often names a
register after a module that only reads it. The loader's ``head_data`` shows
in the netlist as ``gen_bank[0].u_bank.wr_data``, its ``head_addr`` as
``gen_bank[0].u_bank.wr_addr``, and the shadow configuration
``u_cfg_cdc.shadow`` as ``cfg_gaps`` and ``cfg_levels``. The earlier
candidate list, which grouped by netlist name, counted these as bank and
top-level registers. Registers are grouped by RTL name with instance indices
taken off, and bits are the group's flip-flops in the netlist.

The saving is estimated per instance as the flip-flops' internal power times
(1 - load duty), less the power of one ``sg13g2_lgcp_1``. The gate's power is
taken from the kit's typical Liberty at a 0.1 ns transition: 0.0155 pJ on
``CLK`` every cycle, ``GCLK`` on the enabled cycles with the flip-flops' clock
pins as load, ``GATE`` at each change of the enable, and leakage. At
120.74 MHz that is 1.9 uW with the gate always off and 3.6 uW always on. The
flip-flops' internal power is mostly, but not only, their clock pin's, and
the switching of the clock net that the gate would stop is left out. All
figures are typical-corner estimates.

Runs
----

The table below counts the loads on the RTL and bench of release 1.3
(commit 8288133, with the same RTL as main). The workload window is 24,216.6
to 215,843.0 ns, 23,138 rising edges of ``clk``, the window of rel13's
activity. No knot word arrives in it. The same harness on rel13's fixed
sources (the patched ``dm_timing.sv`` and bench, whose SHA-256 equal the
inputs recorded in the ``demura_fix`` sign-off) gave the same counts for all
93 registers on ``clk``, so the line numbers below are those of ``rtl/``.
The command was::

    python3 scripts/gating_candidates.py SIGNOFF_DIR --bench RELEASE_1_3/tb/demura_tb.sv \
      --root RELEASE_1_3 --design RELEASE_1_3/design.json --build BUILD

The tables in this record are the output of ``scripts/gating_candidates.py``,
the second one cut to its largest rows and the last one comparing two of its
runs. Groups with a load enable, by saving:

==================================  ==========================================================================================================================================  ====  =========  =========  ==============  ==========  ===========
group                               load enable (file:line)                                                                                                                     bits  load duty  Q toggles  clock activity  power (mW)  saving (mW)
==================================  ==========================================================================================================================================  ====  =========  =========  ==============  ==========  ===========
``gen_bank[*].u_bank.hold_data``    ``!hold_valid && (wr_en && rd_en)`` dm_bank.sv:33,37                                                                                        240   0.0000     0.0000     1.00            1.274       1.265
``u_cfg_cdc.shadow``                ``frame_start && load_pending`` dm_cfg_cdc.sv:139                                                                                           116   0.0000     0.0000     1.00            0.614       0.612
``u_cfg_cdc.holding``               ``commit_keep`` dm_cfg_cdc.sv:120                                                                                                           116   0.0000     0.0000     1.00            0.610       0.608
``u_cfg_cdc.staging``               ``commit_copy`` dm_cfg_cdc.sv:112                                                                                                           116   0.0000     0.0000     1.00            0.604       0.603
``gen_bank[*].u_bank.hold_addr``    ``!hold_valid && (wr_en && rd_en)`` dm_bank.sv:33,37                                                                                        45    0.0000     0.0000     1.00            0.251       0.242
``u_interp.u_timing.row_select``    ``hsync_start`` dm_timing.sv:139                                                                                                            20    0.0007     0.0000     1.00            0.106       0.104
``u_interp.u_timing.interval``      ``hsync_start || frame_start`` dm_timing.sv:139,146                                                                                         8     0.0007     0.0000     1.00            0.042       0.040
``u_interp.u_vstage.rd_addr``       ``issue && !line_start`` dm_vstage.sv:83,99                                                                                                 9     0.2250     0.0492     1.00            0.044       0.031
``u_interp.u_vstage.next_column``   ``line_start || (issue && next_column != 9'(LAST_COLUMN) && !repeat_first)`` dm_vstage.sv:83,99,101,103                                     9     0.2222     0.0492     1.00            0.044       0.031
``gen_bank[*].u_bank.hold_valid``   ``(!rd_en && hold_valid) || (!hold_valid && (wr_en && rd_en))`` dm_bank.sv:33,34,37                                                         5     0.0000     0.0000     1.00            0.026       0.017
``u_interp.u_window.window_count``  ``line_start || (shift && filling)`` dm_window.sv:38,43                                                                                     3     0.0037     0.0020     1.00            0.017       0.015
``u_interp.u_timing.line_count``    ``hsync_start || frame_start`` dm_timing.sv:139,146                                                                                         3     0.0007     0.0004     1.00            0.015       0.013
``u_interp.u_timing.line_phase``    ``hsync_start`` dm_timing.sv:139                                                                                                            3     0.0007     0.0004     1.00            0.013       0.011
``u_cfg_cdc.commit_count``          ``(!commit_ack && commit_sync) || (!commit_ack && commit_count != 2'd0)`` dm_cfg_cdc.sv:85,89,90                                            2     0.0000     0.0000     1.00            0.010       0.009
``u_cfg_cdc.clear_count``           ``(!clear_ack && clear_sync) || (!clear_ack && clear_count != 2'd0)`` dm_cfg_cdc.sv:191,195,196                                             2     0.0000     0.0000     1.00            0.010       0.008
``u_cfg_cdc.clear_staging``         ``clear_copy`` dm_cfg_cdc.sv:212                                                                                                            2     0.0000     0.0000     1.00            0.010       0.008
``u_interp.u_vstage.running``       ``line_start || frame_start`` dm_vstage.sv:83,93                                                                                            1     0.0007     0.0000     1.00            0.006       0.004
``u_interp.u_vstage.repeat_first``  ``line_start || (issue && repeat_first)`` dm_vstage.sv:83,99,101                                                                            1     0.0015     0.0015     1.00            0.006       0.004
``u_interp.u_timing.line_missing``  ``hsync_start`` dm_timing.sv:139                                                                                                            1     0.0007     0.0000     1.00            0.005       0.004
``u_cfg_cdc.primed``                ``frame_start`` dm_cfg_cdc.sv:152                                                                                                           1     0.0000     0.0000     1.00            0.005       0.003
``u_cfg_cdc.commit_ack``            ``(!commit_sync && commit_ack) || (commit_sync && !commit_ack && commit_count != 2'd0 && commit_count == 2'd3)`` dm_cfg_cdc.sv:85,86,89,95  1     0.0000     0.0000     1.00            0.005       0.003
``u_cfg_cdc.reload_req``            ``!reset_done || commit_keep`` dm_cfg_cdc.sv:168,170                                                                                        1     0.0000     0.0000     1.00            0.005       0.003
``u_cfg_cdc.load_pending``          ``commit_keep || frame_start`` dm_cfg_cdc.sv:129,131                                                                                        1     0.0000     0.0000     1.00            0.005       0.003
``u_cfg_cdc.clear_ack``             ``(!clear_sync && clear_ack) || (clear_sync && !clear_ack && clear_count != 2'd0 && clear_count == 2'd3)`` dm_cfg_cdc.sv:191,192,195,201    1     0.0000     0.0000     1.00            0.005       0.003
``u_interp.u_timing.pair_phase``    ``hsync_start || de_p0`` dm_timing.sv:170,173                                                                                               2     0.8859     0.6639     1.00            0.017       -0.001
``u_interp.u_timing.pair_started``  ``hsync_start || de_p0`` dm_timing.sv:170,173                                                                                               1     0.8859     0.0014     1.00            0.006       -0.003
``u_interp.u_timing.line_had_de``   ``hsync_start || frame_start || de_p0`` dm_timing.sv:139,146,150                                                                            1     0.8859     0.0014     1.00            0.005       -0.003
``u_loader.head_valid``             ``pop || !head_valid`` dm_loader.sv:253                                                                                                     1     1.0000     0.0000     1.00            0.006       -0.003
``u_loader.tail_valid``             ``pop || !tail_valid`` dm_loader.sv:273                                                                                                     1     1.0000     0.0000     1.00            0.005       -0.003
``u_loader.head_bank``              ``pop || !head_valid`` dm_loader.sv:253                                                                                                     3     1.0000     0.0000     1.00            0.015       -0.004
``u_loader.tail_bank``              ``pop || !tail_valid`` dm_loader.sv:273                                                                                                     3     1.0000     0.0000     1.00            0.018       -0.004
``u_loader.head_data``              ``pop || !head_valid`` dm_loader.sv:253                                                                                                     48    1.0000     0.0000     1.00            0.248       -0.004
``u_loader.tail_data``              ``pop || !tail_valid`` dm_loader.sv:273                                                                                                     48    1.0000     0.0000     1.00            0.248       -0.004
``u_loader.head_addr``              ``pop || !head_valid`` dm_loader.sv:253                                                                                                     9     1.0000     0.0000     1.00            0.050       -0.004
``u_loader.tail_addr``              ``pop || !tail_valid`` dm_loader.sv:273                                                                                                     9     1.0000     0.0000     1.00            0.048       -0.004
==================================  ==========================================================================================================================================  ====  =========  =========  ==============  ==========  ===========

The 35 groups hold 833 flip-flops and 4.401 mW, and the positive savings
add up to 3.645 mW, against 15.94 mW of clock power and 70.73 mW in all in
the sign-off. Groups with the same enable in one instance, such as a bank's
``hold_data`` and ``hold_addr``, can share a gate, which the table charges
once per group.

The loader's write queue loads on every edge by its enable as written,
because an empty entry takes the bus whether or not a word is pushed. A gate
there needs the push in its enable, and then saves most of its 0.638 mW.

Groups that never load
----------------------

Fourteen groups load on no edge of the window. The banks' holding register
(``hold_data``, ``hold_addr`` and ``hold_valid``, 1.524 mW of saving) loads
only when a write meets a read of the same bank, and in a legal frame the
bank being filled is never read. We ran all twelve tests of the bench with
the window over the whole run: the holding register loaded only in
``knot_first``, 1,461 times, all in its frames 6 and 7. Those frames put
marked words inside a loading table, so the new rows go into banks that the
line in progress reads, which is the case that sets ``knot_misaligned``
(Demura interpolator interface, "Frame restart and the marked word").

The other eleven are the configuration crossing (``staging``, ``holding``,
``shadow`` and their handshake and status-clear registers). They load on a
commit, a status clear or a frame start, none of which falls inside a
mid-frame window, and a few times per frame at most in any workload.

Groups without a load enable
----------------------------

These load on every edge, so a gate needs a new enable in the RTL. The 19
largest:

==================================  =====================  ====  =========  ==============  ==========  =====================
group                               always_ff (file:line)  bits  Q toggles  clock activity  power (mW)  synthesis enable bits
==================================  =====================  ====  =========  ==============  ==========  =====================
``u_interp.u_gray.pixel_delay``     dm_gray.sv:71          480   0.4427     1.00            3.416       0
``gen_bank[*].u_bank.rd_data``      dm_bank.sv:87          200   0.0770     1.00            0.963       0
``u_interp.u_apply.pix_out_data``   dm_apply.sv:22         60    0.4414     1.00            0.442       0
``u_interp.u_timing.pixel_p0``      dm_timing.sv:50        60    0.4427     1.00            0.433       0
``u_loader.current.rows``           dm_loader.sv:213       40    0.0000     1.00            0.210       40
``u_loader.current.column``         dm_loader.sv:213       9     0.0000     1.00            0.049       9
``u_interp.u_timing.vsync_delay``   dm_timing.sv:70        9     0.0000     1.00            0.048       0
``u_interp.u_timing.hsync_delay``   dm_timing.sv:70        9     0.0015     1.00            0.046       0
``u_interp.u_timing.valid_delay``   dm_timing.sv:70        8     0.0014     1.00            0.046       0
``u_loader.current.row``            dm_loader.sv:213       8     0.0000     1.00            0.043       8
``u_interp.u_timing.de_delay``      dm_timing.sv:70        9     0.0014     1.00            0.042       0
``u_interp.u_vstage.pipe``          dm_vstage.sv:74        5     0.4427     1.00            0.037       0
``u_interp.u_vstage.rd_en``         dm_vstage.sv:74        5     0.3099     1.00            0.032       0
``u_interp.u_vstage.held``          dm_vstage.sv:74        4     0.2228     1.00            0.029       0
``u_loader.current.full``           dm_loader.sv:213       5     0.0000     1.00            0.027       5
``u_loader.current.used``           dm_loader.sv:213       5     0.0000     1.00            0.026       0
``u_loader.current.bank``           dm_loader.sv:213       3     0.0000     1.00            0.017       3
``u_interp.u_window.ahead_count``   dm_window.sv:34        3     0.1485     1.00            0.016       0
``u_loader.current.state``          dm_loader.sv:213       2     0.0000     1.00            0.012       0
==================================  =====================  ====  =========  ==============  ==========  =====================

The other 16 are single flip-flops (synchronizers, input syncs and event
flags) of 0.081 mW together, for 940 flip-flops and 6.017 mW in all. The
last column counts the bits for which synthesis found a hold condition
itself (``$_DFFE_`` cells).

The banks' ``rd_data`` is the largest that a new enable would serve. It
captures the macro output on every edge, although the macro holds its output
until the next read. A gate enabled by ``rd_en`` delayed one clock would add
nothing to the macro's data path. At this window's read duties (0.225 for
banks 0 to 2, 0.113 for bank 3, 0.000 for bank 4, the ``rd_en`` duties of the
activity file) the same estimate gives about 0.80 mW. The loader's table
registers (``u_loader.current``, 0.384 mW) are written every edge from
``advance()``, and synthesis already found a hold condition for 65 of their
72 bits, so an enable on a loaded word or a restart would serve them. The
pixel registers (``pixel_delay``, ``pixel_p0``, ``pix_out_data``) carry the
input through blanking as well, so they are no candidates.

The 75 spare flip-flops (0.419 mW) stay on the free-running clock for later
metal fixes.

Main's bench, window of whole lines
-----------------------------------

Main's bench at commit 994ac5e measures from the HSYNC edge that starts the
prefetch of line 16 to that of line 32, while rows 5 and 6 stream in at the
nominal rate: 204,432.9 to 384,649.2 ns, 21,760 edges (equal to the bench's
own ``FIGURE workload_clocks``) and 642 knot words. With the same rel13 power,
its load counts change only these groups:

==================================  ===================  ===================
group                               load duty, rel13     load duty, main
==================================  ===================  ===================
``u_interp.u_vstage.rd_addr``       0.2250               0.2390
``u_interp.u_vstage.next_column``   0.2222               0.2360
``u_interp.u_timing.pair_phase``    0.8859               0.9419
``u_interp.u_timing.pair_started``  0.8859               0.9419
``u_interp.u_timing.line_had_de``   0.8859               0.9419
==================================  ===================  ===================

The holding register still never loads while rows 5 and 6 are written into
banks 0 and 1, and the loader's queue is still at duty 1. The positive
savings come to 3.644 mW, and to the same with the stream held off
(``--plusarg +stream_held``, 8 lines, 10,880 edges). These figures mix the
new window's duties with power from the old one, so they hold only until a
sign-off on the new window gives its own power.

Not run or not checked
----------------------

- Slow and fast corners, the clock net's switching, and the tree that each
  new gate needs (insertion delay, skew, hold on the enable paths) are not
  estimated. Each 116-bit configuration register would load ``GCLK`` with
  0.34 pF of clock pins, past the Liberty table's 0.3 pF, so it needs a
  larger gate or a buffer behind it. The estimate takes 0.3 pF there.
- ``apb_pclk`` was not analysed (``--clock apb_pclk`` is untried).
- 18 flip-flops on the gray stage's gated clocks carry names of derived wires
  and are not traced; they are outside this analysis.
- ``tests/gating/bad_inputs.sh`` shows each failure of both scripts on a
  damaged input, except a failing bench, which needs a full Verilator build
  (about six minutes).
