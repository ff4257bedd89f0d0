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

report_checks -path_delay min_max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    error "no constrained $side path through the model"
  }
  puts [format "worst %s slack %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $slack]]
}
