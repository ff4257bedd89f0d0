# The finish stage's clock leaf check alone, on a routed database and its nominal extraction
# LEAF_CASE good leaves the design as it is; over makes the slowest register
# leaf's buffer a 1x with no repair after it; empty cuts the clock ports off
# their trees.
foreach name {LEAF_ODB LEAF_SPEF LEAF_CASE BUILD} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set design_input $::env(LEAF_ODB)
source flow/common.tcl
source flow/stage_procs.tcl
source flow/clock_leaves.tcl
read_signoff_spefs $::env(LEAF_SPEF) $build_dir
set ::env(PERIOD) 8.2815
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

switch $::env(LEAF_CASE) {
  good {
  }
  over {
    set worst_name ""
    dict for {name leaf} [measure_clock_leaves] {
      if {"register" in [dict get $leaf kinds] && [dict get $leaf cell] in $clock_buffer_steps
          && ($worst_name eq "" || [dict get $leaf slew] > [dict get $worst slew])} {
        set worst $leaf
        set worst_name $name
      }
    }
    replace_cell [get_cells [dict get $worst driver]] sg13g2_buf_1
    puts "[dict get $worst driver] on $worst_name made sg13g2_buf_1"
  }
  empty {
    foreach port {clk apb_pclk} {
      foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
        $iterm disconnect
      }
    }
  }
  default {
    error "unknown LEAF_CASE $::env(LEAF_CASE)"
  }
}

set leaves [measure_clock_leaves]
write_clock_leaf_report $report_dir/clock_leaves.txt {} $leaves {}
check_clock_leaves $leaves
