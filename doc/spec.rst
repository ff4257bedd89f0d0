Demura interpolator specification
=================================

The demura interpolator corrects the mura of a QHD panel (2560 x 1440) in the
timing controller. The panel's correction is stored as signed 8-bit offsets on
an 8-pixel knot grid of 321 x 181 knots, with one knot plane for each of
``PLANES`` gray levels (5 in this revision). Every clock the block takes a pair
of 30-bit RGB pixels with DE, HSYNC and VSYNC, interpolates an offset for each
pixel with a bicubic Catmull-Rom filter over the knot grid, interpolates
linearly between the two gray planes that bracket each subpixel, adds the
result and clips it. The pair leaves exactly 10 clocks later, with DE and the
syncs delayed by the same 10 clocks.

The knot table arrives once a frame from the chip's flash loader as a stream
of 48-bit words, one knot with all its planes. Five row banks of SRAM hold the
rows that the filter needs. Four of them feed the filter while the fifth is
refilled.

The reference model in ``model/demura_model.py`` is the bit-exact statement
of the arithmetic below. Where this document and the model differ, the model
is wrong and is corrected.

Clocks, modes and targets
-------------------------

=============  =========================  ===============  ==========================
clock          functional mode ``func``   shift mode       notes
=============  =========================  ===============  ==========================
``clk``        8.2815 ns (120.75 MHz)     40 ns (25 MHz)   8.0 ns (125 MHz) after ECO
``apb_pclk``   20 ns (50 MHz)             40 ns            asynchronous to ``clk``
=============  =========================  ===============  ==========================

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1.
The uncertainty is 240 ps for setup and 50 ps for hold on every clock in every
mode. Setup is signed off at slow_1p08V_125C, hold at slow_1p08V_125C and
fast_1p32V_m40C, with 5% OCV on cells and nets.

The base revision is synthesized, placed, clocked and repaired against
8.0 ns and signed off at 8.2815 ns from the same SDC, because the ECO to
125 MHz may only resize, add or move standard cells on at most 4% of the
instances. From release 1.2 the flow's stages estimate wires with resistance
and capacitance per layer fitted to the sign-off's extraction of this design
at its nominal corner, and take the cut resistances from the technology LEF.
After detailed routing the flow extracts the layout as sign-off
does and repairs it at 8.2815 ns: nets over their slew or capacitance limit,
setup by upsizing, and hold at the fast corner, with registers, macros and
the clock trees left as they are. Every base run records the endpoints with
less than 0.28 ns of slack at 8.2815 ns, since those are the ECO's work.

================================  ===========================================
item                              target
================================  ===========================================
pixel latency                     exactly 10 clocks
throughput                        2 pixels a clock, sustained
pixel input delay                 45% of the ``clk`` period
pixel output delay                40% of the ``clk`` period
knot stream input/output delay    50% of the ``clk`` period
APB input/output delay            10 ns of 20 ns
scan ports in ``shift``           40% of 40 ns
static IR drop                    3% of the supply on each rail
signal layers                     Metal1 to Metal5
block supply pins                 TopMetal1 (TopMetal2 belongs to the chip)
utilization                       56%, outline about 2:1
================================  ===========================================

Video timing
------------

Pixel pair ``q`` of a line holds pixels ``x = 2q`` (``pix_in_data[29:0]``)
and ``x = 2q + 1`` (``pix_in_data[59:30]``). In each pixel R is in bits
[29:20], G in [19:10] and B in [9:0]. All syncs and DE are active high.

The block counts the pairs with DE high since the last HSYNC leading edge,
so the first pair with DE high in a line is pair 0. Lines are counted from
the VSYNC leading edge. The line index ``y`` of a line is the number of lines
with DE high since the last VSYNC leading edge. A line with no DE (vertical
blanking) does not advance ``y``.

The source must keep the following timing, counted in ``clk`` edges at the
block's ports. Edge ``h`` is the one at which an HSYNC leading edge is first
sampled, and edge ``d`` the last one at which a line's DE is sampled high.

==============================================  ===================  ===========
rule                                            limit                QHD RB
==============================================  ===================  ===========
DE of the line first sampled high               ``h + 32`` or later  ``h + 56``
next HSYNC leading edge first sampled           ``d + 9`` or later   ``d + 25``
HSYNC high time                                 1 clock or more      16 clocks
DE high time in a line                          1 clock or more      1280 clocks
==============================================  ===================  ===========

With the next HSYNC leading edge at ``d + 9``, 8 cycles with DE low lie
between. DE is high in one run per line. A line may be shorter than 1280
pairs and a frame may have fewer than 1440 active lines. Pairs beyond 1280
and lines beyond 1440 are corrected with the edge knots. Lines and frames
have no upper length. A VSYNC leading edge may come in the same cycle as an
HSYNC leading edge or anywhere in the horizontal blanking, but never between
an HSYNC leading edge and the end of that line's DE. In a line without DE it
may come in any cycle. When both rise in one cycle, the frame restart comes
first, so that HSYNC starts the prefetch of line 0.

Arithmetic
----------

Knots and weights
~~~~~~~~~~~~~~~~~

A knot ``K[r][c][p]`` is the signed 8-bit offset of plane ``p`` at knot row
``r`` (0 to 180) and column ``c`` (0 to 320), in quarter codes of the 10-bit
pixel scale. Knot ``(r, c)`` sits on pixel ``(8c, 8r)``.

The filter is Catmull-Rom (cubic convolution, a = -0.5). At phase ``k/8``
(``k`` = 0 to 7) its four weights, scaled by 1024, are integers:

