# ============================================================================
# handoff_model.tcl    port arcs of one corner for the timing model
# ============================================================================

# Every arc is taken from the flat analysis with the derates of the hand-off
# SDC, so the chip must time the model without a derate of its own.
# flow/handoff_model.py turns the table into Liberty.

source flow/handoff_load.tcl
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation

proc ps {time} { format %.4f [sta::time_sta_ui $time] }

# Launch clock and edge of a path, from the tag of its end. The tag reads
# "index scene transition clock clock_edge ...".
proc launch_edge {path} {
  set words [split [$path tag]]
  lassign [lrange $words 3 4] clock edge
  if {![llength [get_clocks -quiet $clock]] || $edge ni {^ v}} {
    error "no launch clock in the tag [$path tag]"
  }
  list $clock [expr {$edge eq "^" ? "rise" : "fall"}]
}

proc edge_time {clock edge} {
  set period [get_property [get_clocks $clock] period]
  expr {$edge eq "rise" ? 0.0 : $period / 2.0}
}

set file [open $::env(HANDOFF_ARCS) w]
puts $file "# corner $corner"

# ----------------------------------------------------------------------------
# Pin loads
# ----------------------------------------------------------------------------

# Capacitance of the net on each port, pins and wire, as the SPEF gives it,
# without the load that the SDC puts on an output
set scene [sta::cmd_scene]
foreach port [concat [all_inputs] [all_outputs]] {
  set net [get_nets [get_full_name $port]]
  set range {}
  foreach side {min max} {
    lappend range [sta::capacitance_sta_ui [expr {[$net capacitance $scene $side] - [sta::port_ext_pin_cap $port $side]}]]
  }
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  puts $file [format "port %s %s %.5f %.5f %.5f" [get_full_name $port] [get_property $port direction] {*}$range $load]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The constraint is the data path from the port to the register plus the
# register's setup or hold time, less the capture clock's latency. An input
# path has no common clock path, so no pessimism removal enters. A
# set_max_delay -ignore_clock_latency (rst_n) drops the latency.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} { continue }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      if {abs($slack) > 1e20} { continue }
      set path [$end path]
      set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
      if {$check eq "setup"} {
        set value [expr {$data + [$end margin] - $latency}]
      } else {
        set value [expr {$latency + [$end margin] - $data}]
      }
      set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $file [format "arc %s %s %s %s %s %s %.3f %d" $name $check $edge \
                    [get_name [$end target_clk]] $capture [ps $value] $slack [$end is_path_delay]]
    }
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The delay runs from the launching clock edge at the block's clock port to
# the output port, clock tree included. The latest path gives the max arc and
# the earliest the min arc.
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} { continue }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      if {abs($slack) > 1e20} { continue }
      if {[$end is_path_delay]} { error "$name: a path delay ends at an output" }
      set path [$end path]
      lassign [launch_edge $path] clock launch
      set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - [edge_time $clock $launch]}]
      set slew [get_property $port slew_${side}_$edge]
      puts $file [format "arc %s %s %s %s %s %.4f %.3f 0 %.3f" $name $side $edge $clock $launch $value $slack $slew]
    }
  }
}

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts $file [format "area %.3f" [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
puts $file "# end"
close $file
