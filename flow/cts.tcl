# Clock trees, early SRAM clocks and timing repair after the tree
set design_input $::env(BUILD)/4_place.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_procs.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
scale_wire_capacitance slow 1.12
scale_wire_capacitance fast 0.88
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The read data of a macro arrive about 6.8 ns after its clock at the slow
# corner, which leaves its capture registers short at 8.0 ns, while the
# address and enable paths into the macro have nanoseconds to spare. The macro
# clock pins are therefore left out of the balanced tree and hung on it
# further up once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_iterm [$inst findITerm A_CLK]
    lappend srams [list $inst [[$clock_iterm getNet] getName]]
    $clock_iterm disconnect
  }
}

# Clock trees
# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters take at
# most 8 sinks. Clock nets keep the default wire rule, since repair_timing
# after the tree can stop on the tree's non-default rule (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rise arrival at a pin, slow corner
proc arrival {iterm} {
  return [get_property [sta::find_pin [iterm_name $iterm]] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of a clock's buffer tree, ahead of any clock gate
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend found $net
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[$sink isInputSignal] && [string match sg13g2_buf_* [[$sink_inst getMaster] getName]]} {
        set output [$sink_inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [arrival $driver]
}

# Registers behind a macro's outputs, through buffers
proc capture_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      if {[$sink_inst findITerm CLK] ne "NULL"} {
        lappend registers $sink_inst
      } elseif {[string match sg13g2_buf_* [[$sink_inst getMaster] getName]]} {
        set output [$sink_inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Early SRAM clocks
# Each macro is clocked about 0.7 ns ahead of the mean of its capture
# registers. Its clock pin gets a buffer of its own at the pin, fed from the
# nearest tree net that is early enough by up to one buffer stage. Far trunk
# nets would load the trunk and slow every register.
set sram_skew 0.7
set buffer_delay 0.25
set stage_window 0.35

# Arrivals are read from the timing graph, which a first timing run builds
sta::worst_slack_cmd max
set sram_log {}
foreach entry $srams {
  lassign $entry inst root_name
  set capture_arrivals {}
  foreach register [capture_registers $inst] {
    set clock_iterm [$register findITerm CLK]
    if {[$clock_iterm getNet] ne "NULL"} {
      lappend capture_arrivals [arrival $clock_iterm]
    }
  }
  set count [llength $capture_arrivals]
  if {$count == 0} {
    error "no capture register found for [$inst getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$capture_arrivals] / $count}]
  set latest [expr {$mean - $sram_skew - $buffer_delay}]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set feed NULL
  set feed_distance 0
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_time [arrival $driver]
    if {$driver_time > $latest || $driver_time < $latest - $stage_window} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$feed eq "NULL" || $distance < $feed_distance} {
      set feed $net
      set feed_distance $distance
    }
  }
  if {$feed eq "NULL"} {
    error "no tree net of $root_name arrives between [expr {$latest - $stage_window}] and $latest ns for [$inst getName]"
  }

  [$inst findITerm A_CLK] connect $feed
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend sram_log [list $inst $mean $count [$feed getName] $location]
}

# The buffers go in once every pin is joined, since the estimator refuses
# a buffer on a net that odb changed after the last estimate.
estimate_parasitics -placement
set index 0
foreach entry $sram_log {
  lassign $entry inst mean count feed location
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [iterm_name [$inst findITerm A_CLK]]] \
    -location $location -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}
estimate_parasitics -placement
set channel [open $report_dir/cts_sram_clocks.txt w]
foreach entry $sram_log {
  lassign $entry inst mean count feed location
  set sram_arrival [arrival [$inst findITerm A_CLK]]
  puts $channel [format "%s captures %d capture_mean %.3f sram_clock %.3f early_by %.3f fed_from %s" \
    [$inst getName] $count $mean $sram_arrival [expr {$mean - $sram_arrival}] $feed]
}
close $channel

# Legalize the tree and SRAM clock buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
report_cts -out_file $report_dir/cts_tree.txt

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Slew and capacitance, then setup repair at the slow corner and hold at both
# The margins keep the SRAM data inputs under their typical-corner slew limit,
# which is lower than the slow corner's.
repair_design -slew_margin 20 -cap_margin 15
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Chains from this repair come out once legalized, and a second pass resizes
# without adding buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -verbose

# Delay cells are kept from synthesis only, so hold repair may use them here
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -verbose
set_dont_use $::env(DONT_USE_CELLS)

# Legalize the repair
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
write_db $build_dir/5_cts.odb

estimate_parasitics -placement
report_stage cts
