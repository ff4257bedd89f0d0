# Cut resistances of the technology LEF for extraction and the flow's estimates

# The platform's setRC.tcl sets the cuts to a tenth of the LEF's values and a
# database keeps what it was given, so every session that estimates or
# extracts parasitics takes them back from the LEF through this proc. Each cut
# layer with a RESISTANCE goes to the database layer, which OpenRCX reads, and
# to the estimator of every corner. A scale given for a cut layer applies to
# the estimator alone (the fit's correction of its via count).
proc apply_lef_cut_resistances {lef_file {estimate_scales {}}} {
  set tech [ord::get_db_tech]
  set layer NULL
  set cuts {}
  set channel [open $lef_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne "NULL"
              && [$layer getType] eq "CUT"} {
      set scale 1.0
      if {[dict exists $estimate_scales [$layer getName]]} {
        set scale [dict get $estimate_scales [$layer getName]]
      }
      set_layer_rc -via [$layer getName] -resistance [sta::resistance_sta_ui [expr {$scale * $ohms}]]
      $layer setResistance $ohms
      lappend cuts [$layer getName] $ohms
    }
  }
  close $channel
  if {[llength $cuts] < 10} {
    error "only [expr {[llength $cuts] / 2}] cut resistances found in $lef_file"
  }
  foreach name [dict keys $estimate_scales] {
    if {![dict exists $cuts $name]} {
      error "no cut resistance of $name in $lef_file"
    }
  }
  puts "cut resistances from [file tail $lef_file] (ohm): $cuts"
  return $cuts
}
