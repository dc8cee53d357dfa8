# ============================================================================
# place.tcl    placement and timing repair of dundeen_cbc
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
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

# Setup repair covers func and mbist at once, with the MBIST select left free.
# scan_en and test_mode are held again, since their paths are timed at the
# shift rate only.
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS)
detailed_placement
check_placement -verbose

report_worst_slack -max
report_tns
report_design_area

# Vt share of the cells, against the 28% limit on SLVT
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}

write_db $::env(FLOW_OUT)/place/$::env(FLOW_TOP).odb
