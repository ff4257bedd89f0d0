# Endpoints with less than 0.28 ns of setup slack at 8.2815 ns, the ECO's work list
# The final layout is timed at the slow corner with the parasitics that the
# sign-off run extracted from it, the func SDC and propagated clocks, and the
# same count is taken at the ECO's 8.0 ns. A missing input or an empty timing
# graph fails the script.
set design_input $::env(BUILD)/final.odb
source flow/common.tcl

set spef $::env(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
if {![file exists $spef]} {
  error "no sign-off parasitics at $spef"
}
read_spef -corner slow $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

set channel [open $::env(BUILD)/reports/eco_endpoints.txt w]
foreach period {8.2815 8.0} {
  set ::env(PERIOD) $period
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set worst [sta::worst_slack_cmd max]
  if {$worst > 1e20} {
    error "no constrained setup path at $period ns"
  }
  set listing $::env(BUILD)/reports/eco_endpoints_$period.txt
  report_checks -path_delay max -corner slow -slack_max 0.28 -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $listing
  set below 0
  set failing 0
  set channel_in [open $listing]
  foreach line [split [read $channel_in] "\n"] {
    if {[regexp {\((VIOLATED|MET)\)\s*$} $line -> verdict]} {
      incr below
      if {$verdict eq "VIOLATED"} {
        incr failing
      }
    }
  }
  close $channel_in
  puts $channel [format "period %s ns: worst setup slack %.3f ns, %d endpoints under 0.28 ns, %d failing" \
    $period [expr {$worst * 1e9}] $below $failing]
}
close $channel
puts [exec cat $::env(BUILD)/reports/eco_endpoints.txt]
