Clock-gate proofs of release 2.0, run gp1
=========================================

Commit f514611 puts clock gates on the register groups of ``clk`` that seldom
load: the banks' holding register and each macro's capture register, the
configuration crossing's three sets, the timing unit's line state, the
vertical stage's column address, and the gray stage's pixel delay, which
becomes ``pixel_p1`` and a ring of seven entries. Its parent 12b363d is
release 1.4 with the rule of release 1.3 in the RTL, and the gates are the
only change between the two. Run gp1 proves each changed part against its
12b363d version with SymbiYosys, and runs the older redundancy proofs of
``tests/formal/run.sh`` on the new RTL.

No functional difference was found. The only difference at any compared
point is the bank's ``rd_data`` after a reset of ``clk`` alone, which the
vertical stage masks, as planned.

How the proofs are built
------------------------

``tests/formal/gates.sh`` takes the six changed modules from 12b363d with
``git show`` and renames each to ``*_ref`` (``tests/formal/gates/sources.py``).
The modules that both sides share (``demura_pkg``, ``dm_clock_gate``,
``dm_csa_tree``, both SRAM wrappers, ``dm_sync`` and ``dm_reset_sync``) must
be byte for byte the same in both commits, or the script stops. Each miter
holds the reference and the gated module side by side on the same inputs.

Every ``dm_clock_gate`` keeps the latch model of ``sg13g2_slgcp_1`` in
``tests/formal/clock_gate.v``. After elaboration ``formalff -declockgate``
turns each gate into the load enable of the registers behind it, which is
how the gate behaves when its enable has settled before the rising edge. The
script fails if a latch is left, and SymbiYosys itself stops on a register
whose clock is still derived. ``scan_en`` is 0 on every gated side.

Resets stay asynchronous in the RTL. SymbiYosys models them at the clock's
resolution (``async2sync``), so a register shows its reset value in every
cycle in which ``rst_n`` is low. Each miter starts with ``rst_n`` low and
then drives it freely, which covers a reset of ``clk`` at any cycle.

Each proof is k-induction with ``smtbmc`` and Yices 2.7.0. The induction
needs invariants besides the compared outputs, mostly that the registers of
both sides agree. They are asserted, so they are proved with the rest and
assume nothing. If the induction does not close, the script runs a bounded
check to 24 clocks (``abc bmc3``), prints ``BOUNDED`` and fails, since a
bounded check is not a proof.

``gates.sh --control`` plants a fault in the gated RTL for each proof and
runs the miter as a bounded check without the invariants, so that the fault
must show at a compared output. A control passes only on a counterexample.
An error, a time-out or a clean bounded run fails the script.

The proofs
----------

==================  ================================================================  ==============  =======
proof               compared                                                          result          time
==================  ================================================================  ==============  =======
``bank_vstage``     five banks and the vertical stage together: ``running``,           proved, k = 2   66 s
                    ``rd_en``, ``rd_addr``, ``column_valid`` and each ``wr_ready``
                    every clock, ``column`` where ``column_valid`` is high, and at
                    each bank's macro pins the enable, write and read every clock,
                    the address where enabled and the data where written
``vstage_rest``     the text of ``dm_vstage`` from the line weights on                 the same        0 s
``gray_ring``       ``dm_gray`` whole, at P1 (``pixel_p1`` against                    proved, k = 1   19 s
                    ``pixel_delay[1]``) and P8 (``pixel_p8``) every clock
``gray_rest``       the text of ``dm_gray`` outside the pixel delay, with P1 under     the same        1 s
                    one name
``cfg_cdc``         every port of ``dm_cfg_cdc`` every clock                          proved, k = 1   2 s
``timing``          every port of ``dm_timing`` every clock, and that ``row_select``   proved, k = 1   1 s
                    changes only in a cycle with ``line_start`` high
``loader``          every port of ``dm_loader`` but the new ``wr_pending``, and that   proved, k = 1   2 s
                    a bank's ``wr_en`` comes only with ``wr_pending``
==================  ================================================================  ==============  =======

Times are wall clock on a shared machine. ``bank_vstage`` runs to depth 6
and the others to depth 4. The whole run took 92 s and printed::

    bank_vstage                  PROVED                                66 s  k=2 of depth 6
    vstage_rest                  SAME                                   0 s  dm_vstage.sv equals 12b363d from the line weights on (135 lines)
    gray_ring                    PROVED                                19 s  k=1 of depth 4
    gray_rest                    SAME                                   1 s  dm_gray.sv equals 12b363d outside the pixel delay (292 lines)
    cfg_cdc                      PROVED                                 2 s  k=1 of depth 4
    timing                       PROVED                                 1 s  k=1 of depth 4
    loader                       PROVED                                 2 s  k=1 of depth 4

The loader's only change is the new output, so its proof mainly records that
nothing else moved, and proves the rule that the bank pair takes from it.
Its invariants also say that no bank number above 4 is reached, because such
a number indexes past the bank tags, where each side would read a free value
of its own.

The bank alone
--------------

