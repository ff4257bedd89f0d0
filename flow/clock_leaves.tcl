# Clock leaf drivers: the cells that drive clock pins of registers, macros and clock gates

# Slew marks at the slow corner
# Register and gate clock pins take 0.17 ns, tighter than the tree stage's
# 0.2 ns. On an extraction that reads 0.10 to 0.12 ns at the typical corner,
# near release 1.1's 111.7 ps at the registers, where 0.2 ns read 132 ps.
# A net that clocks only macros takes the SRAM taps' 0.35 ns, against the
# macros' own 0.595 ns, since sign-off's 0.15 ns holds for registers only.
set clock_leaf_mark 0.17
set clock_leaf_macro_mark 0.35
set clock_buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Loads that a clock gate may drive itself
# sg13g2_slgcp_1 comes in one size, and at the slow corner its output reaches
# 0.2 ns of transition at about 29 fF.
set clock_gate_loads 4

# Clock pins of registers and macros, by database name
proc register_clock_pins {} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  return $clock_pins
}

# Nets of the clock trees, from the clock ports through every cell that a clock net enters but registers and macros
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk apb_pclk} {
    lappend nets [$block findNet $port]
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set register [expr {[$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]}]
      if {![$iterm isInputSignal] || [$master isBlock] || $register || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Leaf nets, each as {net driver sinks kinds}: the clock pins that the net
# reaches, and what they belong to (register, macro or gate)
proc clock_leaf_nets {} {
  set clock_pins [register_clock_pins]
  set leaves {}
  foreach net [clock_tree_nets] {
    set sinks {}
    set kinds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set master [$inst getMaster]
      if {[string match sg13g2_*lgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend kinds gate
      } elseif {[dict exists $clock_pins $name]} {
        lappend kinds [expr {[$master isBlock] ? "macro" : "register"}]
      } else {
        continue
      }
      lappend sinks $name
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net [$net getFirstOutput] $sinks $kinds]
    }
  }
  return $leaves
}

proc clock_leaf_slew {sinks} {
  set worst 0.0
  foreach name $sinks {
    set worst [expr {max($worst, [get_property [sta::find_pin $name] slew_max])}]
  }
  return $worst
}

proc clock_leaf_limit {kinds} {
  if {[lsort -unique $kinds] eq "macro"} {
    return $::clock_leaf_macro_mark
  }
  return $::clock_leaf_mark
}

proc clock_leaf_counts {kinds} {
  set counts {}
  foreach kind {register macro gate} {
    set count [llength [lsearch -all -exact $kinds $kind]]
    if {$count > 0} {
      lappend counts "$count $kind[expr {$count > 1 ? "s" : ""}]"
    }
  }
  return [join $counts ", "]
}

# Input pins on a net, antenna diodes aside
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer beside a clock gate takes every load of the gate's output; returns its name
proc buffer_clock_gate {gate cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$gate getLocation] x y
  set net [[$gate findITerm GCLK] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  set loads [clock_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] != 1} {
    error "clock gate [$gate getName] drives [llength $loads] pins after its buffer was inserted"
  }
  return [[[lindex $loads 0] getInst] getName]
}

# Every leaf by net name, with its driver, sinks, fanout, worst sink slew and mark
proc measure_clock_leaves {} {
  set leaves [dict create]
  foreach leaf [clock_leaf_nets] {
    lassign $leaf net driver sinks kinds
    set driver_name port
    set cell port
    if {$driver ne "NULL"} {
      set driver_name [[$driver getInst] getName]
      set cell [[[$driver getInst] getMaster] getName]
    }
    dict set leaves [$net getName] [dict create driver $driver_name cell $cell sinks $sinks kinds $kinds \
      fanout [llength [clock_loads $net]] slew [clock_leaf_slew $sinks] mark [clock_leaf_limit $kinds]]
  }
  return $leaves
}

# Report of every leaf, worst first; before and actions may be empty
proc write_clock_leaf_report {path before after actions} {
  set rows {}
  dict for {name leaf} $after {
    set slew_before "-"
    set driver [dict get $leaf driver]
    set cell [dict get $leaf cell]
    if {[dict exists $before $name]} {
      set slew_before [format %.3f [dict get $before $name slew]]
      if {[dict get $before $name driver] ne $driver} {
        set driver "[dict get $before $name driver] > $driver"
        set cell "[dict get $before $name cell] > $cell"
      }
    }
    set action none
    if {[dict exists $actions $name]} {
      set action [dict get $actions $name]
    } elseif {[dict get $leaf slew] > [dict get $leaf mark]} {
      set action "over the mark"
    }
    lappend rows [list [dict get $leaf slew] $name $driver $cell [clock_leaf_counts [dict get $leaf kinds]] \
      [dict get $leaf fanout] [dict get $leaf mark] $slew_before $action]
  }
  dict for {name leaf} $before {
    if {![dict exists $after $name]} {
      lappend rows [list 0.0 $name [dict get $leaf driver] [dict get $leaf cell] [clock_leaf_counts [dict get $leaf kinds]] \
        [dict get $leaf fanout] [dict get $leaf mark] [format %.3f [dict get $leaf slew]] "no longer a leaf net"]
    }
  }
  set channel [open $path w]
  puts $channel "# Clock leaf drivers: worst slew at their clock pins, slow corner (ns)"
  puts $channel [join {net driver cell sinks fanout mark before after action} "\t"]
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew name driver cell sinks fanout mark slew_before action
    puts $channel [join [list $name $driver $cell $sinks $fanout $mark $slew_before [format %.3f $slew] $action] "\t"]
  }
  close $channel
}

# Stops on an empty list of leaves or on a leaf over its mark
proc check_clock_leaves {leaves} {
  if {[dict size $leaves] == 0} {
    error "no clock leaf driver found"
  }
  set over {}
  dict for {name leaf} $leaves {
    if {[dict get $leaf slew] > [dict get $leaf mark]} {
      lappend over [format "%s (%s, %.3f ns over %.2f ns)" $name [dict get $leaf cell] [dict get $leaf slew] [dict get $leaf mark]]
    }
  }
  if {[llength $over] > 0} {
    error "[llength $over] clock leaves over their slew mark: [join [lrange $over 0 9] {, }]"
  }
  puts "clock leaves: [dict size $leaves], all under their slew mark"
}
