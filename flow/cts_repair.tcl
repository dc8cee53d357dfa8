# ============================================================================
# cts_repair.tcl    timing repair with the built clock tree
# ============================================================================

# A session of its own: the timer of the tree session has seen cells and nets
# created through the database, and its clock skew report then failed an
# assertion.
read_db $::env(FLOW_OUT)/cts/tree.odb
source flow/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

foreach pattern $::env(SYNTH_DONT_USE) {
  if {$pattern ni {SDF* ICG*}} { set_dont_use [get_lib_cells */$pattern] }
}

# The SDC is read with the tree built, so that port budgets count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]
estimate_parasitics -placement

puts "CTS: before repair"
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS)

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# through the scan inputs are repaired too. Both corners are loaded, so the
# fast corner binds.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source flow/summary.tcl

write_db $::env(FLOW_OUT)/cts/$::env(FLOW_TOP).odb