====  =======  ======  ======  ======
k     W0       W1      W2      W3
====  =======  ======  ======  ======
0     0        1024    0       0
1     -49      987     93      -7
2     -72      888     232     -24
3     -75      745     399     -45
4     -64      576     576     -64
5     -45      399     745     -75
6     -24      232     888     -72
7     -7       93      987     -49
====  =======  ======  ======  ======

``W0 = -k^3 + 16k^2 - 64k``, ``W1 = 3k^3 - 40k^2 + 1024``,
``W2 = -3k^3 + 32k^2 + 64k`` and ``W3 = k^3 - 8k^2``. Each row sums to 1024.
The weights are held as 12-bit signed constants.

Vertical stage
~~~~~~~~~~~~~~

For line ``y`` the knot interval is ``j = y >> 3`` and the phase is
``ky = y & 7``. The four rows are ``clamp(j - 1 + t, 0, 180)`` for ``t`` = 0
to 3. A line with a row that is not valid for it passes unchanged (see
`Late and missing rows`_). For each column ``c`` and plane ``p``::

    Sy = sum over t of W[ky][t] * K[row_t][c][p]      (19 bits signed)
    V[c][p] = (Sy + 32) >> 6                          (13 bits signed)

``>>`` is an arithmetic shift, so the rounding is half up. ``V`` is in units
of 1/64 code.

Horizontal array
~~~~~~~~~~~~~~~~

For pixel ``x`` the knot interval is ``i = x >> 3`` and the phase is
``kx = x & 7``. Both pixels of a pair share one interval. The four columns are
``clamp(i - 1 + t, 0, 320)``. For each plane::

    Sx = sum over t of W[kx][t] * V[col_t][p]         (23 bits signed)
    O[p] = (Sx + 2048) >> 12                          (11 bits signed)

``O`` is the plane offset of the pixel in units of 1/16 code. Its magnitude
never exceeds 801, because the sum of the absolute weights is at most 1280.

Gray stage
~~~~~~~~~~

The register file holds ``PLANES`` level positions ``L[0..PLANES-1]``
(10 bits) and ``PLANES - 1`` gaps ``G[0..PLANES-2]`` (16 bits unsigned, unit
2^-15). Software sets the levels in ascending order and
``G[k] = round(32768 / (L[k+1] - L[k]))``. The hardware does not check the
order. For each subpixel value ``v`` (10 bits)::

    n = number of k with v >= L[k]
    k = clamp(n - 1, 0, PLANES - 2)
    d = v - L[k]                                      (11 bits signed)
    t = 0                                if d <= 0
    t = min((d * G[k]) >> 5, 1024)       otherwise    (0 to 1024, unit 1/1024)
    off = (O[k] * 1024 + (O[k+1] - O[k]) * t + 512) >> 10

``off`` is in units of 1/16 code and lies between ``O[k]`` and ``O[k+1]``.
``d * G[k]`` takes the 10 low bits of ``d`` (``d`` is positive there) as an
unsigned 10 x 16 product.

Apply
~~~~~

::

    out = clamp(v + ((off + 8) >> 4), 0, 1023)

Each subpixel uses the plane offsets of its own pixel. When correction is not
active (see `Configuration`_), DE is low or the line has a row that is not
valid, ``out = v``.

Pipeline
--------

The pair sampled at clock edge ``n`` is driven on ``pix_out_*`` from edge
``n + 9`` on, so the next block samples it at edge ``n + 10``. The pixel path
has exactly ten register stages, ``P0`` (input registers) to ``P9`` (output
registers), and every output comes straight from a register. DE, HSYNC and
VSYNC take the same ten stages. No stage holds a whole multiply with its
carry-propagate add: products leave their stage in carry-save form and the add
and the saturation follow in the next one.

=====  ============================================  ================================
stage  pixel path                                    offset path
=====  ============================================  ================================
P0     input registers                               phase weights selected
P1     ``v`` minus every level, bracket ``k``        x dot products, partial products
P2     ``d * G[k]``, partial products, carry-save    compression, carry-save
P3     carry-propagate add, saturate ``t``           carry-propagate add, round
P4     ``t`` held                                    plane offsets ``O`` registered
P5     select ``O[k]``, ``O[k+1]``, difference
P6     ``diff * t + O[k] * 1024``, carry-save
P7     carry-propagate add, round
P8     add to ``v``, clip, bypass select
P9     output registers
=====  ============================================  ================================

The horizontal array needs only the interval and the phase, which are known
when the pair enters, so it runs beside the pixel path. The window holds the
four vertical results of the pair's interval when the pair is in P1.

Knot table and banks
--------------------

Stream
~~~~~~

A word is accepted in every cycle in which ``knot_valid`` and ``knot_ready``
are both high at the clock edge. Plane ``p`` is in ``knot_data[8p+7:8p]``,
and bits [47:40] hold the spare byte (plane 5 when ``PLANES`` is 6). The
table is sent row by row, column 0 to 320 within a row, 58,101 words in all.
``knot_first`` marks row 0, column 0.

``knot_ready`` comes from a register and never depends on ``knot_valid`` in
the same cycle. It is low in reset, while the shadow ``enable`` is 0, before
the first VSYNC after reset, after row 180 is complete until the next VSYNC,
in the cycle after each restart edge, when the next word starts a row whose
bank is not free, and while the loader's two-word write queue is full (only when a
bank being filled is also read). The loader decides ``knot_ready`` at each
edge from its state after that edge, so it falls at the very edge that accepts
the last word it can take, and no accepted word is ever lost. The interval
used for bank freedom is the one before the edge, so a bank freed by an
interval update shows in ``knot_ready`` one cycle later.

Table restart
~~~~~~~~~~~~~

