# Spare cells for metal-only changes
# Every spare instance and net is named spare_r<row>c<column>_*, so that
# [get_cells spare_*] or a name match on "spare_" finds all of them. Tie cells
# are *_tielo0 to *_tielo2 and *_tiehi, on the nets *_lo0 to *_lo2 and *_hi.

# Module contents: name, master, input pins tied low
# Functions by use in the netlist, plus a mux and a scan flip-flop. The flop is
# an ordinary sink of clk and joins a scan chain; only D and RESET_B are tied.
set ::spare_module {
  inv0  sg13g2_inv_2      {A}
  inv1  sg13g2_inv_2      {A}
  nand0 sg13g2_nand2_2    {A B}
  nand1 sg13g2_nand2_2    {A B}
  nor   sg13g2_nor2_2     {A B}
  aoi   sg13g2_a21oi_2    {A1 A2 B1}
  oai   sg13g2_o21ai_1    {A1 A2 B1}
  xnor  sg13g2_xnor2_1    {A B}
  mux   sg13g2_mux2_2     {A0 A1 S}
  flop  sg13g2_sdfrbpq_1  {D}
}
# Gates on each low tie cell, at most 8 input pins a tie
set ::spare_ties {
  lo0 {inv0 inv1 nand0 nand1}
  lo1 {nor aoi oai}
  lo2 {xnor mux flop}
}

# Module sites: a grid of 185 x 180 um over the core
# A site inside a macro or its keep-out moves straight out to the nearest
# free edge, and a site within 60 um of one already taken is dropped. On the
# placement of release 1.1 this put every register within 128 um of a module
# in a straight line. A site moves 22 um beyond a macro's side and 44 um
# beyond its top or bottom, which is clear of the partial keep-out from 20 to
# 40 um at the pin edges once the module's row is rounded down: at 22 um the
# spares filled 5 points of the south row's band, whose cells the floorplan
# check holds to 40% (run r20c).
proc spare_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keep [expr {22 * $dbu}]
  set keep_pins [expr {44 * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep_pins}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep_pins}]]
    }
  }
  set in_macro {{x y macros} {
    foreach box $macros {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        return $box
      }
    }
    return {}
  }}
  set sites {}
  set row 0
  for {set y [expr {[$core yMin] + 40 * $dbu}]} {$y < [$core yMax]} {incr y [expr {180 * $dbu}]} {
    set column 0
    for {set x [expr {[$core xMin] + 80 * $dbu}]} {$x < [$core xMax]} {incr x [expr {185 * $dbu}]} {
      set site [list $x $y]
      set box [apply $in_macro $x $y $macros]
      if {$box ne {}} {
        lassign $box x1 y1 x2 y2
        set site {}
        set best 0
        foreach candidate [list [list $x $y1] [list $x $y2] [list $x1 $y] [list $x2 $y]] {
          lassign $candidate cx cy
          if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} {
            continue
          }
          if {[apply $in_macro $cx $cy $macros] ne {}} {
            continue
          }
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$site eq {} || $distance < $best} {
            set site $candidate
            set best $distance
          }
        }
      }
      if {$site ne {}} {
        set crowded 0
        foreach other $sites {
          lassign [lindex $other 2] ox oy
          if {abs($ox - [lindex $site 0]) + abs($oy - [lindex $site 1]) <= 60 * $dbu} {
            set crowded 1
            break
          }
        }
        if {!$crowded} {
          lappend sites [list $row $column $site]
        }
      }
      incr column
    }
    incr row
  }
  return $sites
}

# One module at each site, its cells side by side in one row for the legalizer
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set clock [$block findNet clk]
  set scan_enable [$block findNet scan_en]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  if {$clock eq "NULL" || $scan_enable eq "NULL" || $power eq "NULL" || $ground eq "NULL"} {
    error "spare cells need the nets clk, scan_en, VDD and VSS"
  }
  set modules 0
  foreach entry [spare_sites] {
    lassign $entry row column site
    lassign $site x y
    set prefix [format "spare_r%dc%02d" $row $column]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set cells {}
    foreach {name master_name pins} $::spare_module {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      dict set cells $name $inst
    }
    foreach {tie gates} $::spare_ties {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie$tie]
      set net [odb::dbNet_create $block ${prefix}_$tie]
      [$inst findITerm L_LO] connect $net
      foreach gate $gates {
        set pins [lindex $::spare_module [expr {[lsearch -exact $::spare_module $gate] + 2}]]
        foreach pin $pins {
          [[dict get $cells $gate] findITerm $pin] connect $net
        }
      }
      $net setDoNotTouch 1
      dict set cells $tie $inst
    }
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
    set net [odb::dbNet_create $block ${prefix}_hi]
    [$inst findITerm L_HI] connect $net
    set flop [dict get $cells flop]
    [$flop findITerm RESET_B] connect $net
    $net setDoNotTouch 1
    dict set cells hi $inst
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable

    # Supplies first, since global_connect skips a dont_touch cell (ODB-0383),
    # and the tree builder refuses a dont_touch flip-flop
    dict for {name inst} $cells {
      [$inst findITerm VDD] connect $power
      [$inst findITerm VSS] connect $ground
      if {$name ne "flop"} {
        $inst setDoNotTouch 1
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr modules
  }
  puts "spare modules: $modules, [expr {$modules * ([llength $::spare_module] / 3 + [llength $::spare_ties] / 2 + 1)}] instances"
}

