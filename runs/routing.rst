First routed passes
===================

Runs r1 and r2 took the placed design (before the loader fix, in a 2350 x
1175 um core) through the clock tree, global and detailed routing, fill and
GDS, and then through the sign-off command's layout and timing groups. DRC,
LVS, power and IR were not run on them.

r1: the flow's timing was 0.67 ns optimistic
--------------------------------------------

Detailed routing ended with 0 router markers, and the flow read +0.224 ns at
8.2815 ns after global route. Sign-off, which extracts the routed wires
itself, read otherwise::

    setup/func/slow_1p08V_125C: -0.44193 ns, u_interp.u_vstage.weight_neg[20]/Q
      to u_interp.u_vstage.gen_plane[1].mid_rows_v2[13]/D; 31 endpoints miss
    hold/func/fast_1p32V_m40C: -0.022508 ns, pix_in_data[42] to u_interp.pixel_p0[42]/D
    slew/func/slow_1p08V_125C: 92 pins over; capacitance: 35 pins over

The worst paths ran through fanout trees of ``sg13g2_buf_1`` on the vertical
stage's weight digits, which the flow had judged with nominal wire
capacitance and never upsized.

r2: sign-off's scaling in the flow
----------------------------------

The flow now scales wire capacitance as sign-off's corners do (slow x1.12,
fast x0.88), gives ``repair_design`` 20% slew and 15% capacitance margins, and
repairs setup at global route with a 0.2 ns margin. It also removes the chains
of series rebuffer cells that ``repair_timing`` can leave (one had 60
``sg13g2_buf_1`` in a row and cost 0.96 ns).

=============================  ==========  ==========
figure (sign-off)              r1          r2
=============================  ==========  ==========
setup, slow, 8.2815 ns (ns)    -0.442      +0.127
hold, fast (ns)                -0.022      +0.004
slew pins over (slow)          92          1
capacitance pins over (slow)   35          0
router markers                 0           0
antenna violations             0           0
clock skew (ns)                0.433       0.443
utilization (%)                56.7        57.0
=============================  ==========  ==========

The remaining slew pin is ``gen_bank[3].u_bank.u_low.u_macro/A_DIN[5]``,
0.6007 ns against the macro's 0.5952 ns. Hold at the fast corner keeps only
4 ps. The 57.0% utilization set the frozen outline of 2370.72 x 1186.92 um.