The table restarts at every VSYNC leading edge. The restart takes effect at
the edge after the one at which ``pix_in_vsync`` is first sampled high (edge
``n + 1`` for VSYNC first sampled at edge ``n``). From then on the loader
discards words until one with ``knot_first``, which is taken as row 0,
column 0. A marked word accepted at edge ``n + 1`` starts the new table and is
kept, and so does the first marked word while the loader discards. A marked
word inside a table that is loading restarts the table as well: that
word is row 0, column 0, every bank is marked empty, and the sticky status bit
``knot_misaligned`` is set. The line in progress keeps reading the banks that
its prefetch found valid, so where the new rows overwrite them its pixels may
take either table's knots for the rest of that line. From the next prefetch
on, the rows of the old table read as missing. The VSYNC restart also marks
every bank empty.

The chip's flash loader must restart its table at VSYNC and must not offer its
marked word before edge ``n + 1``. We recommend that it waits four clocks after
it sees VSYNC, which also covers a loader that sees VSYNC a few clocks before
this block does.

Banks
~~~~~

Row ``r`` is stored in bank ``r mod 5``, at word address ``c``. Each bank is
one 512x32 macro (planes 0 to 3) and one 512x16 macro (plane 4 and the spare
byte), with 321 of the 512 words used. Each bank keeps the row number that it
holds and whether that row is complete. A row is complete once all 321 of its
words have been accepted.

Bank ``b`` is free for a new row when it holds no row of the current table,
or when the row that it holds is below ``j - 1``, where ``j`` is the current
interval. In normal operation this lets the loader fill rows up to ``j + 3``
at interval ``j``. Freedom is decided by the row that the bank holds, never by
its position in the window.

The interval ``j`` is that of the line whose prefetch was started last. It
changes at the HSYNC leading edge that starts a prefetch, not at DE. At the
VSYNC leading edge it is set to 0. Every bank is empty after the restart, so
rows 0 to 4 can be loaded in the vertical blanking, and row 5 once row 0 is no
longer needed, from the prefetch of line 16 on.

Each bank wrapper gives reads priority. A write that meets a read of the same
bank waits in a one-word holding register and is written in the next cycle
without a read. No macro ever sees a read and a write in one cycle.

Late and missing rows
~~~~~~~~~~~~~~~~~~~~~

The prefetch of every line starts at its HSYNC leading edge, whatever the
state of the banks. At that point the block decides, once for the whole line,
which of the four rows are valid. A row is valid if its bank holds that row
and its last word was accepted at or before the edge at which ``pix_in_hsync``
is first sampled high. When VSYNC and HSYNC rise in the same cycle, the
prefetch already sees every bank empty. No bank whose row is not valid is
read.

A line with a row that is not valid passes all its pixels unchanged, as in
bypass, at the start of a frame and in mid-frame alike. Its syncs and its
latency are those of every other line.

If any of the four rows of a line is not valid and the line has DE, the
sticky status bit ``refill_late`` is set at the line's first DE. It is set
only while the shadow ``enable`` is 1 and the block is primed, with ``bypass``
either way, so that software can watch the table load while bypassed. Late words are still written, so a row that
completes during a line is used from the next line's prefetch on.

With the base timing (1360 clocks a line), a row has 10,880 clocks from the
prefetch of line ``8j`` to that of line ``8j + 8``. The loader must deliver
at least 321 words in every 8 lines, and rows 0 to 2 between the VSYNC leading
edge and the HSYNC of the first active line.

Configuration
-------------

Correction is active for a frame when the shadow ``enable`` is 1, the shadow
``bypass`` is 0 and the block is primed. The block is primed at the first
VSYNC leading edge after a reset of ``clk``. The shadow registers load at each
VSYNC leading edge, so ``enable``, ``bypass``, the levels and the gaps change
only at a frame start. The shadows reset to ``enable`` 0, ``bypass`` 1 and all
levels and gaps 0.

A pair is corrected with one configuration only, even when the restart edge
comes while it is inside the pipeline, which can happen when VSYNC is first
sampled right after a frame's last pair. ``enable`` and ``bypass`` are taken
when the pair enters and travel with it. The gray stage reads the levels in P1
and the gap one clock later in P2, so P2 reads a copy of the gaps
(``gaps_p2``) that follows the shadow one clock behind. The gap then always
belongs to the configuration whose levels gave the bracket. For example, with
levels 0, 256, 512, 768, 1023 and gaps 128, 128, 128, 129 in force and new
gaps 256, 256, 128, 64 loaded at the restart edge right after a frame's last
pair, a value of 200 in that pair still takes ``t`` = 800 from the old gap,
not 1024 from the new one.

``enable`` 0 stops the loader and the clocks of the horizontal array and
gray stage, and passes pixels unchanged. ``bypass`` 1 passes pixels unchanged
while the table keeps loading.

Commit
~~~~~~

Software writes the configuration registers, then writes CTRL with ``commit``
set. The APB side copies the working registers into the committed set, which
changes only on a software commit, and raises a four-phase request towards
``clk``. When the synchronized request rises (edge ``c``), the ``clk`` side
copies the committed set into a staging register. It keeps the copy only if
the synchronized request is still high at edges ``c + 1``, ``c + 2`` and
``c + 3``. It then moves the copy into the holding register, marks the holding
register for loading at the next VSYNC and acknowledges. A copy whose request
falls in that window (an APB reset) is dropped, and the holding register keeps
the last accepted commit. The shadows load from the holding register at the
next VSYNC leading edge, and the last commit accepted before a VSYNC wins.

``commit_pending`` is high from the commit write until the acknowledge has
returned to idle, at most 9 ``clk`` and 5 ``apb_pclk`` periods, or 11 and 7
when every synchronizer resolves a cycle late. It is also high while the APB
side answers a reload request. While it is high, and at the edge where a
reload starts, a write to CTRL, LEVEL or GAP is refused with PSLVERR and
changes nothing. The copy is kept at the sixth ``clk`` edge after the commit
write completes, so the commit takes effect in a frame whose restart edge is
the seventh ``clk`` edge after that write or later.

