# Constraints shared by the modes; the mode's file sets clk_period, apb_period and test_value

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.24 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_pclk}]

# Test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Held by mode at sign-off only, so that the flow also repairs the shift and reset bypass paths
  set_case_analysis $test_value [get_ports scan_en]
  # Selects the reset synchronizers (0) or the tester's reset (1), as scan_en does by mode
  set_case_analysis $test_value [get_ports test_mode]
}

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Pixel in and out
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] [get_ports {pix_in_*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {pix_in_*}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {pix_out_*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {pix_out_*}]

# Knot stream
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports {knot_valid knot_first knot_data[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {knot_valid knot_first knot_data[*]}]
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports knot_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports knot_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test: chains 0 to 7 in the clk domain, chain 8 in the apb_pclk domain
# scan_en and test_mode are static in every mode, so the flow, which leaves them free, gives their trees the whole cycle
set_input_delay {*}$clk_outside 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Asserted asynchronously and released through a two-flop synchronizer of each domain, so the port only needs a bound within one cycle
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# No hold or removal check from an asynchronous reset port
set_false_path -hold -from [get_ports rst_n]
# The APB reset, bounded and released the same way in its own domain
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
# No hold or removal check from an asynchronous reset port
set_false_path -hold -from [get_ports apb_presetn]

# Crossings between clk and apb_pclk
# Handshakes and status bits cross through two-flop synchronizers, and multi-bit data is held while a synchronized request qualifies it, so one clk period bounds the skew between them
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_pclk]
# Synchronized and qualified crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The committed configuration, commit and clear requests cross the same way towards clk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# Synchronized and qualified crossings have no hold relation
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
