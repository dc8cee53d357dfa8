// ============================================================================
// cbc_sram_dir.sv     directory macro with functional and test ports
// ============================================================================

module cbc_sram_dir (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,

  input  logic        t_select,
  input  logic        t_ce,
  input  logic        t_we,
  input  logic [6:0]  t_addr,
  input  logic [63:0] t_wdata,

  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Port select
  assign macro_ce    = t_select ? t_ce    : ce;
  assign macro_we    = t_select ? t_we    : we;
  assign macro_addr  = t_select ? t_addr  : addr;
  assign macro_wdata = t_select ? t_wdata : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Functional port idle during test
  always @(posedge clk) begin
    if (t_select)
      assert (!ce);
  end

endmodule