Status
~~~~~~

``refill_late`` and ``knot_misaligned`` are sticky bits in the ``clk``
domain. They reach the APB side through two-flop synchronizers. Writing 1 to a
bit of STATUS sends a clear request to the ``clk`` side through a handshake of
its own. When a clear and a new event for the same bit meet in one ``clk``
cycle, the event wins and the bit stays set.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. In ``test_mode`` the synchronizers are
bypassed, so the tester controls the flip-flops' resets directly.

================  ================================  ================================
reset             clears                            keeps
================  ================================  ================================
``rst_n``         datapath, loader, bank tags,      APB registers, committed set
                  staging, holding and shadow
                  registers, sticky status
``apb_presetn``   APB registers, committed set,     shadow and holding registers,
                  APB side of every handshake       table, sticky status
================  ================================  ================================

While ``rst_n`` is low ``knot_ready`` is low and every pixel output is 0.
While ``apb_presetn`` is low ``apb_pready`` is low. When ``rst_n`` ends, the
``clk`` side sends a reload request through a synchronizer, and the APB side
handles it as a commit of the committed set, so the last committed
configuration returns from the next VSYNC without software. A handshake that
either reset interrupts returns to idle on both sides without a spurious copy.

======================  ============================================
reset                   minimum low time
======================  ============================================
``rst_n``               4 ``clk`` cycles and 3 ``apb_pclk`` cycles
``apb_presetn``         4 ``apb_pclk`` cycles and 4 ``clk`` cycles
======================  ============================================

An access may start in the first cycle after a reset ends: the first APB setup
phase on the first ``apb_pclk`` edge after the synchronized release, and the
first pixel in the first ``clk`` cycle after it. ``knot_ready`` stays low
until the first VSYNC leading edge after the release.

Test and clock gating
---------------------

Every flip-flop is a scan flip-flop. There are 8 chains in the ``clk``
domain and 1 in the ``apb_pclk`` domain. No chain crosses domains, so no
lockup latch is needed. The scan ports are declared in the RTL and the chains
are stitched by the flow. ``scan_out`` is tied low in the RTL.

Integrated clock gates (``sg13g2_slgcp_1`` behind ``dm_clock_gate``, test
enable from ``scan_en``) stop the horizontal array and the gray stage whenever
their stage holds no valid data, so they are off in blanking. The vertical
stage is gated by its own busy signal, because the prefetch runs in the
blanking. The window registers load only on their shift enable. From release
2.0, 27 more gates stop register groups that seldom load (see "Clock gates
for power"), and one more clocks the gray stage's copy of the gaps (see
"Configuration"), 43 in all. The SRAMs are
not in scan. Their BIST inputs are tied off and ``A_DLY`` is tied to 1.

Clock gates for power
---------------------

Release 1.4 measured power on a window of whole lines with the knot table
streaming, and the base revision took 74.80 mW as the sign-off counts it and
79.99 mW with the SRAMs' accesses counted, against 73.0 mW. DE is high on 94%
of that window, so gating in blanking alone cannot close the gap, and part of
the saving must come while video is active. Release 2.0 therefore adds clock
gates on register groups of the free-running ``clk`` that seldom load, and
rebuilds the gray stage's pixel delay as a ring whose entries load once in
seven clocks.

Every gate is a ``dm_clock_gate`` with its test enable from ``scan_en``, so
all gates are open in shift and the chains see the same registers as before.
All resets are asynchronous, so a stopped clock never holds a register out of
reset. A gate's clock leads its registers by the gate's own delay and a
subtree level (about 0.3 to 0.5 ns at the slow corner), and the ECO cannot
move a gate, so each enable comes from flip-flops through at most a few
gates and each gating check must be met at 8.0 ns in the base itself.
``make signoff`` lists every gate's setup and hold slack at 8.0 ns at the
slow and fast corners on both revisions' extraction and fails on any miss
(``scripts/gating_checks.tcl``). No
enable comes from a port, and no register that captures a port is gated.
Where a gate's enable is wider than the registers' load condition, the
registers keep their condition, so the gate only removes idle edges.

=====================  =================================  ===============================  ======  ==============================================
unit                   gate (enable)                      registers                        bits    why the function is unchanged
=====================  =================================  ===============================  ======  ==============================================
each bank              ``u_gate_hold``                    ``hold_addr``, ``hold_data``     285     they load only on a write that meets a read,
                       (``rd_en && wr_pending``)                                                   which needs a word in the loader's queue, and
                                                                                                   keep that condition behind the gate
each bank              ``u_gate_low``, ``u_gate_high``    the capture register of each     200     a macro changes its output only after a read,
                       (``read_done``, ``rd_en`` one                                               so the register reloads its own value on every
                       clock later)                       macro (``low_data``,                     other edge; after a reset of ``clk`` alone it
                                                          ``high_data``)                           keeps 0 until the next read, where the
                                                                                                   vertical stage masks the word by the row's
                                                                                                   valid bit
configuration          ``u_gate_staging``                 ``staging``                      116     its only load condition
crossing               (``commit_copy``)
configuration          ``u_gate_holding``                 ``holding``                      116     its only load condition
crossing               (``commit_keep``)
configuration          ``u_gate_shadow``                  ``shadow``                       116     its only load condition
crossing               (``frame_start && load_pending``)
video timing           ``u_gate_line``                    ``line_count``, ``interval``,    43      the union of their load conditions
                       (``hsync_start || frame_start``)   ``line_phase``, ``row_select``,
                                                          ``line_missing``
