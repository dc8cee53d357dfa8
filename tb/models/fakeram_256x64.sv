// ============================================================================
// fakeram_256x64.sv    behavioural model of the tag-word macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import cbc_fault_pkg::*;

  logic [63:0] memory [256];
  logic [63:0] stuck_mask;

  // Stuck-at-one cell
  always_comb begin
    stuck_mask = '0;
    if (word_stuck_enable && word_stuck_row == 32'(addr_in) && word_stuck_bit < 64)
      stuck_mask[word_stuck_bit] = 1'b1;
  end

  // A write replaces the whole word and returns the old one. With ce_in low,
  // rd_out keeps its value here, although the real macro's output is unknown
  // then, so the design may use rd_out only in the cycle after a read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_mask;
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
