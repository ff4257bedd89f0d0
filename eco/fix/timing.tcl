# Timing of the paths through the changed nets, at both periods and both corners
# Path slacks and pin slews come back in the SDC's unit (ns), the scene figures in seconds
# FIX_ODB and its extraction FIX_SPEF_SLOW, FIX_SPEF_FAST; FIX_NETS the touched nets; FIX_REPORT the table
set design_input $::env(FIX_ODB)
source flow/common.tcl
read_spef -corner slow $::env(FIX_SPEF_SLOW)
read_spef -corner fast $::env(FIX_SPEF_FAST)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Pins of the touched nets that exist in this database
set pins {}
foreach name $::env(FIX_NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "none of the nets $::env(FIX_NETS) is in $::env(FIX_ODB)"
}

set channel [open $::env(FIX_REPORT) w]
foreach period {8.2815 8.0} {
  set ::env(PERIOD) $period
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  puts $channel [format "period %s: design setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), slew violations %d, capacitance violations %d" \
    $period [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup {}
    set hold {}
    foreach {scene kind} [list slow max fast min slow min fast max] {
      set path [lindex [find_timing_paths -through $pin -path_delay $kind -scenes $scene] 0]
      if {$path eq ""} {
        lappend setup "-"
      } else {
        lappend setup [format "%.3f" [get_property $path slack]]
      }
    }
    puts $channel [format "  %-70s setup slow %8s  hold fast %8s  hold slow %8s  setup fast %8s  slew slow %.3f ns" \
      $name {*}$setup [get_property $pin slew_max]]
  }
  report_checks -path_delay max -scenes slow -through [lindex $pins 0] -fields {slew cap fanout} -digits 3 \
    >> $::env(FIX_REPORT).paths
}
close $channel
puts [exec cat $::env(FIX_REPORT)]
