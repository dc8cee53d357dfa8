# ============================================================================
# grt.tcl    global routing and repair on its parasitics of dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/cts/$::env(FLOW_TOP).odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/clock_layers.tcl
source flow/clock_split.tcl
# Share of each layer's tracks held back from the global router for the
# detailed router's pin access and vias.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

foreach pattern $::env(SYNTH_DONT_USE) {
  if {$pattern ni {SDF* ICG*}} { set_dont_use [get_lib_cells */$pattern] }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

proc route_globally {} {
  clock_trunk_route_begin
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(FLOW_OUT)/grt/congestion.rpt
  clock_trunk_route_end
  estimate_parasitics -global_routing
}

pin_access
route_globally

# Split leaves are routed again with the rest. The estimate goes back to
# placement first, since the global-route parasitics of nets edited in odb
# stop the repair with EST-0104.
if {[split_slow_leaves $::env(CLOCK_LEAF_SLEW_PS)]} {
  estimate_parasitics -placement
  detailed_placement
  route_globally
}
report_slowest_leaf

puts "GRT: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/grt/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The parasitics go to a SPEF of their own, from which check_clock.py judges
# the tree at global routing.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing -spef_file $::env(FLOW_OUT)/grt/$::env(FLOW_TOP).spef
source flow/summary.tcl
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end

report_clock_trunk_layers

write_db $::env(FLOW_OUT)/grt/$::env(FLOW_TOP).odb
