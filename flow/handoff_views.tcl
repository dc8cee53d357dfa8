# ============================================================================
# handoff_views.tcl    netlists and parasitics of dundeen_cbc
# ============================================================================

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set top [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fillers, decaps and taps have no logic, so the logic netlist leaves them out.
# The physical netlist keeps them, with the supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} { write_spef $out/${top}_$corner.spef }
