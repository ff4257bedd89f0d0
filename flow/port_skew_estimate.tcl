# Estimate of the port registers' clock spread on a database before routing, for ranking clock trees
# PORT_SKEW_ODB: the database (5_cts or later). PORT_SKEW_REPORT: the report written.
# A register is on a port path when an input port reaches its D or SCD pin, or its output reaches an
# output port, through combinational cells only. The clock ports, the resets and the two test ports that
# each mode holds by case analysis (scan_en, test_mode) are left out; the scan chains' ports count, in
# func as in shift. Each register's latency is the sign-off's own measure (the procedures that the SDC
# sources, midway between early and late), and each port register is set against the mean over all
# registers of its clock, one corner at a time. Placement parasitics only, so every figure is an estimate;
# the sign-off's clocks check is the judge. On release 2.0's bases, at the slow corner, it read 0.247 ns
# on r20e's tree stage where the sign-off gave 0.264 ns on the routed layout, and 0.453 ns on r21's
# where the sign-off gave 0.387 ns (the run record of the 2.0 layouts).
foreach name {PORT_SKEW_ODB PORT_SKEW_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set design_input $::env(PORT_SKEW_ODB)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_procs.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
scale_wire_capacitance slow 1.12
scale_wire_capacitance fast 0.88
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set left_out {clk apb_pclk rst_n apb_presetn test_mode scan_en}
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}
set registers [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $port in $left_out} {
    continue
  }
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] in {D SCD}} {
            dict set registers [plain [$inst getName]/CLK] "input $port"
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set registers [plain [$inst getName]/CLK] "output $port"
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
if {[dict size $registers] == 0} {
  error "no register found on a port path"
}

set channel [open $::env(PORT_SKEW_REPORT) w]
puts $channel "# Port registers' latency against the mean of their clock, placement parasitics, database $::env(PORT_SKEW_ODB)"
foreach clock {clk apb_pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] == 0} {
    error "clock $clock has no propagated latency"
  }
  dict for {corner mean} $means {
    set count 0
    set worst -1
    set low 1e9
    set high -1e9
    dict for {pin corners} $pins {
      set full [plain [get_full_name $pin]]
      if {![dict exists $registers $full]} {
        continue
      }
      set offset [expr {([dict get $corners $corner] - $mean) * 1e9}]
      incr count
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > $worst} {
        set worst [expr {abs($offset)}]
        set worst_pin "$full ([dict get $registers $full])"
      }
    }
    if {$count == 0} {
      error "no port register of $clock has a latency at $corner"
    }
    puts $channel [format "FIGURE port_skew_%s_%s_ns %.3f" $clock $corner $worst]
    puts $channel [format "%s %s: mean %.3f ns, %d port registers from %+.3f to %+.3f ns of it, worst %s" \
      $clock $corner [expr {$mean * 1e9}] $count $low $high $worst_pin]
  }
}
close $channel
