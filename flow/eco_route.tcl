# ============================================================================
# eco_route.tcl    hold, slew and setup misses of the repaired design
# ============================================================================

read_db $::env(FLOW_OUT)/eco/$::env(FLOW_TOP).odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]

# The scan inputs are timed with scan_en free, so that the shift paths into
# the first flop of each chain get their hold buffers here too.
unset_case_analysis [get_ports {scan_en test_mode}]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/eco_route/before.spef
foreach corner {ss ff} { read_spef -corner $corner $::env(FLOW_OUT)/eco_route/before.spef }
puts "ECO: before"
report_worst_slack -max
report_worst_slack -min

set plan [open $::env(FLOW_OUT)/eco_route/plan.txt w]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each endpoint under the margin at the fast corner gets a chain of buffers in
# front of its pin, one for each 10 ps short. The reset synchronizer's first
# stage is added by name, since in shift mode test_mode makes rst_n a clocked
# input that func.sdc leaves without a hold check.
set margin $::env(ECO_HOLD_MARGIN)
set needs {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  dict set needs [get_full_name $pin] [expr {min(4, int(ceil(($margin - [get_property $path slack]) / 10.0)))}]
}
dict set needs u_reset_sync.reset_stage1_q_reg/D 3
dict for {name count} $needs {
  puts $plan [list hold $name $count]
  puts "ECO: $name gets $count hold buffers"
}

# ----------------------------------------------------------------------------
# Clock leaf drivers
# ----------------------------------------------------------------------------

# A leaf driver that the tree builder left far from its registers gives them a
# slow edge on the resistive lower layers. It is moved to the middle of its
# registers.
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] >= $::env(ECO_CLOCK_SLEW_PS)} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach name [dict keys $leaves] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok px py
    lappend xs $px
    lappend ys $py
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set driver [[$net getFirstOutput] getInst]
  puts $plan [list move [$driver getName] [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  puts "ECO: clock driver [$driver getName] moves to its [llength $xs] registers"
}
# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# The next drive of the same function and Vt, or nothing
proc bigger {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> stem drive fast vt]} { return "" }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $stem]x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> size]} continue
      if {$size > $drive && $size < $best_drive} {
        set best [$candidate getName]
        set best_drive $size
      }
    }
  }
  return $best
}

# Drivers of pins over their slew or capacitance limit, and the logic cells on
# the paths that still miss setup, each take the next drive.
set sizes {}
set report $::env(FLOW_OUT)/eco_route/electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
    dict set sizes [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
  }
}
close $handle
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    dict set sizes [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]] 1
  }
}
foreach inst [dict keys $sizes] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  set larger [bigger [$master getName]]
  if {$larger eq ""} continue
  puts $plan [list size [$inst getName] $larger]
  puts "ECO: [$inst getName] from [$master getName] to $larger"
}

close $plan
