# Read-back of the netlist with a corner's parasitics and func SDC, as a chip's flat timing would read them
set view_dir $::env(HANDOFF_DIR)
set corner_name $::env(CHECK_CORNER)

set kit_corner [string toupper [lindex [split $corner_name _] 0]]
foreach lib [list $::env(STDCELL_${kit_corner}_LIB) {*}$::env(SRAM_${kit_corner}_LIBS)] {
  read_liberty $lib
}
read_verilog $view_dir/demura.v
link_design demura
read_spef $view_dir/demura_$corner_name.spef
read_sdc $view_dir/demura_func_$corner_name.sdc

# A driver without parasitics must also be without loads: a clock-tree load cell, an unused macro output or an unread input
set listing $view_dir/checks/unannotated_$corner_name.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set unannotated {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
close $channel
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
puts "[llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  error "drivers with loads but no parasitics: [lrange $loaded 0 9]"
}
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    error "no constrained $side path"
  }
  puts [format "worst %s slack %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $slack]]
}
