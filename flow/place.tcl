# Global placement, scan chains, repair and detailed placement
set design_input $::env(BUILD)/3_pdn.odb
source [file dirname [info script]]/common.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The placer's congestion model reads this too, so it stays moderate here
set_global_routing_layer_adjustment Metal2-Metal5 0.3

read_sdc $::env(SDC_FUNC)

# Target density from the free area
# The free area is the core less macros and hard keep-outs, with partial
# keep-outs counted at their allowed share. Cells count with their padding of
# one site on each side. The target leaves 10 points above that utilization for
# repair buffers and the routability inflation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set share [expr {1.0 - [$blockage getMaxDensity] / 100.0}]
  set free_area [expr {$free_area - $share * [$box getDX] * [$box getDY]}]
}
set cell_utilization [expr {$cell_area / $free_area}]
set density [expr {ceil(100 * ($cell_utilization + 0.10)) / 100.0}]
puts [format "free area %.0f um2, cells %.0f um2, utilization %.3f, target density %.2f" \
  [expr {$free_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $cell_utilization $density]

# Capture registers at the macro read pins
# The read data leave the macro about 6.8 ns after the clock at the slow
# corner, so each capture flop is put straight beyond the pin-edge keep-out,
# under its A_DOUT pin, and held there through global placement. Flops of
# neighbouring pins are staggered over three rows, since the pins stand closer
# than a flop's width.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out_depth [expr {20 * $dbu}]
set capture_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop ne $inst && [$load isInputSignal] && [[$flop getMaster] isSequential]} {
        lappend loads [list $pin_x $flop]
      }
    }
  }
  set index 0
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {(($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set stagger [expr {$index % 3}]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$box yMin] - $keep_out_depth - ($stagger + 1) * $row_height}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    } else {
      set y [expr {[$box yMax] + $keep_out_depth + $stagger * $row_height}]
      set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
    incr index
  }
}
puts "capture flops placed at the macro read pins: [llength $capture_flops]"

# Global placement
# Timing-driven mode stays off: with scan flops it is known to break on this kit.
global_placement -routability_driven -density $density -pad_left 1 -pad_right 1

# The detailed placer treats a partial keep-out as a full one, so the partial
# keep-outs at the macro pin edges go once global placement has spread the
# capture flops there at their allowed density.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The capture flops rejoin legalization from where they stand
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}

# Spare modules, inserted ahead of the stitcher so that their flops join the chains
source [file dirname [info script]]/spares.tcl
insert_spares

# Scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Setup repair at the flow's period
# repair_design leaves high-fanout nets as chains of small buffers, about 4 ns
# on the horizontal array's weight digits; rebuffering by slack removes them.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Supplies of the new cells, then the grid and every macro supply port
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macro_supplies

# Macros inside the die, on the grid and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Constraints must reach every endpoint and input
# The asynchronous resets carry only a set_max_delay bound and no input delay,
# which check_setup lists but sign-off accepts.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set channel [open $report_dir/place_check_setup.txt w]
puts $channel $setup_report
close $channel
set setup_faults {}
set warning ""
foreach line [split $setup_report "\n"] {
  if {[string match "Warning:*" $line]} {
    set warning $line
    if {![string match "*input ports missing set_input_delay*" $warning]} {
      lappend setup_faults $warning
    }
  } elseif {[string match "*missing set_input_delay*" $warning] && [string trim $line] ni {"" rst_n apb_presetn}} {
    lappend setup_faults "[string trim $line] has no input delay"
  }
}
if {[llength $setup_faults] > 0} {
  puts $setup_report
  error "check_setup is not clean: [join $setup_faults {; }]"
}

report_spares $report_dir/spare_cells.txt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# Reports
estimate_parasitics -placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set channel [open $report_dir/place_summary.txt w]
puts $channel [format "core_area_um2 %.0f" [expr {$core_area / $dbu / $dbu}]]
puts $channel [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $channel [format "macro_area_um2 %.0f" [expr {$macro_area / $dbu / $dbu}]]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel "instances [llength [$block getInsts]]"

# Slack at the ECO period the flow runs at, then at the base period
source [file dirname [info script]]/report_stages.tcl
foreach period {8.0 8.2815} {
  set ::env(PERIOD) $period
  read_sdc $::env(SDC_FUNC)
  puts $channel [format "wns_%s_ns %.3f" $period [expr {1e9 * [sta::worst_slack_cmd max]}]]
  puts $channel [format "tns_%s_ns %.3f" $period [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/place_checks_$period.txt
  report_register_groups $report_dir/place_stages_$period.txt
}
report_checks -path_delay max -slack_max 0.28 -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $report_dir/place_ecoendpoints_8.2815.txt
set near_endpoints 0
set channel_in [open $report_dir/place_ecoendpoints_8.2815.txt]
foreach line [split [read $channel_in] "\n"] {
  if {[regexp {\((VIOLATED|MET)\)\s*$} $line]} {
    incr near_endpoints
  }
}
close $channel_in
puts $channel "endpoints_below_0.28_at_8.2815 $near_endpoints"

# Congestion estimate from one global route, which is not kept
# The adjustments leave Metal2 mostly to pin access, as the router later needs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_file $report_dir/place_congestion.rpt
file delete $congestion_file
global_route -verbose -allow_congestion -congestion_report_file $congestion_file
set congested [expr {[file exists $congestion_file] && [file size $congestion_file] > 0}]
puts $channel "global_route_overflow [expr {$congested ? "yes, see place_congestion.rpt" : "none"}]"
close $channel
