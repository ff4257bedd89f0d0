# Stage summary: slack at both periods, clock tree and utilization
# Sourced by the stages after the clock tree. The stage reads the SDC itself;
# report_stage reads it again at each period and leaves 8.0 ns loaded.

proc count_endpoints_below {file} {
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\((VIOLATED|MET)\)\s*$} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc report_stage {stage} {
  set report_dir $::env(BUILD)/reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report_dir/${stage}_summary.txt w]

  # Utilization: cells without filler, decap and tap, and macros, over the core
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # Setup at the slow corner and hold at the fast one, at the flow's period and the base period
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  foreach period {8.2815 8.0} {
    set ::env(PERIOD) $period
    read_sdc $::env(SDC_FUNC)
    puts $channel [format "setup_wns_slow_%s_ns %.3f" $period [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
    puts $channel [format "setup_tns_slow_%s_ns %.3f" $period [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
    puts $channel [format "hold_wns_fast_%s_ns %.3f" $period [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
    puts $channel [format "hold_tns_fast_%s_ns %.3f" $period [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
    puts $channel [format "hold_wns_slow_%s_ns %.3f" $period [expr {1e9 * [sta::worst_slack_scene $slow min]}]]
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $report_dir/${stage}_setup_$period.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $report_dir/${stage}_hold_$period.txt
  }

  # Endpoints that the ECO to 8.0 ns must move, counted at the base period
  set ::env(PERIOD) 8.2815
  read_sdc $::env(SDC_FUNC)
  report_checks -path_delay max -slack_max 0.28 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report_dir/${stage}_ecoendpoints_8.2815.txt
  puts $channel "endpoints_below_0.28_at_8.2815 [count_endpoints_below $report_dir/${stage}_ecoendpoints_8.2815.txt]"
  set ::env(PERIOD) 8.0
  read_sdc $::env(SDC_FUNC)

  # SRAM paths at 8.0 ns: into the macro pins, and from the read data to the capture registers
  set worst_in 1.0
  set worst_out 1.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set worst_in [expr {min($worst_in, $slack)}]
      } elseif {[$iterm isOutputSignal]} {
        set worst_out [expr {min($worst_out, $slack)}]
      }
    }
  }
  puts $channel [format "sram_input_setup_wns_8.0_ns %.3f" $worst_in]
  puts $channel [format "sram_read_setup_wns_8.0_ns %.3f" $worst_out]

  # Clock tree
  report_clock_skew -setup -digits 3 > $report_dir/${stage}_clock_skew.txt
  report_clock_latency -digits 3 > $report_dir/${stage}_clock_latency.txt
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "clock_pin_slew_max_slow_ns %.3f at %s" $worst_slew $worst_pin]

  # Electrical limits; the fanout count crashes OpenSTA here, so fanout is left to sign-off
  puts $channel "max_slew_violations [sta::max_slew_violation_count]"
  puts $channel "max_cap_violations [sta::max_capacitance_violation_count]"
  close $channel
  puts "[string toupper $stage] SUMMARY"
  set channel [open $report_dir/${stage}_summary.txt]
  puts [read $channel]
  close $channel
}

# Chains of single-fanout buffers from setup repair
# repair_timing can string dozens of rebuffer cells in series on a side
# path, which then fails once the cells are legalized apart. A chain's members
# are removed by name before the next repair; remove_buffers strips every
# buffer of the design when given no name, so an empty list is never passed.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set linked 0
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      set linked 1
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  puts "rebuffer chain cells removed: [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# Wire capacitance of a corner as sign-off reads it
# Sign-off extracts with the kit's nominal rules and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. The flow's
# estimates are scaled the same way, so that repair sees its corners.
proc scale_wire_capacitance {corner_name factor} {
  set corner [sta::find_scene $corner_name]
  foreach layer [[est::get_db_tech_checked] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    est::set_layer_rc_cmd $layer $corner [est::layer_resistance $layer $corner] \
      [expr {$factor * [est::layer_capacitance $layer $corner]}]
  }
  set resistance [est::wire_signal_resistance $corner]
  set capacitance [expr {$factor * [est::wire_signal_capacitance $corner]}]
  est::set_h_wire_signal_rc_cmd $corner $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $corner $resistance $capacitance
  set resistance [est::wire_clk_resistance $corner]
  set capacitance [expr {$factor * [est::wire_clk_capacitance $corner]}]
  est::set_h_wire_clk_rc_cmd $corner $resistance $capacitance
  est::set_v_wire_clk_rc_cmd $corner $resistance $capacitance
}

# Slow and fast parasitics from a nominal extraction, as sign-off scales them
# through the SPEF's capacitance unit; the scaled copies go to folder
proc read_signoff_spefs {nominal folder} {
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      error "no capacitance unit of 1 PF in $nominal"
    }
    set path $folder/[file rootname [file tail $nominal]]_$corner.spef
    set channel [open $path w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $path
  }
}
