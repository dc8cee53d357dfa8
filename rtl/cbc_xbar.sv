// ============================================================================
// cbc_xbar.sv    round-robin crossbar from four lanes to four banks
// ============================================================================

module cbc_xbar
  import cbc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Lanes
  input  logic [3:0] c_valid,
  input  cbc_req_t   c_req [4],
  output logic [3:0] c_ready,

  // Banks
  output logic [3:0] x_valid,
  output cbc_req_t   x_req [4],
  input  logic [3:0] x_ready
);

  logic [3:0] request [4];
  logic [3:0] grant   [4];
  logic [1:0] last    [4];

  // --------------------------------------------------------------------------
  // Requests by bank
  // --------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        request[bank][lane] = c_valid[lane] & (c_req[lane].addr[11:10] == 2'(bank));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // The lane after the last one served has the highest priority.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      grant[bank] = 4'b0000;
      for (int offset = 4; offset >= 1; offset--) begin
        if (request[bank][2'(last[bank] + 2'(offset))]) begin
          grant[bank] = 4'b0001 << 2'(last[bank] + 2'(offset));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        last[bank] <= 2'd3;
      end else if (x_valid[bank] & x_ready[bank]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (grant[bank][lane]) begin
            last[bank] <= 2'(lane);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request multiplexers
  // --------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      x_valid[bank] = grant[bank] != 4'b0000;
      x_req[bank]   = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (grant[bank][lane]) begin
          x_req[bank] = x_req[bank] | c_req[lane];
        end
      end
    end
  end

  always_comb begin
    c_ready = 4'b0000;
    for (int bank = 0; bank < 4; bank++) begin
      c_ready = c_ready | (grant[bank] & {4{x_ready[bank]}});
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ($onehot0(grant[bank]) && ((grant[bank] & ~request[bank]) == 4'b0000))
          else $error("cbc_xbar: bad grant %b for bank %0d", grant[bank], bank);
      end
    end
  end

endmodule
