# Design, kit views, corners and parasitics for every physical stage
# A stage sets design_input (the netlist or the previous stage's database)
# before it sources this file. Kit paths come from flow/config.mk.

set build_dir $::env(BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Timing views, slow for setup and fast for hold
# The SRAM fast view is characterized at -55 C, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SRAM_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Physical views and design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $design_input
  link_design demura
}

set_dont_use $::env(DONT_USE_CELLS)

# Layer resistance and capacitance of the kit's flow, then the values fitted
# to the sign-off's extraction of this design and the LEF's cut resistances
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/rc_fitted.tcl

# Every supply port of a macro must carry a Metal4-Metal5 via of its net
# check_power_grid counts a macro as joined when any one of its supply shapes
# is, and VDD! also runs full height in the decoder column, so a grid that
# misses the VDD! strip at the pin edge passes it.
proc check_macro_supplies {} {
  set block [ord::get_db_block]
  set vias [dict create]
  foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    dict set vias $net_name $centres
  }
  set open_ports {}
  set ports 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set mirror_x [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
    set mirror_y [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend open_ports "[$inst getName]/[$mterm getName]"
        continue
      }
      set centres [dict get $vias [$net getName]]
      foreach mpin [$mterm getMPins] {
        incr ports
        set joined 0
        foreach box [$mpin getGeometry] {
          set x1 [expr {$origin_x + $mirror_x * [$box xMin]}]
          set x2 [expr {$origin_x + $mirror_x * [$box xMax]}]
          set y1 [expr {$origin_y + $mirror_y * [$box yMin]}]
          set y2 [expr {$origin_y + $mirror_y * [$box yMax]}]
          foreach {x y} $centres {
            if {($x - $x1) * ($x - $x2) <= 0 && ($y - $y1) * ($y - $y2) <= 0} {
              set joined 1
              break
            }
          }
          if {$joined} {
            break
          }
        }
        if {!$joined} {
          lappend open_ports "[$inst getName]/[$mterm getName]@[expr {$x1 / 1000.0}],[expr {$y1 / 1000.0}]"
        }
      }
    }
  }
  if {[llength $open_ports] > 0} {
    error "[llength $open_ports] macro supply ports without a via: [lrange $open_ports 0 9]"
  }
  puts "macro supply ports: $ports, all with a via"
}
