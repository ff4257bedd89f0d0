# Synthesis of the demura block to the slow-corner library
yosys -import
package require json

set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set output $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $output] $reports

# Cells and macros as black boxes
set liberty [list -liberty $::env(STDCELL_SLOW_LIB)]
read_liberty -lib $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}

# Sources in the order of design.json
# PLANES, when set, overrides the top's parameter for the size study only
set parameters {}
if {[info exists ::env(PLANES)] && $::env(PLANES) ne ""} {
  lappend parameters -G PLANES=$::env(PLANES)
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$parameters {*}[dict get $design files]
hierarchy -check -top $top

# yosys-slang leaves init attributes on registers, which the kit's flops can't hold
setattr -unset init

# Every macro stays, read or not, since the floorplan places all ten
setattr -set keep 1 t:RM_IHPSG13_*

# Coarse synthesis
synth -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The breakdown run keeps each unit's hierarchy and stops at the cell count
set breakdown [expr {[info exists ::env(SYNTH_BREAKDOWN)] ? $::env(SYNTH_BREAKDOWN) : ""}]
if {$breakdown ne ""} {
  foreach unit $::env(SYNTH_UNITS) {
    setattr -mod -set keep_hierarchy 1 $unit*
  }
}

# Fine synthesis, flat
flatten
synth -top $top -run fine:check {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flip-flops keep the names of their registers, for equivalence
splitnets
yosys rename -wire t:*DFF*

# Flip-flops: every flop of the kit has a reset, so one without gets a tied pin
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(STDCELL_SLOW_LIB) {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay
# The platform's scripts map for the shortest delay and ignore -D, which only a script with a {D} placeholder reads.
set constraints [file join $reports abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -script $::env(ABC_SCRIPT) -liberty $::env(STDCELL_SLOW_LIB) {*}$dont_use -constr $constraints -D [expr {$::env(PERIOD) * 1000}]
splitnets
opt_clean -purge

# Buffers from ABC go, since placement repairs fanout and wire load itself
set buffers [file join $reports remove_buffers.v]
set channel [open $buffers w]
foreach cell $::env(BUFFER_CELLS) {
  puts $channel "module $cell (input A, output X);\n  assign X = A;\nendmodule"
}
close $channel
techmap -map $buffers t:sg13g2_buf_*
opt_clean -purge

# Ties, one for each constant pin, and buffers only where a port feeds a port
hilomap -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge

if {$breakdown ne ""} {
  tee -o $breakdown stat {*}$liberty
  exit
}

# Reports
tee -o [file join $reports synth_check.txt] check -assert -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $output

# Cell count without buffers and ties
tee -q -o [file join $reports synth_stat.json] stat -json {*}$liberty
set channel [open [file join $reports synth_stat.json]]
set stat [json::json2dict [read $channel]]
close $channel
set cells [dict get $stat design num_cells_by_type]
set all 0
set logic 0
dict for {type count} $cells {
  incr all $count
  if {![string match sg13g2_buf_* $type] && ![string match sg13g2_tie* $type]} {
    incr logic $count
  }
}
set channel [open [file join $reports synth_count.txt] w]
puts $channel "cells: $all"
puts $channel "cells without buffers and ties: $logic"
puts $channel "Chip area: [dict get $stat design area]"
close $channel
