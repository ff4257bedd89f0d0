# Filler cells, final checks and the final database
set design_input $::env(BUILD)/7_route.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair on the sign-off's extraction
# The flow's estimates are fitted to the sign-off's extraction, but a guide is
# not a route, and the global-route estimate still reads a few endpoints up to
# 0.4 ns better than sign-off. Before the fit such paths missed the base
# period at sign-off by 98 ps, and left one SRAM data input over its slew limit
# and one register output over its capacitance limit. The routed
# database is therefore extracted as sign-off extracts it (the kit's rules,
# the LEF's cut resistances, capacitance times 1.12 at the slow corner and
# 0.88 at the fast one) and repaired on that: clock leaf drivers over their
# slew mark, slew and capacitance by splitting the nets over their limits,
# setup at the base's sign-off period of 8.2815 ns by upsizing only, and hold
# at the fast corner. Macros, registers and the structure of the clock trees
# are left as they are. The changed cells are legalized with every other cell
# locked, and only their nets are routed again.
set repair_dir $build_dir/repair
file mkdir $repair_dir
# The extraction runs in a session of its own, as the ECO's does: extraction
# changes the routed wires in the database (it drops the router's patches),
# and the incremental route below needs them as they are.
set extract_script {
read_db @ODB@
source @CUTS@
apply_lef_cut_resistances @LEF@
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file @RULES@
write_spef @SPEF@
}
set channel [open $repair_dir/extract.tcl w]
puts $channel "# Written by flow/finish.tcl: the routed database extracted as sign-off extracts it"
puts $channel [string map [list @ODB@ $design_input @LEF@ $::env(TECH_LEF) @SPEF@ $repair_dir/route.spef \
  @CUTS@ [file normalize [file dirname [info script]]/lef_cuts.tcl] \
  @RULES@ $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules] $extract_script]
close $channel
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) $repair_dir/extract.tcl > $repair_dir/extract.log 2>@1
read_signoff_spefs $repair_dir/route.spef $repair_dir
set flow_period $::env(PERIOD)
set ::env(PERIOD) 8.2815
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc repair_line {label} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  format "%s: setup WNS %.3f ns (slow, 8.2815 ns), hold WNS %.3f ns (fast), slew violations %d, capacitance violations %d" \
    $label [expr {$setup * 1e9}] [expr {$hold * 1e9}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}
set repair_log [open $report_dir/finish_repair.txt w]
puts $repair_log [repair_line "before"]

