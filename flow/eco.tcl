# ============================================================================
# eco.tcl    footprint-preserving timing repair of the routed design
# ============================================================================

read_db $::env(FLOW_OUT)/route/$::env(FLOW_TOP).odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/eco/before.spef
foreach corner {ss ff} { read_spef -corner $corner $::env(FLOW_OUT)/eco/before.spef }
puts "ECO: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Vt swaps along the failing paths
# ----------------------------------------------------------------------------

# Each round takes every path that misses the margin and moves each logic cell
# on it one Vt faster, RVT to LVT and LVT to SLVT. A swap keeps the cell's
# footprint and pins, so no wire changes. repair_timing is not used here, since
# its swaps on a routed database read from disk crash in the global router's
# callback.
set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)
set swaps 0
set swapped {}

# One Vt faster for a logic cell, by its name; 1 if it was swapped
proc speed_up {name} {
  global block swapped
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential]} { return 0 }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} { return 0 }
  set master [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  lappend swapped [$inst getName] [$master getName]
  return 1
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} break
  set moved 0
  foreach path $paths {
    foreach point [get_property $path points] {
      incr moved [speed_up [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    }
  }
  incr swaps $moved
  puts [format "ECO: round %d, %d paths under %.0f ps, %d cells swapped, worst %.1f ps" $round \
    [llength $paths] $margin $moved [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$moved} break
}

# Drivers of pins over their slew limit are moved one Vt faster too, once,
# since a faster Vt of the same size drives harder.
set report $::env(FLOW_OUT)/eco/slew.rpt
report_check_types -max_slew -violators > $report
set drivers {}
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $handle
set moved 0
foreach name [dict keys $drivers] {
  incr moved [speed_up $name]
}
incr swaps $moved
puts "ECO: [dict size $drivers] drivers of pins over their slew limit, $moved swapped"

puts "ECO: after repair, $swaps swaps"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns
report_worst_slack -min
source flow/vt_share.tcl

# Extraction leaves its marks on the wires of this session, and a database
# written from it lost 15 router patches in the GDS. The swaps are kept as a
# list, and eco_apply.tcl makes them on a clean copy of the routed database.
set handle [open $::env(FLOW_OUT)/eco/swaps.txt w]
foreach {name master} $swapped { puts $handle "$name $master" }
close $handle
