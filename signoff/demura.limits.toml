# Demura interpolator: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size 33,000 cells; ceiling twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.2815

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.24]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["knot_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0, 10]
output_ns = [0, 10]

# Test ports in scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained throughput of the workload run
[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

# Outline frozen at RTL freeze: core 2370.72 x 1186.92 um in a die of 2390.88 x 1209.60 um, 2:1 at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 2892100
