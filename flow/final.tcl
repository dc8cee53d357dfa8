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

# Extraction and timing follow in sessions of their own (extract.tcl and
# corners.tcl), since extraction drops the router's patches from the wires
# of the session that runs it.
report_design_area
source flow/vt_share.tcl
