# ============================================================================
# timing.tcl    setup repair of the placed dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/place/$::env(FLOW_TOP).odb
source flow/load.tcl
read_sdc constraints/func.sdc

# Setup repair covers func and mbist at once, with the MBIST select left free.
# scan_en and test_mode stay held, since their paths are timed at the shift
# rate only.
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

foreach pattern $::env(SYNTH_DONT_USE) {
  if {$pattern ni {SDF* ICG*}} { set_dont_use [get_lib_cells */$pattern] }
}

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
source flow/vt_share.tcl

write_db $::env(FLOW_OUT)/timing/$::env(FLOW_TOP).odb
