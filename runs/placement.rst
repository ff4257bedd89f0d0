Placement at the ECO period
===========================

The flow places the design against 8.0 ns, the ECO period, with scan flops,
clock gates, 5% derates and 240 ps of setup uncertainty. Clocks are ideal at
this stage and parasitics are estimated from placement. The aim was a worst
slack no worse than -0.40 ns.

p1: first outline, repair_design only
-------------------------------------

At the plan's outline of 2050 x 1025 um the utilization came to 70.4%, since
the cells take 0.85 mm2 rather than the planned 0.55 mm2. The worst path lost
about 6 ns in chains of ``sg13g2_buf_1`` that ``repair_design`` built on
high-fanout nets, such as the Booth digits of the horizontal array's weights,
which Yosys had merged across planes::

    fanout2995/X (sg13g2_buf_1)   0.696   1.014
    fanout2980/X (sg13g2_buf_1)   0.682   1.696
    ...
    -4.455   slack (VIOLATED)

p2: larger core, setup repair
-----------------------------

The core grew to 2350 x 1175 um and ``repair_timing -setup`` followed detailed
placement. It removed 108 buffers and resized 195 cells, for 0.3% more area.
Every group then met but the SRAM capture registers, which the placer had
pulled towards the vertical stage, 100 um or more from the macro::

    gen_bank[4].u_bank.u_low.u_macro/A_DOUT[9]   6.827   6.827
    wire4815/X (sg13g2_buf_4)                     0.432   7.259
    gen_bank[4].u_bank.rd_data[9]/D               0.433   7.691
    -0.486   slack (VIOLATED)

p3: capture flops at the read pins
----------------------------------

``flow/place.tcl`` now puts each capture flop beyond the pin-edge keep-out under
its ``A_DOUT`` pin and holds it there through global placement. The capture
paths then met, and the worst groups were these (``place_stages_8.0.txt``):

==========  =========  ===============================================
slack (ns)  endpoints  register group
==========  =========  ===============================================
-0.138      60         ``u_gray.gen_subpixel[*].above_p2`` (P2)
-0.133      350        ``u_vstage.gen_plane[*].mid_rows_v2`` (V2)
-0.090      1041       ``u_harray...mid_rows_p2`` (P2)
-0.002      1          ``knot_ready``
0.017       261        ``gen_bank[*].u_bank.hold_data``
0.039       132        ``u_window.ahead``
==========  =========  ===============================================

==============================  =============  =============  =============
figure                          p1             p2             p3
==============================  =============  =============  =============
core (um)                       2050 x 1025    2350 x 1175    2350 x 1175
utilization (%)                 70.4           53.8           53.5
WNS at 8.0 ns                   -4.266         -0.486         -0.138
TNS at 8.0 ns                   -2234          -5.06          -2.27
WNS at 8.2815 ns                -3.985         -0.204         +0.144
slack < 0.28 ns at 8.2815 ns    1322           90             51
global route overflow           none           none           none
==============================  =============  =============  =============

Not checked at this stage: hold, clock skew and the SRAM clock-to-output once
the macros are clocked by the tree, which CTS and routing will show.
