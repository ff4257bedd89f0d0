# Hand-off views of the final layout: abstract LEF, netlist, SDC and one
# Liberty timing model for the corner named by HANDOFF_CORNER
# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow corner's clock-to-output.
set design_input $::env(BUILD)/final.odb
source [file dirname [info script]]/common.tcl

set handoff_dir $::env(BUILD)/handoff
file mkdir $handoff_dir
set corner $::env(HANDOFF_CORNER)

read_sdc $::env(SDC_FUNC)
read_spef -corner $corner $::env(BUILD)/final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/demura.lef
  write_verilog $handoff_dir/demura.v
  write_sdc -no_timestamp $handoff_dir/demura_func.sdc
}
write_timing_model -scene $corner -library_name demura_$corner $handoff_dir/demura_$corner.lib
