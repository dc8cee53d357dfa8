# ============================================================================
# place.tcl    global placement and electrical repair of dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/pdn/$::env(FLOW_TOP).odb
source flow/load.tcl
read_sdc constraints/func.sdc

# Electrical repair works with the mode pins free. Held, they would leave the
# scan_en, test_mode and MBIST select nets unbuffered, since the timer drops
# constant nets.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Repair keeps to the synthesis cell set, less the scan twins' exclusion.
foreach pattern $::env(SYNTH_DONT_USE) {
  if {$pattern ni {SDF* ICG*}} { set_dont_use [get_lib_cells */$pattern] }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
source flow/vt_share.tcl

write_db $::env(FLOW_OUT)/place/$::env(FLOW_TOP).odb
write_verilog $::env(FLOW_OUT)/place/$::env(FLOW_TOP).v
