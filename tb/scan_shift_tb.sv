// ============================================================================
// scan_shift_tb.sv    shift test of the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int PERIOD_NS    = 10;
  localparam int SECTION_BITS = 32;
  localparam int PATTERN_BITS = 3 * SECTION_BITS;
  localparam int SHOWN_ERRORS = 5;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  int                  length   [CHAINS];
  int                  inverted [CHAINS];
  int                  checked  [CHAINS];
  int                  errors   [CHAINS];

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  // Both clocks come from the tester in phase, as in constraints/shift.sdc.
  // Ports that take no part in shifting are left open.
  dundeen_cbc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tck            (clk),
    .tms            (1'b0),
    .tdi            (1'b0),
    .trst_n         (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits, a walking one and a walking zero. The phase and the
  // positions differ between chains, so that a crossed chain shows too.
  // Alternating bits alone cannot tell a chain one flop short from one of
  // the other polarity, and the walking bits can.
  function automatic bit pattern(int chain, int index);
    if (index < SECTION_BITS)
      return bit'(index + chain);
    else if (index < 2 * SECTION_BITS)
      return (index - SECTION_BITS) == 3 * chain + 1;
    else
      return (index - 2 * SECTION_BITS) != 3 * chain + 2;
  endfunction

  function automatic logic [CHAINS-1:0] pattern_word(int index);
    logic [CHAINS-1:0] word;
    for (int chain = 0; chain < CHAINS; chain++)
      word[chain] = index < PATTERN_BITS ? pattern(chain, index) : 1'b0;
    return word;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  initial begin
    int longest;
    int failed;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL (no length given for chain %0d)", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL (no polarity given for chain %0d)", chain);
        $finish;
      end
      inverted[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // scan_in is changed at the falling edge, and scan_out is read just
    // before it. After n rising edges, the last flop of a chain of L flops
    // holds pattern bit n - L.
    scan_in = pattern_word(0);
    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  index;
        bit  expected;
        index = edges - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern(chain, index) ^ bit'(inverted[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN_ERRORS)
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, index, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      scan_in = pattern_word(edges);
    end

    failed = 0;
    $display("chain  length  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %6d", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS)
        failed++;
    end
    $display("scan shift: %s (%0d of %0d chains failed)", failed ? "FAIL" : "PASS", failed, CHAINS);
    $finish;
  end

endmodule
