# ============================================================================
# func.sdc    functional mode of dundeen_cbc (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 943
set jtag_period 20000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name tck -period $jtag_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan and test inputs held inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# MBIST select register held at 0, so the macros take the functional port. The
# flop stores the true value and QN reads its inverse.
set_case_analysis 1 [get_pins u_mbist.select_reg/QN]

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
# Port budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set jtag_clock [at_mean_arrival tck]

# Request ports, north edge
set request_inputs  [get_ports -filter "direction == input"  req*]
set request_outputs [get_ports -filter "direction == output" req*]

set_input_delay  {*}$core_clock -max 470 $request_inputs
set_input_delay  {*}$core_clock -min 0   $request_inputs
set_output_delay {*}$core_clock -max 470 $request_outputs
set_output_delay {*}$core_clock -min 0   $request_outputs

# Scheduler ports, south edge
set scheduler_inputs  [get_ports -filter "direction == input"  {chk* tt_* rsp_* err_*}]
set scheduler_outputs [get_ports -filter "direction == output" {chk* tt_* rsp_* err_*}]

set_input_delay  {*}$core_clock -max 425 $scheduler_inputs
set_input_delay  {*}$core_clock -min 0   $scheduler_inputs
set_output_delay {*}$core_clock -max 380 $scheduler_outputs
set_output_delay {*}$core_clock -min 0   $scheduler_outputs

# Test ports, east edge. trst_n takes the test pins' budget against tck, so the
# recovery and removal checks at the TAP's flops bound it.
set jtag_inputs [get_ports {tms tdi trst_n}]
set scan_inputs [get_ports {test_mode scan_en scan_in*}]

set_input_delay  {*}$jtag_clock -max [expr {0.25 * $jtag_period}] $jtag_inputs
set_input_delay  {*}$jtag_clock -min 0                            $jtag_inputs
# Chain 7 ends in the TAP's scanned flip-flops, so scan_out[7] leaves on tck.
set_output_delay {*}$jtag_clock -max [expr {0.25 * $jtag_period}] [get_ports {tdo scan_out[7]}]
set_output_delay {*}$jtag_clock -min 0                            [get_ports {tdo scan_out[7]}]

set_input_delay  {*}$core_clock -max [expr {0.25 * $core_period}] $scan_inputs
set_input_delay  {*}$core_clock -min 0                            $scan_inputs
set_output_delay {*}$core_clock -max [expr {0.25 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0                            [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock 0 [get_ports rst_n]

# rst_n is asynchronous and sampled only by the two flops of cbc_reset_sync, so
# it is bounded by one core period from the port.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n: the synchronizer resolves an edge in any cycle.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------

# The MBIST start level enters clk through cbc_sync, so tck to clk is bounded
# by one core period regardless of the two trees' latencies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# No hold check from tck to clk, since the two clocks have no phase relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The done level enters tck through cbc_sync, and the fail bits are static
# while the synchronized done qualifies their capture. One core period bounds both.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# No hold check from clk to tck, for the same reason as the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
