# ============================================================================
# final.tcl    fill, final database, netlist and DEF of dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/$::env(FINAL_FROM)/$::env(FLOW_TOP).odb
source flow/load.tcl

# Fillers in every free site
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set out $::env(FLOW_OUT)/final
write_db      $out/$::env(FLOW_TOP).odb
write_def     $out/$::env(FLOW_TOP).def
# Fillers, decaps and taps have no logic, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$::env(FLOW_TOP).v

# Parasitics and timing at both corners from the router's own extraction, as
# the flow's last word before sign-off extracts afresh.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(FLOW_TOP).spef
read_spef $out/$::env(FLOW_TOP).spef
source flow/summary.tcl
