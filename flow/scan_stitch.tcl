# Scan chains by location: 8 in the clk domain, 1 in the apb_pclk domain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set source [clock_source [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Order along a snake of 30 um bands, up or down
proc snake {flops direction} {
  set band [expr {30 * $::dbu}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer
proc may_end_chain {flop domain} {
  if {[string match "*stage1*" [$flop getName]]} {
    return 0
  }
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 1
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_source [$clock getNet]] ne $domain} {
        return 0
      }
    }
  }
  return [expr {[llength [$data getBTerms]] == 0}]
}

# Bus bits are stored with or without escaped brackets
proc find_port {bus index} {
  set port [$::block findBTerm "$bus\[$index\]"]
  if {$port eq "NULL"} {
    set port [$::block findBTerm "$bus\\\[$index\\\]"]
  }
  if {$port eq "NULL"} {
    error "no port $bus\[$index\]"
  }
  return $port
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {index flops domain} {
  # move the last flop that may end a chain to the end
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    if {[may_end_chain [lindex $flops $k] $domain]} {
      break
    }
  }
  if {$k < 0} {
    error "scan chain $index has no flop that may end it"
  }
  set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]

  set scan_in [find_port scan_in $index]
  set previous [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [net_of [$flop findITerm Q]]
  }

  # scan_out leaves its tie cell for the last flop
  set scan_out [find_port scan_out $index]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set tie_pins [$tie_net getITerms]
  if {[llength [$tie_net getBTerms]] == 0 && [llength $tie_pins] == 1} {
    set tie [[lindex $tie_pins 0] getInst]
    if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $index: [llength $flops] flops in $domain, ends on [[lindex $flops end] getName]"
}

# Scan flops by clock domain
set domain_flops [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  set data_in [$inst findITerm SCD]
  if {$data_in eq "NULL"} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend domain_flops $domain $inst
}

# clk domain: eight strips of equal count from west to east, each a U from the south edge up and back
set clk_flops {}
foreach flop [dict get $domain_flops clk] {
  lappend clk_flops [list [lindex [$flop getLocation] 0] $flop]
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set count [llength $clk_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set strip {}
  foreach item [lrange $clk_flops $first $last] {
    lappend strip [lindex $item 1]
  }
  set half [expr {[llength $strip] / 2}]
  set up [snake [lrange $strip 0 [expr {$half - 1}]] up]
  set down [snake [lrange $strip $half end] down]
  stitch_chain $chain [concat $up $down] clk
}

# apb_pclk domain: one chain
stitch_chain 8 [snake [dict get $domain_flops apb_pclk] up] apb_pclk
