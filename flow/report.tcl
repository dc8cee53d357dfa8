# ============================================================================
# report.tcl    placed timing of one mode at both corners
# ============================================================================

read_db $::env(FLOW_OUT)/place/$::env(FLOW_TOP).odb
source flow/load.tcl
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_OUT)/place/timing_$::env(MODE).rpt

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
check_setup -verbose