vertical stage         ``u_gate_column``                  ``next_column``,                 19      the union of their load conditions
                       (``line_start || issue``)          ``repeat_first``, ``rd_addr``
gray stage             ``gen_ring[e].u_gate``, seven      ``ring[e]``, one entry of the    420     see below
                       (``ring_slot[e]``)                 pixel ring each
gray stage             ``u_gate_gaps``                    ``gaps_p2``                      64      it loads the shadow's gaps, so an edge at
                       (``gaps_p2 != cfg_gaps``)                                                   which they are equal changes nothing
=====================  =================================  ===============================  ======  ==============================================

The banks' ``rd_data`` counts 200 bits because synthesis removes the unused
spare byte of each 512x16 macro. The five banks' hold gates take ``rd_en``
and the loader's ``head_valid`` (``wr_pending``) straight from flip-flops.
The exact load condition returns from the loader through ``wr_ready``, which
is a long path for a gate. One capture gate stands beside each macro's
outputs, since a bank's two macros can lie far apart.

The gray stage keeps P1 as a plain register, because the bracket logic reads
it. P2 to P8 live in a ring of seven 60-bit entries with a one-hot pointer
``ring_slot``. At every edge, P1 is written into the entry whose pointer bit
is set, and only that entry's gate is open. That entry was last written seven
edges earlier, so until the edge it still holds the pair that is now at P8,
and the ring's output is the AND-OR of the entries with the pointer. The
latency, the taps and the values in blanking are those of the shift
register, and after reset every entry and the output are 0 as before. For
example, the pair that enters P0 at edge 0 is in P1 after edge 1, is written
into some entry at edge 2, and is read from it in the cycle after edge 8,
when the pointer has come back to that entry.

