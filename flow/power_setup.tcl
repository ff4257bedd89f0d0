# Typical-corner timing set-up of one database for the power estimates
# POWER_ODB: the database. POWER_PARASITICS: placement, global_routing, or a SPEF file. PERIOD: the clock.
foreach name {POWER_ODB POWER_PARASITICS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(POWER_ODB)]} {
  error "no database $::env(POWER_ODB)"
}
read_liberty $::env(STDCELL_TYP_LIB)
foreach lib $::env(SRAM_TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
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
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  error "POWER_PARASITICS is neither placement, global_routing nor a SPEF file: $parasitics"
}

# Every pin of a clock tree from the clock ports takes its root's activity, through buffers, inverters and
# clock gates, and a gate's output starts a new root with the gate's own output activity. ACTIVITY names the
# caller's array of activities by pin (INSTANCE.PIN) and port. Returns the tree's cells (name and master) and
# the count of pins set.
proc set_clock_tree_activity {activity_name} {
  upvar $activity_name activity
  set block [ord::get_db_block]
  set tree [dict create]
  set roots {}
  foreach port {clk apb_pclk} {
    lappend roots [list [$block findNet $port] $activity($port)]
  }
  set count 0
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
          set output_activity $activity($key.GCLK)
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
          }
          # A gate's enable keeps its own activity; every other pin of a tree cell takes its root's, since a
          # new tree may reuse an old cell's name on another branch
          if {[string match sg13g2_*lgcp_* $master] && ![$iterm isOutputSignal]
              && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          set value [expr {[$iterm isOutputSignal] ? $output_activity : $root_activity}]
          sta::set_power_pin_activity [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] {*}$value
          incr count
          if {[$iterm isOutputSignal]} {
            lappend roots [list [$iterm getNet] $output_activity]
          }
        }
      }
    }
  }
  return [list $tree $count]
}
