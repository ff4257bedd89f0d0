# Filler cells, final checks and the final database
set design_input $::env(BUILD)/7_route.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_procs.tcl

# Filler cells
# Decap cells are left out, since they break the kit's Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macro_supplies
check_antennas -report_file $report_dir/final_antennas.txt

# Router markers left in the detailed route's last report
set markers 0
if {[file exists $report_dir/drt_violations.rpt]} {
  set channel [open $report_dir/drt_violations.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "router markers: $markers"

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Timing on extracted parasitics
# The kit's rules are nominal, and sign-off scales their capacitance by 1.12
# at the slow corner and 0.88 at the fast one, so these figures read a little
# better than sign-off's at slow and worse at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_stage final
set channel [open $report_dir/final_summary.txt a]
puts $channel "router_markers $markers"
close $channel
