# Power grid: Metal1 rails, SRAM straps on Metal5, block pins on TopMetal1
set design_input $::env(BUILD)/2_floorplan.odb
source [file dirname [info script]]/common.tcl

# Rows under the macros go before the rails are drawn
cut_rows

# Supply nets by pin name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps over the whole core are the block's supply pins, and the chip
# feeds them from its TopMetal2 where they cross. The rails reach them through
# via stacks at every crossing. A pair every 50.4 um keeps each rail within 25 um
# of a stack of its own net, which took the worst drop at the default activity
# from 10.8% (75.6 um) to 6.5%. Metal5 straps in the band would run beside the
# rails and shorten nothing, so the band has none.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supplies run upright on Metal4: VSS! full height, VDD! only in the
# 38.8 um strip at the pin edge and VDDARRAY! over the array. Horizontal Metal5
# pairs every 30 um, starting 10 um from the macro edge, put a VDD strap in that
# strip and at least four over the array in either orientation (R0 and MX).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macro_supplies

write_db $build_dir/3_pdn.odb
