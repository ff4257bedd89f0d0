# Antenna diodes at the SRAMs, global route, repair at global route
set design_input $::env(BUILD)/5_cts.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_procs.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
scale_wire_capacitance slow 1.12
scale_wire_capacitance fast 0.88
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Antenna diodes at the SRAMs
# The macro LEFs carry no antenna areas, so check_antennas cannot see a long
# wire into a macro input, or from a macro output into a gate. Every macro
# input and every gate that a macro drives gets a diode beside it. Inputs tied
# off are left out, since their tie cells stand beside them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  upvar diodes diodes diode_master diode_master block block
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lassign [[$sink getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antenna diodes at the SRAMs: $diodes"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# Global route
# Metal2 is left mostly to pin access and Metal3 to the macro pin escapes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_file $report_dir/grt_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

# Repair on the global route
# On the fitted wire RC this estimate reads sign-off's 100 worst endpoints
# 0.09 ns better in median and 0.41 ns at most (release 1.1's layout). Setup
# is repaired at the flow's 8.0 ns with 0.1 ns more, so that the median
# endpoint meets 8.0 ns at sign-off and the base keeps the 0.28 ns between
# the periods for the rest. The old 0.2 ns was set against 0.34 ns of
# optimism, and would now spend power on paths that already meet.
# The slew margin is wider here than at the tree. Detailed routing lengthened
# the SRAM write-data wires, which one-size gates such as o21ai drive, and
# sign-off read 0.618 ns at an A_DIN pin against the macro's 0.595 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 15
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
remove_rebuffer_chains
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -verbose

# Delay cells are kept from synthesis only, so hold repair may use them here
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -verbose
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

# Antenna repair on the global route
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/grt_antennas.txt

write_db $build_dir/6_grt.odb

estimate_parasitics -global_routing
report_stage grt
