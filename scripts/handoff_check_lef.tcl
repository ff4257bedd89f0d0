# Read-back of the abstract: its pins against the netlist's ports, the side of each pin, supply pins and obstructions
set view_dir $::env(HANDOFF_DIR)
read_lef $::env(TECH_LEF)
read_lef $view_dir/demura.lef

set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate getName] eq "demura"} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  error "no macro demura in $view_dir/demura.lef"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "macro demura, class %s, %.2f x %.2f um" [$master getType] [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}]]

# Top-module ports of a netlist, bit by bit
proc netlist_ports {file_name} {
  set channel [open $file_name]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $channel
  return [lsort $ports]
}
set ports [netlist_ports $view_dir/demura.v]
set supplied_ports [netlist_ports $view_dir/demura_pwr.v]

# Signal pins by side, supply pins by layer
set faults {}
set sides [dict create]
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set side ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set side west
      } elseif {[$box xMax] == $width} {
        set side east
      } elseif {[$box yMin] == 0} {
        set side south
      } elseif {[$box yMax] == $height} {
        set side north
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    puts "[string tolower [$mterm getSigType]] pin $name: $shapes shapes on $layers"
    if {$layers ne "TopMetal1"} {
      lappend faults "supply pin $name on $layers"
    }
    continue
  }
  lappend pins $name
  if {$side eq ""} {
    lappend faults "pin $name is on no edge"
  }
  regsub {\[\d+\]$} $name {} bus
  dict lappend sides "$bus $side [join $layers ,]" $name
}
dict for {key names} $sides {
  puts [format "%-14s %-6s %-8s %3d pins" {*}$key [llength $names]]
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend faults "no supply pin $supply"
  }
}

set missing {}
foreach port $ports {
  if {$port ni $pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
if {[llength $ports] == 0} {
  lappend faults "no ports read from demura.v"
}
if {[llength $missing] || [llength $extra]} {
  lappend faults "pins missing: [lrange $missing 0 9], pins beyond the netlist: [lrange $extra 0 9]"
}
puts "[llength $pins] signal pins, [llength $ports] ports in demura.v"
if {$supplied_ports ne [lsort [concat $ports VDD VSS]]} {
  lappend faults "demura_pwr.v has ports other than demura.v's and VDD, VSS"
}

# Obstructions on Metal1 to Metal5, each over the whole outline
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed $layer
  if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != $width || [$box yMax] != $height} {
    lappend faults "obstruction on $layer is not the outline"
  }
}
set obstructed [lsort -unique $obstructed]
puts "obstructions: $obstructed"
if {$obstructed ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  lappend faults "obstructions on $obstructed"
}

if {[llength $faults]} {
  error "abstract: [join $faults {; }]"
}
puts "abstract read back clean"
