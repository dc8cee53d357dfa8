# ============================================================================
# handoff_measure.tcl    clock arrivals and flat port slacks of one mode
# ============================================================================

source flow/handoff_load.tcl
source $::env(HANDOFF_SDC)

# The timer keeps the reduced nets of the arrival search that the SDC made,
# so the parasitics are read again after it.
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The register that the SDC took for each clock, read back from the timer's
# constraints, with its early and late arrival of the rising edge
write_sdc -no_timestamp $::env(HANDOFF_ARRIVAL).sdc
set file [open $::env(HANDOFF_ARRIVAL).sdc]
set constraints [read $file]
close $file

set file [open $::env(HANDOFF_ARRIVAL) w]
foreach clock {clk tck} {
  set pattern [format {-clock \[get_clocks \{%s\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  if {![regexp -line -- $pattern $constraints -> name]} { error "no budget of $clock counts from a reference register" }
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  puts $file [format "%s %s %s %.3f %.3f" $corner $clock [get_full_name $pin] \
                [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}
close $file

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# The flat analysis that the timing model of this corner must reproduce
if {[info exists ::env(HANDOFF_SLACKS)]} { write_port_slacks $::env(HANDOFF_SLACKS) }
