# ============================================================================
# summary.tcl    slack, skew, area and Vt share of a stage
# ============================================================================

report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_design_area
source flow/vt_share.tcl
