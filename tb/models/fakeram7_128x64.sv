// ============================================================================
// fakeram7_128x64.sv    behavioural model of the directory macro
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import cbc_fault_pkg::*;

  logic [63:0] memory [128];

  // A write replaces the whole word and returns the old one. With ce_in low,
  // rd_out keeps its value here, although the real macro's output is unknown
  // then, so the design may use rd_out only in the cycle after a read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

  // Bit flip on every change of the count
  always @(dir_corrupt_count) begin
    if (dir_corrupt_set < 128 && dir_corrupt_bit < 64)
      memory[dir_corrupt_set][dir_corrupt_bit] ^= 1'b1;
  end

endmodule
