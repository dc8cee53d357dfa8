# ============================================================================
# load.tcl    libraries and corners shared by the stages
# ============================================================================

# Slow corner first: it sets the ps and fF units that the SDC is written in.
define_corners ss ff
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lib $::env(FLOW_LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FF) { read_liberty -corner ff $lib }

# The macros have a typical view only, which stands in at both corners.
foreach lib $::env(FLOW_MACRO_LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_MACRO_LIBS_FF) { read_liberty -corner ff $lib }
