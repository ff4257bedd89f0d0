# Workload power of one stage's database at the typical corner, with the activity of a gate-level run of the
# synthesized netlist (flow/workload_activity.sh). Every figure is an estimate, held against the sign-off's by
# the error that the run record measured.
# POWER_ACTIVITY: the activity table. POWER_OUT: the folder written (report.json, power/instances.tsv,
# estimate.txt, and missing.txt when a register or clock gate has no activity).
foreach name {POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(POWER_ACTIVITY)]} {
  error "no activity file $::env(POWER_ACTIVITY)"
}
set out $::env(POWER_OUT)
file mkdir $out/power
file delete -force $out/report.json $out/estimate.txt $out/missing.txt $out/power/instances.tsv

# Activity by pin name, with '.' between instance and pin, over the window that the first line gives
set channel [open $::env(POWER_ACTIVITY)]
if {[gets $channel line] < 0 || ![regexp {^# scripts/saif_activity\.py: .*, (\d+) to (\d+) ps$} $line -> from to]} {
  error "$::env(POWER_ACTIVITY) names no window on its first line"
}
set window "$from to $to ps"
set lines 0
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr lines
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "line not understood in $::env(POWER_ACTIVITY): [string range $line 0 120]"
  }
}
close $channel
if {$lines == 0} {
  error "no activity in $::env(POWER_ACTIVITY)"
}
source [file dirname [info script]]/power_setup.tcl

set block [ord::get_db_block]
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc driver_master {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[[$other getInst] getMaster] getName]
    }
  }
  return ""
}

# Registers, clock gates and macros must take every output from the simulation
set checked [dict create]
set insts [dict create]
foreach inst [all_registers -cells] {
  dict set checked [plain [get_full_name $inst]] register
}
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
  set master [$inst getMaster]
  if {[string match sg13g2_*lgcp_* [$master getName]]} {
    dict set checked [plain [$inst getName]] "clock gate"
  } elseif {[$master isBlock]} {
    dict set checked [plain [$inst getName]] macro
  }
}

# Drivers from the simulation; each load takes its driver's activity, and a new buffer passes it on.
# The timer gives a tie cell's output the default input activity, so a tie cell that the flow added is set
# to its constant.
set from_simulation 0
set ties 0
set simulated [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[info exists activity($name.$pin)]} {
      sta::set_power_pin_activity [sta::find_pin "[$inst getName]/$pin"] {*}$activity($name.$pin)
      incr from_simulation
      if {![dict exists $simulated $name]} {
        dict set simulated $name 1
      }
    } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
      sta::set_power_pin_activity [sta::find_pin "[$inst getName]/$pin"] 0 [expr {$master eq "sg13g2_tiehi"}]
      incr ties
    } elseif {[dict exists $checked $name]} {
      dict set simulated $name 0
    }
  }
}
set missing_ports {}
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  } else {
    lappend missing_ports $name
  }
}

# A spare flip-flop holds its value in function mode: its data and reset come from tie cells and its scan
# enable stays low over the window. Any other register, gate or macro without activity fails the estimate.
set missing {}
set held 0
dict for {name kind} $checked {
  if {[dict exists $simulated $name] && [dict get $simulated $name]} {
    continue
  }
  set inst [dict get $insts $name]
  set tied [expr {$kind eq "register"}]
  foreach iterm [$inst getITerms] {
    if {!$tied || ![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE"} {
      lassign [get_property [sta::find_pin "[$inst getName]/SCE"] activity] density duty
      set tied [expr {$density == 0 && $duty == 0}]
    } elseif {$pin ni {CLK SCD}} {
      set tied [string match sg13g2_tie* [driver_master $iterm]]
    }
  }
  if {$tied} {
    incr held
  } else {
    lappend missing "$kind $name ([[$inst getMaster] getName])"
  }
}
foreach name $missing_ports {
  lappend missing "input port $name"
}
if {[llength $missing] > 0} {
  set channel [open $out/missing.txt w]
  puts $channel [join $missing \n]
  close $channel
  puts [join [lrange $missing 0 19] \n]
  error "[llength $missing] registers, clock gates, macros or input ports without activity from the simulation, listed in $out/missing.txt"
}

# Clock trees from their roots, the ports and the gates' outputs from the simulation
lassign [set_clock_tree_activity activity] tree from_root

# Power by instance, and by the timer's groups
set scene [sta::cmd_scene]
set channel [open $out/power/instances.tsv w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst $scene] internal switching leakage power
  puts $channel [join [list [plain [get_full_name $inst]] [get_name [get_property $inst liberty_cell]] \
    $internal $switching $leakage $power] \t]
}
close $channel
set groups {total sequential combinational clock macro pad}
set figures [dict create]
foreach {internal switching leakage power} [sta::design_power $scene] group $groups {
  if {$group eq "total"} {
    dict set figures power_mw [expr {$power * 1e3}]
    dict set figures internal_power_mw [expr {$internal * 1e3}]
    dict set figures switching_power_mw [expr {$switching * 1e3}]
    dict set figures leakage_power_mw [expr {$leakage * 1e3}]
  } else {
    dict set figures ${group}_power_mw [expr {$power * 1e3}]
  }
}

set channel [open $out/report.json w]
set items {}
dict for {figure value} $figures {
  lappend items [format {    "%s": %.6f} $figure $value]
}
puts $channel "\{\n  \"estimate\": \{\"database\": \"$::env(POWER_ODB)\", \"parasitics\": \"$parasitics\",\
  \"period_ns\": $::env(PERIOD), \"activity\": \"$::env(POWER_ACTIVITY)\"\},\n  \"figures\": \{\n[join $items ,\n]\n  \}\n\}"
close $channel

set channel [open $out/estimate.txt w]
puts $channel "estimate: typical corner, $parasitics parasitics, period $::env(PERIOD) ns, database $::env(POWER_ODB)"
puts $channel "activity: $::env(POWER_ACTIVITY) ($window)"
puts $channel "driver pins from the simulation $from_simulation, tie cells added by the flow $ties,\
  clock-tree pins from their root $from_root, spare flip-flops held by ties $held,\
  registers, gates and macros checked [dict size $checked]"
dict for {figure value} $figures {
  puts $channel [format "FIGURE estimate_%s %.4f" $figure $value]
}
close $channel
puts [exec cat $out/estimate.txt]
