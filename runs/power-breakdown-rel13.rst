Power by unit, release 1.3 (run rel13, released window)
=======================================================

This record splits the workload power of the four revisions of run rel13 by
unit and by kind. The figures are the sign-off command's ``power`` check of
that run (typical corner, ``power/instances.tsv`` of each revision), read by
``scripts/power_breakdown.py`` with the final database of the same sign-off
folder. The tables below are that script's output. The window is the released
one, which ends at the bench's wait for idle video: 23,139 clocks at
8.2815 ns for the base revisions and 23,137 at 8.0 ns for the 125 MHz ones,
with DE high on 88.5% of the ``clk`` edges. No knot word arrives in it
(``knot_valid`` never toggles), so the loader and the banks' write logic show
clock power only, and the bank 4 macros show no access at all. The 125 MHz
revisions run the base's 1360-clock line, 3.5% more lines a second than
their panel.

How cells are assigned
----------------------

Registers and clock gates keep their RTL names from synthesis, but Yosys
names a flattened net after the first of its aliases in alphabetical order,
so a register often carries the name of a module that only reads it. The
loader's write data registers are ``gen_bank[0].u_bank.wr_data``, the
window's column registers
``u_interp.u_harray.gen_pixel[x].gen_plane[p].gen_tap[t].value`` and the valid
delay line ``u_interp.u_gray.gen_gate[n].u_gate.enable``. The script follows each
name through the RTL's input ports, plain assigns and output ports to the
module that drives it.

The 50,689 logic cells that synthesis left without a name (15.67 mW of the
46.88 mW in the units of ``demura_fix``) take the unit of the named net that
they drive, or else the unit that most of their loads belong to. Units hand
over registered signals, so this puts the logic where the RTL has it. The
exception is the vertical stage's final adder, whose sum goes into the
window's queue without a register: its 484 cells (0.064 mW) count with the
window. The cell counts are close to those of the hierarchical synthesis in
the record "Synthesis size and the number of gray planes" for the horizontal
array (22,313 against 23,705) and the gray stage (15,294 against 15,866). The vertical stage comes out lower
(10,119 against 13,453), which we have not traced.

The other rows hold what the flow added:

- Clock trees: the tree stage's buffers (``clkbuf_*``, ``delaybuf_*`` and the
  ten ``sram_clock_buffer_*``), 1,400 cells. The 15 RTL clock gates
  (``dm_clock_gate``, 0.074 mW) stay with their units, so the clock trees
  and the gates make up the report's ``clock_power_mw`` (15.871 and
  0.074 mW, 15.945 mW in ``demura_fix``).
- Repair buffers: 5,952 ``fanout``, ``wire``, ``rebuffer``, ``load_slew``,
  ``max_cap`` and ``electrical_buffer`` cells. With the hold and port
  buffers they serve the horizontal array (3.55 mW), the gray stage
  (1.64 mW), the window (0.59 mW) and less than 0.15 mW each of the rest.
- Hold buffers (405 delay cells), port buffers (157 ``input``, 91
  ``output``), tie cells (891, from synthesis), antenna diodes (570 at the
  SRAM pins, 418 from the antenna repair, 419 at 125 MHz) and filler, which
  takes no power.
- Spare cells: 1,050 cells, whose 75 flip-flops sit on the free-running
  clock. In the fixed revisions ``spare_r3c01_mux`` is in use and stays in
  this row. It does not toggle on this workload.

Nothing fell in "other" in any of the four revisions, and every sum equals
the report's ``power_mw`` and its internal, switching, leakage and macro
figures within 0.01 mW, as the script checks.

Results
-------

The base revision, ``demura_fix``:

========================================  ========  =========  =======  ======  ======
unit                                      internal  switching  leakage   total   share
========================================  ========  =========  =======  ======  ======
knot loader                                  1.031      0.000   0.0002   1.031    1.5%
bank 0 logic                                 0.501      0.043   0.0001   0.545    0.8%
bank 1 logic                                 0.501      0.044   0.0001   0.545    0.8%
bank 2 logic                                 0.499      0.067   0.0001   0.566    0.8%
bank 3 logic                                 0.500      0.034   0.0001   0.535    0.8%
bank 4 logic                                 0.521      0.000   0.0001   0.521    0.7%
bank 0 macros                                0.360      0.004   0.0003   0.364    0.5%
bank 1 macros                                0.361      0.004   0.0003   0.365    0.5%
bank 2 macros                                0.361      0.004   0.0003   0.365    0.5%
bank 3 macros                                0.097      0.002   0.0003   0.099    0.1%
bank 4 macros                                0.000      0.000   0.0003   0.000    0.0%
vertical stage                               1.765      0.678   0.0015   2.445    3.5%
window                                       1.233      0.344   0.0005   1.577    2.2%
video timing and sync delay line             0.853      0.065   0.0002   0.918    1.3%
horizontal array                            12.327      7.036   0.0034  19.366   27.4%
gray stage                                  11.087      4.478   0.0027  15.568   22.0%
apply and clip                               0.533      0.221   0.0001   0.754    1.1%
register file and configuration crossing     2.493      0.000   0.0006   2.493    3.5%
reset synchronizers                          0.015      0.000   0.0000   0.015    0.0%
clock trees                                  7.552      8.318   0.0007  15.871   22.4%
spare cells                                  0.419      0.000   0.0002   0.419    0.6%
flow: repair buffers                         1.059      4.928   0.0010   5.988    8.5%
flow: hold buffers                           0.246      0.044   0.0002   0.290    0.4%
flow: port buffers                           0.037      0.057   0.0000   0.094    0.1%
flow: tie cells                              0.000      0.000   0.0001   0.000    0.0%
flow: antenna diodes                         0.000      0.000   0.0000   0.000    0.0%
flow: filler cells                           0.000      0.000   0.0000   0.000    0.0%
other                                        0.000      0.000   0.0000   0.000    0.0%
total                                       44.348     26.373   0.0133  70.735  100.0%
========================================  ========  =========  =======  ======  ======

