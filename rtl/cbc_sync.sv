// ============================================================================
// cbc_sync.sv    two flip-flop level synchronizer
// ============================================================================

module cbc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  // No reset. A synchronous clear would put a gate between the two stages and
  // shorten the settling time, and the chain refills within two clock edges.
  always_ff @(posedge clk) begin
    sync_stage1_q <= async_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign sync_out = sync_stage2_q;

endmodule
