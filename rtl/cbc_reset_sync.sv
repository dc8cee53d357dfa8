// ============================================================================
// cbc_reset_sync.sv    core reset synchronizer with scan bypass
// ============================================================================

module cbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic ready_enable
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  // Both edges of rst_n are synchronized and neither flop has an asynchronous
  // clear, because no ASAP7 scan flop has one. The clock must therefore run
  // for two edges before the core reset is asserted.
  always_ff @(posedge clk) begin
    reset_stage1_q <= rst_n;
    reset_stage2_q <= reset_stage1_q;
  end

  // Scan bypass
  assign core_reset = test_mode ? !rst_n : !reset_stage2_q;

  // Ready outputs are gated with this, so that no port accepts a transfer at
  // the edge where the logic behind it takes its reset.
  assign ready_enable = !core_reset;

endmodule
