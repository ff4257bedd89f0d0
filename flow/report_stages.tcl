# Worst setup and recovery slack of each register group, one line a group
# A group is an endpoint register's name with its bit and generate indices
# taken out, so each pipeline stage of each unit reads as one line. Groups
# whose every endpoint has more than 2 ns of slack are left out.
proc report_register_groups {file_name} {
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0] {
    set pin [get_full_name [get_property $path endpoint]]
    set check setup
    if {[string match "*/RESET_B" $pin]} {
      set check recovery
    }
    regsub {/[A-Za-z_]+$} $pin {} group
    regsub {\$_[A-Z0-9_]+_$} $group {} group
    regsub -all {\\?\[[0-9]+\\?\]} $group {[*]} group
    set group "$group $check"
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    dict incr count $group
  }
  set lines {}
  dict for {group slack} $worst {
    lappend lines [list $slack $group [dict get $count $group]]
  }
  set channel [open $file_name w]
  puts $channel [format "%-10s %-9s %s" "slack_ns" "endpoints" "register group"]
  foreach line [lsort -real -index 0 $lines] {
    lassign $line slack group endpoints
    puts $channel [format "%-10.3f %-9d %s" $slack $endpoints $group]
  }
  close $channel
}
