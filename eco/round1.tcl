# Round 1: weak drivers on the vertical stage's cones
# At 8.0 ns the failing paths run from the row-select and weight registers
# through fan-out buffers of sizes 1 and 2 (slews of 0.4 to 0.7 ns) and then
# through single-size gates of the carry-save chain that drive long wires
# (0.5 to 0.8 ns slews). Both classes are fixed by upsizing the cell that drives
# the slow net; no net is added, so the extracted wires stay valid. The margin
# keeps about 0.1 ns for the changed pins and rerouted wires.
repair_timing -setup -sequence sizeup -setup_margin 0.1 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -verbose
