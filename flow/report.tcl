# ============================================================================
# report.tcl    placed timing of one mode at both corners
# ============================================================================

set stage $::env(STAGE)
set mode  $::env(MODE)

read_db $::env(FLOW_OUT)/$stage/$::env(FLOW_TOP).odb
source flow/load.tcl
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Path groups by unit
# ----------------------------------------------------------------------------

# Endpoints are grouped by the unit that holds them, so that one unit's worst
# paths do not hide another's. Output ports form a group of their own.
set units {port lane bank tracker tt_port config mbist tap}
foreach unit $units {
  group_path -name $unit -to [get_cells u_${unit}*]
}
group_path -name outputs -to [all_outputs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(FLOW_OUT)/$stage/timing_$mode.rpt

report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set summary [open $::env(FLOW_OUT)/$stage/summary_$mode.txt w]
puts $summary [format "%-8s %-8s %10s %12s %8s" mode check worst_ps tns_ps failing]
foreach {check name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  puts $summary [format "%-8s %-8s %10.1f %12.1f %8d" $mode $name $worst $total \
    [sta::endpoint_violation_count $check]]
}
close $summary

check_setup -verbose