A miter of one bank at its own ports (``bank_alone``) fails two clocks after
a reset of ``clk``. The macro still shows the word of a read before the
reset. The ungated capture register reloads it at the first edge after the
reset, and the gated one keeps 0 until the next read. The script prints the
counterexample in every run, and fails if it goes away or if another
assertion fails first::

    bank_alone                   COUNTEREXAMPLE, as expected            1 s  step 2, build/formal/gates/bank_alone/bmc/engine_0/trace.vcd
        step                          0             1             2
        rst_n                         0             1             1
        rd_en                         0             0             0
        macro_word         800000000000  800000000000  800000000000
        u_ref.rd_data                 0             0  800000000000
        u_gated.read_done             0             0             0
        u_gated.rd_data               0             0             0

The banks and the vertical stage together
------------------------------------------

The vertical stage takes ``rd_data`` into its datapath only two clocks after
the read of the line's banks, and masks every bank that the line does not
use with the row's valid bit, so the stale word never reaches a valid
``column``. The pair is therefore proved together. Its invariants say that
``read_done`` is the last clock's read, that the two capture registers agree
once the gated one has captured after the reset, that the banks of the line
have been read and captured when a column enters the datapath, and that the
datapath's registers agree on the column's way to the window.

The pair runs on free inputs with three rules from its surroundings:

- Each macro changes its output only at a read at its pins, and then shows a
  free word, which both sides see. The kit's behavioural model loads its
  output register only with ``A_REN`` high, and a bank never reads and
  writes a macro in the same cycle. The macro's contents are not modelled,
  so the write pins are compared instead.
- A bank's ``wr_en`` comes only with ``wr_pending``, as ``loader`` proves.
- Outside reset, ``row_select`` changes only in a cycle with ``line_start``
  high, as ``timing`` proves. A free ``row_select`` would let a line use a
  bank that the stage has not read since the reset, which the timing unit
  never does.

One part is cut. The first compression tree of each plane (``u_tree_v1``,
17 rows to 4) is replaced on both sides by free rows, which must agree
whenever the two trees' partial products agree. That is all a tree can do,
because its code is the same in both releases: ``vstage_rest`` checks that
``dm_vstage`` is the same text from the line weights on, and
``dm_csa_tree`` is among the shared files. With the cut the induction closes
at k = 2 in under two minutes.

The whole pair, without the cut and without the last two of those invariants,
runs as ``gates.sh bank_vstage_whole``. On the committed files it closed at
k = 5 of depth 6 in 486 s::

    bank_vstage_whole            PROVED                               486 s  k=5 of depth 6

Earlier runs of the same pair took 485 s, 674 s and 707 s, and one was
stopped after 35 minutes with the induction still open. Its time varies too
much for the default list, so it runs only when named.

Controls
--------

Each planted fault failed its proof at a compared output (``gates.sh
--control``, 110 s)::

    bank_vstage-hold_gate        FAIL, as it must                      25 s  bank_vstage._witness_.check_8153 at bank_vstage.sv:148.9-148.91 step 4
    bank_vstage-capture_early    FAIL, as it must                      33 s  bank_vstage._witness_.check_8132 at bank_vstage.sv:136.7-136.43 step 7
    bank_vstage-column_gate      FAIL, as it must                      29 s  bank_vstage._witness_.check_8125 at bank_vstage.sv:133.5-133.43 step 4
    vstage_rest-vstage_rest      DIFFERENT, as it must                  0 s  sources.py: dm_vstage.sv differs from 12b363d from the line weights on, near: ...
    gray_ring-ring_pointer       FAIL, as it must                       7 s  gray_ring._witness_.check_6414 at gray_ring.sv:61.5-61.45 step 3
    gray_rest-gray_rest          DIFFERENT, as it must                  0 s  sources.py: dm_gray.sv differs from 12b363d outside the pixel delay, near: ...
    cfg_cdc-staging_gate         FAIL, as it must                       3 s  cfg_cdc._witness_.check_332 at cfg_cdc.sv:105.5-105.35 step 8
    timing-line_gate             FAIL, as it must                       3 s  timing._witness_.check_472 at timing.sv:105.5-105.35 step 6
    timing-row_select_frame      FAIL, as it must                       3 s  timing._witness_.check_474 at timing.sv:105.5-105.35 step 4
    loader-pending_tail          FAIL, as it must                       4 s  loader._witness_.check_706 at loader.sv:83.5-83.48 step 4
    loader-address_tail          FAIL, as it must                       3 s  loader._witness_.check_703 at loader.sv:82.5-82.33 step 5

=====================  ==========================================================  =====================================
fault                  change                                                      fails at
=====================  ==========================================================  =====================================
``hold_gate``          the hold gate opens only while ``hold_valid`` is set, so    write address at the macro pins
                       it misses every load
``capture_early``      the low macro's capture gate opens on ``rd_en``, a clock    ``column``
                       before the word
``column_gate``        the column gate misses ``line_start``                       ``rd_addr``
``vstage_rest``        the vertical stage's constant row is 0                      text check
``ring_pointer``       P8 is read from the entry after the one that the slot       ``pixel_p8``
                       names
