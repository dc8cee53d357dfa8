# ============================================================================
# shift.sdc    scan shift mode of dundeen_cbc (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from the tester at the shift rate and in phase, so paths
# between them are timed, the lockup latch at the end of chain 7 included.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name tck -period $shift_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Only test_mode is held. scan_en stays free, so that shift paths get hold
# repair and the scan_en net is timed; holding it at 1 would stop every clock
# gate's rising edge in the timer.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they get twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set jtag_clock [at_mean_arrival tck]
set budget     [expr {0.25 * $shift_period}]

# With test_mode high, rst_n bypasses its synchronizer and is a clocked input.
set jtag_inputs [get_ports {tms tdi trst_n}]
set core_inputs [get_ports -filter "direction == input" {req* chk* tt_* rsp_* scan_* test_mode rst_n}]
set core_outputs [get_ports -filter "direction == output" {req* chk* tt_* rsp_* err_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max $budget $core_inputs
set_input_delay  {*}$core_clock -min 0       $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0       $core_outputs

set_input_delay  {*}$jtag_clock -max $budget $jtag_inputs
set_input_delay  {*}$jtag_clock -min 0       $jtag_inputs
# Chain 7 ends in the TAP's scanned flip-flops, so scan_out[7] leaves on tck.
set_output_delay {*}$jtag_clock -max $budget [get_ports {tdo scan_out[7]}]
set_output_delay {*}$jtag_clock -min 0       [get_ports {tdo scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------

# Both clocks run at the shift period from their own ports, with about 230 ps
# between their insertion delays. Chain 7 passes from clk to tck through its
# lockup latch, and that direction keeps its checks. From tck to clk only the
# MBIST start level runs, into the D pin of its synchronizer, which the scan
# flop ignores while scan_en is high and whose first stage is not observed in
# capture, so that direction has no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