# Macros, registers and the clock trees stay as they are, but for the clock
# leaf repair below. The timing repair skips clock nets, and register masters
# are barred while it runs, so no register changes size and no clock pin
# moves; a clock net among the nets to route again stops the stage unless the
# leaf repair changed a cell on it. (dont_touch would also stop buffering in
# front of a register's or a macro's input, RSZ-3006.)
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    dict set frozen [$inst getName] $inst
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
    dict set frozen [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Clock leaf drivers over their slew mark
# The tree stage sized the leaves on placement parasitics. A clock gate over
# the mark gets an 8x buffer beside it, which drives the routed net, since
# the gate comes in one size. A leaf buffer over it is upsized a step at a
# time until its sinks are under it: an upsized cell keeps its net and the
# net's extracted parasitics, so each step is timed as sign-off would time it,
# while a new buffer's nets go untimed until the final extraction.
source [file dirname [info script]]/clock_leaves.tcl
set leaves_before [measure_clock_leaves]
set leaf_actions [dict create]
set leaf_cells [dict create]
set index 0
dict for {name leaf} $leaves_before {
  if {[dict get $leaf slew] > [dict get $leaf mark] && [string match sg13g2_*lgcp_* [dict get $leaf cell]]} {
    set buffer [buffer_clock_gate [$block findInst [dict get $leaf driver]] sg13g2_buf_8 leaf_buffer_$index]
    dict set leaf_actions $name "sg13g2_buf_8 below the gate"
    dict set leaf_cells [dict get $leaf driver] 1
    dict set leaf_cells $buffer 1
    incr index
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set upsized 0
  dict for {name leaf} [measure_clock_leaves] {
    set step [lsearch -exact $clock_buffer_steps [dict get $leaf cell]]
    if {[dict get $leaf slew] <= [dict get $leaf mark] || $step < 0 || $step == [llength $clock_buffer_steps] - 1} {
      continue
    }
    set larger [lindex $clock_buffer_steps $step+1]
    replace_cell [get_cells [dict get $leaf driver]] $larger
    set first [dict get $leaf cell]
    if {[dict exists $leaves_before $name]} {
      set first [dict get $leaves_before $name cell]
    }
    dict set leaf_actions $name "$first > $larger"
    dict set leaf_cells [dict get $leaf driver] 1
    incr upsized
  }
  if {$upsized == 0} {
    break
  }
}
dict for {name action} $leaf_actions {
  puts $repair_log "clock leaf $name: $action"
}
puts $repair_log [repair_line "after the clock leaf repair"]

# Slew and capacitance: each net with a pin over its limit gets a buffer halfway
# along the line from its driver to its farthest load, and the buffer takes the
# loads beyond that point. repair_design is not used here: it counts the
# antenna diodes at the SRAM pins as fanout, which sign-off does not, and split
# 28 such nets with small buffers on estimated wires, which lost 0.6 ns at
# sign-off.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "pin $name of the slew and capacitance report not found"
      }
      dict set pins $name $pin
    }
  }
  return [dict values $pins]
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_nets [dict create]
foreach pin [electrical_violators] {
  set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set split_nets [$db_net getName] $db_net
}
set index 0
foreach db_net [dict values $split_nets] {
  if {[lsearch -exact $clock_nets $db_net] >= 0} {
    error "clock net [$db_net getName] is over its slew or capacitance limit"
  }
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$db_net getName] over its slew or capacitance limit has no driver cell"
  }
  lassign [iterm_centre $driver] driver_x driver_y
  set loads {}
  set farthest 0
  foreach sink [$db_net getITerms] {
    if {[$sink isInputSignal]} {
      lassign [iterm_centre $sink] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $sink $distance $x $y]
      if {$distance >= $farthest} {
        set farthest $distance
        set far_x $x
        set far_y $y
      }
    }
  }
  if {$farthest == 0} {
    error "net [$db_net getName] over its slew or capacitance limit has all its loads at its driver"
  }
  set load_pins {}
  foreach load $loads {
    lassign $load sink distance
    if {$distance > $farthest / 2.0} {
      lappend load_pins [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    }
  }
  set location [list [expr {($driver_x + $far_x) / 2.0 / $dbu}] [expr {($driver_y + $far_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location $location \
    -buffer_name electrical_buffer_$index -net_name electrical_net_$index
  puts $repair_log [format "split %s: %d of %d loads behind a buffer at %.1f %.1f um" [$db_net getName] \
    [llength $load_pins] [llength $loads] {*}$location]
  incr index
}

# Setup by upsizing, then hold, with register masters barred
set_dont_use {sg13g2_*df*}
repair_timing -setup -sequence sizeup -setup_margin 0.05 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -verbose
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.02 -verbose
unset_dont_use {sg13g2_*df*}
set_dont_use $::env(DONT_USE_CELLS)
puts $repair_log [repair_line "after the repair, before legalization"]

# New and resized cells are legalized with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    puts $repair_log "changed [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}] -> [[$inst getMaster] getName] $name"
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
check_placement -verbose

# Nets on a new, resized or moved cell are routed again
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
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
set leaf_nets [dict create]
foreach name [dict keys $leaf_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set leaf_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [dict values $rerouted] {
  if {[lsearch -exact $clock_nets $net] >= 0 && ![dict exists $leaf_nets [$net getName]]} {
    error "clock net [$net getName] would be routed again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $repair_log "cells changed: [llength $changed], nets routed again: [dict size $rerouted]"
close $repair_log
global_route -end_incremental -congestion_report_file $report_dir/finish_repair_congestion.rpt
set route_args [list -verbose 1 -output_drc $report_dir/drt_violations.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
set ::env(PERIOD) $flow_period

# Filler cells
# Decap cells are left out, since they break the kit's Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macro_supplies
check_antennas -report_file $report_dir/final_antennas.txt

# Router markers left in the detailed route's last report
set markers 0
if {[file exists $report_dir/drt_violations.rpt]} {
  set channel [open $report_dir/drt_violations.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "router markers: $markers"

# Spare cells as placement left them
source [file dirname [info script]]/spares.tcl
report_spares $report_dir/spare_cells_final.txt

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Timing on extracted parasitics
# The kit's rules are nominal, and sign-off scales their capacitance by 1.12
# at the slow corner and 0.88 at the fast one, so these figures read a little
# better than sign-off's at slow and worse at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef

# Clock leaves on the final extraction, as sign-off scales it
read_signoff_spefs $build_dir/final.spef $repair_dir
set leaves_after [measure_clock_leaves]
write_clock_leaf_report $report_dir/clock_leaves.txt $leaves_before $leaves_after $leaf_actions
check_clock_leaves $leaves_after

read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_stage final
set channel [open $report_dir/final_summary.txt a]
puts $channel "router_markers $markers"
close $channel
