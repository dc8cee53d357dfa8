// ============================================================================
// cbc_config.sv    configuration registers, drain and flush control
// ============================================================================

module cbc_config
  import cbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request ports
  output logic         port_accept,
  output logic [3:0]   port_fence,
  input  logic [3:0]   port_valid,
  input  logic [3:0]   port_ready,
  input  logic         cfg_arrive,
  input  logic [63:0]  cfg_arrive_value,

  // Lanes
  input  logic [3:0]   lane_busy,
  input  logic         cfg_waiting,
  input  cbc_req_t     cfg_request,
  output logic         cfg_release,
  output logic         window_open,
  output logic [3:0]   window_region,
  output logic [51:12] tt_base,
  output logic         tt_base_written,
  output logic         window_written,

  // Banks
  input  logic [3:0]   bank_init_done,
  input  logic [3:0]   bank_idle,
  input  logic [3:0]   flush_done,
  input  logic [3:0]   parity_error,
  output logic         flush_start,
  output logic         bank_clear,

  // MBIST
  input  logic         mbist_request,
  input  logic         mbist_finished,
  output logic         mbist_go,

  output logic         err_parity
);

  typedef enum logic [3:0] {
    INIT       = 4'd0,
    RUN        = 4'd1,
    FENCE      = 4'd2,
    CFG_FLUSH  = 4'd3,
    RELEASE    = 4'd4,
    STOP       = 4'd5,
    TEST_FLUSH = 4'd6,
    TEST       = 4'd7,
    CLEAR      = 4'd8
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        mbist_pending;
  logic [3:0]  flush_seen;
  logic        flush_complete;
  logic        fence_drained;
  logic        block_drained;
  logic        cfg_effect;
  logic        write_tt_base;
  logic        write_window;
  logic        clear_error;
  logic        start_flush;
  logic [43:0] staged_value;
  logic        staged_clk;
  logic        tt_base_clk;

  // --------------------------------------------------------------------------
  // Drain conditions
  // --------------------------------------------------------------------------

  // During a fence, port 0 and lane 0 hold only the CFG and what came after
  // it, and ports 1 to 3 withhold what arrived with it or later.
  assign fence_drained = cfg_waiting
                       & (port_valid[3:1] == 3'b000)
                       & (lane_busy[3:1] == 3'b000)
                       & (bank_idle == 4'b1111);

  assign block_drained = (port_valid == 4'b0000)
                       & (port_ready == 4'b0000)
                       & (lane_busy == 4'b0000)
                       & (bank_idle == 4'b1111);

  assign flush_complete = ~flush_start & (flush_seen == 4'b1111);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  assign cfg_effect = (state == FENCE) & fence_drained & ~cfg_request.poison;

  always_comb begin
    state_next  = state;
    start_flush = 1'b0;
    clear_error = 1'b0;
    case (state)
      INIT: begin
        if (bank_init_done == 4'b1111) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (cfg_arrive) begin
          state_next = FENCE;
        end else if (mbist_pending) begin
          state_next = STOP;
        end
      end
      FENCE: begin
        if (fence_drained) begin
          state_next = RELEASE;
          if (cfg_effect & (cfg_request.addr[1:0] == REG_ERR_CLEAR[1:0])) begin
            clear_error = 1'b1;
          end else if (cfg_effect) begin
            state_next  = CFG_FLUSH;
            start_flush = 1'b1;
          end
        end
      end
      CFG_FLUSH: begin
        if (flush_complete) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (~cfg_waiting) begin
          state_next = mbist_pending ? STOP : RUN;
        end
      end
      STOP: begin
        if (cfg_arrive) begin
          state_next = FENCE;
        end else if (block_drained) begin
          state_next  = TEST_FLUSH;
          start_flush = 1'b1;
        end
      end
      TEST_FLUSH: begin
        if (flush_complete) begin
          state_next = TEST;
        end
      end
      TEST: begin
        if (mbist_finished) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = INIT;
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= INIT;
      mbist_pending <= 1'b0;
      flush_start   <= 1'b0;
    end else begin
      state       <= state_next;
      flush_start <= start_flush;
      // mbist_request is still high in the first cycle of TEST
      if ((state_next == TEST_FLUSH) | (state == TEST)) begin
        mbist_pending <= 1'b0;
      end else if (mbist_request) begin
        mbist_pending <= 1'b1;
      end
    end
  end

  // Flush completions are pulses. They are collected from the cycle after
  // flush_start, when no bank can have answered yet.
  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_seen <= 4'b0000;
    end else begin
      flush_seen <= flush_seen | flush_done;
    end
  end

  // --------------------------------------------------------------------------
  // Port and lane controls
  // --------------------------------------------------------------------------

  assign port_accept = (state == RUN) & ~cfg_arrive & ~mbist_pending;
  assign port_fence  = {{3{cfg_arrive | (state == FENCE) | (state == CFG_FLUSH) | (state == RELEASE)}}, 1'b0};
  assign cfg_release = state == RELEASE;
  assign mbist_go    = state == TEST;
  assign bank_clear  = state == CLEAR;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // The value is taken from the port register when the CFG arrives, since
  // only one CFG can be in flight and the lane does not carry the value.
  cbc_clock_gate staged_gate (
    .clk         (clk),
    .enable      (cfg_arrive),
    .test_enable (scan_en),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_value <= {cfg_arrive_value[51:12], cfg_arrive_value[3:0]};
  end

  assign write_tt_base = (state == CFG_FLUSH) & flush_complete & (cfg_request.addr[1:0] == REG_TT_BASE[1:0]);
  assign write_window  = (state == CFG_FLUSH) & flush_complete & (cfg_request.addr[1:0] == REG_WINDOW[1:0]);

  cbc_clock_gate tt_base_gate (
    .clk         (clk),
    .enable      (write_tt_base),
    .test_enable (scan_en),
    .gclk        (tt_base_clk)
  );

  always_ff @(posedge tt_base_clk) begin
    tt_base <= staged_value[43:4];
  end

  always_ff @(posedge clk) begin
    if (write_window) begin
      window_region <= staged_value[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | (state == CLEAR)) begin
      tt_base_written <= 1'b0;
      window_written  <= 1'b0;
    end else begin
      if (write_tt_base) begin
        tt_base_written <= 1'b1;
      end
      if (write_window) begin
        window_written <= 1'b1;
      end
    end
  end

  assign window_open = tt_base_written & window_written;

  // --------------------------------------------------------------------------
  // Parity error flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity <= 1'b0;
    end else if (parity_error != 4'b0000) begin
      err_parity <= 1'b1;
    end else if (clear_error) begin
      err_parity <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(cfg_arrive && (state != RUN) && (state != STOP)))
        else $error("cbc_config: CFG arrived in state %0d", state);
      assert (!(cfg_waiting && (cfg_request.op != OP_CFG)))
        else $error("cbc_config: lane 0 waits on a request that is not a CFG");
    end
  end

endmodule