The 125 MHz revision, ``demura_eco_fix``:

========================================  ========  =========  =======  ======  ======
unit                                      internal  switching  leakage   total   share
========================================  ========  =========  =======  ======  ======
knot loader                                  1.067      0.000   0.0002   1.067    1.5%
bank 0 logic                                 0.519      0.045   0.0001   0.564    0.8%
bank 1 logic                                 0.518      0.046   0.0001   0.564    0.8%
bank 2 logic                                 0.516      0.070   0.0001   0.586    0.8%
bank 3 logic                                 0.518      0.035   0.0001   0.553    0.8%
bank 4 logic                                 0.540      0.000   0.0001   0.540    0.7%
bank 0 macros                                0.373      0.004   0.0003   0.377    0.5%
bank 1 macros                                0.373      0.004   0.0003   0.378    0.5%
bank 2 macros                                0.373      0.004   0.0003   0.378    0.5%
bank 3 macros                                0.100      0.002   0.0003   0.102    0.1%
bank 4 macros                                0.000      0.000   0.0003   0.000    0.0%
vertical stage                               1.827      0.702   0.0015   2.531    3.5%
window                                       1.276      0.356   0.0005   1.633    2.2%
video timing and sync delay line             0.883      0.067   0.0002   0.950    1.3%
horizontal array                            12.762      7.285   0.0034  20.050   27.4%
gray stage                                  11.478      4.636   0.0027  16.117   22.0%
apply and clip                               0.552      0.229   0.0001   0.781    1.1%
register file and configuration crossing     2.561      0.000   0.0006   2.561    3.5%
reset synchronizers                          0.015      0.000   0.0000   0.015    0.0%
clock trees                                  7.814      8.607   0.0007  16.422   22.4%
spare cells                                  0.434      0.000   0.0002   0.434    0.6%
flow: repair buffers                         1.097      5.102   0.0010   6.200    8.5%
flow: hold buffers                           0.254      0.045   0.0002   0.300    0.4%
flow: port buffers                           0.038      0.059   0.0000   0.097    0.1%
flow: tie cells                              0.000      0.000   0.0001   0.000    0.0%
flow: antenna diodes                         0.000      0.000   0.0000   0.000    0.0%
flow: filler cells                           0.000      0.000   0.0000   0.000    0.0%
other                                        0.000      0.000   0.0000   0.000    0.0%
total                                       45.889     27.299   0.0133  73.201  100.0%
========================================  ========  =========  =======  ======  ======

The released revisions ``demura`` and ``demura_eco`` give the same rows within
0.001 mW, since the fix is metal-only and its mux does not toggle here.

By kind (mW):

=========================  =======  ==========  ==========  ==============
kind                        demura  demura_eco  demura_fix  demura_eco_fix
=========================  =======  ==========  ==========  ==============
standard cells, internal    43.170      44.669      43.170          44.669
standard cells, switching   26.359      27.285      26.359          27.285
standard cells, leakage     0.0118      0.0118      0.0118          0.0118
macros, internal             1.178       1.220       1.178           1.220
macros, switching            0.014       0.014       0.014           0.014
macros, leakage             0.0015      0.0015      0.0015          0.0015
total                       70.734      73.201      70.735          73.201
=========================  =======  ==========  ==========  ==============

Most of the power is in the two multiplier arrays (49%, or 57% with the
buffers that serve them) and the clock trees (22%). The macros take 1.7%.

Caveats
-------

- The macro rows are estimates. They rest on the typical SRAM model, whose
  access energy the timer prices from independent pin duties, and they have
  not been compared with access counts.
- The attribution of unnamed logic was not checked against a hierarchical
  netlist, since the flow keeps none.
- ``tests/power/breakdown_bad.sh`` passed on the ``demura_fix`` folder of this
  run: the intact copy passes, and an unparsed figure, 0.05 mW more on one
  instance and each missing input file give exit status 2.
