// ============================================================================
// cbc_tap.sv    JTAG TAP with IDCODE and MBIST registers
// ============================================================================

module cbc_tap (
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  input  logic       test_mode,
  output logic       tdo,

  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic [7:0] mbist_fail
);

  // ==========================================================================
  // Instructions and states
  // ==========================================================================
  localparam logic [3:0]  IR_IDCODE        = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL    = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'h9;
  localparam logic [3:0]  IR_CAPTURE       = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE     = 32'h0CBC_0001;

  // TAP states
  localparam logic [3:0]  TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0]  RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0]  SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0]  CAPTURE_DR       = 4'h6;
  localparam logic [3:0]  SHIFT_DR         = 4'h2;
  localparam logic [3:0]  EXIT1_DR         = 4'h1;
  localparam logic [3:0]  PAUSE_DR         = 4'h3;
  localparam logic [3:0]  EXIT2_DR         = 4'h0;
  localparam logic [3:0]  UPDATE_DR        = 4'h5;
  localparam logic [3:0]  SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0]  CAPTURE_IR       = 4'hE;
  localparam logic [3:0]  SHIFT_IR         = 4'hA;
  localparam logic [3:0]  EXIT1_IR         = 4'h9;
  localparam logic [3:0]  PAUSE_IR         = 4'hB;
  localparam logic [3:0]  EXIT2_IR         = 4'h8;
  localparam logic [3:0]  UPDATE_IR        = 4'hD;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic        tap_reset_n;

  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic        bypass_q;
  logic [31:0] idcode_shift_q;
  logic        ctrl_shift_q;
  logic [8:0]  status_shift_q;
  logic        start_q;
  logic        tdo_q;
  logic        dr_serial;

  logic        done_sync;

  // The asynchronously reset registers are held in reset during scan, since
  // they are left off the chains.
  assign tap_reset_n = trst_n && !test_mode;

  // ==========================================================================
  // TAP controller
  // ==========================================================================
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n)
      state_q <= TEST_LOGIC_RESET;
    else
      state_q <= state_next;
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR)
      ir_shift_q <= IR_CAPTURE;
    else if (state_q == SHIFT_IR)
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n)
      instruction_q <= IR_IDCODE;
    else if (state_q == TEST_LOGIC_RESET)
      instruction_q <= IR_IDCODE;
    else if (state_q == UPDATE_IR)
      instruction_q <= ir_shift_q;
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Bypass
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR)
      bypass_q <= 1'b0;
    else if (state_q == SHIFT_DR)
      bypass_q <= tdi;
  end

  // Identification
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR)
      idcode_shift_q <= IDCODE_VALUE;
    else if (state_q == SHIFT_DR)
      idcode_shift_q <= {tdi, idcode_shift_q[31:1]};
  end

  // MBIST control
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR)
      ctrl_shift_q <= start_q;
    else if (state_q == SHIFT_DR)
      ctrl_shift_q <= tdi;
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n)
      start_q <= 1'b0;
    else if (state_q == TEST_LOGIC_RESET)
      start_q <= 1'b0;
    else if (state_q == UPDATE_DR && instruction_q == IR_MBIST_CTRL)
      start_q <= ctrl_shift_q;
  end

  assign mbist_start = start_q;

  // MBIST status
  cbc_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (tck),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  // The fail bits come from the core clock without a synchronizer. They are
  // static once done is set, so they are taken only while done_sync is 1.
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR)
      status_shift_q <= {mbist_fail & {8{done_sync}}, done_sync};
    else if (state_q == SHIFT_DR)
      status_shift_q <= {tdi, status_shift_q[8:1]};
  end

  // ==========================================================================
  // Test data output
  // ==========================================================================
  always_comb begin
    case (instruction_q)
      IR_IDCODE:       dr_serial = idcode_shift_q[0];
      IR_MBIST_CTRL:   dr_serial = ctrl_shift_q;
      IR_MBIST_STATUS: dr_serial = status_shift_q[0];
      default:         dr_serial = bypass_q;   // BYPASS and unused codes
    endcase
  end

  // Falling-edge output, 0 outside the shift states
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n)
      tdo_q <= 1'b0;
    else if (state_q == SHIFT_IR)
      tdo_q <= ir_shift_q[0];
    else if (state_q == SHIFT_DR)
      tdo_q <= dr_serial;
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
