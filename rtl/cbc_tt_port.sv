// ============================================================================
// cbc_tt_port.sv    tag-table fills and writebacks of the four banks
// ============================================================================

module cbc_tt_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [51:12] tt_base,
  input  logic [3:0]   bank_init_done,

  // Banks
  input  logic [3:0]   bank_valid,
  input  logic [3:0]   bank_write,
  input  logic [37:0]  bank_word [4],
  input  logic [63:0]  bank_data [4],
  output logic [3:0]   bank_taken,
  output logic [3:0]   fill_valid,
  output logic [63:0]  fill_data,

  // Tag-table request port
  output logic         tt_req_valid,
  input  logic         tt_req_ready,
  output logic         tt_req_write,
  output logic [51:0]  tt_req_addr,
  output logic [2:0]   tt_req_id,
  output logic [63:0]  tt_req_data,

  // Fill response port
  input  logic         tt_rsp_valid,
  output logic         tt_rsp_ready,
  input  logic [2:0]   tt_rsp_id,
  input  logic [63:0]  tt_rsp_data
);

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  // Neither flip-flop has a reset. The epoch must keep its value through a
  // core reset and invert when the reset is released.
  logic in_reset;
  logic epoch;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (in_reset & rst_n) begin
      epoch <= ~epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Port opening
  // --------------------------------------------------------------------------

  logic init_seen;
  logic port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      port_open <= 1'b0;
    end else begin
      init_seen <= bank_init_done == 4'b1111;
      port_open <= port_open | init_seen;
    end
  end

  assign tt_rsp_ready = port_open & rst_n;

  // --------------------------------------------------------------------------
  // Round-robin arbitration
  // --------------------------------------------------------------------------

  logic [1:0]  last;
  logic [3:0]  grant;
  logic        load;
  logic        chosen_write;
  logic [37:0] chosen_word;
  logic [63:0] chosen_data;
  logic [1:0]  chosen_bank;

  // The bank after the last one served has the highest priority.
  always_comb begin
    grant = 4'b0000;
    for (int offset = 4; offset >= 1; offset--) begin
      if (bank_valid[2'(last + 2'(offset))]) begin
        grant = 4'b0001 << 2'(last + 2'(offset));
      end
    end
  end

  always_comb begin
    chosen_write = 1'b0;
    chosen_word  = '0;
    chosen_data  = '0;
    chosen_bank  = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (grant[bank]) begin
        chosen_write = chosen_write | bank_write[bank];
        chosen_word  = chosen_word | bank_word[bank];
        chosen_data  = chosen_data | bank_data[bank];
        chosen_bank  = chosen_bank | 2'(bank);
      end
    end
  end

  assign load       = (bank_valid != 4'b0000) & (~tt_req_valid | tt_req_ready);
  assign bank_taken = grant & {4{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (load) begin
      last <= chosen_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // Word address: TT_BASE[51:12] * 4096 + addr[47:10] * 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tt_req_valid <= 1'b0;
      tt_req_write <= 1'b0;
    end else if (load) begin
      tt_req_valid <= 1'b1;
      tt_req_write <= chosen_write;
    end else if (tt_req_ready) begin
      tt_req_valid <= 1'b0;
    end
  end

  // The request fields are clocked through a gate, since their enable waits
  // for tt_req_ready, which arrives late from the scheduler, and would
  // otherwise fan out to 116 multiplexers.
  logic request_clk;

  cbc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tt_req_addr <= {tt_base + 40'(chosen_word[37:9]), chosen_word[8:0], 3'b000};
    tt_req_id   <= {epoch, chosen_bank};
    tt_req_data <= chosen_data;
  end

  // --------------------------------------------------------------------------
  // Fill responses
  // --------------------------------------------------------------------------

  // A response of the other epoch was asked for before a core reset and is
  // taken and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 4'b0000;
    end else begin
      fill_valid <= 4'b0000;
      if (tt_rsp_valid & tt_rsp_ready & (tt_rsp_id[2] == epoch)) begin
        fill_valid[tt_rsp_id[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tt_rsp_valid & tt_rsp_ready) begin
      fill_data <= tt_rsp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(grant) && ((grant & ~bank_valid) == 4'b0000))
        else $error("cbc_tt_port: bad grant %b", grant);
    end
  end

endmodule