Every candidate of the release 1.4 analysis (run record "Power on a
streaming window", section "Clock-gating candidates") was decided as below.
The figures are release 1.4's, per group at the typical corner.

===============================================  ====  ========  ====================================================
group                                            bits  1.4 (mW)  decision and reason
===============================================  ====  ========  ====================================================
banks' ``hold_data``, ``hold_addr``              285   1.53      gated (above)
crossing's ``staging``, ``holding``, ``shadow``  348   1.83      gated, one gate each
gray stage's ``pixel_delay`` P2 to P8            420   3.07      the ring (above)
gray stage's ``pixel_delay`` P1                  60    0.44      free clock: the bracket logic reads it every clock
banks' ``rd_data``                               200   0.95      gated, one gate per macro
timing's ``row_select``, ``interval``,           35    0.18      gated together
``line_count``, ``line_phase``,
``line_missing``
vertical stage's ``rd_addr``, ``next_column``,   19    0.09      gated together; they load on a read, 24% of edges
``repeat_first``
loader's queue (``head_*``, ``tail_*``)          122   0.59      free clock: the push comes from ``knot_valid``, the
                                                                 worst port path, and the data registers capture
                                                                 ``knot_data`` from the port, where a later clock
                                                                 would cost hold with a minimum input delay of 0;
                                                                 the enables also hold on every edge of the window
banks' ``hold_valid``                            5     0.03      free clock: it loads when it clears, so it does not
                                                                 share the hold gate, and one bit saves less than
                                                                 its own gate costs
loader's row state (``current.*``)               74    0.37      free clock: it loads through the state machine's
                                                                 enables on every edge of a row's load and reads
                                                                 ``knot_valid`` and ``knot_first``; a gate would
                                                                 take its enable from the port
apply's ``pix_out_data`` and timing's            120   0.90      free clock: they load a new pair on every edge in
``pixel_p0``                                                     active video, and ``pixel_p0`` captures a port
sync delay line (``de``, ``hsync``, ``vsync``,   39    0.21      free clock: they carry the syncs through blanking
``valid_delay``), input syncs, ``line_start``                    and load on every edge
vertical stage's ``pipe``, ``rd_en``, ``held``   14    0.10      free clock: they load on every edge of a line
window's ``window_count``, ``ahead_count``       6     0.03      free clock: a few bits, saving under 0.02 mW
timing's ``pair_phase``, ``pair_started``,       4     0.03      free clock: they load on 94% of edges
``line_had_de``
crossing's counters, acknowledges, ``primed``,   22    0.11      free clock: single bits and pairs whose saving is
``reload_req``, ``load_pending``, status bits,                   under 0.01 mW each, less than a gate and its
synchronizers, reset synchronizers, vertical                     gating check cost; a synchronizer must also
stage's ``running``                                              sample every edge
the gates' enables ``ring_slot``, ``read_done``  12    new       free clock: they load on every edge
===============================================  ====  ========  ====================================================

The gray stage's and horizontal array's pipeline registers already run on
the gates of their stages (see "Test and clock gating") and are not counted
here.

Clock trees
-----------

From release 1.1 the clock trees are built for power. Release 1.0 had 16x
buffers at every level, because the tree builder picks its leaf buffer once
for the whole design as the smallest that could drive a wire as long as the
core; its trees took 32.4 of the block's 87.2 mW on the workload. The run
record "Clock trees for power" gives the reading of that tree and the trees
tried. The plan of the trees, by level:

=====================  ===================================================
level                  plan
=====================  ===================================================
root                   the ``clk`` port at the middle of the south edge,
                       then one ``sg13g2_buf_4``
trunk                  ``sg13g2_buf_4`` or ``sg13g2_buf_8`` at each branch
                       point, with repeaters at most 100 um apart on long
                       wires; the builder's characterization picks the
                       buffer segment by segment, the 4x wherever it meets
                       the slew and delay
clock gates            the 43 gates of the RTL (``sg13g2_slgcp_1``), each
                       moved to the centre of the registers that it clocks;
                       its subtree is built from its output with the same
                       buffers
leaves                 ``sg13g2_buf_4``, each driving a cluster of at most 8
                       sinks (Liberty's fanout limit) within 60 um, about
                       30 to 60 fF
balancing              the builder's delay buffers (``sg13g2_buf_4``, which
                       it takes from the root buffer); no dummy loads
SRAM clock taps        one ``sg13g2_buf_4`` for each macro, beside the
                       driver of the tree net that feeds it, so that net
                       gains one input pin; only a net with fewer than 8
                       sinks may feed a tap, and it is chosen to clock the
                       macro about 0.7 ns before its capture registers
``apb_pclk``           the same rules, in the south gap
=====================  ===================================================

Every clock buffer is built for at most 0.2 ns of slew at its sinks at the
slow corner (about 0.13 ns at the typical corner, where sign-off allows
0.15 ns at the registers' clock pins). A buffer whose sinks see more after
the build is upsized one step (4x to 8x to 16x); 16x buffers therefore stand
only where a wire needs them. The tap buffers drive their wires to the macros
(up to about 650 um) with up to 0.35 ns of slew at the slow corner, against
the macros' 0.595 ns.

A clock gate drives at most 4 clock pins itself. The ``sg13g2_slgcp_1``
comes in one size, and at the slow corner its output transition reaches the
0.2 ns mark at about 29 fF (0.16 ns at 23 fF, 0.26 ns at 39 fF). Four
flip-flop clock pins of 2.7 fF each and their wire within a cluster come to
about 20 fF, eight come to 40 to 60 fF. The tree builder puts a subtree below
every gate with two sinks or more, and the tree stage gives a 4x buffer to
any gate that it leaves with more than 4 loads.

The tree stage sizes the leaves on placement parasitics, so the finish stage
checks every clock leaf driver (each cell that drives clock pins of
registers, macros or gates) again on the sign-off's extraction of the routed
layout at the slow corner, against a mark of 0.17 ns for register and gate
clock pins. A leaf buffer over the mark is upsized, and a gate over it gets a
buffer below it, since it cannot be upsized. A net that clocks only macros is
held to the taps' 0.35 ns. On an extraction the typical-corner slew of a
register clock pin is 0.60 to 0.69 times its slow-corner slew, so the mark
gives about 0.11 ns at the typical corner, near release 1.1's 111.7 ps at the
registers and under the sign-off's 0.15 ns. At the tree stage's 0.2 ns the
first new base read 132.5 ps (run r20b). The stage fails if a leaf is still
over its mark after the repair.

Expected, at the slow corner: a mean clock arrival at the registers of about
3.2 ns from the ``clk`` port, the registers' arrivals spread over about
1.3 ns (gated and free branches together), and a port skew under 0.4 ns
against the sign-off's 0.5 ns; the release 2.0 base read 3.203, 1.296 and
0.387 ns (run rec21), the port skew at the banks' read-data capture
registers, which end scan chains behind each bank's read gate. The 4x
trunk segments and delay buffers took the tree stage's clock power
estimate from 15.38 to 14.29 mW on the same placement; a trunk of 4x
alone, at 12.36 mW, put those registers about 0.54 ns from the mean in
the same estimate. Clock power on the workload is held to
17.4 mW in the base revision and 18.0 mW in the 125 MHz revision, and total
power to 73.0 and 75.6 mW, as goals of each revision's sign-off
configuration.

Power workload
--------------

Power is signed off at the typical corner on a window of the testbench's
``workload`` run that stands for the middle of a frame: whole lines of the
revision's panel, DE high for 1280 clocks in each, and the knot table
streaming in as it does in every refill interval.

The nominal knot stream is that of the chip's flash loader, which reads the
table from a quad SPI flash clocked at half the pixel clock. A 48-bit word
then takes 12 flash clocks, or 24 pixel clocks. The loader offers each word as
soon as it has it and holds it until the block takes it, so a row arrives as
one burst of 321 words, one every 24 clocks, once its bank is free. That is
30 MB/s at 120.75 MHz, 1.41 times the least that the table needs (321 words in
every 8 lines, one word per 33.9 clocks), and a row takes about 7,700 clocks,
the first six lines of its interval. A loader may be faster or burstier. The
workload uses this one because it is the flash's own rate.

The workload's frame has two lines of vertical blanking, 32 active lines and
one line of front porch. Rows 0 to 4 load at one word a clock in the
blanking. The window runs from the HSYNC leading edge that starts the
prefetch of line 16 to the one that starts the prefetch of line 32, each
taken half a clock before the edge at which the block samples it, so it spans
16 whole lines and two refill intervals. Row 5 streams in from the prefetch of
line 16 and row 6 from that of line 24, both at the nominal rate, while four
banks are read on every line. Every interval of a frame from line 16 to
line 1423 looks the same. The window leaves out the vertical blanking, the
loading of the table's first rows and configuration writes over APB.

The window checks its own premise. The run fails unless the knot words
accepted in it number exactly 321 times the rows refilled in it, and unless
every such row is complete at the prefetch that first needs it (that of line
``8 * max(r - 2, 0)`` for row ``r``).

=============  ==========  =================  ======================  ==============
revision       ``clk``     line               window                  refilled rows
=============  ==========  =================  ======================  ==============
base           8.2815 ns   1360 clocks        21,760 clocks, 180 us   5 and 6
125 MHz        8.0 ns      1408 clocks        22,528 clocks, 180 us   5 and 6
=============  ==========  =================  ======================  ==============

The 125 MHz revisions serve a second panel whose longer horizontal blanking
keeps the line rate (1360 x 125 / 120.75 = 1407.9 clocks), so their workload
runs 1408-clock lines. With ``+stream_held`` the testbench loads no row after
row 4 and the window ends at the prefetch of line 24, the last one that finds
its rows without a refill, which gives the power of the same lines without
the stream.

The power tool prices each SRAM's access energy, which the macro's Liberty
puts on ``A_CLK`` under ``when`` states of ``A_MEN``, ``A_WEN`` and ``A_REN``,
from those pins' duties taken as independent. A read is then counted at about
the square of the read duty instead of the duty (``A_MEN`` is
``rd_en || write_now`` and ``A_REN`` is ``rd_en``). The project's macro power
check computes each macro's power from the workload's reads and writes in the
window and the Liberty's energies per access, and gives a corrected total:
the sign-off's total less its macro power plus the computed one. The power
goals hold for both totals, the sign-off's in its ``goals`` check and the
corrected one in the project's check, and the corrected total is the one for
the chip's power budget.

RTL freeze
----------

Release 2.0 changed the RTL for the first time since the freeze below: the
rule of release 1.3 moved into ``dm_timing``, and the clock gates of "Clock
gates for power" were added because release 1.4 missed its power goals (run
record "Power on a streaming window"). The RTL was first frozen as of the
loader change that writes bank tags by constant index, the last change that a
report or test called for. The first routed
passes met setup at 8.2815 ns and hold at both corners with no change to the
RTL, and the outline was then derived from the routed utilization (see
Floorplan). A later change to the RTL needs a reason from a report, a review
or a failing test.

Floorplan
---------

The core is 2370.72 x 1186.92 um (4939 sites by 314 rows), 2:1, with the die
10.08 um wider and 11.34 um taller on each side. The first routed pass, in a
2350 x 1175 um core, had 948,334 um2 of standard cells (without filler) and
625,146 um2 of macros, 57.0% of the core. The outline that gives 56% for that
content is 2.810 mm2, and its nearest 2:1 core on whole sites and rows is the
one above (55.9%). Both revisions use it.

The ten macros stand in two rows along the north and south edges with their
pins facing the logic band: three 512x32 and two 512x16 in R0 in the north
row, two 512x32 and three 512x16 in MX in the south row, split around a gap in
the middle of the south edge that holds the knot, APB, test and clock pins.
Pixel inputs are on the west edge and pixel outputs on the east edge. A 20 um
keep-out with no cells runs along each macro's pin edge, and the capture flop
of every read data pin is placed just beyond it. From 20 to 40 um a partial
keep-out holds the cells to 40% of the area, so that the read data and
address wires reach the pins. Global placement holds it at 15%, the spare
modules stand beyond it, and from release 2.0 the tree stage moves every
clock gate and every cell that it adds out of it before legalizing, since a
capture register's gate and its leaf buffers would otherwise sit among the
capture flops.

Spare cells
-----------

From release 1.2 the layout carries spare gates, so that a logic fault found
after the masks are made can be fixed by a change of the metal layers alone.
A fix usually needs a gate term, an inversion, a mux or a changed register,
so each module holds the functions that the netlist uses most, plus a mux and
a scan flip-flop:

=====================  ========================  =============================
cells                  master                    why
=====================  ========================  =============================
2 inverters            ``sg13g2_inv_2``          inversions, and buffering of
                                                 a new net
2 NAND2                ``sg13g2_nand2_2``        the commonest gate (13,031 in
                                                 release 1.1)
1 NOR2                 ``sg13g2_nor2_2``         the second (7,089)
1 AOI21                ``sg13g2_a21oi_2``        an added term on an enable
1 OAI21                ``sg13g2_o21ai_1``        the same in the other
                                                 polarity
1 XNOR2                ``sg13g2_xnor2_1``        the adder cells' function
                                                 (5,225); XOR2 with an
                                                 inverter
1 MUX2                 ``sg13g2_mux2_2``         a changed select or a bypass
1 scan flip-flop       ``sg13g2_sdfrbpq_1``      a changed or added register
=====================  ========================  =============================

The 75 modules stand on a grid of 185 x 180 um over the core. A grid point
inside a macro or its keep-out moves straight out to the nearest free edge,
22 um beyond a macro's side and, from release 2.0, 44 um beyond its pin edge,
clear of the partial keep-out, so the modules also sit along the macro rows
and in the south gap. With that
grid every register lies within about 140 um of a module in a straight line,
so a fix can be wired on Metal2 to Metal5 close to the logic it changes. The
750 cells are 1.2% of the logic instances (300 tie cells come on top).

The gates' inputs are tied low through ``sg13g2_tielo`` cells, at most 8 pins
a tie, and their outputs are left open. Every spare gate, tie cell and tie
net is ``dont_touch``, so no repair, buffer removal or ECO step uses or
deletes one. The spare flip-flop is an ordinary sink of the free-running
``clk`` tree and sits in a scan chain like any other scan flip-flop. Only its
data input (low) and its reset (``sg13g2_tiehi``) are tied. It stays free of
``dont_touch`` because the tree builder refuses a register that is, and the
placement, finish and ECO stages instead stop when a spare has changed its
master, lost a tie or left ``clk`` or ``scan_en``. Every spare instance and net
is named ``spare_r<row>c<column>_*``, so one name match finds all of them,
and the ECO counts them apart, as it counts filler. The placement stage lists
the modules with their places and the farthest register in
``reports/spare_cells.txt``, and the finish stage again in
``reports/spare_cells_final.txt``.

Size
----

The plan estimates 33,000 cells, about two thirds of them in the multiplier
arrays: 18,000 in the horizontal array, 5,000 in the vertical stage, 4,000 in
the gray stage and the rest in registers, loader, timing and register file.
The horizontal array has 2 x ``PLANES`` x 4 = 40 products of 12 x 13 bits,
the vertical stage 4 x ``PLANES`` = 20 products of 12 x 8 bits and the gray
stage 6 products of 10 x 16 bits and 6 of 12 x 11 bits.

ECO to 125 MHz
--------------

The 125 MHz revision is made from the signed-off base database by a timing
ECO, not by a new run of the flow. The RTL, the flow's scripts and the base's
logic and clock tree stay as they are, so ``make`` rebuilds the base exactly,
and ``make eco`` then applies the rounds in ``eco/`` to its final database.

A round may resize cells, add buffers or clone drivers, and move standard
cells. It never touches the clock tree (its buffers, gates and nets), the
macros, the pins, the power grid or the outline, and registers keep their
size, since their clock pins sit on clock nets. Filler is taken out and put
back only where cells changed, and only the nets of changed cells are
rerouted. Over all rounds at most 4% of the base's logic instances may be
added, removed, resized or moved. Filler, decap and tap cells are counted
apart, since they carry no logic, and so are the spare cells and their tie
cells.

Each round is timed with an extraction that equals the sign-off's, and is
proved equivalent to the base's synthesis netlist with its logic, clock tree,
ports, pins and outline unchanged (``signoff run signoff/demura_eco.toml
--only frozen,equiv``). The ECO revision has its own sign-off configuration,
``signoff/demura_eco.toml``, with the same limits, ``clk`` at 8.0 ns, the
same uncertainty and port shares, and the base's final database as its
frozen start.

One round closed 8.0 ns. In release 1.1 it resized 19 cells on the vertical
stage's weight and row-select fan-out trees, 0.03% of the instances (36
cells, 0.05%, in release 1.0), as the run record "Timing ECO to 125 MHz"
describes.

