# Estimate of the workload power of a database, for ranking clock trees before routing
# POWER_ODB: the database. POWER_ACTIVITY: the activity that a sign-off run annotated from its gate-level
# workload simulation (build/signoff/demura/activity/activity.tcl); only its 'set' lines are read.
# POWER_PARASITICS: placement, global_routing, or a SPEF file. POWER_REPORT: the report written.
# Clock-tree cells may be new or renamed since that run: each pin of one takes the activity of its tree's
# root, the clock port or the clock gate's output (as annotated). Typical corner only, so every figure is an
# estimate; the sign-off's power check is the judge.
set design_input $::env(POWER_ODB)
foreach name {POWER_ACTIVITY POWER_PARASITICS POWER_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_liberty $::env(STDCELL_TYP_LIB)
foreach lib $::env(SRAM_TYP_LIBS) {
  read_liberty $lib
}
read_db $design_input
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/rc_fitted.tcl
set ::env(PERIOD) [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.2815}]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  if {$parasitics eq "global_routing"} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion
  }
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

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

# Clock trees from each port, through buffers, inverters and clock gates; a gate's output starts a new root
set block [ord::get_db_block]
set tree [dict create]
set roots {}
foreach port {clk apb_pclk} {
  lappend roots [list [$block findNet $port] $activity($port)]
}
set unnamed 0
while {[llength $roots] > 0} {
  set roots [lassign $roots entry]
  lassign $entry net root_activity
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    set key [string map {\\ {}} [$inst getName]]
    if {![$sink isInputSignal] || [dict exists $tree $key]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match sg13g2_*lgcp_* $master]} {
      dict set tree $key $master
      set output_activity $root_activity
      if {[string match sg13g2_*lgcp_* $master]} {
        set output_activity $activity([string map {\\ {}} [$inst getName]].GCLK)
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        # A gate's enable keeps its own activity; every other pin of a tree cell takes its root's, since a
        # new tree may reuse an old cell's name on another branch
        if {[string match sg13g2_*lgcp_* $master] && ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set value [expr {[$iterm isOutputSignal] ? $output_activity : $root_activity}]
        sta::set_power_pin_activity [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] {*}$value
        incr unnamed
        if {[$iterm isOutputSignal]} {
          lappend roots [list [$iterm getNet] $output_activity]
        }
      }
    }
  }
}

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
