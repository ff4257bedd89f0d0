# Read-back of a Liberty model with a delivered SDC: the block as the only instance of a trivial top
set view_dir $::env(HANDOFF_DIR)
set corner_name $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check_dir $view_dir/checks
file mkdir $check_dir

# Top module with the block's ports, from the simulation netlist
set names {}
set declarations {}
set channel [open $view_dir/demura.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^\s;]+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $channel
set top $check_dir/demura_top.v
set channel [open $top w]
puts $channel "module demura_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  demura u_demura ("
puts $channel [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

# The SDC's port drivers are kit cells
set kit_corner [string toupper [lindex [split $corner_name _] 0]]
read_liberty $::env(STDCELL_${kit_corner}_LIB)
read_liberty $view_dir/demura_$corner_name.lib
read_verilog $top
link_design demura_top
read_sdc $view_dir/demura_${mode}_$corner_name.sdc

# Clock-to-output under the SDC's derates against the block's own, early and late
# The model's delay arcs are nominal, so the chip's derates alone must give the block's figures.
if {$mode eq "func"} {
  set block_timing $view_dir/work/block_timing_$corner_name.tsv
  set channel [open $block_timing]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  set compared {clock_to_output 0 clock_to_output_early 0}
  foreach row $rows {
    lassign [split $row "\t"] derating group kind block_figure clock ports
    if {$derating ne "ocv" || ![string match clock_to_output* $kind]} {
      continue
    }
    set path_delay [expr {$kind eq "clock_to_output_early" ? "min" : "max"}]
    set ends [find_timing_paths -to [get_ports $ports] -path_delay $path_delay -group_path_count 1]
    if {[llength $ends] != 1} {
      error "no $path_delay path to $group through the model"
    }
    set model_figure [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    set line [format "%s %s: model with derates %.3f ns, block with derates %.3f ns" $group $kind $model_figure $block_figure]
    if {abs($model_figure - $block_figure) > 0.010} {
      error "$line, more than 10 ps apart"
    }
    puts $line
    dict incr compared $kind
  }
  if {[dict get $compared clock_to_output] == 0 || [dict get $compared clock_to_output] != [dict get $compared clock_to_output_early]} {
    error "clock-to-output figures in $block_timing: $compared"
  }
}

report_checks -path_delay min_max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    error "no constrained $side path through the model"
  }
  puts [format "worst %s slack %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $slack]]
}