``gray_rest``          one term of the gray stage's bracket search is inverted     text check
``staging_gate``       the staging gate never opens                                ports
``line_gate``          the line gate misses ``frame_start``                        ports
``row_select_frame``   ``row_select`` also loads at a frame restart                ports
``pending_tail``       ``wr_pending`` comes from the queue's tail                  a ``wr_en`` without ``wr_pending``
``address_tail``       ``wr_addr`` comes from the queue's tail                     ports
=====================  ==========================================================  =====================================

The script's own reporting was tried once with the ring's invariants taken
out, so that its induction could not close. It printed ``gray_ring BOUNDED
to 24, not proved`` and exited with 1.

Redundancy proofs on the new RTL
--------------------------------

``tests/formal/run.sh`` proves that mutants 17, 96 and 104 of the sign-off's
mutant check change nothing at the ports. On f514611 as committed, three of
its ten proofs stopped:

- ``bank_miter``: ``mutate.py`` did not find the reset of ``hold_valid``,
  which now has a block of its own.
- ``bank_read`` and ``window_fill``: SymbiYosys stopped on the timing unit's
  gated clock (``derived signal \dut.u_interp.u_timing.clk_line ... is used
  as clock``). The older gates of the vertical stage and the window lay
  outside the cones of their assertions, or ran under ``multiclock on``.

The front end now applies ``formalff -declockgate`` and fails if a gate's
latch remains. ``bank_miter`` ties ``scan_en`` to 0 and gives ``wr_pending``
a free input of its own, where the open port had been free only through
``setundef``. ``mutate.py`` makes the new ``hold_valid`` block a plain flip-flop
with the same next state. Nothing that the proofs assert changed.

=================  ====================  ===========  ============================================
proof              f514611 as committed  repaired     control
=================  ====================  ===========  ============================================
``loader_mark_0``  pass, 5 to 6 s        pass, 6 to   fails, 18 points unproved, 11 to 12 s
to ``_4``                                8 s
``bank_miter``     stopped               pass, 1 s    fails, counterexample at step 3, 2 s
``bank_read``      stopped               pass, 121 s  fails, counterexample at step 779, 308 s
``vstage_pair``    pass, 97 s            pass, 122 s  fails, 4 points unproved, 115 s
``window_fill``    stopped               pass, 159 s  time-out at 3,600 s, not seen to fail
``window_pair``    pass, 525 s           pass, 148 s  fails, counterexample, 5 s
=================  ====================  ===========  ============================================

``window_pair`` runs under ``multiclock on`` as before, and with the gates as
enables it takes 148 s instead of 525 s. With the verdict column below, the
last run of all ten took 468 s and exited with 0::

    loader_mark_0    PASS     5 s  EQUIV     build/formal/loader_mark_0
    loader_mark_1    PASS     6 s  EQUIV     build/formal/loader_mark_1
    loader_mark_2    PASS     5 s  EQUIV     build/formal/loader_mark_2
    loader_mark_3    PASS     4 s  EQUIV     build/formal/loader_mark_3
    loader_mark_4    PASS     4 s  EQUIV     build/formal/loader_mark_4
    bank_miter       PASS     2 s  PASS      build/formal/bank_miter
    bank_read        PASS    81 s  PASS      build/formal/bank_read
    vstage_pair      PASS   104 s  EQUIV     build/formal/vstage_pair
    window_fill      PASS   186 s  PASS      build/formal/window_fill
    window_pair      PASS    71 s  PASS      build/formal/window_pair

The ``window_fill`` control (a window that stops filling at three columns)
ran into the 3,600 s time-out of abc pdr, and ``run.sh`` printed it as
``FAIL``, the result that a control expects. The same control on 12b363d,
with that commit's scripts, also ran into the time-out (3,609 s), so this is
not new. A counterexample needs complete rows in the banks and a corrected
line after them, so it is hundreds of clocks long (the ``bank_read``
control's is 779). ``run.sh`` now
prints the engine's own verdict beside each result (``FAIL``, ``TIMEOUT``,
``ERROR``, or ``EQUIV`` and ``UNPROVED`` for the equivalence passes), so
such a case can be told apart. The control stays a listed miss.

What is not proved
------------------

- The top level's new wiring (``scan_en`` to the crossing, the banks and the
  timing unit, ``wr_pending`` from the loader to every bank) was read in the
  diff and is in no miter.
- The first compression tree of the vertical stage and the gray stage's
  correction path are left to the text checks, which show the same code as
  in 12b363d. The gray stage's correction reads P1, which is proved equal.
- The clock gates are proved as load enables. That each enable settles
  before the rising edge is the gating check of static timing, and test mode
  (``scan_en`` high) is not covered.
- Resets are taken at the clock's resolution, and recovery and removal are
  left to timing.
- The macros are the model above, not the kit's netlist or its behavioural
  model.
- The locked testbench and a directed test of a ``clk`` reset during a read
  were not run here.
- The ``window_fill`` control has not been seen to fail (above).
- Whether the sign-off's mutant draw on the new RTL still holds mutants 17,
  96 and 104 was not checked. ``run.sh`` proves them as ``mutate.py`` now
  writes them.
