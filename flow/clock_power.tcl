# Estimate of the workload power of a database, for ranking clock trees before routing
# POWER_ODB: the database. POWER_ACTIVITY: the activity that a sign-off run annotated from its gate-level
# workload simulation (build/signoff/demura/activity/activity.tcl); only its 'set' lines are read.
# POWER_PARASITICS: placement, global_routing, or a SPEF file. POWER_REPORT: the report written.
# Clock-tree cells may be new or renamed since that run: each pin of one takes the activity of its tree's
# root, the clock port or the clock gate's output (as annotated). Typical corner only, so every figure is an
# estimate; the sign-off's power check is the judge.
foreach name {POWER_ACTIVITY POWER_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
source [file dirname [info script]]/power_setup.tcl

# Activity by pin name, with '.' between instance and pin
set channel [open $::env(POWER_ACTIVITY)]
set lines 0
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr lines
  }
}
close $channel
if {$lines == 0} {
  error "no activity read from $::env(POWER_ACTIVITY)"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}

# Clock trees from their roots
lassign [set_clock_tree_activity activity] tree unnamed

# Power by instance: all, and the clock trees by master
set scene [sta::cmd_scene]
set total 0.0
set clock 0.0
set by_master [dict create]
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst $scene] internal switching leakage power
  set total [expr {$total + $power}]
  set name [string map {\\ {} / .} [get_full_name $inst]]
  if {[dict exists $tree $name]} {
    set clock [expr {$clock + $power}]
    set master [dict get $tree $name]
    if {![dict exists $by_master $master]} {
      dict set by_master $master {0 0.0 0.0 0.0}
    }
    lassign [dict get $by_master $master] count sum_internal sum_switching sum_power
    dict set by_master $master [list [incr count] [expr {$sum_internal + $internal}] \
      [expr {$sum_switching + $switching}] [expr {$sum_power + $power}]]
  }
}
set channel [open $::env(POWER_REPORT) w]
puts $channel "estimate: typical corner, $parasitics parasitics, period $::env(PERIOD) ns"
puts $channel "activity pins named $annotated, clock-tree pins set from their root's activity $unnamed"
puts $channel [format "power_mw %.2f" [expr {$total * 1e3}]]
puts $channel [format "clock_tree_power_mw %.2f" [expr {$clock * 1e3}]]
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count internal switching power
  puts $channel [format "  %-22s %5d cells  internal %6.2f mW  switching %6.2f mW  total %6.2f mW" $master $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$power * 1e3}]]
}
close $channel
set channel [open $::env(POWER_REPORT)]
puts [read $channel]
close $channel