Metal-only changes
------------------

A change of function after the masks are made is wired on the spare cells,
with every base layer (wells, diffusion, poly, contacts and the cells
themselves) kept as released. Release 1.3 makes the first such change on
both released revisions. The released revisions of release 1.2 interpolate
a line with a row that is not valid, with zero knots in place of each missing
row, so its correction follows neither the table nor the panel. The valid
flag of the correction at P0 gains the term ``!line_missing``, so such a line
leaves the pixels unchanged (see `Late and missing rows`_). In the RTL this
is one term in ``dm_timing``. In the layout it is one spare mux.

The fix stage runs from release 1.3's own commit (991af1d), where the RTL
and the flow are those released, so ``make`` there rebuilds the released
databases. The changed RTL and the changed testbench are patches in
``eco/fix/``, which ``make`` applies to copies under ``build/fix_src/``. The
change itself is written in ``eco/fix/change.json``, the valid flag's net,
the select net, the spare, the new net, the loads that move and the pins
that stay on the spare's tie. ``make fix`` then builds both fixed revisions,
``build/demura_fix`` from the base and ``build/demura_eco_fix`` from the
125 MHz revision, in these steps:

1. The start is checked against the released masks. The final database of
   each released revision and its GDS must match the SHA-256 in
   ``eco/fix/released.sha256``, taken from a clean build of release 1.2. A
   GDS is hashed without its dates, which every write changes.
