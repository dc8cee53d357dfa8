# ============================================================================
# corners.tcl    timing of one mode at one corner
# ============================================================================

# One corner a session, as sign-off times it. With both corners loaded, the
# SDC's port budgets take their reference register from the first corner, and
# port paths then read up to 2 ps more hold at FF than sign-off's.
set mode   $::env(MODE)
set corner $::env(CORNER)
set suffix [string toupper $corner]
set out    $::env(CORNERS_OUT)

define_corners $corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(FLOW_LIBS_$suffix) $::env(FLOW_MACRO_LIBS_$suffix)] { read_liberty $lib }
read_db $::env(CORNERS_DB)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed databases read the extraction of the corner. Earlier ones estimate as
# their stage did: the tree from placement, with clock wires at M5's
# resistance, and global routing from its routes.
switch $::env(CORNERS_PARASITICS) {
  extraction {
    read_spef $::env(CORNERS_SPEF_DIR)/$suffix.spef
  }
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    if {![grt::have_routes]} { error "the database has no global routes" }
    estimate_parasitics -global_routing
  }
}

# The SDC goes in after the parasitics, since its port budgets count from the
# clock arrivals.
read_sdc constraints/$mode.sdc

# ----------------------------------------------------------------------------
# Figures against the ECO's targets
# ----------------------------------------------------------------------------

# Setup is judged at SS and hold at both corners, as sign-off judges them, and
# every pin over its slew or capacitance limit counts.
proc failing {side} {
  llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold [worst_slack -min]
set met [expr {$electrical == 0 && $hold >= $::env(ECO_HOLD_TARGET)}]
set lines [list [list mode $mode] [list corner $suffix]]
if {$corner eq "ss"} {
  set setup [worst_slack -max]

  # Sign-off bounds the clock's slew at the sinks at TT. Slews at SS run a few
  # percent above those at TT, so the bar is ECO_CLOCK_SLEW_PS at SS.
  set slow_clock 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} { incr slow_clock }
  }
  set met [expr {$met && $setup >= $::env(ECO_SETUP_TARGET) && $slow_clock == 0}]
  lappend lines [list setup_ps [format %.2f $setup]] [list setup_tns_ps [format %.2f [total_negative_slack -max]]] \
    [list setup_failing [failing max]] [list clock_slew $slow_clock]
}
lappend lines [list hold_ps [format %.2f $hold]] [list hold_failing [failing min]] \
  [list electrical $electrical] [list met [expr {$met ? "yes" : "no"}]]

file mkdir $out
set handle [open $out/${mode}_$suffix.txt w]
foreach line $lines { puts $handle [format "%-14s %s" {*}$line] }
close $handle

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set side [expr {$corner eq "ss" ? "max" : "min"}]
set report $out/${mode}_$suffix.rpt
report_checks -path_delay $side -group_path_count 5 -format end > $report
report_checks -path_delay $side -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
