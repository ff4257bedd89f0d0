# A mode's constraints evaluated into plain SDC commands
# plain_sdc::write evaluates the mode file in a child interpreter whose unknown
# commands come back here. Object queries stay queries, every other command is
# written out with its arguments evaluated, and the reference register of the
# sign-off command's at_mean_arrival is replaced by its measured clock arrival.
# With a free boundary the port drivers and loads are kept aside in
# plain_sdc::boundary.
namespace eval plain_sdc {
  variable arrival_procs /opt/signoff/sdc.tcl
  variable child {}
  variable lines {}
  variable arrivals {}
  variable free_boundary 0
  variable boundary {}
}

proc plain_sdc::unknown {command args} {
  variable lines
  if {[regexp {^(get|all)_} $command]} {
    return [query $command {*}$args]
  }
  switch -- $command {
    at_mean_arrival {
      return [reference [lindex $args 0]]
    }
    mean_clock_arrival {
      error "plain_sdc: mean_clock_arrival has no plain form"
    }
    set_input_delay {
      port_delay $command 1 $args
    }
    set_output_delay {
      port_delay $command -1 $args
    }
    set_driving_cell {
      set unclocked [lmap argument $args {string map {{[all_inputs]} {[all_inputs -no_clocks]}} $argument}]
      if {$unclocked ne $args} {
        lappend lines "# The clock ports have no driving cell, since the chip's tree drives them"
      }
      boundary_command $command $unclocked
    }
    set_load {
      boundary_command $command $args
    }
    default {
      emit $command $args
    }
  }
  return ""
}

proc plain_sdc::query {command args} {
  if {[llength $args] == 0} {
    return "\[$command\]"
  }
  return "\[$command [list [join $args]]\]"
}

proc plain_sdc::emit {command arguments} {
  variable lines
  set words [list $command]
  foreach argument $arguments {
    if {[string index $argument 0] eq "\["} {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  lappend lines [join $words]
}

proc plain_sdc::boundary_command {command arguments} {
  variable free_boundary
  variable boundary
  variable lines
  emit $command $arguments
  if {$free_boundary} {
    lappend boundary [lindex $lines end]
    set lines [lrange $lines 0 end-1]
  }
}

# A mark in place of the reference pin, resolved by port_delay
proc plain_sdc::reference {clock} {
  variable arrivals
  variable lines
  if {![dict exists $arrivals $clock]} {
    error "plain_sdc: no measured arrival for clock $clock"
  }
  dict with arrivals $clock {
    lappend lines [format "# %s at %s: late %.4f ns, early %.4f ns (mean of all registers %.4f ns)" \
      $clock $pin $late $early $mean]
  }
  return [list -clock $clock -reference_pin "mean_arrival:$clock"]
}

# The sign-off timed a -max delay from the reference register's late clock
# arrival and a -min delay from its early one. An output delay counts back
# from that arrival, so the arrival is subtracted.
proc plain_sdc::port_delay {command sign arguments} {
  variable arrivals
  variable lines
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0 || ![string match "mean_arrival:*" [lindex $arguments $index+1]]} {
    emit $command $arguments
    return
  }
  set clock [string range [lindex $arguments $index+1] [string length "mean_arrival:"] end]
  set arguments [lreplace $arguments $index $index+1]

  set options {}
  set positional {}
  set sides {}
  for {set k 0} {$k < [llength $arguments]} {incr k} {
    set argument [lindex $arguments $k]
    if {$argument in {-max -min}} {
      lappend sides [string range $argument 1 end]
    } elseif {$argument eq "-clock"} {
      lappend options $argument [lindex $arguments [incr k]]
    } elseif {[string index $argument 0] eq "-" && ![string is double -strict $argument]} {
      lappend options $argument
    } else {
      lappend positional $argument
    }
  }
  lassign $positional value objects
  if {[llength $positional] != 2 || ![string is double -strict $value]} {
    error "plain_sdc: cannot read $command $arguments"
  }
  if {$sides eq ""} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
    emit $command [list {*}$options -$side [format %.4f [expr {$value + $sign * $arrival}]] $objects]
    set operator [expr {$sign > 0 ? "+" : "-"}]
    lset lines end "[lindex $lines end] ;# [format %.4f $value] $operator [format %.4f $arrival]"
  }
}

# Commands of a constraints file in order, its title line left out
proc plain_sdc::source_file {file_name} {
  variable child
  variable lines
  variable arrival_procs
  if {[file normalize $file_name] eq [file normalize $arrival_procs]} {
    return
  }
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set pending ""
  set first 1
  foreach line [split $text "\n"] {
    append pending $line "\n"
    if {![info complete $pending]} {
      continue
    }
    set command [string trim $pending]
    set pending ""
    if {$command eq ""} {
      if {[lindex $lines end] ne ""} {
        lappend lines ""
      }
    } elseif {[string index $command 0] eq "#"} {
      if {!$first} {
        lappend lines $command
      }
    } else {
      $child eval $command
    }
    set first 0
  }
}

# Evaluate a mode file with the given environment variables and clock arrivals
# clock_arrivals: {clock {pin PIN late NS early NS mean NS} ...}
proc plain_sdc::evaluate {mode_file environment clock_arrivals free} {
  variable child
  variable lines {}
  variable boundary {}
  variable arrivals $clock_arrivals
  variable free_boundary $free
  set child [interp create]
  $child eval {rename unknown {}}
  interp alias $child unknown {} plain_sdc::unknown
  interp alias $child source {} plain_sdc::source_file
  dict for {name value} $environment {
    set ::env($name) $value
  }
  source_file $mode_file
  interp delete $child
  while {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  return $lines
}

proc plain_sdc::write {file_name header mode_file environment clock_arrivals {free 0}} {
  set body [evaluate $mode_file $environment $clock_arrivals $free]
  set channel [open $file_name w]
  foreach line [concat $header $body] {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "# Clocks through the block's own tree"
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
}
