# Detailed route and antenna repair
set design_input $::env(BUILD)/6_grt.odb
source [file dirname [info script]]/common.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set route_args [list -verbose 1 -output_drc $report_dir/drt_violations.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# Antenna repair on the detailed route, each round rerouting the new diodes
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/drt_antennas.txt

write_db $build_dir/7_route.odb
