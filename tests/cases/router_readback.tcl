# ============================================================================
# router_readback.tcl    DRT-1231 when the route stage's database is routed again
# ============================================================================

# The route stage's database, read in a session of its own and routed again
# with no edit, stops the detailed router in its first pass with
#
#   [ERROR DRT-1231] Pin u_port1.port_data\[83\]_reg/SE does not have access point
#
# at the same place (20% of the first pass) on four threads and on eight, and
# with every access point that the database keeps taken out first
# (CLEAR_ACCESS=1). The run prints "routed" if the router does not stop. It
# needs the route stage of the chain (make route):
#
#   make script FLOW_THREADS=4 SCRIPT=tests/cases/router_readback.tcl
#
# About 20 minutes and 10 GB on four threads.

read_db $::env(FLOW_OUT)/route/$::env(FLOW_TOP).odb
source flow/load.tcl
set block [ord::get_db_block]

if {[info exists ::env(CLEAR_ACCESS)] && $::env(CLEAR_ACCESS)} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter 1 -verbose 1
puts "routed"
