# Antenna read-back: the chip's checker must see the gate behind an input pin of the abstract
set view_dir $::env(HANDOFF_DIR)
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$view_dir/demura.lef"}]
set work_dir $view_dir/checks
file mkdir $work_dir
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $lef_file

# Test pin, on the south edge, and the length of the chip's Metal2 wire to it
set pin_name {knot_data[0]}
set wire_length 400.0

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster demura]
if {$master eq "NULL"} {
  error "no macro demura in $lef_file"
}
set mterm [$master findMTerm $pin_name]
if {$mterm eq "NULL"} {
  error "no pin $pin_name in $lef_file"
}
set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
if {[[$pin_box getTechLayer] getName] ne "Metal2" || [$pin_box yMin] != 0} {
  error "pin $pin_name is not on Metal2 at the south edge"
}

# Gate area as the abstract states it
set channel [open $lef_file]
set lef_text [read $channel]
close $channel
set gate_area 0.0
set pin_start [string first "  PIN $pin_name\n" $lef_text]
set pin_text [string range $lef_text $pin_start [string first "  END $pin_name\n" $lef_text $pin_start]]
regexp {ANTENNAGATEAREA (\S+)} $pin_text -> gate_area
puts [format "pin %s: gate area %.4f um2 in %s" $pin_name $gate_area [file tail $lef_file]]

# Tiny top: the block 500 um above the die's south edge, and the chip's wire from the
# pin straight down, ending in a Via1 where the diode will stand
set block_x [expr {100 * $dbu}]
set block_y [expr {500 * $dbu}]
set wire_x [expr {$block_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
set wire_top [expr {$block_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set wire_bottom [expr {$wire_top - round($wire_length * $dbu)}]
set die_x [expr {$block_x * 2 + [$master getWidth]}]
set die_y [expr {$block_y * 2 + [$master getHeight]}]
set def_file $work_dir/antenna_top.def
set channel [open $def_file w]
puts $channel "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN antenna_top ;
UNITS DISTANCE MICRONS $dbu ;
DIEAREA ( 0 0 ) ( $die_x $die_y ) ;
COMPONENTS 1 ;
- block demura + FIXED ( $block_x $block_y ) N ;
END COMPONENTS
NETS 1 ;
- chip_wire ( block $pin_name ) + ROUTED Metal2 ( $wire_x $wire_top ) ( * $wire_bottom ) Via1_XY ;
END NETS
END DESIGN"
close $channel
read_def $def_file
set block [ord::get_db_block]
set net [$block findNet chip_wire]

# Violated pins of the net, from the checker's report
proc violations {net report} {
  check_antennas -net [$net getName] -verbose -report_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set ratio 0.0
  foreach {match value} [regexp -all -inline {Cumulative area ratio:\s+(\S+)\s+Required ratio:\s+\S+ \(Cumulative area\)} $text] {
    set ratio [expr {max($ratio, $value)}]
  }
  return [list [regexp -all {\(VIOLATED\)} $text] $ratio]
}

# Without a diode the wire must be flagged, at the ratio that the stated gate area gives
set faults {}
lassign [violations $net $work_dir/antenna_bare.txt] flagged ratio
set wire_area [expr {0.2 * ($wire_length + 0.2)}]
puts [format "without diode: %d violations, cumulative ratio %.2f (wire %.1f um2)" $flagged $ratio $wire_area]
if {$flagged == 0} {
  lappend faults "a $wire_length um Metal2 wire to $pin_name without a diode is not flagged"
} elseif {$gate_area > 0 && abs($ratio / ($wire_area / $gate_area) - 1) > 0.02} {
  lappend faults [format "ratio %.2f, the stated gate area gives %.2f" $ratio [expr {$wire_area / $gate_area}]]
}

# With a diode under the via the same wire must pass
set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] chip_diode]
set diode_pin [lindex [[lindex [[[$diode getMaster] findMTerm A] getMPins] 0] getGeometry] 0]
$diode setLocation [expr {$wire_x - ([$diode_pin xMin] + [$diode_pin xMax]) / 2}] \
  [expr {$wire_bottom - ([$diode_pin yMin] + [$diode_pin yMax]) / 2}]
$diode setPlacementStatus PLACED
[$diode findITerm A] connect $net
lassign [violations $net $work_dir/antenna_diode.txt] flagged ratio
puts [format "with sg13g2_antennanp: %d violations" $flagged]
if {$flagged != 0} {
  lappend faults "the wire to $pin_name is still flagged with a diode on it"
}

if {[llength $faults]} {
  error "antenna: [join $faults {; }]"
}
puts "antenna read-back clean: $pin_name flagged without a diode and clean with one"
