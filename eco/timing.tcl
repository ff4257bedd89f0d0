# Timing of a round's database at 8.0 ns with its extracted parasitics
set design_input $::env(ECO_ODB)
source flow/common.tcl
set report_dir $::env(ECO_REPORT_DIR)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::env(SIGNOFF_MODE) func
set ::env(PERIOD) 8.0
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup [sta::worst_slack_scene $slow max]
set hold [sta::worst_slack_scene $fast min]
if {$setup > 1e20 || $hold > 1e20} {
  error "no constrained path in $::env(ECO_ODB)"
}
set channel [open $report_dir/timing.txt w]
puts $channel [format "setup_wns_slow_ns %.3f" [expr {$setup * 1e9}]]
puts $channel [format "setup_tns_slow_ns %.3f" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
puts $channel [format "hold_wns_fast_ns %.3f" [expr {$hold * 1e9}]]
puts $channel [format "hold_tns_fast_ns %.3f" [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
puts $channel "max_slew_violations [sta::max_slew_violation_count]"
puts $channel "max_cap_violations [sta::max_capacitance_violation_count]"
close $channel

report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end \
  > $report_dir/setup_worst50.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end \
  > $report_dir/hold_worst50.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/setup_paths.txt
puts [exec cat $report_dir/timing.txt]
