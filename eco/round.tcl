# One timing ECO round on a routed database: repair, local legalization and filler, incremental routing
# ECO_INPUT is the previous round's database, ECO_SPEF_SLOW and ECO_SPEF_FAST its extracted parasitics, and
# ECO_FIXES the round's own script, which changes cells through the procedures below.
set design_input $::env(ECO_INPUT)
source flow/common.tcl
set round_dir $::env(ECO_ROUND_DIR)
file mkdir $round_dir
set block [ord::get_db_block]

# Timing at the ECO's period with the extracted parasitics of the input
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::env(SIGNOFF_MODE) func
set ::env(PERIOD) 8.0
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc slack_line {label} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  format "%s: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    $label [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]
}
set summary [open $round_dir/round.txt w]
puts $summary [slack_line "before"]

# Frozen objects
# Macros, registers and the clock tree keep their masters and places. Registers sit on clock nets, so a
# new register size would reroute a clock net. The tree is found from the clock ports through every cell
# that is not a register or a macro.
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    dict set frozen [$inst getName] 1
  }
}
set clock_nets {}
foreach port {clk apb_pclk} {
  lappend clock_nets [$block findNet $port]
}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $frozen [$inst getName]]} {
      continue
    }
    dict set frozen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
foreach name [dict keys $frozen] {
  set_dont_touch [get_cells $name]
}
puts $summary "frozen: [dict size $frozen] macros, registers and clock tree cells, [llength $clock_nets] clock nets"

# Start state, for the round's count and the nets to reroute
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# The round's changes
source $::env(ECO_FIXES)
puts $summary [slack_line "after the changes, before legalization"]

# Changed and new cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

set channel [open $round_dir/changes.txt w]
foreach inst $changed {
  set name [$inst getName]
  set before [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}]
  puts $channel "$name $before [[$inst getMaster] getName]"
}
close $channel

# Filler out only where cells changed
# Fillers in each changed cell's row, from 10 um left of it to 10 um past its new right edge
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict lappend fillers_by_row [lindex [$inst getLocation] 1] $inst
  }
}
set fillers_removed 0
foreach inst $changed {
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  set y [$box yMin]
  if {![dict exists $fillers_by_row $y]} {
    continue
  }
  set kept {}
  foreach filler [dict get $fillers_by_row $y] {
    set filler_box [$filler getBBox]
    if {[$filler_box xMax] > $low && [$filler_box xMin] < $high} {
      odb::dbInst_destroy $filler
      incr fillers_removed
    } else {
      lappend kept $filler
    }
  }
  dict set fillers_by_row $y $kept
}
puts $summary "fillers removed: $fillers_removed"

# Legalize only the changed cells
# Every other cell is locked while the placer runs and gets its own status back after.
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
check_placement -verbose
puts $summary [slack_line "after legalization"]

# Reroute every net on a changed or moved cell
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[lsearch -exact $clock_nets $net] >= 0} {
    error "clock net [$net getName] would be rerouted"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "nets rerouted: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $round_dir/grt_congestion.rpt

# Detailed route, with antenna repair rounds as in the flow
set route_args [list -verbose 1 -output_drc $round_dir/drt_violations.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $round_dir/antennas.txt

# Filler back into the gaps, after routing as in the flow
filler_placement -prefix ECOFILL_$::env(ECO_ROUND)_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macro_supplies

# Spare cells as the base has them
source flow/spares.tcl
set faults [spare_faults]
if {[llength $faults] > 0} {
  error "spare cells changed: [lrange $faults 0 9]"
}
puts $summary "spare cells: unchanged"
close $summary

write_db $round_dir/eco.odb
write_def $round_dir/eco.def
