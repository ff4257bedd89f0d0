# Gating checks of every clock gate on a routed database with extracted parasitics
# The setup and hold checks of each gate's enable pin (GATE) against its clock, at the slow and fast corners
# and the period PERIOD (8.0 ns unless given), with the sign-off's derates and uncertainty from the SDC, in the
# functional mode. The test enable SCE comes from scan_en, which that mode holds at 0, so it has no path here.
# Writes GATING_REPORT and stops with an error on a gate that is untimed or misses a check.
# Run as: GATING_ODB=... GATING_SPEF_SLOW=... GATING_SPEF_FAST=... GATING_REPORT=... openroad -exit scripts/gating_checks.tcl
set design_input $::env(GATING_ODB)
source flow/common.tcl
read_spef -corner slow $::env(GATING_SPEF_SLOW)
read_spef -corner fast $::env(GATING_SPEF_FAST)
set ::env(SIGNOFF_MODE) func
if {![info exists ::env(PERIOD)]} {
  set ::env(PERIOD) 8.0
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set gates [get_cells * -filter "ref_name =~ sg13g2_*lgcp_*"]
if {[llength $gates] == 0} {
  error "no clock gate in $::env(GATING_ODB)"
}
set channel [open $::env(GATING_REPORT) w]
puts $channel "# gating checks at $::env(PERIOD) ns of $::env(GATING_ODB), ns"
puts $channel "enable pin\tsetup_slow\tsetup_fast\thold_slow\thold_fast"
set worst [dict create setup_slow 1e9 setup_fast 1e9 hold_slow 1e9 hold_fast 1e9]
set faults {}
foreach pin [get_pins -of_objects $gates -filter "name == GATE"] {
  set row [get_full_name $pin]
  foreach {check kind corner} {setup_slow max slow setup_fast max fast hold_slow min slow hold_fast min fast} {
    set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {[llength $paths] == 0} {
      lappend faults "[get_full_name $pin]: no $kind path at the $corner corner"
      append row "\tuntimed"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    append row [format "\t%.3f" $slack]
    if {$slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
    if {$slack < 0} {
      lappend faults [format "%s: %s slack %.3f ns" [get_full_name $pin] $check $slack]
    }
  }
  puts $channel $row
}
puts $channel [format "worst\t%.3f\t%.3f\t%.3f\t%.3f" [dict get $worst setup_slow] [dict get $worst setup_fast] \
  [dict get $worst hold_slow] [dict get $worst hold_fast]]
close $channel
puts "gating checks of [llength $gates] gates at $::env(PERIOD) ns: worst setup [format %.3f [dict get $worst setup_slow]] ns (slow), worst hold [format %.3f [dict get $worst hold_fast]] ns (fast)"
if {[llength $faults] > 0} {
  error "gating checks missed:\n[join $faults \n]"
}
