# Scan shift mode at 25 MHz on both clocks
set clk_period 40.0
set apb_period 40.0
set test_value 1

source constraints/demura_common.sdc
