# Netlist and scan chain lengths of a database, for the scan shift simulation
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Clock port behind a clock pin, through the tree and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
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
  set clock_of_net($net) $source
  return $source
}

# Scan inputs and scan_out ports that a net reaches through buffers, delay cells and inverters
proc scan_loads {net parity} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst $parity]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next $parity]
      }
    } elseif {$pin eq "A" && [regexp {^sg13g2_inv_} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next [expr {1 - $parity}]]
      }
    }
  }
  return $loads
}

proc find_port {bus index} {
  foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
      return $port
    }
  }
  error "no port $bus\[$index\]"
}

# Scan flops by clock domain
set domain_count [dict create clk 0 apb_pclk 0]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_count $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict incr domain_count $domain
}

# Trace each chain from scan_in to scan_out
set faults {}
set lines {}
set on_chain [dict create]
set chained [dict create clk 0 apb_pclk 0]
for {set chain 0} {$chain < 9} {incr chain} {
  set domain [expr {$chain < 8 ? "clk" : "apb_pclk"}]
  set net [[find_port scan_in $chain] getNet]
  set parity 0
  set length 0
  set first ""
  set last ""
  while 1 {
    if {$net eq "NULL"} {
      lappend faults "chain $chain: open after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    lassign [lindex $loads 0] kind load parity
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]" && $load ne "scan_out\\\[$chain\\\]"} {
        lappend faults "chain $chain: ends on $load"
      }
      break
    }
    set name [$load getName]
    if {[dict exists $on_chain $name]} {
      lappend faults "chain $chain: $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    set flop_domain [clock_source [[$load findITerm CLK] getNet]]
    if {$flop_domain ne $domain} {
      lappend faults "chain $chain: $name is clocked from $flop_domain"
    }
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set net [[$load findITerm Q] getNet]
  }
  dict incr chained $domain $length
  lappend lines "$chain $domain $length $parity"
  puts "chain $chain: $length flops in $domain, inversion $parity, from [string map {\\ {}} $first] to [string map {\\ {}} $last]"
}

# Every scan flop on exactly one chain of its own domain
foreach domain {clk apb_pclk} {
  puts "$domain: [dict get $domain_count $domain] scan flops, [dict get $chained $domain] on chains"
  if {[dict get $domain_count $domain] != [dict get $chained $domain]} {
    lappend faults "$domain has [dict get $domain_count $domain] scan flops and [dict get $chained $domain] on its chains"
  }
}
if {[llength $faults] > 0} {
  error [join $faults "\n"]
}

set channel [open $::env(SCAN_CHAINS) w]
puts $channel [join $lines "\n"]
close $channel

write_verilog $::env(SCAN_NETLIST)
