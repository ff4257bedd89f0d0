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

# Cells of this stage out of the partial keep-out
# The partial keep-out runs from 20 to 40 um beyond each macro row's pin edge,
# where the floorplan check holds the cells to 40% of the area. Placement
# leaves it near that share with the capture registers, ties and spares. A
# capture register's clock gate sits at its registers' centre, inside the
# band, and the tree puts the gate's leaf buffers there too, which took the
# south row of the gated RTL to 45% and 42% (run r20c). So every clock gate
# and every cell that this stage adds moves straight out of the band, a row
# beyond its far edge, before it is legalized; its wires grow by about 20 um.
set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}
proc keep_out_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bands {}
  foreach side {south north} {
    set spans {}
    set edge {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {($side eq "south") != ([$box yMin] < $middle)} {
        continue
      }
      lappend spans [list [$box xMin] [$box xMax]]
      set pin_edge [expr {$side eq "south" ? [$box yMax] : [$box yMin]}]
      if {$edge eq {}} {
        set edge $pin_edge
      } elseif {$side eq "south"} {
        set edge [expr {max($edge, $pin_edge)}]
      } else {
        set edge [expr {min($edge, $pin_edge)}]
      }
    }
    # macros of a row closer than 200 um form one group, as in the check
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {[llength $merged] > 0 && $x1 - [lindex $merged end 1] < 200 * $dbu} {
        lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
      } else {
        lappend merged [list $x1 $x2]
      }
    }
    foreach span $merged {
      lappend bands [list $side $edge {*}$span]
    }
  }
  return $bands
}
proc clear_keep_out {placed_cells log step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_far [expr {40 * $dbu}]
  # a row beyond the band, so that the legalizer's nearest row stays clear of it
  set target [expr {$band_far + [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set bands [keep_out_bands]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    if {[dict exists $placed_cells [$inst getName]] && ![string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band side edge x1 x2
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$side eq "south" && [$box yMin] < $edge + $band_far && [$box yMax] > $edge} {
        set new_y [expr {$edge + $target}]
      } elseif {$side eq "north" && [$box yMax] > $edge - $band_far && [$box yMin] < $edge} {
        set new_y [expr {$edge - $target - [$box getDY]}]
      } else {
        continue
      }
      $inst setLocation $x $new_y
      puts $log [format "%s %s %s moved %.1f um out of the %s band" $step [$inst getName] [$master getName] \
        [expr {abs($new_y - $y) / double($dbu)}] $side]
      incr moved
      break
    }
  }
  puts $log "$step: $moved cells moved"
}
set keep_out_log [open $report_dir/cts_keep_out.txt w]

# Clock gates at their registers' centre
# A gate's subtree is built from the gate's output, so a gate left where
# placement put it, far from its registers, drives a long wire to a subtree
# spread around a far point. Each gate moves to the centre of the registers
# it clocks and is legalized there; its enable arrives from a register with
# nanoseconds to spare.
set_placement_padding -global -left 1 -right 1
set gate_log [open $report_dir/cts_gates.txt w]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {int($sum_x / $count)}]
  set y [expr {int($sum_y / $count)}]
  $inst setLocation $x $y
  puts $gate_log [format "%s sinks %d moved %.0f um to %.1f %.1f" [$inst getName] $count \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $gate_log
clear_keep_out $placed_cells $keep_out_log gates
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Clock trees
# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters take at
# most 8 sinks. Left to itself the builder picks its leaf buffer once for the
# whole design, as the smallest buffer that could drive a wire as long as the
# core, which is the 16x; here the leaves get the 4x, which drives a cluster's
# 30 to 60 fF, and no dummy loads are added. The trunk and its repeaters take
# the 4x or the 8x segment by segment, as the builder's characterization finds
# them to meet its slew and delay, and each root is a 4x, as are the delay
# buffers that balance the gated subtrees' latencies, which the builder takes
# from the root buffer. An 8x takes twice the 4x's internal energy a
# transition and 2.3 times its input capacitance (8.6 against 3.7 fF at the
# typical corner); with 8x trunks, roots and delay buffers the tree stage's
# estimate gave 15.38 mW of clock power on the workload, and with this choice
# 14.29 mW (runs est20e and ct21b, run record "Power with clock gates
# (release 2.0)", section "Clock trunks of 4x buffers"). An
# all-4x trunk took 12.36 mW, but its mean latency rose from 3.2 to 4.1 ns
# at the slow corner, the registers' spread from 0.8 to 1.4 ns, and
# make port-skew-estimate put the port registers up to 0.54 ns from the mean,
# over the sign-off's 0.5 ns, where this tree reads 0.45 ns (ct21a). Leaves
# that come out over their slew are upsized below. Clock nets keep the
# default wire rule, since repair_timing after the tree can stop on the
# tree's non-default rule (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates with more than 4 loads get a buffer
# The builder puts a subtree below every gate with two sinks or more, so this
# only acts on a gate that it left driving its registers. More than Liberty's
# fanout of 8 there would need a subtree of its own, which stops the stage.
source [file dirname [info script]]/clock_leaves.tcl
set gate_log [open $report_dir/cts_gates.txt a]
set index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [llength [clock_loads [[$inst findITerm GCLK] getNet]]]
  if {$loads > 8} {
    error "clock gate [$inst getName] drives $loads pins after the tree"
  }
  set action "drives $loads pins after the tree"
  if {$loads > $clock_gate_loads} {
    set buffer [buffer_clock_gate $inst sg13g2_buf_4 gate_buffer_$index]
    append action ", now through $buffer"
    incr index
  }
  puts $gate_log "[$inst getName] $action"
}
close $gate_log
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

# Clock buffers over their slew
# Each clock buffer whose slowest sink sees more than 0.2 ns of slew at the
# slow corner is upsized one step, 4x to 8x to 16x, and the tree is timed
# again. 0.2 ns at the slow corner is about 0.13 ns at the typical one, where
# sign-off holds the registers' clock pins to 0.15 ns.
set clock_slew_limit 0.2
proc clock_tree_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  set seen [dict create]
  set nets {}
  foreach port {clk apb_pclk} {
    lappend nets [$block findNet $port]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
        dict set seen [$inst getName] 1
        if {[string match sg13g2_buf_* $master]} {
          lappend buffers $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $buffers
}
proc sink_slew {inst} {
  set worst 0.0
  foreach sink [[[$inst findITerm X] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set upsized [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  set changed 0
  foreach inst [clock_tree_buffers] {
    set master [[$inst getMaster] getName]
    set next [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 {}} $master]
    if {$next ne "" && [sink_slew $inst] > $clock_slew_limit} {
      replace_cell [get_cells [$inst getName]] $next
      dict incr upsized "$master>$next"
      incr changed
    }
  }
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}
puts "clock buffers upsized for slew: $upsized"

# Early SRAM clocks
# Each macro is clocked about 0.7 ns ahead of the mean of its capture
# registers, from the nearest tree net that is early enough by up to one
# buffer stage and has fewer than 8 sinks. The macro's clock buffer stands
# beside that net's driver, so the balanced net gains one input pin of 4 fF
# and keeps Liberty's fanout of 8, and the buffer drives the wire to the
# macro, up to about 650 um and 160 fF, with about 0.25 ns of slew at the
# slow corner against the macro's 0.595 ns.
set sram_skew 0.7
set buffer_delay 0.25
set stage_window 0.35

# Arrivals are read from the timing graph, which a first timing run builds
sta::worst_slack_cmd max

# Spread of the registers' clock arrivals at the slow corner, before and after the macro clocks join
# (flip-flop clock pins only; the macro clock pins are left out)
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  format "registers %d earliest %.3f latest %.3f spread %.3f mean %.3f" [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set tap_report $report_dir/cts_sram_taps.txt
set channel [open $tap_report w]
puts $channel "before the macro clocks join: [register_arrivals]"
close $channel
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
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks >= 8} {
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
  lassign [[[$feed getFirstOutput] getInst] getLocation] driver_x driver_y
  set location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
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
set channel [open $tap_report a]
puts $channel "after the macro clocks join: [register_arrivals]"
close $channel
foreach entry $sram_log {
  lassign $entry inst mean count feed location
  sta::redirect_file_append_begin $tap_report
  report_net -digits 3 $feed
  report_net -digits 3 [[[$inst findITerm A_CLK] getNet] getName]
  sta::redirect_file_end
}
set channel [open $report_dir/cts_sram_clocks.txt w]
foreach entry $sram_log {
  lassign $entry inst mean count feed location
  set sram_arrival [arrival [$inst findITerm A_CLK]]
  puts $channel [format "%s captures %d capture_mean %.3f sram_clock %.3f early_by %.3f fed_from %s" \
    [$inst getName] $count $mean $sram_arrival [expr {$mean - $sram_arrival}] $feed]
}
close $channel

# Legalize the tree and SRAM clock buffers
clear_keep_out $placed_cells $keep_out_log tree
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
# which is lower than the slow corner's. The placement estimate reads about
# 0.3 ns better than sign-off with the fitted wire RC as with the kit's, since
# Steiner trees see neither detours nor via stacks, so the setup margin stays
# at 0.1 ns and the global-route repair closes the rest on a closer estimate.
repair_design -slew_margin 20 -cap_margin 15
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Chains from this repair come out once legalized, and a second pass resizes
# without adding buffers
clear_keep_out $placed_cells $keep_out_log setup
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
clear_keep_out $placed_cells $keep_out_log hold
close $keep_out_log
unset placed_cells keep_out_log
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
write_db $build_dir/5_cts.odb

estimate_parasitics -placement
report_stage cts
