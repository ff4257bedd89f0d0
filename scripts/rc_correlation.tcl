# Setup slack of every endpoint at 8.2815 ns on one kind of parasitics, for scripts/rc_correlation.py
# RC_PARASITICS is platform (setRC.tcl), fitted (setRC.tcl, then RC_FITTED or flow/rc_fitted.tcl) or a
# slow-corner SPEF. RC_ESTIMATE picks global_routing or placement for the first two.
foreach name {RC_ODB RC_PARASITICS RC_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set parasitics $::env(RC_PARASITICS)
set out $::env(RC_OUT)
file delete {*}[glob -nocomplain ${out}_*]

define_corners slow
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(RC_ODB)
source flow/stage_procs.tcl

# Nets of the clock trees, as the database marks them
set channel [open ${out}_clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel

# Parasitics as the flow's stages or the sign-off see them
if {$parasitics in {platform fitted}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$parasitics eq "fitted"} {
    if {[info exists ::env(RC_FITTED)]} {
      source $::env(RC_FITTED)
    } else {
      source flow/rc_fitted.tcl
    }
  }
  set estimate $::env(RC_ESTIMATE)
  if {$estimate ni {global_routing placement}} {
    error "RC_ESTIMATE must be global_routing or placement, not $estimate"
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -$estimate -spef_file ${out}_nominal.spef
  scale_wire_capacitance slow 1.12
  estimate_parasitics -$estimate
} elseif {[file exists $parasitics]} {
  read_spef -corner slow $parasitics
} else {
  error "no parasitics $parasitics"
}

# The SDC as flow/finish.tcl reads it for its repair at the base period
set ::env(PERIOD) 8.2815
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set worst [sta::worst_slack_cmd max]
if {$worst > 1e20} {
  error "no constrained setup path"
}
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set channel [open ${out}_slack.tsv w]
puts $channel "worst\t[format %.6f [expr {$worst * 1e9}]]"
foreach path_end $ends {
  puts $channel "[get_full_name [get_property $path_end endpoint]]\t[get_property $path_end slack]"
}
close $channel
puts [format "%s: worst setup slack %.3f ns over %d endpoints" $parasitics [expr {$worst * 1e9}] [llength $ends]]
