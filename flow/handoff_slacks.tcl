# ============================================================================
# handoff_slacks.tcl    setup and hold slack of every port
# ============================================================================

# Worst setup and hold slack in ps of the paths from each input and to each
# output. A port that no path reaches gets "none", since the timer would give
# it the port's own arrival as a slack.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} { return none }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  if {abs($slack) > 1e20} { return none }
  format %.3f $slack
}

proc write_port_slacks {name} {
  set file [open $name w]
  set names [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]
  foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    puts $file [format "%s %s %s %s" $name [get_property $port direction] \
                  [port_slack $port max] [port_slack $port min]]
  }
  close $file
}
