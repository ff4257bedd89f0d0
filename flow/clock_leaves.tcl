# Clock leaf drivers: the cells that drive clock pins of registers, macros and clock gates

# Loads that a clock gate may drive itself
# sg13g2_slgcp_1 comes in one size, and at the slow corner its output reaches
# 0.2 ns of transition at about 29 fF.
set clock_gate_loads 4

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
