# Functional mode; the flow runs it at the ECO period and sign-off of the base at 8.2815 ns
set clk_period $::env(PERIOD)
set apb_period 20.0
set test_value 0

source constraints/demura_common.sdc
