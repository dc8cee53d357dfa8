// ============================================================================
// xcheck_tb.sv    four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [3:0]   req_valid = '0;
  logic [3:0]   chk_ready = '1;
  logic         tt_req_ready = 1'b1;
  logic         tt_rsp_valid = 1'b0;
  logic         rsp_valid = 1'b0;

  logic [3:0]   req_ready;
  logic [3:0]   chk_valid;
  logic [3:0]   chk_poison;
  logic         tt_req_valid;
  logic         tt_req_write;
  logic         tt_rsp_ready;
  logic         rsp_ready;
  logic         rsp_tag_valid;
  logic         err_parity;
  logic         tdo;
  logic [7:0]   scan_out;

  always #0.4715 clk = ~clk;

  // Every data input is left unknown, so that only control decides.
  dundeen_cbc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req_valid[0]), .req0_ready (req_ready[0]), .req0_op ('x), .req0_addr ('x),
    .req0_len      ('x), .req0_id ('x), .req0_stag ('x), .req0_cap ('x), .req0_cap_tag ('x),
    .req1_valid    (req_valid[1]), .req1_ready (req_ready[1]), .req1_op ('x), .req1_addr ('x),
    .req1_len      ('x), .req1_id ('x), .req1_stag ('x), .req1_cap ('x), .req1_cap_tag ('x),
    .req2_valid    (req_valid[2]), .req2_ready (req_ready[2]), .req2_op ('x), .req2_addr ('x),
    .req2_len      ('x), .req2_id ('x), .req2_stag ('x), .req2_cap ('x), .req2_cap_tag ('x),
    .req3_valid    (req_valid[3]), .req3_ready (req_ready[3]), .req3_op ('x), .req3_addr ('x),
    .req3_len      ('x), .req3_id ('x), .req3_stag ('x), .req3_cap ('x), .req3_cap_tag ('x),
    .chk0_valid    (chk_valid[0]), .chk0_ready (chk_ready[0]), .chk0_op (), .chk0_addr (),
    .chk0_len      (), .chk0_id (), .chk0_poison (chk_poison[0]), .chk0_cause (),
    .chk1_valid    (chk_valid[1]), .chk1_ready (chk_ready[1]), .chk1_op (), .chk1_addr (),
    .chk1_len      (), .chk1_id (), .chk1_poison (chk_poison[1]), .chk1_cause (),
    .chk2_valid    (chk_valid[2]), .chk2_ready (chk_ready[2]), .chk2_op (), .chk2_addr (),
    .chk2_len      (), .chk2_id (), .chk2_poison (chk_poison[2]), .chk2_cause (),
    .chk3_valid    (chk_valid[3]), .chk3_ready (chk_ready[3]), .chk3_op (), .chk3_addr (),
    .chk3_len      (), .chk3_id (), .chk3_poison (chk_poison[3]), .chk3_cause (),
    .tt_req_valid  (tt_req_valid), .tt_req_ready (tt_req_ready), .tt_req_write (tt_req_write),
    .tt_req_addr   (), .tt_req_id (), .tt_req_data (),
    .tt_rsp_valid  (tt_rsp_valid), .tt_rsp_ready (tt_rsp_ready), .tt_rsp_id ('x), .tt_rsp_data ('x),
    .rsp_valid     (rsp_valid), .rsp_ready (rsp_ready), .rsp_id ('x),
    .rsp_tag_valid (rsp_tag_valid), .rsp_tag_id (), .rsp_tag (),
    .err_parity    (err_parity),
    .tck           (tck), .tms (tms), .tdi (tdi), .trst_n (trst_n), .tdo (tdo),
    .test_mode     (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  wire [22:0] control = {req_ready, chk_valid, chk_poison, tt_req_valid, tt_req_write,
                         tt_rsp_ready, rsp_ready, rsp_tag_valid, err_parity, tdo, scan_out[0]};

  int errors = 0;

  task automatic expect_known(string where);
    if ($isunknown(control)) begin
      $display("XCHECK FAIL %s at %0t ns: req_ready %b chk_valid %b chk_poison %b tt_req %b%b tt_rsp_ready %b rsp %b%b err_parity %b tdo %b scan_out %b",
               where, $time / 1000, req_ready, chk_valid, chk_poison, tt_req_valid, tt_req_write,
               tt_rsp_ready, rsp_ready, rsp_tag_valid, err_parity, tdo, scan_out[0]);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The TAP is reset by trst_n alone and tck stays parked, so that a start
  // level the TAP did not clear would show as MBIST running instead of traffic.
  initial begin
    #1 trst_n = 1'b0;
    #5 trst_n = 1'b1;

    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;

    repeat (6) @(posedge clk);
    #0.1 expect_known("after reset");

    repeat (300) begin
      @(posedge clk);
      #0.1 expect_known("after directory clear");
    end

    if (req_ready !== 4'b1111) begin
      $display("XCHECK FAIL request ports not ready: %b", req_ready);
      errors++;
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
