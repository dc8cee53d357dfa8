# ============================================================================
# handoff_load.tcl    one corner of the final database with parasitics
# ============================================================================

# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set corner $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
source flow/handoff_slacks.tcl
