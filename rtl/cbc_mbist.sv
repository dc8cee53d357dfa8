// ============================================================================
// cbc_mbist.sv    March C- engine for the eight macros
// ============================================================================

module cbc_mbist (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             start,
  output logic             done,
  output logic [7:0]       fail,

  output logic             mbist_request,
  input  logic             mbist_go,
  output logic             mbist_finished,

  output logic             select,
  output logic             t_word_ce,
  output logic             t_dir_ce,
  output logic             t_we,
  output logic [7:0]       t_word_addr,
  output logic [6:0]       t_dir_addr,
  output logic [63:0]      t_wdata,
  input  logic [3:0][63:0] word_rdata,
  input  logic [3:0][63:0] dir_rdata
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    RUN     = 3'd2,
    DRAIN   = 3'd3,
    FINISH  = 3'd4,
    DONE    = 3'd5
  } mbist_state_t;

  mbist_state_t state_q;
  mbist_state_t state_next;

  logic       start_sync;
  logic       start_last_q;
  logic       start_rise;

  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_q;
  logic       element_pair;
  logic       element_down;
  logic       next_down;
  logic       op_write;
  logic       write_value;
  logic       read_value;
  logic       op_value;
  logic       address_last;
  logic       march_end;

  logic       request_q;
  logic       finished_q;
  logic       done_q;
  logic       select_q;
  logic       word_ce_q;
  logic       dir_ce_q;
  logic       we_q;
  logic [7:0] address_out_q;
  logic       data_q;

  logic       check_word_q;
  logic       check_dir_q;
  logic [3:0] word_error;
  logic [3:0] dir_error;
  logic [7:0] fail_q;

  // ==========================================================================
  // Start detection
  // ==========================================================================
  cbc_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .async_in (start),
    .sync_out (start_sync)
  );

  // Set in reset, so that a start level held through a core reset must fall
  // and rise again before it starts a run.
  always_ff @(posedge clk) begin
    if (core_reset)
      start_last_q <= 1'b1;
    else
      start_last_q <= start_sync;
  end

  assign start_rise = start_sync && !start_last_q;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:    if (start_rise) state_next = REQUEST;
      REQUEST: if (mbist_go) state_next = RUN;
      RUN:     if (march_end) state_next = DRAIN;
      DRAIN:   state_next = FINISH;
      FINISH:  state_next = DONE;
      DONE:    if (!start_sync) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      state_q <= IDLE;
    else
      state_q <= state_next;
  end

  // Handshake and status flops
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_q  <= 1'b0;
      finished_q <= 1'b0;
      done_q     <= 1'b0;
      select_q   <= 1'b0;
    end else begin
      request_q  <= state_next == REQUEST;
      finished_q <= state_q == FINISH;
      done_q     <= state_next == DONE;
      select_q   <= state_next == RUN || state_next == DRAIN || state_next == FINISH;
    end
  end

  assign mbist_request  = request_q;
  assign mbist_finished = finished_q;
  assign done           = done_q;
  assign select         = select_q;

  // ==========================================================================
  // March C- address and operation
  // ==========================================================================
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). An element of two operations takes two cycles
  // per address, since the macros are single-port.
  assign element_pair = element_q != 3'd0 && element_q != 3'd5;
  assign element_down = element_q == 3'd3 || element_q == 3'd4;
  assign next_down    = element_q == 3'd2 || element_q == 3'd3;
  assign op_write     = element_q == 3'd0 || second_q;
  assign write_value  = element_q == 3'd1 || element_q == 3'd3;
  assign read_value   = element_q == 3'd2 || element_q == 3'd4;
  assign op_value     = op_write ? write_value : read_value;
  assign address_last = element_down ? address_q == 8'h00 : address_q == 8'hFF;
  assign march_end    = address_last && element_q == 3'd5;

  always_ff @(posedge clk) begin
    if (state_q != RUN) begin
      element_q <= 3'd0;
      address_q <= 8'h00;
      second_q  <= 1'b0;
    end else if (element_pair && !second_q) begin
      second_q  <= 1'b1;
    end else if (address_last) begin
      element_q <= element_q + 3'd1;
      address_q <= next_down ? 8'hFF : 8'h00;
      second_q  <= 1'b0;
    end else begin
      address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
      second_q  <= 1'b0;
    end
  end

  // ==========================================================================
  // Macro test port
  // ==========================================================================
  // The directory macros have 128 rows, so they are left disabled in the
  // upper half of every element.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_ce_q <= 1'b0;
      dir_ce_q  <= 1'b0;
    end else begin
      word_ce_q <= state_q == RUN;
      dir_ce_q  <= state_q == RUN && !address_q[7];
    end
  end

  // On a read, data_q carries the expected value
  always_ff @(posedge clk) begin
    we_q          <= op_write;
    address_out_q <= address_q;
    data_q        <= op_value;
  end

  assign t_word_ce   = word_ce_q;
  assign t_dir_ce    = dir_ce_q;
  assign t_we        = we_q;
  assign t_word_addr = address_out_q;
  assign t_dir_addr  = address_out_q[6:0];
  assign t_wdata     = {64{data_q}};

  // ==========================================================================
  // Read compare
  // ==========================================================================
  // A read is registered by the macro one edge after it leaves these flops,
  // and its data is compared at the next edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_word_q <= 1'b0;
      check_dir_q  <= 1'b0;
    end else begin
      check_word_q <= word_ce_q && !we_q;
      check_dir_q  <= dir_ce_q && !we_q;
    end
  end

  // Each macro's compare has its own copy of the expected value, since one
  // flip-flop would drive 512 comparators spread along the south edge. The
  // copies are kept apart through synthesis.
  for (genvar bank = 0; bank < 4; bank++) begin : g_expect
    logic expect_word_q;
    logic expect_dir_q;

    (* keep *) always_ff @(posedge clk) begin
      expect_word_q <= data_q;
      expect_dir_q  <= data_q;
    end

    assign word_error[bank] = check_word_q && word_rdata[bank] != {64{expect_word_q}};
    assign dir_error[bank]  = check_dir_q && dir_rdata[bank] != {64{expect_dir_q}};
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      fail_q <= 8'h00;
    else if (state_q == REQUEST)
      fail_q <= 8'h00;
    else
      fail_q <= fail_q | {dir_error, word_error};
  end

  assign fail = fail_q;

endmodule