2. The spare's inputs are taken off their tie, the loads move to its
   output, and the wires of every net whose connections changed are
   removed. No cell is added, removed, resized or moved.
3. Those nets are routed in a scratch design read from DEF, in which every
   other net, clock nets included, is a special net with its wires as
   special wires. The router then cannot move or rip up any of them. The
   special wires get a shape type other than ``NONE``, because the router
   extends a plain special rectangle by half its width at each end and then
   sees spacing errors that are not there. Routing uses Metal2 to Metal5,
   with Metal1 for pin access. An antenna violation may only be repaired by
   a jumper, since a diode would be a new cell, and any violation left stops
   the stage.
4. The new wires are copied into the edited database. The stage then
   compares it with the released one and stops unless the cells, their
   places and the fill are the same, the rerouted nets are exactly the
   touched ones, no clock net's wiring changed, the touched tie net holds
   exactly its expected pins, no input pin is open, and the released spare
   check finds nothing beyond the expected changes of the used spare.
5. The result is extracted as sign-off extracts it, written to GDS, and the
   GDS is compared layer by layer with the released one. Only Metal1 to
   Metal5 and Via1 to Via4 may differ. The paths through the touched nets
   are timed before and after at both periods and both corners.

``tests/fix/bad_inputs.sh`` feeds each of these checks a damaged input
(a changed byte, a removed or moved tie, another spare rewired, a net or a
clock net unrouted, a moved filler cell, a shape on Activ) and fails unless
each check fails with its own message.

A spare is chosen near the driver of the changed net, among the gates that
give the new function in the fewest cells. A mux with its ``A1`` left on the
tie gives ``A0 & !S`` in one cell. A gate keeps its tie on every input that
the change does not use. Each fixed revision has its own sign-off
configuration with the released revision's period and power goals, a
``[frozen]`` table that keeps the base layers, the clock tree, ports, pins,
pin order and outline of the released database, and two faults that drop and
invert the new term, each of which must fail the testbench.

A fresh synthesis of the changed RTL maps about 3,700 cells of the
arithmetic differently from the released synthesis, although the registers
are the same. ``equiv`` therefore compares the fixed layout with the released
synthesis plus the one mux (``eco/fix/patch_synth.py``), and ``rtl``
compares it with the changed RTL.

Redundant logic
---------------

Three pieces of logic change nothing that the ports can see, and the mutant
check of sign-off cannot catch a fault in them. They are the bank compare in
the loader's step for a marked word, which only the restart branch reaches,
the reset of the bank holding register's valid bit, and the ``running`` term
that moves the window on in the vertical stage. The RTL is frozen, so they
stay. ``tests/formal/run.sh`` proves for each that a fault in it leaves the
ports unchanged, and the design review lists why.