# Input port that a net reaches through buffers, or an empty string
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Every spare as inserted: master, tie and clock connections, dont_touch
# Returns the faults; a step that resized, removed, rewired or freed a spare shows here.
proc spare_faults {} {
  set block [ord::get_db_block]
  set faults {}
  set prefixes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_r\d+c\d+)_flop$} [$inst getName] -> prefix]} {
      lappend prefixes $prefix
    }
  }
  if {[llength $prefixes] == 0} {
    return [list "no spare modules"]
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach {pin net_name} {VDD VDD VSS VSS} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        lappend faults "[$inst getName] $pin is not on $net_name"
      }
    }
  }
  foreach prefix $prefixes {
    foreach {name master_name pins} $::spare_module {
      set inst [$block findInst ${prefix}_$name]
      if {$inst eq "NULL"} {
        lappend faults "${prefix}_$name is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend faults "${prefix}_$name is [[$inst getMaster] getName]"
      }
      if {$name ne "flop" && ![$inst isDoNotTouch]} {
        lappend faults "${prefix}_$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || $name eq "flop"} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          lappend faults "${prefix}_$name drives [[$iterm getNet] getName]"
        }
      }
    }
    foreach {tie gates} $::spare_ties {
      set net [$block findNet ${prefix}_$tie]
      if {$net eq "NULL"} {
        lappend faults "net ${prefix}_$tie is missing"
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set expected [list ${prefix}_tie$tie/L_LO]
      foreach gate $gates {
        foreach pin [lindex $::spare_module [expr {[lsearch -exact $::spare_module $gate] + 2}]] {
          lappend expected ${prefix}_$gate/$pin
        }
      }
      if {[lsort $pins] ne [lsort $expected]} {
        lappend faults "net ${prefix}_$tie joins [lsort $pins]"
      }
    }
    set ties {tiehi sg13g2_tiehi}
    foreach {tie gates} $::spare_ties {
      lappend ties tie$tie sg13g2_tielo
    }
    foreach {name master_name} $ties {
      set inst [$block findInst ${prefix}_$name]
      if {$inst eq "NULL"} {
        lappend faults "${prefix}_$name is missing"
      } elseif {[[$inst getMaster] getName] ne $master_name || ![$inst isDoNotTouch]} {
        lappend faults "${prefix}_$name is [[$inst getMaster] getName], dont_touch [$inst isDoNotTouch]"
      }
    }
    set flop [$block findInst ${prefix}_flop]
    if {$flop eq "NULL"} {
      continue
    }
    set reset [[$flop findITerm RESET_B] getNet]
    if {$reset eq "NULL" || [$reset getName] ne "${prefix}_hi"} {
      lappend faults "${prefix}_flop RESET_B is not on ${prefix}_hi"
    }
    if {[port_behind [[$flop findITerm SCE] getNet]] ne "scan_en"} {
      lappend faults "${prefix}_flop SCE is not on scan_en"
    }
    if {[port_behind [[$flop findITerm CLK] getNet]] ne "clk"} {
      lappend faults "${prefix}_flop is not clocked from clk"
    }
  }
  return $faults
}

# Modules and their places, with the register farthest from any module
proc report_spares {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults [spare_faults]
  if {[llength $faults] > 0} {
    error "spare cells changed: [lrange $faults 0 9]"
  }
  set modules {}
  set instances 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr instances
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(spare_r\d+c\d+)_flop$} [$inst getName] -> prefix]} {
      lassign [$inst getLocation] x y
      lappend modules [list $prefix $x $y]
    }
  }
  set farthest 0
  set farthest_manhattan 0
  set farthest_name ""
  set registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr registers
    lassign [$inst getLocation] x y
    set nearest {}
    set nearest_manhattan {}
    foreach module $modules {
      lassign $module prefix mx my
      set distance [expr {hypot($mx - $x, $my - $y)}]
      set manhattan [expr {abs($mx - $x) + abs($my - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
      if {$nearest_manhattan eq {} || $manhattan < $nearest_manhattan} {
        set nearest_manhattan $manhattan
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
    set farthest_manhattan [expr {max($farthest_manhattan, $nearest_manhattan)}]
  }
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} \
        && ![string match sg13g2_decap* [$master getName]] && ![string match spare_* [$inst getName]]} {
      incr logic
    }
  }
  set channel [open $path w]
  puts $channel "spare_modules [llength $modules]"
  puts $channel "spare_instances $instances"
  puts $channel [format "spare_area_um2 %.1f" $area]
  puts $channel "logic_instances_without_spares $logic"
  puts $channel [format "spare_instances_pct %.2f" [expr {100.0 * $instances / $logic}]]
  puts $channel [format "spare_cells_without_ties_pct %.2f" \
    [expr {100.0 * [llength $modules] * [llength $::spare_module] / 3 / $logic}]]
  puts $channel [format "farthest_register_um %.1f %s" [expr {$farthest / $dbu}] $farthest_name]
  puts $channel [format "farthest_register_manhattan_um %.1f" [expr {$farthest_manhattan / $dbu}]]
  puts $channel "registers $registers"
  puts $channel "# module flop_x_um flop_y_um"
  foreach module $modules {
    lassign $module prefix x y
    puts $channel [format "%s %.2f %.2f" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $channel
  puts "spare modules: [llength $modules], farthest register [format %.1f [expr {$farthest / $dbu}]] um"
}
