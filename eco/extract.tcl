# Parasitics of a routed database with the kit's OpenRCX rules
# The flow's setRC.tcl lowers the cut resistances in the database to a tenth of
# the technology LEF's, and a database keeps them, so each cut layer gets the
# LEF's own value back before extraction.
read_db $::env(EXTRACT_ODB)
source [file dirname [info script]]/../flow/lef_cuts.tcl
apply_lef_cut_resistances $::env(TECH_LEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Slow and fast corners
# Maximum and minimum RC scale the nominal capacitance by 1.12 and 0.88, as
# sign-off does through the SPEF's capacitance unit.
set channel [open $::env(EXTRACT_SPEF)]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled] != 1} {
    error "no capacitance unit of 1 PF in $::env(EXTRACT_SPEF)"
  }
  set channel [open [file rootname $::env(EXTRACT_SPEF)]_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
