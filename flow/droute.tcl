# ============================================================================
# droute.tcl    detailed routing of dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/grt/$::env(FLOW_TOP).odb
source flow/load.tcl

if {![grt::have_routes]} { error "the database has no global routes" }

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc $::env(FLOW_OUT)/route/drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs
# so that a kit with rules would show them here.
check_antennas -report_file $::env(FLOW_OUT)/route/antenna.rpt

if {![design_is_routed]} { error "the design has unrouted nets" }

write_db $::env(FLOW_OUT)/route/$::env(FLOW_TOP).odb
