// ============================================================================
// dundeen_cbc.sv    capability-bounds checker and tag cache, top level
// ============================================================================

module dundeen_cbc
  import cbc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // Request ports
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [2:0]   req0_op,
  input  logic [51:0]  req0_addr,
  input  logic [5:0]   req0_len,
  input  logic [7:0]   req0_id,
  input  logic [3:0]   req0_stag,
  input  logic [127:0] req0_cap,
  input  logic         req0_cap_tag,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [2:0]   req1_op,
  input  logic [51:0]  req1_addr,
  input  logic [5:0]   req1_len,
  input  logic [7:0]   req1_id,
  input  logic [3:0]   req1_stag,
  input  logic [127:0] req1_cap,
  input  logic         req1_cap_tag,

  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [2:0]   req2_op,
  input  logic [51:0]  req2_addr,
  input  logic [5:0]   req2_len,
  input  logic [7:0]   req2_id,
  input  logic [3:0]   req2_stag,
  input  logic [127:0] req2_cap,
  input  logic         req2_cap_tag,

  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [2:0]   req3_op,
  input  logic [51:0]  req3_addr,
  input  logic [5:0]   req3_len,
  input  logic [7:0]   req3_id,
  input  logic [3:0]   req3_stag,
  input  logic [127:0] req3_cap,
  input  logic         req3_cap_tag,

  // Checked-request ports
  output logic         chk0_valid,
  input  logic         chk0_ready,
  output logic [2:0]   chk0_op,
  output logic [51:0]  chk0_addr,
  output logic [5:0]   chk0_len,
  output logic [7:0]   chk0_id,
  output logic         chk0_poison,
  output logic [2:0]   chk0_cause,

  output logic         chk1_valid,
  input  logic         chk1_ready,
  output logic [2:0]   chk1_op,
  output logic [51:0]  chk1_addr,
  output logic [5:0]   chk1_len,
  output logic [7:0]   chk1_id,
  output logic         chk1_poison,
  output logic [2:0]   chk1_cause,

  output logic         chk2_valid,
  input  logic         chk2_ready,
  output logic [2:0]   chk2_op,
  output logic [51:0]  chk2_addr,
  output logic [5:0]   chk2_len,
  output logic [7:0]   chk2_id,
  output logic         chk2_poison,
  output logic [2:0]   chk2_cause,

  output logic         chk3_valid,
  input  logic         chk3_ready,
  output logic [2:0]   chk3_op,
  output logic [51:0]  chk3_addr,
  output logic [5:0]   chk3_len,
  output logic [7:0]   chk3_id,
  output logic         chk3_poison,
  output logic [2:0]   chk3_cause,

  // Tag-table port
  output logic         tt_req_valid,
  input  logic         tt_req_ready,
  output logic         tt_req_write,
  output logic [51:0]  tt_req_addr,
  output logic [2:0]   tt_req_id,
  output logic [63:0]  tt_req_data,
  input  logic         tt_rsp_valid,
  output logic         tt_rsp_ready,
  input  logic [2:0]   tt_rsp_id,
  input  logic [63:0]  tt_rsp_data,

  // Response port
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_id,
  output logic         rsp_tag_valid,
  output logic [7:0]   rsp_tag_id,
  output logic         rsp_tag,
  output logic         err_parity,

  // Test
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset;
  logic ready_enable;

  cbc_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .core_reset   (core_reset),
    .ready_enable (ready_enable)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Request ports
  // --------------------------------------------------------------------------

  logic         port_accept;
  logic [3:0]   port_fence;
  logic [3:0]   port_valid;
  logic [3:0]   port_ready;
  logic [2:0]   port_op [4];
  logic [51:0]  port_addr [4];
  logic [5:0]   port_len [4];
  logic [7:0]   port_id [4];
  logic [3:0]   port_stag [4];
  logic [127:0] port_cap [4];
  logic [3:0]   port_cap_tag;
  logic [3:0]   arrival_cfg;
  logic [63:0]  arrival_value [4];
  logic [3:0]   request_ready;

  cbc_port_in #(
    .CONFIG_PORT (1'b1)
  ) u_port0 (
    .clk           (clk),
    .rst_n         (ready_enable),
    .req_valid     (req0_valid),
    .req_ready     (req0_ready),
    .req_op        (req0_op),
    .req_addr      (req0_addr),
    .req_len       (req0_len),
    .req_id        (req0_id),
    .req_stag      (req0_stag),
    .req_cap       (req0_cap),
    .req_cap_tag   (req0_cap_tag),
    .accept        (port_accept),
    .fence         (port_fence[0]),
    .out_valid     (port_valid[0]),
    .out_ready     (port_ready[0]),
    .out_op        (port_op[0]),
    .out_addr      (port_addr[0]),
    .out_len       (port_len[0]),
    .out_id        (port_id[0]),
    .out_stag      (port_stag[0]),
    .out_cap       (port_cap[0]),
    .out_cap_tag   (port_cap_tag[0]),
    .arrival_cfg   (arrival_cfg[0]),
    .arrival_value (arrival_value[0])
  );

  cbc_port_in #(
    .CONFIG_PORT (1'b0)
  ) u_port1 (
    .clk           (clk),
    .rst_n         (ready_enable),
    .req_valid     (req1_valid),
    .req_ready     (req1_ready),
    .req_op        (req1_op),
    .req_addr      (req1_addr),
    .req_len       (req1_len),
    .req_id        (req1_id),
    .req_stag      (req1_stag),
    .req_cap       (req1_cap),
    .req_cap_tag   (req1_cap_tag),
    .accept        (port_accept),
    .fence         (port_fence[1]),
    .out_valid     (port_valid[1]),
    .out_ready     (port_ready[1]),
    .out_op        (port_op[1]),
    .out_addr      (port_addr[1]),
    .out_len       (port_len[1]),
    .out_id        (port_id[1]),
    .out_stag      (port_stag[1]),
    .out_cap       (port_cap[1]),
    .out_cap_tag   (port_cap_tag[1]),
    .arrival_cfg   (arrival_cfg[1]),
    .arrival_value (arrival_value[1])
  );

  cbc_port_in #(
    .CONFIG_PORT (1'b0)
  ) u_port2 (
    .clk           (clk),
    .rst_n         (ready_enable),
    .req_valid     (req2_valid),
    .req_ready     (req2_ready),
    .req_op        (req2_op),
    .req_addr      (req2_addr),
    .req_len       (req2_len),
    .req_id        (req2_id),
    .req_stag      (req2_stag),
    .req_cap       (req2_cap),
    .req_cap_tag   (req2_cap_tag),
    .accept        (port_accept),
    .fence         (port_fence[2]),
    .out_valid     (port_valid[2]),
    .out_ready     (port_ready[2]),
    .out_op        (port_op[2]),
    .out_addr      (port_addr[2]),
    .out_len       (port_len[2]),
    .out_id        (port_id[2]),
    .out_stag      (port_stag[2]),
    .out_cap       (port_cap[2]),
    .out_cap_tag   (port_cap_tag[2]),
    .arrival_cfg   (arrival_cfg[2]),
    .arrival_value (arrival_value[2])
  );

  cbc_port_in #(
    .CONFIG_PORT (1'b0)
  ) u_port3 (
    .clk           (clk),
    .rst_n         (ready_enable),
    .req_valid     (req3_valid),
    .req_ready     (req3_ready),
    .req_op        (req3_op),
    .req_addr      (req3_addr),
    .req_len       (req3_len),
    .req_id        (req3_id),
    .req_stag      (req3_stag),
    .req_cap       (req3_cap),
    .req_cap_tag   (req3_cap_tag),
    .accept        (port_accept),
    .fence         (port_fence[3]),
    .out_valid     (port_valid[3]),
    .out_ready     (port_ready[3]),
    .out_op        (port_op[3]),
    .out_addr      (port_addr[3]),
    .out_len       (port_len[3]),
    .out_id        (port_id[3]),
    .out_stag      (port_stag[3]),
    .out_cap       (port_cap[3]),
    .out_cap_tag   (port_cap_tag[3]),
    .arrival_cfg   (arrival_cfg[3]),
    .arrival_value (arrival_value[3])
  );

  assign request_ready = {req3_ready, req2_ready, req1_ready, req0_ready};

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic         window_open;
  logic [3:0]   window_region;
  logic [51:12] tt_base;
  logic         tt_base_written;
  logic         window_written;
  logic         cfg_release;
  logic [3:0]   cfg_waiting;
  logic [3:0]   credit_take;
  logic [3:0]   credit_grant;
  logic         credit_ample;
  logic [3:0]   c_valid;
  cbc_req_t     c_req [4];
  logic [3:0]   c_ready;
  logic [3:0]   lane_busy;

  cbc_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk             (clk),
    .rst_n           (ready_enable),
    .scan_en         (scan_en),
    .in_valid        (port_valid[0]),
    .in_ready        (port_ready[0]),
    .in_op           (port_op[0]),
    .in_addr         (port_addr[0]),
    .in_len          (port_len[0]),
    .in_id           (port_id[0]),
    .in_stag         (port_stag[0]),
    .in_cap          (port_cap[0]),
    .in_cap_tag      (port_cap_tag[0]),
    .window_open     (window_open),
    .window_region   (window_region),
    .tt_base         (tt_base),
    .tt_base_written (tt_base_written),
    .window_written  (window_written),
    .cfg_release     (cfg_release),
    .cfg_waiting     (cfg_waiting[0]),
    .credit_take     (credit_take[0]),
    .credit_grant    (credit_grant[0]),
    .credit_ample    (credit_ample),
    .c_valid         (c_valid[0]),
    .c_req           (c_req[0]),
    .c_ready         (c_ready[0]),
    .busy            (lane_busy[0])
  );

  cbc_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk             (clk),
    .rst_n           (ready_enable),
    .scan_en         (scan_en),
    .in_valid        (port_valid[1]),
    .in_ready        (port_ready[1]),
    .in_op           (port_op[1]),
    .in_addr         (port_addr[1]),
    .in_len          (port_len[1]),
    .in_id           (port_id[1]),
    .in_stag         (port_stag[1]),
    .in_cap          (port_cap[1]),
    .in_cap_tag      (port_cap_tag[1]),
    .window_open     (window_open),
    .window_region   (window_region),
    .tt_base         (tt_base),
    .tt_base_written (tt_base_written),
    .window_written  (window_written),
    .cfg_release     (1'b0),
    .cfg_waiting     (cfg_waiting[1]),
    .credit_take     (credit_take[1]),
    .credit_grant    (credit_grant[1]),
    .credit_ample    (credit_ample),
    .c_valid         (c_valid[1]),
    .c_req           (c_req[1]),
    .c_ready         (c_ready[1]),
    .busy            (lane_busy[1])
  );

  cbc_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk             (clk),
    .rst_n           (ready_enable),
    .scan_en         (scan_en),
    .in_valid        (port_valid[2]),
    .in_ready        (port_ready[2]),
    .in_op           (port_op[2]),
    .in_addr         (port_addr[2]),
    .in_len          (port_len[2]),
    .in_id           (port_id[2]),
    .in_stag         (port_stag[2]),
    .in_cap          (port_cap[2]),
    .in_cap_tag      (port_cap_tag[2]),
    .window_open     (window_open),
    .window_region   (window_region),
    .tt_base         (tt_base),
    .tt_base_written (tt_base_written),
    .window_written  (window_written),
    .cfg_release     (1'b0),
    .cfg_waiting     (cfg_waiting[2]),
    .credit_take     (credit_take[2]),
    .credit_grant    (credit_grant[2]),
    .credit_ample    (credit_ample),
    .c_valid         (c_valid[2]),
    .c_req           (c_req[2]),
    .c_ready         (c_ready[2]),
    .busy            (lane_busy[2])
  );

  cbc_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk             (clk),
    .rst_n           (ready_enable),
    .scan_en         (scan_en),
    .in_valid        (port_valid[3]),
    .in_ready        (port_ready[3]),
    .in_op           (port_op[3]),
    .in_addr         (port_addr[3]),
    .in_len          (port_len[3]),
    .in_id           (port_id[3]),
    .in_stag         (port_stag[3]),
    .in_cap          (port_cap[3]),
    .in_cap_tag      (port_cap_tag[3]),
    .window_open     (window_open),
    .window_region   (window_region),
    .tt_base         (tt_base),
    .tt_base_written (tt_base_written),
    .window_written  (window_written),
    .cfg_release     (1'b0),
    .cfg_waiting     (cfg_waiting[3]),
    .credit_take     (credit_take[3]),
    .credit_grant    (credit_grant[3]),
    .credit_ample    (credit_ample),
    .c_valid         (c_valid[3]),
    .c_req           (c_req[3]),
    .c_ready         (c_ready[3]),
    .busy            (lane_busy[3])
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic [3:0]   x_valid;
  cbc_req_t     x_req [4];
  logic [3:0]   x_ready;

  cbc_xbar u_xbar (
    .clk     (clk),
    .rst_n   (ready_enable),
    .c_valid (c_valid),
    .c_req   (c_req),
    .c_ready (c_ready),
    .x_valid (x_valid),
    .x_req   (x_req),
    .x_ready (x_ready)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [3:0]   bank_init_done;
  logic [3:0]   bank_idle;
  logic [3:0]   flush_done;
  logic [3:0]   parity_error;
  logic         flush_start;
  logic         bank_clear;
  logic         mbist_request;
  logic         mbist_finished;
  logic         mbist_go;

  cbc_config u_config (
    .clk              (clk),
    .rst_n            (ready_enable),
    .scan_en          (scan_en),
    .port_accept      (port_accept),
    .port_fence       (port_fence),
    .port_valid       (port_valid),
    .port_ready       (request_ready),
    .cfg_arrive       (arrival_cfg[0]),
    .cfg_arrive_value (arrival_value[0]),
    .lane_busy        (lane_busy),
    .cfg_waiting      (cfg_waiting[0]),
    .cfg_request      (c_req[0]),
    .cfg_release      (cfg_release),
    .window_open      (window_open),
    .window_region    (window_region),
    .tt_base          (tt_base),
    .tt_base_written  (tt_base_written),
    .window_written   (window_written),
    .bank_init_done   (bank_init_done),
    .bank_idle        (bank_idle),
    .flush_done       (flush_done),
    .parity_error     (parity_error),
    .flush_start      (flush_start),
    .bank_clear       (bank_clear),
    .mbist_request    (mbist_request),
    .mbist_finished   (mbist_finished),
    .mbist_go         (mbist_go),
    .err_parity       (err_parity)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0]       alloc_valid;
  logic [7:0]       alloc_id [4];
  logic [45:0]      alloc_line [4];
  logic [1:0]       alloc_granule [4];
  logic [3:0]       clear_valid;
  logic [45:0]      clear_line [4];
  logic [3:0]       clear_mask [4];
  logic [3:0]       word_valid;
  logic [3:0]       word_bit;
  logic [3:0]       credit_drop;
  logic [3:0]       bank_tt_valid;
  logic [3:0]       bank_tt_write;
  logic [37:0]      bank_tt_word [4];
  logic [63:0]      bank_tt_data [4];
  logic [3:0]       bank_tt_taken;
  logic [3:0]       fill_valid;
  logic [63:0]      fill_data;
  logic             mbist_select;
  logic             mbist_word_ce;
  logic             mbist_dir_ce;
  logic             mbist_we;
  logic [7:0]       mbist_word_addr;
  logic [6:0]       mbist_dir_addr;
  logic [63:0]      mbist_wdata;
  logic [3:0][63:0] word_rdata;
  logic [3:0][63:0] dir_rdata;

  cbc_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk            (clk),
    .rst_n          (ready_enable),
    .scan_en        (scan_en),
    .x_valid        (x_valid[0]),
    .x_req          (x_req[0]),
    .x_ready        (x_ready[0]),
    .chk_valid      (chk0_valid),
    .chk_ready      (chk0_ready),
    .chk_op         (chk0_op),
    .chk_addr       (chk0_addr),
    .chk_len        (chk0_len),
    .chk_id         (chk0_id),
    .chk_poison     (chk0_poison),
    .chk_cause      (chk0_cause),
    .alloc_valid    (alloc_valid[0]),
    .alloc_id       (alloc_id[0]),
    .alloc_line     (alloc_line[0]),
    .alloc_granule  (alloc_granule[0]),
    .clear_valid    (clear_valid[0]),
    .clear_line     (clear_line[0]),
    .clear_mask     (clear_mask[0]),
    .word_valid     (word_valid[0]),
    .word_bit       (word_bit[0]),
    .credit_drop    (credit_drop[0]),
    .tt_valid       (bank_tt_valid[0]),
    .tt_write       (bank_tt_write[0]),
    .tt_word        (bank_tt_word[0]),
    .tt_data        (bank_tt_data[0]),
    .tt_taken       (bank_tt_taken[0]),
    .fill_valid     (fill_valid[0]),
    .fill_data      (fill_data),
    .flush_start    (flush_start),
    .flush_done     (flush_done[0]),
    .bank_clear     (bank_clear),
    .bank_init_done (bank_init_done[0]),
    .bank_idle      (bank_idle[0]),
    .parity_error   (parity_error[0]),
    .t_select       (mbist_select),
    .t_word_ce      (mbist_word_ce),
    .t_dir_ce       (mbist_dir_ce),
    .t_we           (mbist_we),
    .t_word_addr    (mbist_word_addr),
    .t_dir_addr     (mbist_dir_addr),
    .t_wdata        (mbist_wdata),
    .word_rdata     (word_rdata[0]),
    .dir_rdata      (dir_rdata[0])
  );

  cbc_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk            (clk),
    .rst_n          (ready_enable),
    .scan_en        (scan_en),
    .x_valid        (x_valid[1]),
    .x_req          (x_req[1]),
    .x_ready        (x_ready[1]),
    .chk_valid      (chk1_valid),
    .chk_ready      (chk1_ready),
    .chk_op         (chk1_op),
    .chk_addr       (chk1_addr),
    .chk_len        (chk1_len),
    .chk_id         (chk1_id),
    .chk_poison     (chk1_poison),
    .chk_cause      (chk1_cause),
    .alloc_valid    (alloc_valid[1]),
    .alloc_id       (alloc_id[1]),
    .alloc_line     (alloc_line[1]),
    .alloc_granule  (alloc_granule[1]),
    .clear_valid    (clear_valid[1]),
    .clear_line     (clear_line[1]),
    .clear_mask     (clear_mask[1]),
    .word_valid     (word_valid[1]),
    .word_bit       (word_bit[1]),
    .credit_drop    (credit_drop[1]),
    .tt_valid       (bank_tt_valid[1]),
    .tt_write       (bank_tt_write[1]),
    .tt_word        (bank_tt_word[1]),
    .tt_data        (bank_tt_data[1]),
    .tt_taken       (bank_tt_taken[1]),
    .fill_valid     (fill_valid[1]),
    .fill_data      (fill_data),
    .flush_start    (flush_start),
    .flush_done     (flush_done[1]),
    .bank_clear     (bank_clear),
    .bank_init_done (bank_init_done[1]),
    .bank_idle      (bank_idle[1]),
    .parity_error   (parity_error[1]),
    .t_select       (mbist_select),
    .t_word_ce      (mbist_word_ce),
    .t_dir_ce       (mbist_dir_ce),
    .t_we           (mbist_we),
    .t_word_addr    (mbist_word_addr),
    .t_dir_addr     (mbist_dir_addr),
    .t_wdata        (mbist_wdata),
    .word_rdata     (word_rdata[1]),
    .dir_rdata      (dir_rdata[1])
  );

  cbc_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk            (clk),
    .rst_n          (ready_enable),
    .scan_en        (scan_en),
    .x_valid        (x_valid[2]),
    .x_req          (x_req[2]),
    .x_ready        (x_ready[2]),
    .chk_valid      (chk2_valid),
    .chk_ready      (chk2_ready),
    .chk_op         (chk2_op),
    .chk_addr       (chk2_addr),
    .chk_len        (chk2_len),
    .chk_id         (chk2_id),
    .chk_poison     (chk2_poison),
    .chk_cause      (chk2_cause),
    .alloc_valid    (alloc_valid[2]),
    .alloc_id       (alloc_id[2]),
    .alloc_line     (alloc_line[2]),
    .alloc_granule  (alloc_granule[2]),
    .clear_valid    (clear_valid[2]),
    .clear_line     (clear_line[2]),
    .clear_mask     (clear_mask[2]),
    .word_valid     (word_valid[2]),
    .word_bit       (word_bit[2]),
    .credit_drop    (credit_drop[2]),
    .tt_valid       (bank_tt_valid[2]),
    .tt_write       (bank_tt_write[2]),
    .tt_word        (bank_tt_word[2]),
    .tt_data        (bank_tt_data[2]),
    .tt_taken       (bank_tt_taken[2]),
    .fill_valid     (fill_valid[2]),
    .fill_data      (fill_data),
    .flush_start    (flush_start),
    .flush_done     (flush_done[2]),
    .bank_clear     (bank_clear),
    .bank_init_done (bank_init_done[2]),
    .bank_idle      (bank_idle[2]),
    .parity_error   (parity_error[2]),
    .t_select       (mbist_select),
    .t_word_ce      (mbist_word_ce),
    .t_dir_ce       (mbist_dir_ce),
    .t_we           (mbist_we),
    .t_word_addr    (mbist_word_addr),
    .t_dir_addr     (mbist_dir_addr),
    .t_wdata        (mbist_wdata),
    .word_rdata     (word_rdata[2]),
    .dir_rdata      (dir_rdata[2])
  );

  cbc_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk            (clk),
    .rst_n          (ready_enable),
    .scan_en        (scan_en),
    .x_valid        (x_valid[3]),
    .x_req          (x_req[3]),
    .x_ready        (x_ready[3]),
    .chk_valid      (chk3_valid),
    .chk_ready      (chk3_ready),
    .chk_op         (chk3_op),
    .chk_addr       (chk3_addr),
    .chk_len        (chk3_len),
    .chk_id         (chk3_id),
    .chk_poison     (chk3_poison),
    .chk_cause      (chk3_cause),
    .alloc_valid    (alloc_valid[3]),
    .alloc_id       (alloc_id[3]),
    .alloc_line     (alloc_line[3]),
    .alloc_granule  (alloc_granule[3]),
    .clear_valid    (clear_valid[3]),
    .clear_line     (clear_line[3]),
    .clear_mask     (clear_mask[3]),
    .word_valid     (word_valid[3]),
    .word_bit       (word_bit[3]),
    .credit_drop    (credit_drop[3]),
    .tt_valid       (bank_tt_valid[3]),
    .tt_write       (bank_tt_write[3]),
    .tt_word        (bank_tt_word[3]),
    .tt_data        (bank_tt_data[3]),
    .tt_taken       (bank_tt_taken[3]),
    .fill_valid     (fill_valid[3]),
    .fill_data      (fill_data),
    .flush_start    (flush_start),
    .flush_done     (flush_done[3]),
    .bank_clear     (bank_clear),
    .bank_init_done (bank_init_done[3]),
    .bank_idle      (bank_idle[3]),
    .parity_error   (parity_error[3]),
    .t_select       (mbist_select),
    .t_word_ce      (mbist_word_ce),
    .t_dir_ce       (mbist_dir_ce),
    .t_we           (mbist_we),
    .t_word_addr    (mbist_word_addr),
    .t_dir_addr     (mbist_dir_addr),
    .t_wdata        (mbist_wdata),
    .word_rdata     (word_rdata[3]),
    .dir_rdata      (dir_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  cbc_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (ready_enable),
    .scan_en        (scan_en),
    .bank_init_done (bank_init_done),
    .credit_take    (credit_take),
    .credit_grant   (credit_grant),
    .credit_ample   (credit_ample),
    .credit_drop    (credit_drop),
    .alloc_valid    (alloc_valid),
    .alloc_id       (alloc_id),
    .alloc_line     (alloc_line),
    .alloc_granule  (alloc_granule),
    .clear_valid    (clear_valid),
    .clear_line     (clear_line),
    .clear_mask     (clear_mask),
    .word_valid     (word_valid),
    .word_bit       (word_bit),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_id         (rsp_id),
    .rsp_tag_valid  (rsp_tag_valid),
    .rsp_tag_id     (rsp_tag_id),
    .rsp_tag        (rsp_tag)
  );

  // --------------------------------------------------------------------------
  // Tag-table port
  // --------------------------------------------------------------------------

  cbc_tt_port u_tt_port (
    .clk            (clk),
    .rst_n          (ready_enable),
    .scan_en        (scan_en),
    .tt_base        (tt_base),
    .bank_init_done (bank_init_done),
    .bank_valid     (bank_tt_valid),
    .bank_write     (bank_tt_write),
    .bank_word      (bank_tt_word),
    .bank_data      (bank_tt_data),
    .bank_taken     (bank_tt_taken),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .tt_req_valid   (tt_req_valid),
    .tt_req_ready   (tt_req_ready),
    .tt_req_write   (tt_req_write),
    .tt_req_addr    (tt_req_addr),
    .tt_req_id      (tt_req_id),
    .tt_req_data    (tt_req_data),
    .tt_rsp_valid   (tt_rsp_valid),
    .tt_rsp_ready   (tt_rsp_ready),
    .tt_rsp_id      (tt_rsp_id),
    .tt_rsp_data    (tt_rsp_data)
  );

  // --------------------------------------------------------------------------
  // TAP and MBIST
  // --------------------------------------------------------------------------

  logic       mbist_start;
  logic       mbist_done;
  logic [7:0] mbist_fail;

  cbc_tap u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  cbc_mbist u_mbist (
    .clk            (clk),
    .core_reset     (core_reset),
    .start          (mbist_start),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .mbist_request  (mbist_request),
    .mbist_go       (mbist_go),
    .mbist_finished (mbist_finished),
    .select         (mbist_select),
    .t_word_ce      (mbist_word_ce),
    .t_dir_ce       (mbist_dir_ce),
    .t_we           (mbist_we),
    .t_word_addr    (mbist_word_addr),
    .t_dir_addr     (mbist_dir_addr),
    .t_wdata        (mbist_wdata),
    .word_rdata     (word_rdata),
    .dir_rdata      (dir_rdata)
  );

endmodule
