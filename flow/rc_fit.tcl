# Wire lengths and via resistance that the flow's estimators see on a routed database
# Written for flow/rc_fit.py, which fits them to the sign-off's extraction.
# Each estimate runs with unit RC on one part of the wiring and zero on the
# rest, so the SPEF's total per net is that part's length or via resistance.
foreach name {RC_ODB RC_SIGNOFF_SLOW_SPEF RC_WORK} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set work $::env(RC_WORK)
file mkdir $work
file delete {*}[glob -nocomplain $work/*.spef $work/*.txt $work/*.tsv]

define_corners slow
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(RC_ODB)
if {[[ord::get_db_block] getName] ne "demura"} {
  error "$::env(RC_ODB) holds [[ord::get_db_block] getName], not demura"
}
source [file dirname [info script]]/lef_cuts.tcl

# Nets of the clock trees, as the database marks them
set channel [open $work/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel

# Nets on the worst path of every endpoint within 1 ns of failing at 8.2815 ns
# on the sign-off's extraction; the signal fits take only these
read_spef -corner slow $::env(RC_SIGNOFF_SLOW_SPEF)
set ::env(PERIOD) 8.2815
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set critical_ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1.0]
if {[llength $critical_ends] == 0} {
  error "no endpoint within 1 ns of failing"
}
set critical_nets [dict create]
foreach path_end $critical_ends {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict set critical_nets [get_full_name $net] 1
    }
  }
}
set channel [open $work/critical_nets.txt w]
puts $channel [join [dict keys $critical_nets] "\n"]
close $channel
puts "critical paths: [llength $critical_ends] endpoints, [dict size $critical_nets] nets"
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# 1 ohm and 1 fF per um, so that a net's total C in pF is its length in mm
set unit 1e-3
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}
proc clear_rc {} {
  foreach layer $::metals {
    set_layer_rc -layer $layer -resistance 0 -capacitance 0
  }
  foreach layer $::cuts {
    set_layer_rc -via $layer -resistance 0
  }
  set_wire_rc -signal -resistance 0 -capacitance 0
  set_wire_rc -clock -resistance 0 -capacitance 0
}

# Global-route length on each layer
foreach layer $metals {
  clear_rc
  set_layer_rc -layer $layer -resistance $unit -capacitance $unit
  estimate_parasitics -global_routing -spef_file $work/grt_$layer.spef
}

# Via resistance of the global-route and placement estimates, LEF cuts only
# The placement estimate is skipped while the signal wire capacitance is zero,
# so the placement runs keep a trace of it (a millionth of the unit).
set trace [expr {$unit * 1e-6}]
clear_rc
apply_lef_cut_resistances $::env(TECH_LEF)
estimate_parasitics -global_routing -spef_file $work/grt_cuts.spef
set_wire_rc -signal -resistance 0 -capacitance $trace
estimate_parasitics -placement -spef_file $work/placement_cuts.spef

# Vias of the estimates by cut layer, 1 ohm each, so that a net's total R is its count on that layer
foreach cut $cuts {
  clear_rc
  set_layer_rc -via $cut -resistance $unit
  estimate_parasitics -global_routing -spef_file $work/grt_$cut.spef
  set_wire_rc -signal -resistance 0 -capacitance $trace
  estimate_parasitics -placement -spef_file $work/placement_$cut.spef
}

# Vias of the detailed route by cut layer, as resistance at the LEF's values
# OpenRCX gives a via of n cuts a n-th of its cut resistance, so it counts as
# that fraction here.
set lef_cuts [apply_lef_cut_resistances $::env(TECH_LEF)]
set channel [open $work/lef_cuts.txt w]
foreach {cut ohms} $lef_cuts {
  puts $channel "$cut $ohms"
}
close $channel
set tech [ord::get_db_tech]
proc via_cuts {via} {
  set layer ""
  set count 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set layer [[$box getTechLayer] getName]
      incr count
    }
  }
  return [list $layer $count]
}
set via_shapes [dict create]
set decoder [odb::new_dbWireDecoder]
set channel [open $work/routed_vias.tsv w]
puts $channel [join [concat net $cuts] "\t"]
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ohms [dict create]
  foreach cut $cuts {
    dict set ohms $cut 0.0
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    if {![dict exists $via_shapes $via]} {
      dict set via_shapes $via [via_cuts $via]
    }
    lassign [dict get $via_shapes $via] cut count
    if {![dict exists $ohms $cut]} {
      error "routed via [$via getName] of [$net getName] has its cut on $cut"
    }
    dict set ohms $cut [expr {[dict get $ohms $cut] + [dict get $lef_cuts $cut] / double($count)}]
  }
  puts $channel [join [concat [list [$net getName]] [dict values $ohms]] "\t"]
  incr routed_nets
}
close $channel
if {$routed_nets == 0} {
  error "no routed net in $::env(RC_ODB)"
}
puts "routed vias of $routed_nets nets written"

# Steiner length of signal and clock nets
clear_rc
set_wire_rc -signal -resistance $unit -capacitance $unit
estimate_parasitics -placement -spef_file $work/placement_signal.spef
clear_rc
set_wire_rc -signal -resistance 0 -capacitance $trace
set_wire_rc -clock -resistance $unit -capacitance $unit
estimate_parasitics -placement -spef_file $work/placement_clock.spef

foreach name [concat $metals $cuts {cuts}] {
  if {![file exists $work/grt_$name.spef]} {
    error "no global-route estimate written for $name"
  }
}
foreach name [concat $cuts {cuts signal clock}] {
  if {![file exists $work/placement_$name.spef]} {
    error "no placement estimate written for $name"
  }
}
puts "estimates written to $work"
