// ============================================================================
// dundeen_cbc_tb.sv    self-checking top-level testbench of dundeen_cbc
// ============================================================================

`timescale 1ns/1ps

module dundeen_cbc_tb;

  import cbc_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real         period_ns  = 0.943;
  string       test_name  = "workload";
  int          seed       = 1;
  int unsigned max_cycles = 60000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk         = 1'b0;
  logic tck         = 1'b0;
  bit   clock_on    = 1'b0;
  bit   tck_running = 1'b0;

  // Half periods are rounded to 1 ps so that the full period stays exact.
  initial begin : core_clock
    real high;
    real low;
    wait (clock_on);
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(low)  clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin : jtag_clock
    #3.3;
    forever begin
      wait (tck_running);
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n      = 1'b0;
  logic         trst_n     = 1'b0;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;
  logic         tdo;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  logic         req_valid   [4];
  logic         req_ready   [4];
  logic [2:0]   req_op      [4];
  logic [51:0]  req_addr    [4];
  logic [5:0]   req_len     [4];
  logic [7:0]   req_id      [4];
  logic [3:0]   req_stag    [4];
  logic [127:0] req_cap     [4];
  logic         req_cap_tag [4];

  logic         chk_valid   [4];
  logic         chk_ready   [4];
  logic [2:0]   chk_op      [4];
  logic [51:0]  chk_addr    [4];
  logic [5:0]   chk_len     [4];
  logic [7:0]   chk_id      [4];
  logic         chk_poison  [4];
  logic [2:0]   chk_cause   [4];

  logic         tt_req_valid;
  logic         tt_req_ready = 1'b0;
  logic         tt_req_write;
  logic [51:0]  tt_req_addr;
  logic [2:0]   tt_req_id;
  logic [63:0]  tt_req_data;
  logic         tt_rsp_valid = 1'b0;
  logic         tt_rsp_ready;
  logic [2:0]   tt_rsp_id    = '0;
  logic [63:0]  tt_rsp_data  = '0;

  logic         rsp_valid = 1'b0;
  logic         rsp_ready;
  logic [7:0]   rsp_id    = '0;
  logic         rsp_tag_valid;
  logic [7:0]   rsp_tag_id;
  logic         rsp_tag;
  logic         err_parity;

  dundeen_cbc
`ifdef CBC_TRACKER_DEPTH
    #(.TRACKER_DEPTH (TRACKER_DEPTH))
`endif
    dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_op       (req_op[0]),
    .req0_addr     (req_addr[0]),
    .req0_len      (req_len[0]),
    .req0_id       (req_id[0]),
    .req0_stag     (req_stag[0]),
    .req0_cap      (req_cap[0]),
    .req0_cap_tag  (req_cap_tag[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_op       (req_op[1]),
    .req1_addr     (req_addr[1]),
    .req1_len      (req_len[1]),
    .req1_id       (req_id[1]),
    .req1_stag     (req_stag[1]),
    .req1_cap      (req_cap[1]),
    .req1_cap_tag  (req_cap_tag[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_op       (req_op[2]),
    .req2_addr     (req_addr[2]),
    .req2_len      (req_len[2]),
    .req2_id       (req_id[2]),
    .req2_stag     (req_stag[2]),
    .req2_cap      (req_cap[2]),
    .req2_cap_tag  (req_cap_tag[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_op       (req_op[3]),
    .req3_addr     (req_addr[3]),
    .req3_len      (req_len[3]),
    .req3_id       (req_id[3]),
    .req3_stag     (req_stag[3]),
    .req3_cap      (req_cap[3]),
    .req3_cap_tag  (req_cap_tag[3]),
    .chk0_valid    (chk_valid[0]),
    .chk0_ready    (chk_ready[0]),
    .chk0_op       (chk_op[0]),
    .chk0_addr     (chk_addr[0]),
    .chk0_len      (chk_len[0]),
    .chk0_id       (chk_id[0]),
    .chk0_poison   (chk_poison[0]),
    .chk0_cause    (chk_cause[0]),
    .chk1_valid    (chk_valid[1]),
    .chk1_ready    (chk_ready[1]),
    .chk1_op       (chk_op[1]),
    .chk1_addr     (chk_addr[1]),
    .chk1_len      (chk_len[1]),
    .chk1_id       (chk_id[1]),
    .chk1_poison   (chk_poison[1]),
    .chk1_cause    (chk_cause[1]),
    .chk2_valid    (chk_valid[2]),
    .chk2_ready    (chk_ready[2]),
    .chk2_op       (chk_op[2]),
    .chk2_addr     (chk_addr[2]),
    .chk2_len      (chk_len[2]),
    .chk2_id       (chk_id[2]),
    .chk2_poison   (chk_poison[2]),
    .chk2_cause    (chk_cause[2]),
    .chk3_valid    (chk_valid[3]),
    .chk3_ready    (chk_ready[3]),
    .chk3_op       (chk_op[3]),
    .chk3_addr     (chk_addr[3]),
    .chk3_len      (chk_len[3]),
    .chk3_id       (chk_id[3]),
    .chk3_poison   (chk_poison[3]),
    .chk3_cause    (chk_cause[3]),
    .tt_req_valid  (tt_req_valid),
    .tt_req_ready  (tt_req_ready),
    .tt_req_write  (tt_req_write),
    .tt_req_addr   (tt_req_addr),
    .tt_req_id     (tt_req_id),
    .tt_req_data   (tt_req_data),
    .tt_rsp_valid  (tt_rsp_valid),
    .tt_rsp_ready  (tt_rsp_ready),
    .tt_rsp_id     (tt_rsp_id),
    .tt_rsp_data   (tt_rsp_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_id        (rsp_id),
    .rsp_tag_valid (rsp_tag_valid),
    .rsp_tag_id    (rsp_tag_id),
    .rsp_tag       (rsp_tag),
    .err_parity    (err_parity),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_ON_VALID = 3;
  localparam int READY_NEVER   = 4;

  localparam int GEN_OFF      = 0;
  localparam int GEN_RANDOM   = 1;
  localparam int GEN_WORKLOAD = 2;
  localparam int GEN_VIRUS    = 3;

  typedef struct {
    request_t    req;
    int          port;
    int          bank;
    int unsigned accept_edge;
    bit [2:0]    cause;
    bit          in_window;
    bit          lookup;
    bit          seen;
    int unsigned seen_cycle;
    bit          taken;
  } flight_t;

  typedef struct {
    bit [45:0]   line;
    bit [1:0]    granule;
    bit          tag;
    bit          cleared;
  } entry_t;

  typedef struct {
    bit [7:0]    id;
    int unsigned not_before;
    int          wait_id;
    bit          stale;
    bit          spurious;
  } response_t;

  typedef struct {
    bit [7:0]    id;
    int unsigned due;
    bit          definite;
    bit          tag;
    bit          may_clear;
    bit          has_entry;
    bit          truth;
    bit [45:0]   line;
    bit [1:0]    granule;
  } tag_check_t;

  typedef struct {
    bit [2:0]    id;
    bit [51:0]   addr;
    bit [63:0]   data;
    int unsigned due;
    bit          stale;
  } fill_t;

  int unsigned cycle       = 0;
  int          error_count = 0;

  // Request drivers
  request_t    port_queue [4][$];
  request_t    port_cur   [4];
  bit          port_busy  [4];
  bit          port_hold  [4];
  bit          req_fire   [4];
  bit          id_used    [256];
  int          id_next    = 0;

  // Scoreboard
  flight_t     flight [int];
  int          order_q [4][4][$];
  config_t     cfg;
  bit          parity_sets [128];
  bit [127:0]  parity_seen [4];
  entry_t      entries [int];
  bit [63:0]   truth [bit [37:0]];
  bit [63:0]   ttmem [bit [51:0]];
  bit          explicit_valid [256];
  bit          explicit_tag   [256];
  int unsigned last_accept_cycle = 0;
  int unsigned last_cfg_cycle    = 0;
  int unsigned fence_edges [$];
  int unsigned accepted_at [256];

  // Checked-request ports
  bit          chk_pending  [4];
  bit [72:0]   chk_held     [4];
  int          ready_mode   [4];
  int          ready_left   [4];
  bit          ready_state  [4];
  int          ready_pct    = 100;
  bit          chk_force_ready = 1'b0;

  // Response port
  response_t   rsp_queue [$];
  response_t   rsp_cur;
  bit          rsp_cur_valid   = 1'b0;
  bit          rsp_fire        = 1'b0;
  int          rsp_delay_min   = 0;
  int          rsp_delay_max   = 0;
  bit          rsp_hold        = 1'b0;
  bit          rsp_hold_id [256];
  bit          stale_release   = 1'b0;
  int          reorder_pct     = 0;
  int          spurious_pct    = 0;
  int          deliberate_count = 0;
  tag_check_t  tag_due [$];

  // Tag-table port
  fill_t       fills [$];
  fill_t       fill_cur;
  bit          fill_cur_valid  = 1'b0;
  bit          fill_fire       = 1'b0;
  bit          fill_outstanding [4];
  int          fill_delay_min  = 2;
  int          fill_delay_max  = 2;
  bit          fill_hold       = 1'b0;
  int          tt_ready_mode   = READY_ALWAYS;
  int          tt_ready_pct    = 100;
  int          tt_ready_left   = 0;
  bit          tt_ready_state  = 1'b1;
  bit          tt_pending      = 1'b0;
  bit [121:0]  tt_held;
  bit          epoch_known     = 1'b0;
  bit          epoch_value     = 1'b0;
  bit          prev_epoch_known = 1'b0;
  bit          prev_epoch      = 1'b0;
  int          fill_count      = 0;
  int          writeback_count = 0;
  int unsigned tt_idle_cycles  = 0;
  bit [37:0]   fill_log [$];
  bit [37:0]   writeback_log [$];

  // Resets and MBIST
  bit          reset_active       = 1'b1;
  bit          powered_up         = 1'b0;
  int unsigned reset_assert_cycle = 0;
  bit          reopen_pending     = 1'b0;
  int unsigned release_cycle      = 0;
  int unsigned reopen_cycle       = 0;
  bit          mbist_pending      = 1'b0;
  bit          mbist_level        = 1'b0;

  // err_parity: 0 must be low, 1 must be high, 2 either
  int          err_state          = 2;
  int          err_target         = 0;
  int unsigned err_target_cycle   = 0;
  bit          err_target_valid   = 1'b0;

  // Traffic generator
  int          gen_mode       = GEN_OFF;
  bit          gen_port_on [4];
  int          gen_rate       = 100;
  int          mix_load       = 30;
  int          mix_cload      = 30;
  int          mix_poison     = 10;
  int          mix_cfg        = 0;
  int          mix_outside    = 10;
  int          mix_small_cap  = 20;
  int          pool_sets      = 4;
  int          pool_tags      = 3;
  int          pool_lines     = 3;
  int          gen_index [4];
  int          virus_miss_every = 256;
  bit          virus_rotate     = 1'b0;

  // Tag-cache model, in bank order
  typedef struct {
    bit          valid;
    bit [28:0]   tag;
    bit          dirty;
  } way_t;

  typedef struct {
    bit          write;
    bit [37:0]   word;
    bit [63:0]   data;
  } tt_entry_t;

  way_t        cache_way [4][128][2];
  bit          cache_lru [4][128];
  tt_entry_t   tt_log [4][$];
  bit [37:0]   flush_owed [4][$];
  int unsigned flush_edges [$];
  int unsigned fill_accept_cycle [4];
  int unsigned seen_at [256];
  int unsigned answered_at [256];

  // Arbitration order
  bit          fair_watch [4];
  int          fair_order [4][$];

  // Figures
  int          latency_max     = 0;
  int          latency_count   = 0;
  bit          measure_all     = 1'b0;
  bit          count_on        = 1'b0;
  int          count_taken     = 0;
  int          count_stores    = 0;
  int          count_cycles    = 0;
  bit          unused_bit      = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void error(string text);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    error_count++;
  endfunction

  task automatic finish_run();
    if (latency_count == 0)
      error("no unstalled request was measured for latency_cycles");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("bench: %0d cycles, %0d fills, %0d writebacks, %0d deliberate late responses",
             cycle, fill_count, writeback_count, deliberate_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic bit [51:0] address(bit [3:0] region, bit [28:0] tag, bit [6:0] set,
                                        bit [1:0] bank, bit [3:0] line, bit [5:0] offset);
    return {region, tag, set, bank, line, offset};
  endfunction

  function automatic request_t plain(bit [2:0] op, bit [51:0] addr, bit [5:0] len, bit [3:0] stag);
    request_t r;
    r         = '{default: '0};
    r.op      = op;
    r.addr    = addr;
    r.len     = len;
    r.stag    = stag;
    r.cap     = cap_root(perms_all(), {12'h000, addr});
    r.cap_tag = 1'b1;
    r.base    = '0;
    r.top     = 65'h1_0000_0000_0000_0000;
    return r;
  endfunction

  function automatic request_t cload(bit [51:0] addr);
    return plain(OP_CLOAD, {addr[51:4], 4'h0}, 6'd15, 4'h0);
  endfunction

  function automatic request_t load(bit [51:0] addr, bit [5:0] len);
    return plain(OP_LOAD, addr, len, 4'h0);
  endfunction

  function automatic request_t store(bit [51:0] addr, bit [5:0] len, bit [3:0] stag);
    return plain(OP_STORE, addr, len, stag);
  endfunction

  // The capability of a CFG is ignored apart from its value bits.
  function automatic request_t cfg_write(bit [7:0] register, bit [63:0] value, bit [1:0] bank = 2'd0);
    request_t r;
    r         = '{default: '0};
    r.op      = OP_CFG;
    r.addr    = {40'h0, bank, 2'b00, register};
    r.len     = 6'd0;
    r.stag    = 4'(rnd(16));
    r.cap     = {rnd64(), value};
    r.cap_tag = 1'(rnd(2));
    return r;
  endfunction

  function automatic int alloc_id();
    for (int n = 0; n < 256; n++) begin
      int id;
      id = (id_next + n) % 256;
      if (!id_used[id]) begin
        id_used[id] = 1'b1;
        id_next     = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int try_send(int port, request_t r);
    int id;
    id = alloc_id();
    if (id < 0)
      return -1;
    r.id = 8'(id);
    explicit_valid[id] = 1'b0;
    rsp_hold_id[id]    = 1'b0;
    port_queue[port].push_back(r);
    return id;
  endfunction

  task automatic send(int port, request_t r, output int id);
    id = try_send(port, r);
    while (id < 0) begin
      @(posedge clk);
      id = try_send(port, r);
    end
  endtask

  task automatic send_expect(int port, request_t r, bit tag, output int id);
    send(port, r, id);
    explicit_valid[id] = 1'b1;
    explicit_tag[id]   = tag;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (port_busy[p] || port_queue[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit pipeline_empty();
    foreach (flight[id])
      if (!flight[id].taken)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit responses_done();
    return rsp_queue.size() == 0 && !rsp_cur_valid && tag_due.size() == 0;
  endfunction

  function automatic void dump_state();
    for (int p = 0; p < 4; p++)
      $display("  port %0d: busy %0b hold %0b queued %0d ready %b, chk%0d valid %b ready %b",
               p, port_busy[p], port_hold[p], port_queue[p].size(), req_ready[p], p, chk_valid[p], chk_ready[p]);
    foreach (flight[id])
      if (!flight[id].taken)
        $display("  in flight: id %0h %s addr %h port %0d accepted at %0d seen %0b", id, op_name(flight[id].req.op),
                 flight[id].req.addr, flight[id].port, flight[id].accept_edge, flight[id].seen);
    $display("  responses queued %0d (presenting %0b), tag results due %0d, fills queued %0d, tt_req_valid %b",
             rsp_queue.size(), rsp_cur_valid, tag_due.size(), fills.size(), tt_req_valid);
    for (int b = 0; b < 4; b++)
      $display("  bank %0d: %0d tag-table requests not yet matched, %0d flush writebacks owed",
               b, tt_log[b].size(), flush_owed[b].size());
    foreach (rsp_queue[n])
      if (n < 8)
        $display("  response %0h not before %0d wait %0d stale %0b hold %0b", rsp_queue[n].id, rsp_queue[n].not_before,
                 rsp_queue[n].wait_id, rsp_queue[n].stale, rsp_hold_id[rsp_queue[n].id]);
  endfunction

  // Both sides of && may be evaluated, and reading a missing entry creates it,
  // so lookups of the in-flight table go through these.
  function automatic bit is_seen(int id);
    if (!flight.exists(id))
      return 1'b0;
    return flight[id].seen;
  endfunction

  function automatic bit is_taken(int id);
    if (!flight.exists(id))
      return 1'b0;
    return flight[id].taken;
  endfunction

  task automatic wait_done(int id, int limit = 20000);
    int n;
    n = 0;
    while (id_used[id]) begin
      @(posedge clk);
      if (++n > limit) begin
        error($sformatf("request %0h did not complete within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_taken(int id, int limit = 20000);
    int n;
    n = 0;
    while (id_used[id] && !is_taken(id)) begin
      @(posedge clk);
      if (++n > limit) begin
        error($sformatf("request %0h was not taken within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 30000, bit with_responses = 1'b1);
    int n;
    n = 0;
    while (!(ports_idle() && pipeline_empty() && (!with_responses || responses_done())
             && fills.size() == 0 && !fill_cur_valid && tt_idle_cycles > 8)) begin
      @(posedge clk);
      if (++n > limit) begin
        error($sformatf("block did not drain within %0d cycles", limit));
        dump_state();
        return;
      end
    end
  endtask

  // ==========================================================================
  // Tag-table memory
  // ==========================================================================

  function automatic bit [63:0] ttmem_read(bit [51:0] addr);
    if (ttmem.exists(addr))
      return ttmem[addr];
    return hash64({12'h000, addr});
  endfunction

  function automatic bit truth_bit(bit [51:0] addr);
    bit [37:0] word;
    word = word_of(addr);
    if (!truth.exists(word))
      truth[word] = ttmem_read(tt_address(cfg.tt_base, word));
    return truth[word][addr[9:4]];
  endfunction

  // Software rebuilds the table before it opens the window again.
  function automatic void rebuild_tag_table(bit [51:0] tt_base);
    foreach (truth[word])
      ttmem[tt_address(tt_base, word)] = truth[word];
  endfunction

  function automatic void check_tag_table(string where);
    int checked;
    checked = 0;
    foreach (truth[word]) begin
      bit [51:0] addr;
      if (parity_sets[word[8:2]])
        continue;
      addr = tt_address(cfg.tt_base, word);
      if (ttmem_read(addr) != truth[word])
        error($sformatf("%s: tag word %h at %h holds %h, expected %h",
                        where, word, addr, ttmem_read(addr), truth[word]));
      checked++;
    end
    $display("bench: %s, %0d tag words compared", where, checked);
  endfunction

  // ==========================================================================
  // Tag-cache model
  // ==========================================================================

  // Lookups are applied when their completion is first offered, which is bank
  // order. The tag-table requests of each bank are logged as they transfer and
  // are matched against the model when the request that caused them leaves.
  // A bank may already have logged requests of a later miss by then, so a
  // lookup that hits leaves the log as it is.

  function automatic void cache_clear();
    for (int b = 0; b < 4; b++) begin
      for (int set = 0; set < 128; set++) begin
        cache_way[b][set][0] = '{default: '0};
        cache_way[b][set][1] = '{default: '0};
        cache_lru[b][set]    = 1'b0;
      end
      tt_log[b].delete();
      flush_owed[b].delete();
    end
    flush_edges.delete();
  endfunction

  function automatic bit [37:0] cached_word(int b, int set, int way);
    return {cache_way[b][set][way].tag, 7'(set), 2'(b)};
  endfunction

  // Every dirty line is owed a writeback, in any order, and every line is
  // invalidated. Sets with a parity error keep their lines.
  function automatic void cache_flush();
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 128; set++) begin
        if (parity_sets[set])
          continue;
        for (int way = 0; way < 2; way++) begin
          if (cache_way[b][set][way].valid && cache_way[b][set][way].dirty)
            flush_owed[b].push_back(cached_word(b, set, way));
          cache_way[b][set][way] = '{default: '0};
        end
      end
  endfunction

  function automatic void writeback_data_check(int b, tt_entry_t e);
    if (truth.exists(e.word) && e.data != truth[e.word])
      error($sformatf("bank %0d wrote back word %h as %h, expected %h", b, e.word, e.data, truth[e.word]));
  endfunction

  function automatic void take_flush_writebacks(int b);
    while (tt_log[b].size() != 0 && tt_log[b][0].write) begin
      int found;
      found = -1;
      foreach (flush_owed[b][n])
        if (flush_owed[b][n] == tt_log[b][0].word) begin
          found = n;
          break;
        end
      if (found < 0)
        break;
      writeback_data_check(b, tt_log[b][0]);
      flush_owed[b].delete(found);
      void'(tt_log[b].pop_front());
    end
  endfunction

  function automatic void tt_expect(int b, bit write, bit [37:0] word, bit [51:0] cause_addr);
    string what;
    what = write ? "writeback" : "fill";
    if (tt_log[b].size() == 0) begin
      error($sformatf("bank %0d: %s of word %h expected for the miss of %h, none was requested",
                      b, what, word, cause_addr));
      return;
    end
    if (tt_log[b][0].write != write || tt_log[b][0].word != word) begin
      error($sformatf("bank %0d: %s of word %h expected for the miss of %h, got %s of word %h",
                      b, what, word, cause_addr, tt_log[b][0].write ? "writeback" : "fill", tt_log[b][0].word));
      tt_log[b].delete();
      return;
    end
    if (write)
      writeback_data_check(b, tt_log[b][0]);
    void'(tt_log[b].pop_front());
  endfunction

  // Victim: the invalid way, way 0 first, else the LRU way. A hit or a fill
  // makes the other way the LRU way. A dirty victim is written back before
  // the fill is requested.
  function automatic void cache_lookup(int b, bit [51:0] addr, bit is_store);
    int        set;
    int        way;
    bit [28:0] tag;

    set = int'(addr[18:12]);
    tag = addr[47:19];
    take_flush_writebacks(b);
    if (flush_owed[b].size() != 0) begin
      error($sformatf("bank %0d: %0d flush writebacks missing before the lookup of %h (first %h)",
                      b, flush_owed[b].size(), addr, flush_owed[b][0]));
      flush_owed[b].delete();
    end

    way = -1;
    for (int w = 0; w < 2; w++)
      if (cache_way[b][set][w].valid && cache_way[b][set][w].tag == tag)
        way = w;
    if (way < 0) begin
      if (!cache_way[b][set][0].valid)
        way = 0;
      else if (!cache_way[b][set][1].valid)
        way = 1;
      else
        way = int'(cache_lru[b][set]);
      if (cache_way[b][set][way].valid && cache_way[b][set][way].dirty)
        tt_expect(b, 1'b1, cached_word(b, set, way), addr);
      tt_expect(b, 1'b0, addr[47:10], addr);
      cache_way[b][set][way] = '{valid: 1'b1, tag: tag, dirty: 1'b0};
    end
    cache_lru[b][set] = 1'(1 - way);
    if (is_store)
      cache_way[b][set][way].dirty = 1'b1;
  endfunction

  function automatic bit cache_holds(bit [51:0] addr);
    int b;
    int set;
    b   = int'(addr[11:10]);
    set = int'(addr[18:12]);
    for (int way = 0; way < 2; way++)
      if (cache_way[b][set][way].valid && cache_way[b][set][way].tag == addr[47:19])
        return 1'b1;
    return 1'b0;
  endfunction

  // The line that the next miss of its set will evict, and whether it is dirty
  function automatic bit cache_next_victim(bit [51:0] addr, bit dirty);
    int b;
    int set;
    int way;
    b   = int'(addr[11:10]);
    set = int'(addr[18:12]);
    if (!cache_way[b][set][0].valid || !cache_way[b][set][1].valid)
      return 1'b0;
    way = int'(cache_lru[b][set]);
    return cache_way[b][set][way].tag == addr[47:19] && cache_way[b][set][way].dirty == dirty;
  endfunction

  // With the block idle, every flush writeback owed has been seen and no
  // other tag-table request is left over.
  function automatic void cache_check_idle(string where);
    for (int b = 0; b < 4; b++) begin
      take_flush_writebacks(b);
      if (flush_owed[b].size() != 0)
        error($sformatf("%s: bank %0d did not write back %0d dirty words (first %h)",
                        where, b, flush_owed[b].size(), flush_owed[b][0]));
      if (tt_log[b].size() != 0)
        error($sformatf("%s: bank %0d made %0d tag-table requests that no miss explains (first %s of %h)",
                        where, b, tt_log[b].size(), tt_log[b][0].write ? "writeback" : "fill", tt_log[b][0].word));
      flush_owed[b].delete();
      tt_log[b].delete();
    end
  endfunction

  // ==========================================================================
  // Drive, a quarter period after the rising edge
  // ==========================================================================

  function automatic bit ready_next(int index, int mode, int percent);
    if (mode == READY_ALWAYS)
      return 1'b1;
    if (mode == READY_NEVER)
      return 1'b0;
    if (mode == READY_RANDOM)
      return chance(percent);
    if (mode == READY_ON_VALID)
      return (index < 4) ? chk_valid[index] : tt_req_valid;
    if (index < 4) begin
      if (ready_left[index] <= 0) begin
        ready_state[index] = !ready_state[index];
        ready_left[index]  = ready_state[index] ? rnd_range(20, 200) : rnd_range(50, 400);
      end
      ready_left[index]--;
      return ready_state[index];
    end
    if (tt_ready_left <= 0) begin
      tt_ready_state = !tt_ready_state;
      tt_ready_left  = tt_ready_state ? rnd_range(20, 150) : rnd_range(100, 600);
    end
    tt_ready_left--;
    return tt_ready_state;
  endfunction

  function automatic void drive();

    // request ports
    for (int p = 0; p < 4; p++) begin
      if (req_fire[p])
        port_busy[p] = 1'b0;
      if (!port_busy[p] && !port_hold[p] && port_queue[p].size() != 0) begin
        port_cur[p]  = port_queue[p].pop_front();
        port_busy[p] = 1'b1;
      end
      req_valid[p] = port_busy[p];
      if (port_busy[p]) begin
        req_op[p]      = port_cur[p].op;
        req_addr[p]    = port_cur[p].addr;
        req_len[p]     = port_cur[p].len;
        req_id[p]      = port_cur[p].id;
        req_stag[p]    = port_cur[p].stag;
        req_cap[p]     = port_cur[p].cap;
        req_cap_tag[p] = port_cur[p].cap_tag;
      end
    end

    // checked-request ports
    for (int b = 0; b < 4; b++)
      chk_ready[b] = chk_force_ready ? 1'b1 : ready_next(b, ready_mode[b], ready_pct);

    // responses
    if (rsp_fire)
      rsp_cur_valid = 1'b0;
    if (!rsp_cur_valid && !rsp_hold) begin
      for (int n = 0; n < rsp_queue.size(); n++) begin
        response_t r;
        r = rsp_queue[n];
        if (r.not_before > cycle || r.wait_id >= 0 || rsp_hold_id[r.id] || (r.stale && !stale_release))
          continue;
        rsp_cur       = r;
        rsp_cur_valid = 1'b1;
        rsp_queue.delete(n);
        break;
      end
      if (!rsp_cur_valid && spurious_pct > 0 && chance(spurious_pct)) begin
        int id;
        id = alloc_id();
        if (id >= 0) begin
          rsp_cur          = '{default: '0};
          rsp_cur.id       = 8'(id);
          rsp_cur.wait_id  = -1;
          rsp_cur.spurious = 1'b1;
          rsp_cur_valid    = 1'b1;
        end
      end
    end
    rsp_valid = rsp_cur_valid;
    rsp_id    = rsp_cur_valid ? rsp_cur.id : 8'(rnd(256));

    // tag-table port
    tt_req_ready = ready_next(4, tt_ready_mode, tt_ready_pct);
    if (fill_fire)
      fill_cur_valid = 1'b0;
    if (!fill_cur_valid && !fill_hold) begin
      int eligible [$];
      for (int n = 0; n < fills.size(); n++)
        if (fills[n].due <= cycle && (!fills[n].stale || stale_release))
          eligible.push_back(n);
      if (eligible.size() != 0) begin
        int n;
        n              = eligible[rnd(eligible.size())];
        fill_cur       = fills[n];
        fill_cur_valid = 1'b1;
        fills.delete(n);
      end
    end
    tt_rsp_valid = fill_cur_valid;
    tt_rsp_id    = fill_cur.id;
    tt_rsp_data  = fill_cur.data;
  endfunction

  // ==========================================================================
  // Acceptance of a request
  // ==========================================================================

  function automatic void mbist_apply();
    if (!mbist_pending)
      return;
    mbist_pending = 1'b0;
    if (cfg.tt_written)
      check_tag_table("after MBIST flush");
    repeat (flush_edges.size()) begin
      cache_flush();
      void'(flush_edges.pop_front());
    end
    cache_flush();
    cache_check_idle("MBIST flush");
    cache_clear();
    cfg         = '{default: '0};
    parity_sets = '{default: 1'b0};
    parity_seen = '{default: '0};
    if (err_state == 1)
      err_state = 2;
    $display("bench: MBIST finished, configuration back to its reset state");
  endfunction

  function automatic void accept(int p);
    request_t r;
    flight_t  f;
    bit [2:0] cause;

    r = port_cur[p];
    if (reset_active && cycle >= reset_assert_cycle + 3)
      error($sformatf("port %0d accepted request %0h while the core is in reset", p, r.id));
    if (reopen_pending)
      error($sformatf("port %0d accepted request %0h before the directories were cleared", p, r.id));
    if (mbist_pending && cycle - last_accept_cycle > 1000)
      mbist_apply();
    last_accept_cycle = cycle;

    cause = r.given ? r.given_cause : lane_cause(r, p, cfg);
    if (r.op == OP_CFG && cause == CAUSE_NONE) begin
      if (r.addr[7:0] == REG_TT_BASE) begin
        cfg.tt_written = 1'b1;
        cfg.tt_base    = {r.cap[51:12], 12'h000};
      end
      if (r.addr[7:0] == REG_WINDOW) begin
        cfg.window_written = 1'b1;
        cfg.region         = r.cap[3:0];
      end
      if (r.addr[7:0] == REG_ERR_CLEAR && err_state == 1)
        err_state = 2;
      if (r.addr[7:0] != REG_ERR_CLEAR)
        flush_edges.push_back(cycle + 1);
    end
    if (r.op == OP_CFG && p == 0)
      fence_edges.push_back(cycle + 1);

    f             = '{default: '0};
    f.req         = r;
    f.port        = p;
    f.bank        = int'(r.addr[11:10]);
    f.accept_edge = cycle + 1;
    accepted_at[int'(r.id)] = cycle + 1;
    f.in_window   = in_window(cfg, r.addr);
    f.lookup      = cause == CAUSE_NONE && f.in_window && (r.op == OP_CLOAD || r.op == OP_STORE);
    if (f.lookup && parity_sets[r.addr[18:12]])
      cause = CAUSE_PARITY;
    f.cause       = cause;

    if (flight.exists(int'(r.id)))
      error($sformatf("bench reused id %0h while in flight", r.id));
    flight[int'(r.id)] = f;
    order_q[p][f.bank].push_back(int'(r.id));
  endfunction

  // ==========================================================================
  // Checked-request ports
  // ==========================================================================

  function automatic void clear_entries(bit [7:0] store_id, bit [45:0] line, bit [3:0] mask);
    foreach (entries[id])
      if (!entries[id].cleared && entries[id].line == line && mask[entries[id].granule])
        entries[id].cleared = 1'b1;
    // A clear at the accepting edge is included, one or two edges later it may be.
    foreach (tag_due[n])
      if (!tag_due[n].definite && tag_due[n].line == line && mask[tag_due[n].granule]) begin
        if (cycle + 2 == tag_due[n].due) begin
          tag_due[n].definite = 1'b1;
          tag_due[n].tag      = 1'b0;
        end
        else
          tag_due[n].may_clear = 1'b1;
      end

    // The scheduler completes some loads after this store.
    foreach (rsp_queue[n]) begin
      int id;
      id = int'(rsp_queue[n].id);
      if (rsp_queue[n].wait_id >= 0 || rsp_queue[n].stale || !flight.exists(id))
        continue;
      if (line_of(flight[id].req.addr) == line && mask[flight[id].req.addr[5:4]] && chance(reorder_pct))
        rsp_queue[n].wait_id = int'(store_id);
    end
  endfunction

  // A CFG accepted on port 0 takes effect after every request accepted at an
  // earlier edge, on any port, has left the block, and before any request
  // accepted at its edge or later is checked. Requests of ports 1 to 3 at its
  // own edge count as later. So no completion, the CFG's own included, may be
  // offered while a request accepted before the latest CFG edge at or before
  // its own accepting edge has not been taken. That it was checked under the
  // packet's new values is judged by its cause and lookup, which accept() took
  // from the configuration at its edge, after the CFG of port 0 at that edge.
  function automatic void fence_check(int b, int id);
    int unsigned own;
    int unsigned oldest;
    int unsigned fence_at;
    bit          bound;

    if (fence_edges.size() == 0)
      return;
    own = flight[id].accept_edge;
    // An edge before which every request has been taken binds no later one.
    oldest = own;
    foreach (flight[other])
      if (!flight[other].taken && flight[other].accept_edge < oldest)
        oldest = flight[other].accept_edge;
    while (fence_edges.size() != 0 && fence_edges[0] <= oldest)
      void'(fence_edges.pop_front());

    bound = 1'b0;
    fence_at = 0;
    foreach (fence_edges[n])
      if (fence_edges[n] <= own) begin
        bound = 1'b1;
        fence_at = fence_edges[n];
      end
    if (!bound)
      return;
    foreach (flight[other])
      if (other != id && !flight[other].taken && flight[other].accept_edge < fence_at)
        error($sformatf("chk%0d presented %s %0h of port %0d (accepted at edge %0d) before %s %0h of port %0d (accepted at edge %0d, before the CFG of edge %0d) left the block",
                        b, op_name(flight[id].req.op), id, flight[id].port, own, op_name(flight[other].req.op),
                        other, flight[other].port, flight[other].accept_edge, fence_at));
  endfunction

  function automatic void chk_new(int b);
    int       id;
    flight_t  f;
    bit [3:0] touched;
    bit [3:0] clearing;

    id = int'(chk_id[b]);
    if (!flight.exists(id) || is_seen(id)) begin
      error($sformatf("chk%0d presented id %0h, which is not in flight", b, id));
      return;
    end
    f = flight[id];
    if (f.bank != b)
      error($sformatf("chk%0d presented id %0h, which belongs to bank %0d", b, id, f.bank));
    if (order_q[f.port][f.bank].size() == 0 || order_q[f.port][f.bank][0] != id)
      error($sformatf("chk%0d presented id %0h from port %0d out of order (expected %0h)", b, id, f.port,
                      order_q[f.port][f.bank].size() ? order_q[f.port][f.bank][0] : -1));
    for (int n = 0; n < order_q[f.port][f.bank].size(); n++)
      if (order_q[f.port][f.bank][n] == id) begin
        order_q[f.port][f.bank].delete(n);
        break;
      end

    if (chk_op[b] !== f.req.op || chk_addr[b] !== f.req.addr || chk_len[b] !== f.req.len)
      error($sformatf("chk%0d id %0h: op %0d addr %h len %0d, expected %0d %h %0d", b, id,
                      chk_op[b], chk_addr[b], chk_len[b], f.req.op, f.req.addr, f.req.len));
    if (chk_poison[b] !== (f.cause != CAUSE_NONE) || chk_cause[b] !== f.cause)
      error($sformatf("chk%0d id %0h %s addr %h port %0d: poison %0d cause %0d, expected poison %0d cause %0d",
                      b, id, op_name(f.req.op), f.req.addr, f.port, chk_poison[b], chk_cause[b],
                      f.cause != CAUSE_NONE, f.cause));

    flight[id].seen       = 1'b1;
    flight[id].seen_cycle = cycle;
    seen_at[id]           = cycle;
    if (fair_watch[b])
      fair_order[b].push_back(f.port);

    // tag cache, with a flush placed before the first request accepted after its CFG
    while (flush_edges.size() != 0 && f.accept_edge >= flush_edges[0]) begin
      cache_flush();
      void'(flush_edges.pop_front());
    end
    if (f.lookup && f.cause != CAUSE_PARITY)
      cache_lookup(b, f.req.addr, f.req.op == OP_STORE);

    // stores
    if (f.req.op == OP_STORE && f.cause == CAUSE_NONE) begin
      touched  = touch_mask(f.req.addr, f.req.len);
      clearing = touched & ~f.req.stag;
      if (f.in_window) begin
        bit [37:0] word;
        bit [63:0] value;
        word = word_of(f.req.addr);
        void'(truth_bit(f.req.addr));
        value = truth[word];
        for (int g = 0; g < 4; g++)
          if (touched[g])
            value[{f.req.addr[9:6], 2'(g)}] = f.req.stag[g];
        truth[word] = value;
      end
      if (clearing != 0)
        clear_entries(8'(id), line_of(f.req.addr), clearing);
    end

    // capability loads
    if (f.req.op == OP_CLOAD && f.cause == CAUSE_NONE && f.lookup) begin
      entry_t e;
      e.line    = line_of(f.req.addr);
      e.granule = f.req.addr[5:4];
      e.tag     = truth_bit(f.req.addr);
      e.cleared = 1'b0;
      entries[id] = e;
      if (entries.size() > TRACKER_DEPTH)
        error($sformatf("%0d capability loads hold tracker entries, more than %0d", entries.size(), TRACKER_DEPTH));
    end

    // parity and configuration
    if (f.cause == CAUSE_PARITY) begin
      if (!parity_seen[b][f.req.addr[18:12]]) begin
        parity_seen[b][f.req.addr[18:12]] = 1'b1;
        err_target       = 1;
        err_target_cycle = cycle + 3;
        err_target_valid = 1'b1;
      end
      else if (err_state == 0)
        err_state = 2;
    end
    fence_check(b, id);
    if (f.req.op == OP_CFG) begin
      last_cfg_cycle = cycle;
      if (f.cause == CAUSE_NONE && f.req.addr[7:0] == REG_ERR_CLEAR) begin
        err_target       = 0;
        err_target_cycle = cycle + 3;
        err_target_valid = 1'b1;
      end
    end
  endfunction

  function automatic void chk_taken(int b);
    int id;
    int latency;

    id = int'(chk_held[b][11:4]);
    if (!flight.exists(id))
      return;
    flight[id].taken = 1'b1;
    latency = int'(cycle + 1 - flight[id].accept_edge);
    if (flight[id].req.probe || measure_all) begin
      if (latency > latency_max)
        latency_max = latency;
      latency_count++;
      if (flight[id].req.probe && latency > 6)
        error($sformatf("request %0h took %0d cycles from port to chk without a stall", id, latency));
    end
    if (count_on) begin
      count_taken++;
      if (flight[id].req.op == OP_STORE)
        count_stores++;
    end

    // release loads that waited for this store
    foreach (rsp_queue[n])
      if (rsp_queue[n].wait_id == id) begin
        rsp_queue[n].wait_id    = -1;
        rsp_queue[n].not_before = cycle + 1 + rnd(3);
        deliberate_count++;
      end

    if (flight[id].req.op == OP_CLOAD) begin
      response_t r;
      r            = '{default: '0};
      r.id         = 8'(id);
      r.not_before = cycle + 1 + rnd_range(rsp_delay_min, rsp_delay_max);
      r.wait_id    = -1;
      rsp_queue.push_back(r);
    end
    else begin
      flight.delete(id);
      id_used[id] = 1'b0;
    end
  endfunction

  function automatic void chk_sample(int b);
    bit [72:0] fields;

    // Outputs before the first reset has acted are not judged.
    if (!powered_up)
      return;
    if (chk_valid[b] !== 1'b1) begin
      if (chk_valid[b] !== 1'b0 && !reset_active)
        error($sformatf("chk%0d_valid is unknown", b));
      if (chk_pending[b] && !reset_active)
        error($sformatf("chk%0d dropped valid before it was taken", b));
      chk_pending[b] = 1'b0;
      return;
    end
    if (reset_active && cycle >= reset_assert_cycle + 4) begin
      error($sformatf("chk%0d_valid is high during reset", b));
      return;
    end
    if (reopen_pending) begin
      error($sformatf("chk%0d_valid is high before the ports reopened", b));
      return;
    end

    fields = {chk_op[b], chk_addr[b], chk_len[b], chk_id[b], chk_poison[b], chk_cause[b]};
    if (!chk_pending[b]) begin
      chk_held[b]    = fields;
      chk_pending[b] = 1'b1;
      chk_new(b);
    end
    else if (fields !== chk_held[b])
      error($sformatf("chk%0d changed its request while not taken", b));

    if (chk_ready[b]) begin
      chk_taken(b);
      chk_pending[b] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Response port
  // ==========================================================================

  function automatic bit clearing_store_in_flight(bit [45:0] line, bit [1:0] granule);
    foreach (flight[id]) begin
      flight_t f;
      f = flight[id];
      if (!f.seen && f.req.op == OP_STORE && f.cause == CAUSE_NONE
          && line_of(f.req.addr) == line && touch_mask(f.req.addr, f.req.len)[granule] && !f.req.stag[granule])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void rsp_accepted();
    tag_check_t t;
    int         id;

    id          = int'(rsp_cur.id);
    answered_at[id] = cycle + 1;
    t           = '{default: '0};
    t.id        = rsp_cur.id;
    t.due       = cycle + 3;
    t.definite  = 1'b1;
    if (entries.exists(id)) begin
      entry_t e;
      e           = entries[id];
      t.has_entry = 1'b1;
      t.line      = e.line;
      t.granule   = e.granule;
      t.truth     = truth_bit({e.line, e.granule, 4'h0});
      if (!e.cleared && e.tag) begin
        t.definite  = 1'b0;
        t.tag       = 1'b1;
        t.may_clear = clearing_store_in_flight(e.line, e.granule);
      end
      entries.delete(id);
    end
    tag_due.push_back(t);

    if (flight.exists(id) && !rsp_cur.spurious) begin
      if (!is_taken(id))
        error($sformatf("bench answered load %0h before it was taken", id));
      flight.delete(id);
    end
    if (explicit_valid[id]) begin
      explicit_valid[id] = 1'b0;
      if (!t.definite) begin
        t = tag_due.pop_back();
        t.definite = 1'b1;
        t.tag      = explicit_tag[id];
        tag_due.push_back(t);
      end
      else if (t.tag != explicit_tag[id])
        error($sformatf("bench model gives tag %0d for load %0h, the directed case expects %0d",
                        t.tag, id, explicit_tag[id]));
    end
    id_used[id] = 1'b0;
  endfunction

  function automatic void tag_output_check();
    bit due_now;
    bit in_reset_edge;

    due_now = tag_due.size() != 0 && tag_due[0].due == cycle;
    in_reset_edge = reset_active && cycle <= reset_assert_cycle + 4;
    if (due_now) begin
      tag_check_t t;
      t = tag_due.pop_front();
      if (in_reset_edge)
        return;
      if (rsp_tag_valid !== 1'b1 || rsp_tag_id !== t.id) begin
        error($sformatf("rsp_tag for id %0h expected now, got valid %b id %h", t.id, rsp_tag_valid, rsp_tag_id));
        return;
      end
      if (t.definite && rsp_tag !== t.tag)
        error($sformatf("rsp_tag for id %0h is %b, expected %0d", t.id, rsp_tag, t.tag));
      if (!t.definite && rsp_tag === 1'b0 && !t.may_clear)
        error($sformatf("rsp_tag for id %0h is 0, expected 1 (no clearing store could race)", t.id));
      if (rsp_tag === 1'b1 && (!t.has_entry || !t.truth))
        error($sformatf("integrity: id %0h returned tag 1 for a granule whose last write was not a tagged store", t.id));
    end
    else if (!in_reset_edge && rsp_tag_valid !== 1'b0 && !(reset_active && cycle < 4))
      error($sformatf("rsp_tag_valid is %b with no response due", rsp_tag_valid));
  endfunction

  // ==========================================================================
  // Tag-table port
  // ==========================================================================

  function automatic void tt_sample();
    bit [121:0] fields;
    bit [51:0]  offset;
    int         bank;

    if (!powered_up)
      return;
    if (fill_cur_valid && tt_rsp_ready === 1'b1) begin
      fill_fire = 1'b1;
      if (!fill_cur.stale) begin
        fill_outstanding[fill_cur.id[1:0]] = 1'b0;
        fill_accept_cycle[fill_cur.id[1:0]] = cycle;
      end
    end
    else
      fill_fire = 1'b0;

    if (tt_req_valid !== 1'b1) begin
      if (tt_pending && !reset_active)
        error("tt_req_valid dropped before it was taken");
      tt_pending = 1'b0;
      tt_idle_cycles++;
      return;
    end
    tt_idle_cycles = 0;
    if ((reset_active && cycle >= reset_assert_cycle + 4) || reopen_pending) begin
      error("tt_req_valid is high while the core is in reset");
      return;
    end

    fields = {tt_req_write, tt_req_addr, tt_req_id, tt_req_data};
    if (tt_pending && fields !== tt_held)
      error("tt_req changed while not taken");
    tt_held    = fields;
    tt_pending = 1'b1;
    if (tt_req_ready !== 1'b1)
      return;
    tt_pending = 1'b0;

    offset = tt_req_addr - {cfg.tt_base[51:12], 12'h000};
    bank   = int'(offset[4:3]);
    if (!cfg.tt_written || tt_req_addr < cfg.tt_base || offset >= 52'h200_0000_0000 || tt_req_addr[2:0] != 0)
      error($sformatf("tt_req_addr %h lies outside the tag table at %h", tt_req_addr, cfg.tt_base));
    if (int'(tt_req_id[1:0]) != bank)
      error($sformatf("tt_req_id %b does not name bank %0d of address %h", tt_req_id, bank, tt_req_addr));
    if (!epoch_known) begin
      epoch_known = 1'b1;
      epoch_value = tt_req_id[2];
      if (prev_epoch_known && epoch_value == prev_epoch)
        error("tt_req_id epoch did not change at the core reset release");
    end
    else if (tt_req_id[2] != epoch_value)
      error("tt_req_id epoch changed without a core reset");
    if (parity_sets[offset[11:5]])
      error($sformatf("tag-table access to poisoned set %h", offset[11:5]));
    tt_log[bank].push_back('{write: tt_req_write, word: offset[40:3], data: tt_req_data});

    if (tt_req_write) begin
      ttmem[tt_req_addr] = tt_req_data;
      writeback_count++;
      writeback_log.push_back(offset[40:3]);
    end
    else begin
      fill_t fill;
      if (fill_outstanding[bank])
        error($sformatf("second fill requested by bank %0d", bank));
      fill_outstanding[bank] = 1'b1;
      fill.id    = tt_req_id;
      fill.addr  = tt_req_addr;
      fill.data  = ttmem_read(tt_req_addr);
      fill.due   = cycle + 1 + rnd_range(fill_delay_min, fill_delay_max);
      fill.stale = 1'b0;
      fills.push_back(fill);
      fill_count++;
      fill_log.push_back(offset[40:3]);
    end
  endfunction

  // ==========================================================================
  // Reset, ready and error-flag checks
  // ==========================================================================

  function automatic void status_checks();
    bit any_ready;

    any_ready = 1'b0;
    for (int p = 0; p < 4; p++)
      if (req_ready[p] === 1'b1)
        any_ready = 1'b1;

    if (reset_active && cycle >= reset_assert_cycle + 3) begin
      if (any_ready || rsp_ready !== 1'b0 || tt_rsp_ready !== 1'b0)
        error("a ready output is high while rst_n is asserted");
      if (cycle >= reset_assert_cycle + 4 && (rsp_tag_valid !== 1'b0 || err_parity !== 1'b0))
        error("rsp_tag_valid or err_parity is not low while rst_n is asserted");
    end
    else if (reopen_pending) begin
      if (any_ready) begin
        reopen_pending = 1'b0;
        reopen_cycle   = cycle;
        if (cycle - release_cycle < INIT_CYCLES)
          error($sformatf("ports reopened %0d cycles after reset release, before the directories were cleared",
                          cycle - release_cycle));
        $display("bench: ports reopened %0d cycles after reset release", cycle - release_cycle);
      end
      else if (cycle - release_cycle >= 200) begin
        error("ports did not reopen within 200 cycles of the reset release");
        reopen_pending = 1'b0;
      end
      if (rsp_ready === 1'b1 || tt_rsp_ready === 1'b1)
        if (any_ready == 1'b0)
          error("rsp_ready or tt_rsp_ready is high before the ports reopened");
    end
    else if (!reset_active) begin
      if (rsp_ready !== 1'b1 || tt_rsp_ready !== 1'b1)
        error($sformatf("rsp_ready %b, tt_rsp_ready %b while the core is out of reset", rsp_ready, tt_rsp_ready));
    end

    if (err_target_valid && cycle >= err_target_cycle) begin
      err_state        = err_target;
      err_target_valid = 1'b0;
    end
    if (!reset_active && !reopen_pending) begin
      if (err_state == 0 && err_parity !== 1'b0)
        error("err_parity is set without a directory parity error");
      if (err_state == 1 && err_parity !== 1'b1)
        error("err_parity is not set after a directory parity error");
    end
  endfunction

  // ==========================================================================
  // Sample, before the next rising edge
  // ==========================================================================

  function automatic void sample();
    status_checks();

    for (int p = 0; p < 4; p++) begin
      req_fire[p] = port_busy[p] && req_ready[p] === 1'b1;
      if (req_fire[p])
        accept(p);
    end

    for (int b = 0; b < 4; b++)
      chk_sample(b);

    rsp_fire = rsp_cur_valid && rsp_ready === 1'b1;
    if (rsp_fire)
      rsp_accepted();
    tag_output_check();

    tt_sample();

    if (count_on)
      count_cycles++;
    generate_traffic();
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic bit [51:0] random_address(bit [1:0] bank, bit in_region);
    bit [3:0]  region;
    bit [28:0] tag;
    bit [6:0]  set;
    bit [3:0]  line;
    region = in_region ? REGION : 4'(rnd(16));
    if (region == REGION && !in_region)
      region = 4'h7;
    tag  = 29'(1 + rnd(pool_tags));
    set  = chance(85) ? 7'(8'h10 + rnd(pool_sets)) : 7'(rnd(128));
    line = chance(85) ? 4'(5 * rnd(pool_lines)) : 4'(rnd(16));
    return address(region, tag, set, bank, line, 6'h00);
  endfunction

  function automatic request_t random_request(int p);
    request_t  r;
    bit [51:0] addr;
    bit [1:0]  bank;
    int        kind;
    int        pick;
    int        granule;
    int        count;

    bank = 2'(rnd(4));
    addr = random_address(bank, !chance(mix_outside));
    kind = rnd(100);

    if (kind < mix_cfg) begin
      if (p != 0 || chance(30))
        return cfg_write(8'(rnd(6)), rnd64(), 2'(rnd(4)));
      return cfg_write(chance(50) ? REG_FLUSH : REG_ERR_CLEAR, rnd64());
    end
    else if (kind < mix_cfg + mix_load) begin
      addr[5:0] = 6'(rnd(64));
      r = load(addr, 6'(rnd(64 - int'(addr[5:0]))));
    end
    else if (kind < mix_cfg + mix_load + mix_cload) begin
      addr[5:4] = 2'(rnd(4));
      r = cload(addr);
    end
    else begin
      pick = rnd(100);
      if (pick < 35)
        r = store(addr, 6'd63, 4'h0);
      else if (pick < 70) begin
        granule   = rnd(4);
        count     = 1 + rnd(4 - granule);
        addr[5:0] = 6'(16 * granule);
        r = store(addr, 6'(16 * count - 1), 4'h0);
      end
      else begin
        addr[5:0] = 6'(rnd(64));
        r = store(addr, 6'(rnd(64 - int'(addr[5:0]))), 4'h0);
      end
      if (chance(50))
        r.stag = whole_mask(r.addr, r.len) & 4'(rnd(16));
    end

    // small capabilities over the line
    if (chance(mix_small_cap) && small_fits({12'h000, r.addr[51:6], 6'h00}, 64)) begin
      r.base = {12'h000, r.addr[51:6], 6'h00};
      r.top  = 65'(r.base) + 65'd64;
      r.cap  = cap_small(perms_all(), r.base, 64);
    end

    if (chance(mix_poison))
      r = poison_request(r, p);
    return r;
  endfunction

  // One fault per request, each aimed at one cause
  function automatic request_t poison_request(request_t r, int p);
    bit [15:0] perms;
    case (rnd(10))
      0: r.cap_tag = 1'b0;
      1: r.cap[108:91] = 18'(rnd(18'h3FFFF));
      2: begin
        perms = r.cap[127:112];
        case (r.op)
          OP_LOAD:  perms[PERM_LOAD]  = 1'b0;
          OP_CLOAD: perms[chance(50) ? PERM_LOAD : PERM_LOAD_CAP] = 1'b0;
          default:  perms[PERM_STORE] = 1'b0;
        endcase
        r.cap[127:112] = perms;
      end
      3: begin
        // a capability over granule 1 only, so that the last byte often lies outside
        r.addr[13] = 1'b1;
        r.base     = {12'h000, r.addr[51:6], 6'h10};
        r.top      = 65'(r.base) + 65'd16;
        r.cap      = cap_small(perms_all(), r.base, 16);
      end
      4: begin
        r.addr[5:0] = 6'(40 + rnd(24));
        r.len       = 6'(64 - int'(r.addr[5:0]) + rnd(8));
        if (r.op == OP_CLOAD)
          r.op = OP_LOAD;
      end
      5: begin
        r.op = OP_CLOAD;
        if (chance(50))
          r.addr[3:0] = 4'(1 + rnd(15));
        else
          r.len = 6'(rnd(15));
        r.stag = 4'h0;
      end
      6: r.op = 3'(4 + rnd(4));
      7: begin
        r.op   = OP_STORE;
        r.stag = 4'(1 + rnd(15));
        if (chance(50))
          r.cap[112 + PERM_STORE_CAP] = 1'b0;
      end
      8: begin
        r.addr[51:41] = {TT_BASE[51:41]};
        r.addr[40:12] = 29'(rnd(1 << 20));
      end
      default: begin
        if (p != 0)
          r = cfg_write(8'(rnd(4)), rnd64());
        else
          r = cfg_write(8'(4 + rnd(250)), rnd64());
      end
    endcase
    return r;
  endfunction

  // Conflict-free steady state: lane l sends its j-th request to bank
  // (l + j) mod 4, so the four lanes meet four banks in every cycle.
  function automatic request_t workload_request(int lane, int j);
    request_t  r;
    bit [1:0]  bank;
    bit [51:0] addr;
    bank = 2'((lane + j) % 4);
    if (lane == ((j + (j >> 2)) & 3)) begin
      addr = address(REGION, 29'h5, 7'h09, bank, 4'h3, 6'h00);
      addr[5:4] = 2'(j >> 2);
      r = cload(addr);
    end
    else begin
      addr = address(REGION, 29'(rnd(1 << 20)), 7'(rnd(128)), bank, 4'(rnd(16)), 6'(rnd(64)));
      r = load(addr, 6'(rnd(64 - int'(addr[5:0]))));
    end
    return r;
  endfunction

  // Power virus: every lane stores whole lines with alternating addresses
  // and data, lane l to bank l, or with +virus_rotate=1 to bank (l + j) mod 4.
  // The two lines of each bank stay resident, so the stores hit. Every
  // virus_miss_every-th store of lane 0 goes to one of three tags of a third
  // set instead, which misses with a dirty victim, so that a writeback and a
  // fill run while the other banks go on storing.
  function automatic request_t virus_request(int lane, int j);
    request_t  r;
    bit [51:0] addr;
    bit [1:0]  bank;
    bit [28:0] tag;
    bit        odd;
    odd  = j[0];
    bank = virus_rotate ? 2'((lane + j) % 4) : 2'(lane);
    if (lane == 0 && j % virus_miss_every == virus_miss_every - 1) begin
      case ((j / virus_miss_every) % 3)
        0:       tag = 29'h0AA_AAAA;
        1:       tag = 29'h155_5555;
        default: tag = 29'h0D5_5AAA;
      endcase
      addr = address(REGION, tag, 7'h33, bank, odd ? 4'h5 : 4'hA, 6'h00);
    end
    else
      addr = odd ? address(REGION, 29'h155_5555, 7'h2A, bank, 4'h5, 6'h00)
                 : address(REGION, 29'h0AA_AAAA, 7'h55, bank, 4'hA, 6'h00);
    r = store(addr, 6'd63, 4'h0);
    r.cap = cap_root(odd ? 16'h556C : 16'hAA9C, odd ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA);
    r.cap[111:109] = odd ? 3'b010 : 3'b101;
    return r;
  endfunction

  function automatic void generate_traffic();
    for (int p = 0; p < 4; p++) begin
      if (!gen_port_on[p])
        continue;
      case (gen_mode)
        GEN_RANDOM:
          if (port_queue[p].size() < 2 && chance(gen_rate))
            void'(try_send(p, random_request(p)));
        GEN_WORKLOAD:
          while (port_queue[p].size() < 3) begin
            request_t r;
            r = workload_request(p, gen_index[p]);
            r.probe = 1'b0;
            if (try_send(p, r) < 0)
              break;
            gen_index[p]++;
          end
        GEN_VIRUS:
          while (port_queue[p].size() < 3) begin
            if (try_send(p, virus_request(p, gen_index[p])) < 0)
              break;
            gen_index[p]++;
          end
        default: ;
      endcase
    end
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  initial begin : engine
    wait (clock_on);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.25);
      drive();
      #(period_ns * 0.45);
      sample();
      if (cycle > max_cycles) begin
        error($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
        finish_run();
      end
      if (error_count > 30) begin
        $display("bench: stopping after %0d errors", error_count);
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // In-flight work is lost. Loads already taken keep their ids until the
  // scheduler sends their stale responses.
  function automatic void reset_drop();
    int stale_ids [$];
    foreach (flight[id])
      if (flight[id].req.op == OP_CLOAD && flight[id].taken)
        stale_ids.push_back(id);
      else
        id_used[id] = 1'b0;
    flight.delete();
    foreach (stale_ids[n]) begin
      bit queued;
      queued = 1'b0;
      foreach (rsp_queue[k])
        if (rsp_queue[k].id == stale_ids[n])
          queued = 1'b1;
      if (!queued && !(rsp_cur_valid && rsp_cur.id == stale_ids[n])) begin
        response_t r;
        r            = '{default: '0};
        r.id         = 8'(stale_ids[n]);
        r.wait_id    = -1;
        r.stale      = 1'b1;
        rsp_queue.push_back(r);
      end
    end
    foreach (rsp_queue[k]) begin
      rsp_queue[k].stale   = 1'b1;
      rsp_queue[k].wait_id = -1;
    end
    if (rsp_cur_valid)
      rsp_cur.stale = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        order_q[p][b].delete();
    chk_pending = '{default: 1'b0};
    fence_edges.delete();
    entries.delete();
    tag_due.delete();
    foreach (fills[n])
      fills[n].stale = 1'b1;
    if (fill_cur_valid)
      fill_cur.stale = 1'b1;
    fill_outstanding = '{default: 1'b0};
    tt_pending       = 1'b0;
    cache_clear();
    cfg              = '{default: '0};
    parity_sets      = '{default: 1'b0};
    parity_seen      = '{default: '0};
    mbist_pending    = 1'b0;
    // An epoch without a tag-table request still inverted at its release.
    if (epoch_known) begin
      prev_epoch_known = 1'b1;
      prev_epoch       = epoch_value;
    end
    else if (prev_epoch_known)
      prev_epoch = !prev_epoch;
    epoch_known = 1'b0;
  endfunction

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n              = 1'b0;
    reset_active       = 1'b1;
    reset_assert_cycle = cycle;
    err_state          = 2;
    err_target_valid   = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n          = 1'b1;
    reset_active   = 1'b0;
    powered_up     = 1'b1;
    reset_drop();
    reopen_pending = 1'b1;
    release_cycle  = cycle;
    err_state      = 0;
  endtask

  task automatic wait_reopen();
    int n;
    n = 0;
    while (reopen_pending && n < INIT_CYCLES + 200) begin
      @(posedge clk);
      n++;
    end
  endtask

  task automatic core_reset(int hold_cycles);
    core_reset_assert();
    wait_cycles(hold_cycles);
    core_reset_release();
    wait_reopen();
  endtask

  // ==========================================================================
  // Configuration and common steps
  // ==========================================================================

  task automatic write_config(bit [7:0] register, bit [63:0] value);
    request_t r;
    int       id;
    r = cfg_write(register, value);
    send(0, r, id);
    wait_done(id);
  endtask

  task automatic configure(bit [51:0] tt_base = TT_BASE, bit [3:0] region = REGION);
    rebuild_tag_table(tt_base);
    write_config(REG_TT_BASE, {12'h000, tt_base});
    write_config(REG_WINDOW, {60'h0, region});
    if (!window_open(cfg))
      error("the window did not open in the bench model");
  endtask

  task automatic start_run();
    rst_n   = 1'b0;
    trst_n  = 1'b0;
    for (int p = 0; p < 4; p++) begin
      req_valid[p]   = 1'b0;
      req_op[p]      = '0;
      req_addr[p]    = '0;
      req_len[p]     = '0;
      req_id[p]      = '0;
      req_stag[p]    = '0;
      req_cap[p]     = '0;
      req_cap_tag[p] = '0;
      chk_ready[p]   = 1'b0;
      port_busy[p]   = 1'b0;
      port_hold[p]   = 1'b0;
      req_fire[p]    = 1'b0;
      ready_mode[p]  = READY_ALWAYS;
      ready_left[p]  = 0;
      ready_state[p] = 1'b1;
      gen_port_on[p] = 1'b1;
      gen_index[p]   = 0;
      chk_pending[p] = 1'b0;
      fill_outstanding[p] = 1'b0;
    end
    id_used        = '{default: 1'b0};
    explicit_valid = '{default: 1'b0};
    rsp_hold_id    = '{default: 1'b0};
    cfg            = '{default: '0};
    parity_sets    = '{default: 1'b0};
    parity_seen    = '{default: '0};
    fair_watch     = '{default: 1'b0};
    cache_clear();
    reset_active       = 1'b1;
    reset_assert_cycle = 0;
    clock_on = 1'b1;
    wait_cycles(8);
    #(period_ns * 0.3);
    trst_n = 1'b1;
    core_reset_release();
    wait_reopen();
  endtask

  // Unstalled latency: one LOAD per port to four different banks while idle
  task automatic probe();
    int ids [4];
    wait_quiet();
    while (cycle - last_cfg_cycle < 400 && last_cfg_cycle != 0) begin
      @(posedge clk);
    end
    chk_force_ready = 1'b1;
    for (int p = 0; p < 4; p++) begin
      request_t r;
      r = load(address(REGION, 29'(rnd(1 << 16)), 7'(rnd(128)), 2'((p + 1) % 4), 4'(rnd(16)), 6'h08), 6'd7);
      r.probe = 1'b1;
      ids[p] = try_send(p, r);
    end
    for (int p = 0; p < 4; p++)
      if (ids[p] >= 0)
        wait_done(ids[p]);
    chk_force_ready = 1'b0;
  endtask

  task automatic flush_and_check(string where);
    int id;
    wait_quiet();
    write_config(REG_FLUSH, 64'h0);
    send(0, load(address(REGION, 29'h1, 7'h0, 2'd0, 4'h0, 6'h0), 6'd3), id);
    wait_done(id);
    wait_quiet();
    check_tag_table(where);
    cache_check_idle(where);
  endtask

  task automatic run_random(int cycles);
    gen_mode = GEN_RANDOM;
    wait_cycles(cycles);
    gen_mode = GEN_OFF;
  endtask

  task automatic set_ready_all(int mode, int percent = 100);
    for (int b = 0; b < 4; b++)
      ready_mode[b] = mode;
    ready_pct = percent;
  endtask

  // ==========================================================================
  // JTAG
  // ==========================================================================

  task automatic jtag_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // A step outside Shift-IR and Shift-DR, where tdo must be 0
  task automatic jtag_move(bit tms_value);
    bit value;
    jtag_step(tms_value, 1'b0, value);
    if (value !== 1'b0)
      error("tdo is not 0 outside the shift states");
  endtask

  task automatic jtag_ir(bit [3:0] ir);
    bit [3:0] captured;
    jtag_move(1'b1);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      bit value;
      jtag_step(i == 3, ir[i], value);
      captured[i] = value;
    end
    jtag_move(1'b1);
    jtag_move(1'b0);
    if (captured !== 4'b0001)
      error($sformatf("JTAG IR captured %b, expected 0001", captured));
  endtask

  task automatic jtag_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    data_out = '0;
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    for (int i = 0; i < length; i++) begin
      bit value;
      jtag_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  task automatic jtag_check_idcode(string where);
    bit [63:0] value;
    jtag_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      error($sformatf("%s: IDCODE read %h, expected %h", where, value[31:0], IDCODE));
  endtask

  // Capture reads back the level written last
  task automatic mbist_start(bit level);
    bit [63:0] value;
    jtag_ir(IR_MBIST_CTRL);
    jtag_dr(1, {63'h0, level}, value);
    if (value[0] !== mbist_level)
      error($sformatf("MBIST_CTRL read back %b, expected %b", value[0], mbist_level));
    mbist_level = level;
    if (level)
      mbist_pending = 1'b1;
  endtask

  task automatic mbist_status(output bit [8:0] status);
    bit [63:0] value;
    jtag_dr(9, 64'h0, value);
    status = value[8:0];
    if (!status[0] && status[8:1] !== 8'h00)
      error($sformatf("MBIST fail bits %b while done is 0", status[8:1]));
  endtask

  task automatic mbist_wait(bit [7:0] expect_fail, string where);
    bit [8:0] status;
    int       polls;
    jtag_ir(IR_MBIST_STAT);
    polls = 0;
    status = '0;
    while (!status[0] && polls < 400) begin
      mbist_status(status);
      polls++;
    end
    if (!status[0])
      error($sformatf("%s: MBIST done not seen", where));
    else if (status[8:1] !== expect_fail)
      error($sformatf("%s: MBIST fail bits %b, expected %b", where, status[8:1], expect_fail));
    else
      $display("bench: %s, MBIST done at cycle %0d, fail bits %b", where, cycle, status[8:1]);
    wait_cycles(4);
    mbist_apply();
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  task automatic test_workload();
    int   id;
    int   fills_before;
    int   writebacks_before;
    real  start_ns;

    void'($value$plusargs("virus_miss_every=%d", virus_miss_every));
    void'($value$plusargs("virus_rotate=%d", virus_rotate));
    if (virus_miss_every < 1)
      error($sformatf("virus_miss_every %0d is below 1", virus_miss_every));
    configure();
    probe();

    // warm the lines of the capability loads
    for (int b = 0; b < 4; b++)
      send(b, cload(address(REGION, 29'h5, 7'h09, 2'(b), 4'h3, 6'h00)), id);
    wait_quiet();

    // one CLOAD and three LOADs per cycle to four banks
    set_ready_all(READY_ALWAYS);
    rsp_delay_min = 0;
    rsp_delay_max = 0;
    gen_index     = '{default: 0};
    gen_mode      = GEN_WORKLOAD;
    wait_cycles(100);
    count_taken  = 0;
    count_cycles = 0;
    measure_all  = 1'b1;
    count_on     = 1'b1;
    $display("FIGURE steady_start_ns %0.3f", $realtime);
    wait_cycles(1000);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    count_on     = 1'b0;
    measure_all  = 1'b0;
    gen_mode     = GEN_OFF;
    $display("FIGURE checked_per_cycle %0.3f", real'(count_taken) / real'(count_cycles));
    if (count_taken < 4 * count_cycles)
      error($sformatf("%0d requests checked in %0d cycles, below four per cycle", count_taken, count_cycles));
    wait_quiet();

    // power virus, after its lines are resident
    fill_delay_min = 6;
    fill_delay_max = 10;
    gen_index      = '{default: 0};
    gen_mode       = GEN_VIRUS;
    wait_cycles(300);
    count_taken       = 0;
    count_stores      = 0;
    count_cycles      = 0;
    count_on          = 1'b1;
    fills_before      = fill_count;
    writebacks_before = writeback_count;
    start_ns          = $realtime;
    $display("FIGURE virus_start_ns %0.3f", start_ns);
    wait_cycles(3000);
    $display("FIGURE virus_end_ns %0.3f", $realtime);
    count_on = 1'b0;
    gen_mode = GEN_OFF;
    $display("FIGURE virus_stores_per_cycle %0.3f", real'(count_stores) / real'(count_cycles));
    $display("bench: virus window with %0d fills and %0d writebacks, lane 0 missing every %0d stores%s",
             fill_count - fills_before, writeback_count - writebacks_before, virus_miss_every,
             virus_rotate ? ", banks rotating" : "");
    if (fill_count == fills_before || writeback_count == writebacks_before)
      error("the virus window ran without a fill or without a writeback");
    wait_quiet();
    flush_and_check("after the virus");
  endtask

  // ==========================================================================
  // test=random and test=backpressure
  // ==========================================================================

  task automatic test_random(bit long_stalls);
    set_ready_all(long_stalls ? READY_STRETCH : READY_RANDOM, 75);
    tt_ready_mode  = long_stalls ? READY_STRETCH : READY_RANDOM;
    tt_ready_pct   = 70;
    rsp_delay_min  = 0;
    rsp_delay_max  = 40;
    fill_delay_min = 1;
    fill_delay_max = 40;
    reorder_pct    = 50;
    spurious_pct   = 2;

    // window closed
    run_random(400);
    wait_quiet();
    configure();
    probe();

    mix_cfg = 1;
    run_random(long_stalls ? 6000 : 9000);
    mix_cfg = 0;

    if (long_stalls) begin
      // every port stopped at once, then the tag-table port alone
      set_ready_all(READY_RANDOM, 0);
      gen_mode = GEN_RANDOM;
      wait_cycles(600);
      set_ready_all(READY_ALWAYS);
      tt_ready_mode = READY_RANDOM;
      tt_ready_pct  = 0;
      wait_cycles(800);
      tt_ready_pct  = 100;

      // a scheduler that raises ready only once it sees valid, so that a
      // valid that waits for ready stalls the drain below
      set_ready_all(READY_ON_VALID);
      tt_ready_mode = READY_ON_VALID;
      wait_cycles(600);
      gen_mode = GEN_OFF;
      wait_quiet();
    end

    set_ready_all(READY_ALWAYS);
    tt_ready_mode = READY_ALWAYS;
    spurious_pct  = 0;
    wait_quiet();
    flush_and_check("end of random traffic");
    probe();
  endtask

  // ==========================================================================
  // test=ordering
  // ==========================================================================

  task automatic set_tags(bit [51:0] line_addr, bit [3:0] tags);
    int id;
    send(0, store({line_addr[51:6], 6'h00}, 6'd63, tags), id);
    wait_done(id);
  endtask

  // Lanes that flood one bank with LOADs must be served in turn, since a
  // waiting lane is served before any other lane is served twice. The check
  // starts with the second round and stops when the first lane runs dry.
  task automatic arbitration_check(int bank, bit [3:0] lanes, bit stalls);
    int count;
    int width;
    int left [4];
    int stop;
    int id;

    wait_quiet();
    count = 30;
    width = $countones(lanes);
    fair_order[bank].delete();
    fair_watch[bank] = 1'b1;
    if (stalls) begin
      ready_mode[bank] = READY_RANDOM;
      ready_pct        = 50;
    end
    for (int n = 0; n < count; n++)
      for (int p = 0; p < 4; p++)
        if (lanes[p])
          send(p, load(address(REGION, 29'(n + 1), 7'(rnd(128)), 2'(bank), 4'(rnd(16)), 6'h00), 6'd15), id);
    wait_quiet();
    fair_watch[bank] = 1'b0;
    set_ready_all(READY_ALWAYS);

    if (fair_order[bank].size() != count * width) begin
      error($sformatf("arbitration: bank %0d served %0d LOADs, expected %0d", bank, fair_order[bank].size(), count * width));
      return;
    end
    foreach (left[p])
      left[p] = lanes[p] ? count : 0;
    stop = fair_order[bank].size();
    foreach (fair_order[bank][j]) begin
      left[fair_order[bank][j]]--;
      if (left[fair_order[bank][j]] == 0) begin
        stop = j;
        break;
      end
    end
    for (int j = 2 * width - 1; j < stop; j++) begin
      bit [3:0] served;
      served = '0;
      for (int m = j - width + 1; m <= j; m++)
        served[fair_order[bank][m]] = 1'b1;
      if (served != lanes) begin
        error($sformatf("arbitration: bank %0d served lanes %b in %0d turns, all of %b were waiting",
                        bank, served, width, lanes));
        break;
      end
    end
  endtask

  // Scenarios from the model checks of the tag cache
  task automatic cache_scenarios();
    int        id;
    int        load_id;
    int        store_id;
    int        fills_before;
    int        writebacks_before;
    int        edges;
    bit [51:0] first;
    bit [51:0] second;
    bit [51:0] third;

    set_ready_all(READY_ALWAYS);

    // a cleared dirty word is evicted while the port holds its writeback,
    // and missed again right behind (V2)
    first  = address(REGION, 29'h41, 7'h2A, 2'd3, 4'h5, 6'h00);
    second = first;
    third  = first;
    second[47:19] = 29'h42;
    third[47:19]  = 29'h43;
    set_tags(first, 4'hF);
    send(3, store(first, 6'd15, 4'h0), id);
    send(3, cload(second), id);
    wait_quiet();
    if (!cache_next_victim(first, 1'b1))
      error("scenario V2: the cleared word is not the dirty victim of its set");
    tt_ready_mode = READY_RANDOM;
    tt_ready_pct  = 0;
    writebacks_before = writeback_count;
    send(3, cload(third), id);
    send_expect(3, cload(first), 1'b0, load_id);
    wait_cycles(40);
    tt_ready_mode = READY_ALWAYS;
    tt_ready_pct  = 100;
    wait_quiet();
    if (writeback_count == writebacks_before)
      error("scenario V2: no writeback of the cleared word");

    // the load is completed after the clearing store is offered but before
    // the scheduler takes it (V4)
    first = address(REGION, 29'h44, 7'h2B, 2'd0, 4'h1, 6'h20);
    set_tags(first, 4'hF);
    wait_quiet();
    send_expect(1, cload(first), 1'b0, load_id);
    rsp_hold_id[load_id] = 1'b1;
    wait_taken(load_id);
    ready_mode[0] = READY_RANDOM;
    ready_pct     = 0;
    send(2, store(first, 6'd15, 4'h0), store_id);
    while (!is_seen(store_id))
      @(posedge clk);
    rsp_hold_id[load_id] = 1'b0;
    while (id_used[load_id])
      @(posedge clk);
    if (is_taken(store_id))
      error("scenario V4: the store was taken before the load completed");
    set_ready_all(READY_ALWAYS);
    wait_quiet();

    // two misses to one bank in one cycle (V5)
    first  = address(REGION, 29'h45, 7'h2C, 2'd2, 4'h0, 6'h00);
    second = address(REGION, 29'h46, 7'h2D, 2'd2, 4'h0, 6'h10);
    fills_before = fill_count;
    void'(try_send(0, cload(first)));
    void'(try_send(3, cload(second)));
    wait_quiet();
    if (fill_count != fills_before + 2)
      error($sformatf("scenario V5: %0d fills for two misses", fill_count - fills_before));

    // a CLOAD right behind a clearing store to its granule reads the cleared
    // word, two cycles after the store at the earliest (V11)
    first = address(REGION, 29'h47, 7'h2E, 2'd1, 4'h3, 6'h10);
    set_tags(first, 4'hF);
    wait_quiet();
    chk_force_ready = 1'b1;
    send(1, store(first, 6'd15, 4'h0), store_id);
    send_expect(1, cload(first), 1'b0, load_id);
    rsp_hold_id[load_id] = 1'b1;
    wait_taken(load_id);
    if (seen_at[load_id] < seen_at[store_id] + 2)
      error($sformatf("scenario V11: CLOAD left %0d cycles after the store to its word",
                      seen_at[load_id] - seen_at[store_id]));
    rsp_hold_id[load_id] = 1'b0;
    wait_done(load_id);
    chk_force_ready = 1'b0;

    // CLOAD hit, clearing store loaded into T at the next edge, response
    // accepted at the edge after that (V10)
    first = address(REGION, 29'h49, 7'h30, 2'd0, 4'h2, 6'h30);
    set_tags(first, 4'hF);
    wait_quiet();
    chk_force_ready = 1'b1;
    rsp_delay_min   = 0;
    rsp_delay_max   = 0;
    send_expect(0, cload(first), 1'b0, load_id);
    send(0, store(first, 6'd15, 4'h0), store_id);
    wait_done(load_id);
    wait_done(store_id);
    if (seen_at[store_id] != seen_at[load_id] + 1 || answered_at[load_id] != seen_at[load_id] + 2)
      error($sformatf("scenario V10 not reached: CLOAD in T at %0d, STORE at %0d, response at %0d",
                      seen_at[load_id], seen_at[store_id], answered_at[load_id]));
    chk_force_ready = 1'b0;
    rsp_delay_max   = 2;

    // clearing store loaded into T one edge before, at and one edge after
    // the edge that accepts the CLOAD's response (V17). Only the first two
    // clears must be in the tag.
    for (int offset = -1; offset <= 1; offset++) begin
      first = address(REGION, 29'(8'h4A + offset), 7'h31, 2'd2, 4'h1, 6'h10);
      set_tags(first, 4'hF);
      wait_quiet();
      chk_force_ready = 1'b1;
      send(2, cload(first), load_id);
      if (offset <= 0) begin
        explicit_valid[load_id] = 1'b1;
        explicit_tag[load_id]   = 1'b0;
      end
      rsp_hold_id[load_id] = 1'b1;
      wait_taken(load_id);
      send(3, store(first, 6'd15, 4'h0), store_id);
      while (!flight.exists(store_id))
        @(posedge clk);
      foreach (rsp_queue[n])
        if (rsp_queue[n].id == 8'(load_id))
          rsp_queue[n].not_before = flight[store_id].accept_edge + 3 - offset;
      rsp_hold_id[load_id] = 1'b0;
      wait_done(load_id);
      wait_done(store_id);
      if (int'(seen_at[store_id]) - int'(answered_at[load_id]) != offset)
        error($sformatf("scenario V17 not reached: STORE in T %0d edges after the response, expected %0d",
                        int'(seen_at[store_id]) - int'(answered_at[load_id]), offset));
      chk_force_ready = 1'b0;
    end

    // a miss with a clean and with a dirty victim makes one fill, the
    // writeback goes first, and the request is loaded into T four edges
    // after the fill response transfers on tt_rsp (V15, V16)
    for (int dirty = 0; dirty < 2; dirty++) begin
      first  = address(REGION, 29'(8'h48 + 3 * dirty), 7'h2F, 2'd1, 4'h4, 6'h00);
      second = first;
      third  = first;
      second[47:19] = first[47:19] + 29'd1;
      third[47:19]  = first[47:19] + 29'd2;
      if (dirty) begin
        set_tags(first, 4'hF);
        set_tags(second, 4'h0);
      end
      else begin
        send(1, cload(first), id);
        send(1, cload(second), id);
      end
      wait_quiet();
      if (!cache_next_victim(first, dirty[0]))
        error($sformatf("scenario V15: the first line is not the %s victim", dirty ? "dirty" : "clean"));
      chk_force_ready   = 1'b1;
      fills_before      = fill_count;
      writebacks_before = writeback_count;
      send(1, cload(third), load_id);
      rsp_hold_id[load_id] = 1'b1;
      wait_taken(load_id);
      if (fill_count != fills_before + 1 || writeback_count != writebacks_before + dirty)
        error($sformatf("scenario V15: %0d fills and %0d writebacks for one miss",
                        fill_count - fills_before, writeback_count - writebacks_before));
      edges = int'(seen_at[load_id]) - int'(fill_accept_cycle[1]) - 1;
      if (edges != 4)
        error($sformatf("scenario V16: the CLOAD was loaded into T %0d edges after its fill response, expected 4",
                        edges));
      chk_force_ready      = 1'b0;
      rsp_hold_id[load_id] = 1'b0;
      wait_done(load_id);
    end
    wait_quiet();
  endtask

  task automatic test_ordering();
    int        id;
    int        ids [4];
    int        loads [4];
    bit [51:0] line_addr;
    bit [51:0] word_addr;

    configure();
    probe();
    rsp_delay_min = 0;
    rsp_delay_max = 2;

    // CLOAD, then a clearing STORE to its granule on the next cycle; the
    // scheduler completes the load after the store
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) begin
        int store_id;
        line_addr = address(REGION, 29'h7, 7'h21, 2'(b), 4'h2, 6'h00);
        set_tags(line_addr, 4'hF);
        send_expect(0, cload(line_addr + 52'h10), 1'b0, id);
        rsp_hold_id[id] = 1'b1;
        send(lane, store(line_addr + 52'h10, 6'd15, 4'h0), store_id);
        wait_done(store_id);
        rsp_hold_id[id] = 1'b0;
        deliberate_count++;
        wait_done(id);
      end

    // a 64-byte store under a CLOAD of each granule
    line_addr = address(REGION, 29'h9, 7'h22, 2'd1, 4'h4, 6'h00);
    set_tags(line_addr, 4'hF);
    for (int g = 0; g < 4; g++) begin
      send_expect(g, cload(line_addr + 52'(16 * g)), 1'b0, loads[g]);
      rsp_hold_id[loads[g]] = 1'b1;
    end
    send(1, store(line_addr, 6'd63, 4'h0), id);
    wait_done(id);
    for (int g = 0; g < 4; g++)
      rsp_hold_id[loads[g]] = 1'b0;
    for (int g = 0; g < 4; g++)
      wait_done(loads[g]);

    // mixed store-tag masks
    set_tags(line_addr, 4'hF);
    for (int g = 0; g < 4; g++) begin
      send_expect(g, cload(line_addr + 52'(16 * g)), g % 2 == 0, loads[g]);
      rsp_hold_id[loads[g]] = 1'b1;
    end
    send(2, store(line_addr, 6'd63, 4'b0101), id);
    wait_done(id);
    for (int g = 0; g < 4; g++)
      rsp_hold_id[loads[g]] = 1'b0;
    for (int g = 0; g < 4; g++)
      wait_done(loads[g]);
    for (int g = 0; g < 4; g++)
      send_expect(g, cload(line_addr + 52'(16 * g)), g % 2 == 0, loads[g]);
    for (int g = 0; g < 4; g++)
      wait_done(loads[g]);

    // partial store over granules 1 and 2, tag-setting store of granules 1 and 2 of another line
    set_tags(line_addr, 4'hF);
    send(3, store(line_addr + 52'd20, 6'd20, 4'h0), id);
    wait_done(id);
    for (int g = 0; g < 4; g++)
      send_expect(g, cload(line_addr + 52'(16 * g)), g == 0 || g == 3, loads[g]);
    for (int g = 0; g < 4; g++)
      wait_done(loads[g]);

    // back-to-back clearing and tag-setting stores to one tag word
    word_addr = address(REGION, 29'hB, 7'h23, 2'd2, 4'h0, 6'h00);
    set_tags(word_addr, 4'h0);
    set_tags(word_addr + 52'h040, 4'h0);
    set_tags(word_addr + 52'h080, 4'h0);
    wait_quiet();
    send(0, store(word_addr + 52'h000, 6'd15, 4'b0001), id);
    send(0, store(word_addr + 52'h050, 6'd15, 4'b0000), id);
    send(0, store(word_addr + 52'h0B0, 6'd15, 4'b1000), id);
    send(0, store(word_addr + 52'h000, 6'd15, 4'b0000), id);
    send(0, store(word_addr + 52'h050, 6'd15, 4'b0010), id);
    send(0, store(word_addr + 52'h000, 6'd15, 4'b0001), id);
    send(0, store(word_addr + 52'h000, 6'd15, 4'b0000), id);
    wait_quiet();
    send_expect(1, cload(word_addr + 52'h000), 1'b0, loads[0]);
    send_expect(1, cload(word_addr + 52'h050), 1'b1, loads[1]);
    send_expect(1, cload(word_addr + 52'h0B0), 1'b1, loads[2]);
    wait_quiet();
    send(1, store(word_addr + 52'h0B0, 6'd15, 4'b0000), id);
    send(2, store(word_addr + 52'h050, 6'd15, 4'b0000), id);
    send(3, store(word_addr + 52'h000, 6'd15, 4'b0001), id);
    wait_quiet();
    send_expect(0, cload(word_addr + 52'h000), 1'b1, loads[0]);
    send_expect(0, cload(word_addr + 52'h050), 1'b0, loads[1]);
    send_expect(0, cload(word_addr + 52'h0B0), 1'b0, loads[2]);
    wait_quiet();

    // two lanes on one granule in one cycle
    for (int round = 0; round < 8; round++) begin
      bit [51:0] granule_addr;
      granule_addr = address(REGION, 29'hD, 7'h24, 2'(round % 4), 4'h1, 6'h20);
      set_tags(granule_addr, 4'hF);
      wait_quiet();
      @(posedge clk);
      case (round % 4)
        0: begin
          void'(try_send(0, store(granule_addr, 6'd15, 4'b0100)));
          void'(try_send(1, store(granule_addr, 6'd15, 4'b0000)));
        end
        1: begin
          void'(try_send(2, cload(granule_addr)));
          void'(try_send(3, store(granule_addr, 6'd15, 4'b0000)));
        end
        2: begin
          void'(try_send(0, store(granule_addr, 6'd15, 4'b0000)));
          void'(try_send(3, cload(granule_addr)));
          void'(try_send(1, store(granule_addr, 6'd15, 4'b0100)));
        end
        default: begin
          void'(try_send(1, cload(granule_addr)));
          void'(try_send(2, store(granule_addr - 52'h20, 6'd63, 4'b0100)));
          void'(try_send(3, cload(granule_addr)));
        end
      endcase
      wait_quiet();
      send(round % 4, cload(granule_addr), id);
      wait_quiet();
    end

    // arbitration order and the model-checking scenarios
    for (int bank = 0; bank < 4; bank++)
      arbitration_check(bank, 4'b1111, 1'b0);
    arbitration_check(1, 4'b1010, 1'b1);
    arbitration_check(2, 4'b0111, 1'b1);
    arbitration_check(3, 4'b1101, 1'b0);
    arbitration_check(0, 4'b1111, 1'b1);
    cache_scenarios();

    // dense random traffic on few granules, loads completed after later stores
    pool_sets   = 1;
    pool_tags   = 2;
    pool_lines  = 1;
    mix_poison  = 3;
    mix_outside = 2;
    reorder_pct = 100;
    rsp_delay_min = 0;
    rsp_delay_max = 12;
    set_ready_all(READY_RANDOM, 80);
    run_random(4000);
    set_ready_all(READY_ALWAYS);
    wait_quiet();
    flush_and_check("end of ordering");
    if (deliberate_count < 20)
      error($sformatf("only %0d loads were completed after a later store", deliberate_count));
  endtask

  // ==========================================================================
  // test=reset
  // ==========================================================================

  // A tagged word written back and refilled, then cleared in the cache, is
  // lost at a core reset. CLOADs from the first cycle after the ports reopen
  // return 0 until the table is rebuilt and the window written again.
  task automatic tagged_word_across_reset();
    bit [51:0] line_addr;
    bit [51:0] other;
    int        id;

    line_addr = address(REGION, 29'h51, 7'h36, 2'd3, 4'h2, 6'h00);
    set_tags(line_addr, 4'hF);
    other = line_addr;
    for (int n = 0; n < 2; n++) begin
      other[47:19] = 29'(8'h52 + n);
      send(3, cload(other), id);
    end
    wait_quiet();
    if (cache_holds(line_addr))
      error("tagged word across reset: two misses did not evict the tagged line");
    send_expect(3, cload(line_addr + 52'h10), 1'b1, id);
    send(3, store(line_addr, 6'd15, 4'h0), id);
    wait_quiet();

    core_reset_assert();
    wait_cycles(3);
    for (int g = 0; g < 2; g++) begin
      id = try_send(2 * g, cload(line_addr + 52'(16 * g)));
      explicit_valid[id] = 1'b1;
      explicit_tag[id]   = 1'b0;
    end
    wait_cycles(10);
    core_reset_release();
    wait_reopen();
    for (int g = 0; g < 4; g++)
      send_expect(g, cload(line_addr + 52'(16 * g)), 1'b0, id);
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;

    configure();
    for (int g = 0; g < 4; g++)
      send_expect(g, cload(line_addr + 52'(16 * g)), g != 0, id);
    wait_quiet();
  endtask

  task automatic test_reset();
    int        id;
    int        held_loads [$];
    bit [51:0] line_addr;
    bit [51:0] tagged_addr;
    bit [51:0] miss_addr;
    int        count;

    configure();
    probe();
    set_ready_all(READY_RANDOM, 85);
    rsp_delay_min = 0;
    rsp_delay_max = 20;

    // clearing stores in mid-traffic
    tagged_addr = address(REGION, 29'h3, 7'h31, 2'd1, 4'h6, 6'h00);
    set_tags(tagged_addr, 4'hF);
    run_random(1500);
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      line_addr = address(REGION, 29'h2, 7'h30, 2'(b), 4'h1, 6'h00);
      set_tags(line_addr, 4'hF);
      send(b, store(line_addr, 6'd63, 4'h0), id);
    end
    wait_quiet();

    // Twenty CLOADs outstanding and a fill held at the scheduler. Six lie
    // outside the window and take no credit, and two credits stay free for
    // the missing CLOAD and a spare.
    rsp_hold = 1'b1;
    for (int n = 0; n < TRACKER_DEPTH - 2; n++) begin
      send(n % 4, cload(address(REGION, 29'h2, 7'h30, 2'(n % 4), 4'h1, 6'(16 * (n / 4 % 4)))), id);
      held_loads.push_back(id);
    end
    for (int n = 0; n < 20 - (TRACKER_DEPTH - 2); n++) begin
      send(n % 4, cload(address(4'h7, 29'h2, 7'h30, 2'(n % 4), 4'h1, 6'(16 * (n % 4)))), id);
      held_loads.push_back(id);
    end
    wait_quiet(20000, 1'b0);
    fill_hold = 1'b1;
    miss_addr = address(REGION, 29'h1F, 7'h32, 2'd2, 4'h0, 6'h00);
    send(2, cload(miss_addr), id);
    count = 0;
    while (fills.size() == 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (fills.size() == 0)
      error("no fill was requested for the missing CLOAD");

    // traffic on every port through the reset edge; port 1 offers a CLOAD
    // during the reset and holds it until the ports reopen
    gen_port_on[1] = 1'b0;
    gen_mode       = GEN_RANDOM;
    wait_cycles(20);
    core_reset_assert();
    wait_cycles(3);
    gen_mode = GEN_OFF;
    id = try_send(1, cload(tagged_addr));
    explicit_valid[id] = 1'b1;
    explicit_tag[id]   = 1'b0;
    wait_cycles(20);
    rsp_hold  = 1'b0;
    fill_hold = 1'b0;
    core_reset_release();
    gen_port_on[1] = 1'b1;
    wait_reopen();
    wait_cycles(30);

    // stale responses and stale fills, then the window again
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;
    configure();
    probe();

    // a stale fill arrives while this epoch's fill of the same bank waits
    fill_hold = 1'b1;
    send(0, cload(miss_addr), id);
    count = 0;
    while (fills.size() == 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    begin
      fill_t stale;
      stale       = fills[0];
      stale.id    = {~fills[0].id[2], fills[0].id[1:0]};
      stale.data  = ~fills[0].data;
      stale.due   = 0;
      stale.stale = 1'b1;
      fills[0].due = cycle + 30;
      fills.push_front(stale);
    end
    stale_release = 1'b1;
    fill_hold     = 1'b0;
    wait_done(id);
    stale_release = 1'b0;
    for (int b = 0; b < 4; b++)
      for (int g = 0; g < 4; g++)
        send(g, cload(address(REGION, 29'h2, 7'h30, 2'(b), 4'h1, 6'(16 * g))), id);
    wait_quiet();

    // credits were not inflated by stale responses
    tracker_full_check();

    // TAP reset alone leaves traffic running
    tck_running = 1'b1;
    gen_mode = GEN_RANDOM;
    wait_cycles(300);
    count_taken = 0;
    count_on    = 1'b1;
    @(posedge tck);
    #2.0;
    trst_n = 1'b0;
    mbist_level = 1'b0;
    wait_cycles(300);
    @(posedge tck);
    #2.0;
    trst_n = 1'b1;
    jtag_move(1'b0);
    jtag_check_idcode("first access after TAP reset");
    count_on = 1'b0;
    if (count_taken < 100)
      error($sformatf("only %0d requests completed while the TAP was reset", count_taken));
    wait_cycles(200);

    // second core reset in mid-traffic, an access in the first cycle after
    core_reset_assert();
    gen_mode = GEN_OFF;
    wait_cycles(12);
    for (int p = 0; p < 4; p++) begin
      id = try_send(p, p == 2 ? cload(tagged_addr) : load(address(REGION, 29'h3, 7'h2, 2'(p), 4'h0, 6'h0), 6'd7));
      explicit_valid[id] = p == 2;
      explicit_tag[id]   = 1'b0;
    end
    core_reset_release();
    wait_reopen();
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;
    configure();
    gen_mode = GEN_RANDOM;
    wait_cycles(1500);
    gen_mode = GEN_OFF;
    set_ready_all(READY_ALWAYS);
    wait_quiet();
    tagged_word_across_reset();
    flush_and_check("end of reset");
  endtask

  // ==========================================================================
  // test=tracker
  // ==========================================================================

  // Hold every response, offer more CLOADs than entries on three lanes and
  // LOADs on the fourth; exactly TRACKER_DEPTH leave before the lanes stall.
  task automatic tracker_full_check();
    int loads [$];
    int id;
    int seen;
    int load_ids [$];
    int outside_id;

    wait_quiet();
    set_ready_all(READY_ALWAYS);
    rsp_hold = 1'b1;
    for (int n = 0; n < TRACKER_DEPTH + 30; n++) begin
      send(n % 3, cload(address(REGION, 29'h4, 7'(8'h40 + n % 3), 2'(n % 4), 4'h2, 6'(16 * (n % 4)))), id);
      loads.push_back(id);
    end
    send(0, load(address(REGION, 29'h4, 7'h40, 2'd1, 4'h2, 6'h0), 6'd7), id);
    load_ids.push_back(id);
    wait_cycles(400);
    for (int n = 0; n < 40; n++) begin
      send(3, load(address(REGION, 29'h4, 7'h41, 2'(n % 4), 4'h2, 6'h0), 6'd7), id);
      load_ids.push_back(id);
    end
    wait_cycles(300);

    seen = 0;
    foreach (loads[n])
      if (is_seen(loads[n]))
        seen++;
    if (seen != TRACKER_DEPTH || entries.size() != TRACKER_DEPTH)
      error($sformatf("%0d CLOADs left with every response held, expected %0d", seen, TRACKER_DEPTH));
    if (id_used[load_ids[0]] == 1'b0)
      error("a LOAD behind a stalled CLOAD left its lane");
    for (int n = 1; n < load_ids.size(); n++)
      if (id_used[load_ids[n]])
        error("LOADs on a lane without CLOADs stalled with the tracker full");
    for (int p = 0; p < 3; p++)
      if (req_ready[p] === 1'b1 && port_queue[p].size() != 0)
        error($sformatf("port %0d still ready with its lane stalled on credits", p));

    // a response that finds no entry returns no credit
    outside_id = -1;
    for (int n = 0; n < 256; n++)
      if (!id_used[n]) begin
        outside_id = n;
        break;
      end
    if (outside_id >= 0) begin
      response_t r;
      id_used[outside_id] = 1'b1;
      r          = '{default: '0};
      r.id       = 8'(outside_id);
      r.wait_id  = -1;
      r.spurious = 1'b1;
      rsp_queue.push_front(r);
      rsp_hold = 1'b0;
      foreach (loads[n])
        rsp_hold_id[loads[n]] = 1'b1;
      wait_cycles(200);
      seen = 0;
      foreach (loads[n])
        if (is_seen(loads[n]))
          seen++;
      if (seen != TRACKER_DEPTH)
        error($sformatf("a response without an entry released a credit: %0d CLOADs left", seen));
    end

    // one response at a time lets one more CLOAD leave
    rsp_hold = 1'b0;
    for (int n = 0; n < 4; n++) begin
      int first;
      first = -1;
      foreach (loads[k])
        if (is_taken(loads[k]) && rsp_hold_id[loads[k]]) begin
          first = loads[k];
          break;
        end
      if (first < 0)
        break;
      rsp_hold_id[first] = 1'b0;
      wait_done(first);
      wait_cycles(40);
      if (entries.size() != TRACKER_DEPTH)
        error($sformatf("%0d entries held after one response, expected %0d", entries.size(), TRACKER_DEPTH));
    end
    foreach (loads[n])
      rsp_hold_id[loads[n]] = 1'b0;
    wait_quiet();
  endtask

  // Two responses with one ID, accepted on consecutive edges. The first frees
  // the entry, and the second must find none. It gives tag 0 and returns no
  // credit, and with every response held exactly TRACKER_DEPTH CLOADs leave
  // afterwards.
  task automatic repeated_response_check();
    bit [51:0] granule_addr;
    response_t repeated;
    int        id;
    int        loads [$];
    int        accepted [$];
    logic      tags [$];
    int        seen;

    wait_quiet();
    set_ready_all(READY_ALWAYS);
    rsp_delay_min = 0;
    rsp_delay_max = 0;
    granule_addr  = address(REGION, 29'h15, 7'h31, 2'd1, 4'h3, 6'h10);
    send(1, store(granule_addr, 6'd15, 4'b0010), id);
    wait_done(id);

    // the CLOAD's response, and the same ID again behind it
    rsp_hold = 1'b1;
    send_expect(1, cload(granule_addr), 1'b1, id);
    wait_taken(id);
    wait_cycles(2);
    repeated          = '{default: '0};
    repeated.id       = 8'(id);
    repeated.wait_id  = -1;
    repeated.spurious = 1'b1;
    rsp_queue.push_back(repeated);
    rsp_hold = 1'b0;

    // Acceptance is read at the edge, the tag outputs half a period later.
    for (int n = 0; n < 20 && tags.size() < 2; n++) begin
      @(posedge clk);
      if (rsp_fire && rsp_cur.id == 8'(id))
        accepted.push_back(n);
      #(period_ns * 0.5);
      if (rsp_tag_valid === 1'b1 && rsp_tag_id === 8'(id))
        tags.push_back(rsp_tag);
    end
    if (accepted.size() != 2 || accepted[1] != accepted[0] + 1)
      error($sformatf("the two responses of id %0h were not accepted on consecutive edges", id));
    if (tags.size() != 2)
      error($sformatf("%0d tag results for the two responses of id %0h, expected 2", tags.size(), id));
    else begin
      if (tags[0] !== 1'b1)
        error($sformatf("first response of id %0h gave rsp_tag %b, expected 1", id, tags[0]));
      if (tags[1] !== 1'b0)
        error($sformatf("second response of id %0h gave rsp_tag %b, expected 0 (no entry)", id, tags[1]));
    end

    // the pool holds TRACKER_DEPTH credits, not one more
    rsp_hold = 1'b1;
    for (int n = 0; n <= TRACKER_DEPTH; n++) begin
      send(1, cload(granule_addr), id);
      loads.push_back(id);
    end
    wait_cycles(TRACKER_DEPTH + 60);
    seen = 0;
    foreach (loads[n])
      if (is_seen(loads[n]))
        seen++;
    if (seen != TRACKER_DEPTH || is_seen(loads[TRACKER_DEPTH]))
      error($sformatf("%0d CLOADs left with every response held after a response without an entry, expected %0d",
                      seen, TRACKER_DEPTH));
    rsp_hold = 1'b0;
    wait_quiet();
  endtask

  // Lines A and B stored in a set, then A B A C B C A from the fill of A. The
  // misses evict B, then A, then B, so both LRU values and the updates by hit
  // and by fill decide a victim, and the first eviction writes back a dirty
  // line. Interleaved, the sequences of sets s and s + 64 alternate in one
  // lane, so every decision reads the LRU flip-flop of its set. Otherwise one
  // set runs alone and each decision follows a hit in the same set. Each bank
  // is fed by a different lane in every round.
  task automatic victim_sweep(bit interleave);
    int order [7];
    order = '{0, 1, 0, 2, 1, 2, 0};
    set_ready_all(READY_ALWAYS);
    rsp_delay_min = 0;
    rsp_delay_max = 4;
    for (int round = 0; round < 64; round++)
      for (int b = 0; b < 4; b++) begin
        bit [28:0] tags [2][3];
        int        sets [2];
        int        count;
        int        lane;

        lane    = (b + round) % 4;
        sets[0] = interleave ? round : 2 * round;
        sets[1] = round + 64;
        count   = interleave ? 2 : 1;
        if (!interleave && round % 2 != 0)
          continue;
        for (int k = 0; k < count; k++) begin
          int first;
          int second;
          first      = rnd(22);
          second     = (first + 1 + rnd(21)) % 22;
          tags[k][0] = 29'(rnd(1 << 22));
          tags[k][1] = tags[k][0] ^ (29'd1 << first);
          tags[k][2] = tags[k][0] ^ (29'd1 << second);
        end

        for (int step = 0; step < 7; step++)
          for (int k = 0; k < count; k++) begin
            bit [51:0] addr;
            request_t  r;
            int        id;
            addr = address(REGION, tags[k][order[step]], 7'(sets[k]), 2'(b), 4'(rnd(16)), 6'h00);
            if (step < 2 || chance(50))
              r = store(addr, 6'd63, 4'(rnd(16)));
            else begin
              addr[5:4] = 2'(rnd(4));
              r = cload(addr);
            end
            while (port_queue[lane].size() > 16)
              @(posedge clk);
            send(lane, r, id);
          end
      end
    wait_quiet();
  endtask

  // Parity-poisoned CLOADs return their credits. TRACKER_DEPTH + 4 of them
  // leave with every response held, and TRACKER_DEPTH good ones must still
  // leave after them. The poisoned ones have no entry and return tag 0.
  task automatic parity_credits();
    bit [6:0] set;
    int       good [$];
    int       id;
    int       seen;

    wait_quiet();
    set_ready_all(READY_ALWAYS);
    set = 7'h3C;
    cbc_fault_pkg::dir_corrupt_set = int'(set);
    cbc_fault_pkg::dir_corrupt_bit = 44;
    cbc_fault_pkg::dir_corrupt_count++;
    parity_sets[set] = 1'b1;
    err_state        = 2;
    rsp_hold = 1'b1;
    for (int n = 0; n < TRACKER_DEPTH + 4; n++)
      send(n % 4, cload(address(REGION, 29'(8'h70 + n / 4), set, 2'(n % 4), 4'(n), 6'(16 * (n % 4)))), id);
    wait_quiet(20000, 1'b0);
    for (int n = 0; n < TRACKER_DEPTH; n++) begin
      send(n % 4, cload(address(REGION, 29'h4, 7'(8'h40 + n % 3), 2'(n % 4), 4'h2, 6'(16 * (n / 4)))), id);
      good.push_back(id);
    end
    wait_cycles(300);
    seen = 0;
    foreach (good[n])
      if (is_seen(good[n]))
        seen++;
    if (seen != TRACKER_DEPTH)
      error($sformatf("%0d of %0d CLOADs left after %0d parity-poisoned CLOADs, whose credits should have returned",
                      seen, TRACKER_DEPTH, TRACKER_DEPTH + 4));
    rsp_hold = 1'b0;
    wait_quiet();
    cbc_fault_pkg::dir_corrupt_count++;
  endtask

  task automatic test_tracker();
    int        id;
    bit [51:0] clean_addr;
    bit [51:0] other;

    configure();
    probe();
    repeated_response_check();
    tracker_full_check();

    // a clean line whose tag a store cleared, evicted by two misses
    for (int b = 0; b < 4; b++) begin
      clean_addr = address(REGION, 29'h11, 7'h50, 2'(b), 4'h7, 6'h20);
      ttmem[tt_address(cfg.tt_base, word_of(clean_addr))] = 64'hFFFF_FFFF_FFFF_FFFF;
      truth.delete(word_of(clean_addr));
      send_expect(b, cload(clean_addr), 1'b1, id);
      wait_done(id);
      send(b, store(clean_addr, 6'd15, 4'h0), id);
      wait_done(id);
      other = clean_addr;
      other[47:19] = 29'h12;
      send(b, cload(other), id);
      wait_done(id);
      other[47:19] = 29'h13;
      send(b, cload(other), id);
      wait_done(id);
      send_expect(b, cload(clean_addr), 1'b0, id);
      wait_done(id);
      send_expect(b, cload(clean_addr + 52'h10), 1'b1, id);
      wait_done(id);
    end

    victim_sweep(1'b1);
    flush_and_check("after the interleaved victim sweep");
    victim_sweep(1'b0);
    flush_and_check("after the victim sweep");

    // random traffic with short responses, then credits again
    rsp_delay_min = 0;
    rsp_delay_max = 60;
    mix_cload     = 55;
    mix_load      = 20;
    run_random(3000);
    wait_quiet();
    tracker_full_check();
    parity_credits();
    flush_and_check("end of tracker");
  endtask

  // ==========================================================================
  // test=config
  // ==========================================================================

  task automatic test_config();
    int        id;
    int        load_id;
    bit [51:0] granule_addr;
    bit [51:0] alternate_base;

    fence_cases();
    flush_and_check("after the fence cases");
    core_reset(10);
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;

    set_ready_all(READY_RANDOM, 85);
    rsp_delay_min = 0;
    rsp_delay_max = 20;
    reorder_pct   = 30;

    // TT_BASE in mid-traffic on port 0, CFG on ports 1 to 3
    rebuild_tag_table(TT_BASE);
    gen_mode = GEN_RANDOM;
    wait_cycles(200);
    void'(try_send(0, cfg_write(REG_TT_BASE, {12'h0, TT_BASE})));
    for (int p = 1; p < 4; p++)
      void'(try_send(p, cfg_write(8'(p - 1), {12'h0, TT_BASE})));
    wait_cycles(300);
    gen_mode = GEN_OFF;
    wait_quiet();
    if (!cfg.tt_written)
      error("TT_BASE was not written");

    // WINDOW between a CLOAD and a store to its granule, with a late response
    granule_addr = address(REGION, 29'h6, 7'h61, 2'd3, 4'h2, 6'h30);
    send_expect(3, cload(granule_addr), 1'b0, load_id);
    rsp_hold_id[load_id] = 1'b1;
    wait_taken(load_id);
    gen_mode = GEN_RANDOM;
    wait_cycles(50);
    void'(try_send(0, cfg_write(REG_WINDOW, {60'h0, REGION})));
    wait_cycles(100);
    send(2, store(granule_addr, 6'd15, 4'b1000), id);
    wait_done(id);
    wait_cycles(50);
    rsp_hold_id[load_id] = 1'b0;
    wait_done(load_id);
    if (!window_open(cfg))
      error("WINDOW was not written");

    // second writes, FLUSH and ERR_CLEAR in mid-traffic, every register on every port
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      for (int number = 0; number < 5; number++) begin
        void'(try_send(p, cfg_write(8'(number), {12'h0, TT_BASE}, 2'(rnd(4)))));
        wait_cycles(rnd_range(5, 60));
      end
    mix_cfg = 2;
    wait_cycles(3000);
    mix_cfg = 0;
    gen_mode = GEN_OFF;
    set_ready_all(READY_ALWAYS);
    wait_quiet();

    // FLUSH writes back and invalidates
    flush_and_check("after FLUSH");
    begin
      int fills_before;
      fills_before = fill_count;
      send(1, cload(address(REGION, 29'h2, 7'h30, 2'd1, 4'h1, 6'h00)), id);
      wait_done(id);
      if (fill_count == fills_before)
        error("a CLOAD after FLUSH found its line without a fill");
    end
    probe();

    // a new table base after a core reset
    core_reset(10);
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;
    alternate_base = 52'h3_8000_0000_0000;
    configure(alternate_base);
    set_ready_all(READY_RANDOM, 85);
    run_random(2500);
    set_ready_all(READY_ALWAYS);
    wait_quiet();
    flush_and_check("with the second table base");
  endtask

  // Requests of ports 1 to 3 accepted at the edge of a CFG that opens the
  // window, with their skid buffers empty, must be checked under the open
  // window: STOREs with every store-tag flag, which a closed window poisons
  // with TAGS, and a CLOAD, which only an open window looks up. Then a FLUSH
  // is accepted while an earlier LOAD waits on a stalled chk3, with requests of
  // ports 1 to 3 at its edge, which must not be offered before the LOAD is taken.
  task automatic fence_cases();
    int ids [4];
    int held;
    int n;

    set_ready_all(READY_ALWAYS);
    for (int opening = 0; opening < 2; opening++) begin
      core_reset(10);
      stale_release = 1'b1;
      wait_quiet();
      stale_release = 1'b0;
      rebuild_tag_table(TT_BASE);
      if (opening == 0)
        write_config(REG_TT_BASE, {12'h000, TT_BASE});
      else
        write_config(REG_WINDOW, {60'h0, REGION});
      wait_quiet();
      if (window_open(cfg))
        error("fence case: the window is open before its second register is written");

      // every port idle, so the four requests are offered and accepted together
      ids[0] = try_send(0, (opening == 0) ? cfg_write(REG_WINDOW, {60'h0, REGION})
                                         : cfg_write(REG_TT_BASE, {12'h000, TT_BASE}));
      ids[1] = try_send(1, cload(address(REGION, 29'h51 + 29'(opening), 7'h21, 2'd1, 4'h3, 6'h20)));
      ids[2] = try_send(2, store(address(REGION, 29'h53 + 29'(opening), 7'h22, 2'd2, 4'h5, 6'h00), 6'd63, 4'b1111));
      ids[3] = try_send(3, store(address(REGION, 29'h55 + 29'(opening), 7'h23, 2'd3, 4'h7, 6'h00), 6'd63, 4'b1111));
      for (int p = 0; p < 4; p++)
        wait_done(ids[p]);
      wait_quiet();
      for (int p = 1; p < 4; p++)
        if (accepted_at[ids[p]] != accepted_at[ids[0]])
          error($sformatf("fence case %0d: port %0d accepted at edge %0d, the CFG at edge %0d",
                          opening, p, accepted_at[ids[p]], accepted_at[ids[0]]));
      if (!window_open(cfg))
        error($sformatf("fence case %0d: the window did not open in the bench model", opening));
    end

    // a FLUSH behind a LOAD held on chk3
    ready_mode[3] = READY_NEVER;
    held = try_send(3, load(address(REGION, 29'h57, 7'h24, 2'd3, 4'h1, 6'h00), 6'd7));
    n = 0;
    while (!is_seen(held) && n < 100) begin
      @(posedge clk);
      n++;
    end
    if (!is_seen(held))
      error("fence case 2: the earlier LOAD was not offered on chk3");
    ids[0] = try_send(0, cfg_write(REG_FLUSH, 64'h0));
    ids[1] = try_send(1, load(address(REGION, 29'h58, 7'h25, 2'd1, 4'h2, 6'h00), 6'd7));
    ids[2] = try_send(2, store(address(REGION, 29'h59, 7'h26, 2'd2, 4'h4, 6'h00), 6'd63, 4'b1111));
    ids[3] = try_send(3, load(address(REGION, 29'h5a, 7'h27, 2'd0, 4'h6, 6'h00), 6'd7));
    wait_cycles(40);
    if (is_taken(held) || !flight.exists(held))
      error("fence case 2: the LOAD on the stalled chk3 was taken");
    for (int p = 1; p < 4; p++)
      if (accepted_at[ids[p]] != accepted_at[ids[0]])
        error($sformatf("fence case 2: port %0d accepted at edge %0d, the FLUSH at edge %0d",
                        p, accepted_at[ids[p]], accepted_at[ids[0]]));
    ready_mode[3] = READY_ALWAYS;
    for (int p = 0; p < 4; p++)
      wait_done(ids[p]);
    wait_done(held);
    wait_quiet();
  endtask

  // ==========================================================================
  // test=errors
  // ==========================================================================

  typedef struct {
    request_t req;
    bit [2:0] open_cause;
    bit [2:0] closed_cause;
  } vector_t;

  vector_t vectors [$];

  task automatic read_vectors();
    int    file;
    string text;
    file = $fopen("tests/cases/check_vectors.hex", "r");
    if (file == 0) begin
      error("tests/cases/check_vectors.hex cannot be read");
      return;
    end
    while (!$feof(file)) begin
      vector_t    v;
      bit [63:0]  op, addr, len, stag, cap_tag, open_cause, closed_cause;
      bit [127:0] cap;
      int         fields;
      text = "";
      void'($fgets(text, file));
      if (text.len() < 8 || text.substr(0, 0) == "#" || text.substr(0, 0) == "/")
        continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h", op, addr, len, stag, cap_tag, cap, open_cause, closed_cause);
      if (fields != 8) begin
        error($sformatf("check vector line not understood: %s", text));
        continue;
      end
      v.req         = '{default: '0};
      v.req.op      = op[2:0];
      v.req.addr    = addr[51:0];
      v.req.len     = len[5:0];
      v.req.stag    = stag[3:0];
      v.req.cap_tag = cap_tag[0];
      v.req.cap     = cap;
      v.req.given   = 1'b1;
      v.open_cause   = open_cause[2:0];
      v.closed_cause = closed_cause[2:0];
      if (open_cause[3] != (open_cause[2:0] != 0) || closed_cause[3] != (closed_cause[2:0] != 0))
        error($sformatf("check vector with inconsistent poison: %s", text));
      vectors.push_back(v);
    end
    $fclose(file);
    $display("bench: %0d check vectors read", vectors.size());
    if (vectors.size() < 100)
      error("fewer than 100 check vectors");
  endtask

  // Every vector on every port, the ports a quarter of the list apart. CFG
  // vectors would change registers on port 0, so only those to an unknown
  // register are sent there.
  task automatic send_vectors(bit open);
    int total;
    total = vectors.size();
    for (int n = 0; n < total; n++) begin
      for (int p = 0; p < 4; p++) begin
        request_t r;
        int       id;
        vector_t  v;
        v = vectors[(n + p * total / 4) % total];
        r = v.req;
        r.given_cause = open ? v.open_cause : v.closed_cause;
        if (r.op == OP_CFG && p == 0 && r.addr[7:0] <= REG_ERR_CLEAR)
          continue;
        if (r.op == OP_CFG)
          r.given_cause = CAUSE_FORMAT;
        while (port_queue[p].size() > 4)
          @(posedge clk);
        send(p, r, id);
      end
    end
    wait_quiet();
  endtask

  // Both compares at every address bit, on every lane. The bound has ones
  // below bit i and a zero at bit i, and the byte checked against it the
  // reverse, so a compare that takes bit i as equal gets the wrong answer.
  task automatic bounds_sweep();
    for (int i = 1; i < 52; i++)
      for (int p = 0; p < 4; p++) begin
        bit [63:0] high;
        bit [51:0] boundary;
        int        length;
        int        room;
        request_t  r;
        int        id;

        high     = rnd64() & ~((64'd1 << (i + 1)) - 64'd1) & 64'h000F_FFFF_FFFF_FFFF;
        boundary = 52'(high) | (52'd1 << i);
        while (port_queue[p].size() > 8)
          @(posedge clk);

        // top one below the boundary: last byte at it fails, two below passes
        length = boundary > 52'd65 ? 64 : int'(boundary) - 1;
        r        = load(boundary, 6'd0);
        r.base   = 64'(boundary) - 64'(length) - 64'd1;
        r.top    = 65'(boundary) - 65'd1;
        r.cap    = cap_small(perms_all(), r.base, length);
        send(p, r, id);
        r.addr   = boundary - 52'd2;
        send(p, r, id);

        // base one below the boundary: an access from it passes, one from two below fails
        room     = 63 - int'(boundary[5:0]);
        r        = load(boundary, 6'(rnd(1 + (room > 62 ? 62 : room))));
        r.base   = 64'(boundary) - 64'd1;
        r.top    = 65'(r.base) + 65'd64;
        r.cap    = cap_small(perms_all(), r.base, 64);
        send(p, r, id);
        r.addr   = boundary - 52'd2;
        r.len    = 6'd0;
        send(p, r, id);
      end
    wait_quiet();
  endtask

  // The top against the last byte, for every length of LOAD and STORE on
  // every lane: a top at the last byte fails and one above it passes. A
  // two-beat store checked on its first beat alone passes the first case.
  task automatic length_sweep();
    for (int length = 1; length <= 64; length++)
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 4; k++) begin
          bit [51:0] line_addr;
          bit [51:0] first;
          bit [63:0] last;
          request_t  r;
          int        id;

          line_addr = address(4'(rnd(16)), 29'(rnd(1 << 20)), 7'(rnd(128)), 2'(rnd(4)), 4'(rnd(16)), 6'h00);
          first     = line_addr + 52'(rnd(65 - length));
          last      = 64'(first) + 64'(length - 1);
          while (port_queue[p].size() > 8)
            @(posedge clk);
          r        = k[0] ? store(first, 6'(length - 1), 4'h0) : load(first, 6'(length - 1));
          r.base   = 64'(line_addr) - 64'(16 * rnd(4));
          r.top    = 65'(last) + 65'(k[1]);
          r.cap    = cap_small(perms_all(), r.base, int'(64'(r.top) - r.base));
          send(p, r, id);
        end
    wait_quiet();
  endtask

  // Accesses that cross a line and CLOADs that are not 16 bytes and aligned
  task automatic format_cases();
    for (int p = 0; p < 4; p++) begin
      bit [51:0] line_addr;
      int        id;
      line_addr = address(REGION, 29'h2C, 7'(8'h44 + p), 2'(p), 4'h6, 6'h00);
      send(p, load(line_addr + 52'd60, 6'd7), id);
      send(p, store(line_addr + 52'd48, 6'd31, 4'h0), id);
      send(p, plain(OP_CLOAD, line_addr + 52'd56, 6'd15, 4'h0), id);
      send(p, plain(OP_CLOAD, line_addr + 52'd8, 6'd15, 4'h0), id);
      send(p, plain(OP_CLOAD, line_addr + 52'd16, 6'd7, 4'h0), id);
      send(p, load(line_addr + 52'd63, 6'd1), id);
    end
    wait_quiet();
  endtask

  // Both ends of the tag table and the lines just outside it
  task automatic table_ends();
    bit [51:0] ends [4];
    int        id;
    ends[0] = TT_BASE;
    ends[1] = TT_BASE + 52'h200_0000_0000 - 52'd64;
    ends[2] = TT_BASE - 52'd64;
    ends[3] = TT_BASE + 52'h200_0000_0000;
    for (int n = 0; n < 4; n++) begin
      send(n, load(ends[n] + 52'd8, 6'd7), id);
      send((n + 1) % 4, cload(ends[n] + 52'd48), id);
      send((n + 2) % 4, store(ends[n], 6'd63, 4'h0), id);
      send((n + 3) % 4, store(ends[n] + 52'd16, 6'd15, 4'h1 << 1), id);
    end
    wait_quiet();
  endtask

  // The tag-table compare at every page bit, on every lane. Each page is the
  // base with bit i inverted or kept and the bits below it all cleared or all
  // set, in the base's top bits and the next ones up.
  task automatic table_sweep();
    bit [10:0] high;
    bit [28:0] low;
    high = cfg.tt_base[51:41];
    low  = cfg.tt_base[40:12];
    for (int i = 0; i < 29; i++)
      for (int p = 0; p < 4; p++) begin
        bit [28:0] below;
        bit [28:0] pages [3];
        int        id;
        below    = (29'd1 << i) - 29'd1;
        pages[0] = (low ^ (29'd1 << i)) & ~below;
        pages[1] = (low ^ (29'd1 << i)) | below;
        pages[2] = low | below;
        while (port_queue[p].size() > 8)
          @(posedge clk);
        for (int k = 0; k < 3; k++) begin
          send(p, load({high, pages[k], 6'(rnd(64)), 6'h08}, 6'd7), id);
          send(p, load({high + 11'd1, pages[k], 6'(rnd(64)), 6'h08}, 6'd7), id);
        end
      end
    wait_quiet();
  endtask

  function automatic bit [51:0] sweep_address(int set, int bank);
    return address(REGION, 29'(8'h60 + rnd(4)), 7'(set), 2'(bank), 4'(rnd(16)), 6'(16 * rnd(4)));
  endfunction

  // Every set gets a parity error that a lookup finds in every bank, and the
  // row is then put right. The set must stay poisoned without its error, and
  // the sets one index bit away must be poisoned only if they were before.
  task automatic parity_sweep();
    int id;
    set_ready_all(READY_ALWAYS);
    rsp_delay_min = 0;
    rsp_delay_max = 4;
    for (int set = 0; set < 128; set++) begin
      int bit_number;
      wait_quiet(20000, 1'b0);
      bit_number = rnd(62);
      if (bit_number >= 31)
        bit_number++;
      cbc_fault_pkg::dir_corrupt_set = set;
      cbc_fault_pkg::dir_corrupt_bit = bit_number;
      cbc_fault_pkg::dir_corrupt_count++;
      parity_sets[set] = 1'b1;
      err_state        = 2;
      for (int b = 0; b < 4; b++)
        send(b, chance(50) ? cload(sweep_address(set, b)) : store(sweep_address(set, b), 6'd15, 4'h0), id);
      wait_quiet(20000, 1'b0);

      // the bit flips back, so only the poisoned-set flag is left
      cbc_fault_pkg::dir_corrupt_count++;
      for (int b = 0; b < 4; b++)
        send(b, chance(50) ? cload(sweep_address(set, b)) : store(sweep_address(set, b), 6'd15, 4'h0), id);
      for (int k = 0; k < 7; k++)
        for (int b = 0; b < 4; b++)
          send(b, cload(sweep_address(set ^ (1 << k), b)), id);
    end
    wait_quiet();
  endtask

  task automatic test_errors();
    int        id;
    bit [51:0] parity_addr;
    bit [51:0] dirty_addr;
    bit [6:0]  set;

    rsp_delay_min = 0;
    rsp_delay_max = 10;
    set_ready_all(READY_RANDOM, 90);

    read_vectors();
    send_vectors(1'b0);
    bounds_sweep();
    length_sweep();
    format_cases();
    configure();
    probe();
    send_vectors(1'b1);
    format_cases();
    table_ends();
    set_ready_all(READY_ALWAYS);
    wait_quiet();

    // a dirty word and resident lines in the set, then the corruption
    set = 7'h11;
    dirty_addr = address(REGION, 29'h3, set, 2'd0, 4'h4, 6'h00);
    set_tags(dirty_addr, 4'hF);
    for (int b = 1; b < 4; b++) begin
      send(b, cload(address(REGION, 29'h3, set, 2'(b), 4'h4, 6'h00)), id);
      wait_done(id);
    end
    set_tags(dirty_addr, 4'h3);
    wait_quiet();
    writeback_log.delete();
    cbc_fault_pkg::dir_corrupt_set = int'(set);
    cbc_fault_pkg::dir_corrupt_bit = 5;
    cbc_fault_pkg::dir_corrupt_count++;
    parity_sets[set] = 1'b1;
    err_state        = 2;
    wait_cycles(4);

    // every bank finds it: poisoned PARITY and err_parity
    for (int b = 0; b < 4; b++) begin
      send(b, cload(address(REGION, 29'h3, set, 2'(b), 4'h4, 6'h10)), id);
      send(b, store(address(REGION, 29'h5, set, 2'(b), 4'h4, 6'h00), 6'd63, 4'h0), id);
      wait_done(id);
    end
    wait_cycles(8);
    if (err_parity !== 1'b1)
      error("err_parity not set after a directory parity error");

    // other sets still work; the poisoned set stays poisoned through a flush
    set_ready_all(READY_RANDOM, 85);
    run_random(1500);
    set_ready_all(READY_ALWAYS);
    wait_quiet();
    flush_and_check("FLUSH with a poisoned set");
    foreach (writeback_log[n])
      if (writeback_log[n][8:2] == set)
        error("FLUSH wrote back a word of the poisoned set");
    for (int b = 0; b < 4; b++) begin
      send(b, cload(address(REGION, 29'h3, set, 2'(b), 4'h4, 6'h00)), id);
      wait_done(id);
    end

    // ERR_CLEAR drops the flag, the set stays poisoned
    write_config(REG_ERR_CLEAR, 64'h0);
    wait_cycles(8);
    if (err_parity !== 1'b0)
      error("err_parity still set after ERR_CLEAR");
    err_state = 2;
    send(0, store(dirty_addr, 6'd63, 4'h0), id);
    wait_done(id);

    // a core reset clears the poisoned set
    core_reset(10);
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;
    configure();
    for (int b = 0; b < 4; b++) begin
      send(b, cload(address(REGION, 29'h3, set, 2'(b), 4'h4, 6'h00)), id);
      wait_done(id);
    end
    probe();
    flush_and_check("after the reset that cleared the poisoned set");

    // every set poisoned in turn, then a reset clears them all
    parity_sweep();

    // two table bases whose page bits alternate, so that every bit of the
    // compare is 0 in one and 1 in the other
    for (int n = 0; n < 2; n++) begin
      core_reset(10);
      stale_release = 1'b1;
      wait_quiet();
      stale_release = 1'b0;
      configure({TT_BASE[51:41], n == 0 ? 29'h0AAA_AAAA : 29'h1555_5555, 12'h000});
      table_sweep();
    end
    set_ready_all(READY_RANDOM, 85);
    run_random(600);
    set_ready_all(READY_ALWAYS);
    wait_quiet();
    flush_and_check("after the parity sweep");
  endtask

  // ==========================================================================
  // test=mbist
  // ==========================================================================

  task automatic test_mbist();
    bit [63:0] value;
    bit [8:0]  status;
    int        id;
    int        kept [$];
    bit [51:0] kept_addr;

    tck_running = 1'b1;

    // first access at the first tck edge after trst_n
    @(posedge tck);
    #2.0;
    trst_n = 1'b0;
    mbist_level = 1'b0;
    #50.0;
    @(posedge tck);
    #2.0;
    trst_n = 1'b1;
    jtag_move(1'b0);
    jtag_check_idcode("first access after trst_n");
    jtag_ir(IR_BYPASS);
    jtag_dr(8, 64'hA5, value);
    if (value[7:0] !== 8'h4A)
      error($sformatf("BYPASS shifted %h, expected 4a", value[7:0]));
    jtag_ir(IR_IDCODE);
    jtag_check_idcode("IDCODE instruction");

    // MBIST on an idle block. One dirty word lies in a set whose directory
    // row is corrupt, which the flush must leave alone, and one in a good set.
    configure();
    probe();
    set_tags(address(REGION, 29'h9, 7'h19, 2'd1, 4'h3, 6'h00), 4'h5);
    set_tags(address(REGION, 29'h9, 7'h1A, 2'd2, 4'h3, 6'h00), 4'h5);
    wait_quiet();
    cbc_fault_pkg::dir_corrupt_set = 32'h19;
    cbc_fault_pkg::dir_corrupt_bit = 20;
    cbc_fault_pkg::dir_corrupt_count++;
    parity_sets[7'h19] = 1'b1;
    err_state          = 2;
    mbist_start(1'b1);
    mbist_wait(8'h00, "idle block");
    mbist_start(1'b0);
    jtag_ir(IR_MBIST_STAT);
    mbist_status(status);
    if (status[0] !== 1'b0)
      error("MBIST done still set after start fell");

    // The flush walker may have flagged the corrupt row, so err_parity is
    // cleared before it is checked again.
    write_config(REG_ERR_CLEAR, 64'h0);
    wait_cycles(8);

    // a stuck word bit shows in every word macro
    cbc_fault_pkg::word_stuck_row    = 37;
    cbc_fault_pkg::word_stuck_bit    = 21;
    cbc_fault_pkg::word_stuck_enable = 1'b1;
    mbist_start(1'b1);
    mbist_wait(8'h0F, "stuck word bit");
    cbc_fault_pkg::word_stuck_enable = 1'b0;
    mbist_start(1'b0);

    // MBIST during traffic, with loads kept across it
    configure();
    kept_addr = address(REGION, 29'h7, 7'h71, 2'd2, 4'h1, 6'h00);
    set_tags(kept_addr, 4'hF);
    for (int g = 0; g < 4; g++) begin
      send(g, cload(kept_addr + 52'(16 * g)), id);
      rsp_hold_id[id] = 1'b1;
      kept.push_back(id);
    end
    foreach (kept[n])
      wait_taken(kept[n]);
    set_ready_all(READY_RANDOM, 85);
    rsp_delay_min = 0;
    rsp_delay_max = 20;
    gen_mode = GEN_RANDOM;
    wait_cycles(500);
    mbist_start(1'b1);
    gen_mode = GEN_OFF;
    mbist_wait(8'h00, "during traffic");
    mbist_start(1'b0);

    // after MBIST the window is closed and a plain store outside it still clears
    send(3, store(kept_addr, 6'd31, 4'h0), id);
    wait_done(id);
    for (int g = 0; g < 4; g++) begin
      explicit_valid[kept[g]] = 1'b1;
      explicit_tag[kept[g]]   = g >= 2;
      rsp_hold_id[kept[g]]    = 1'b0;
    end
    wait_quiet();
    configure();
    run_random(800);
    wait_quiet();

    // core reset during MBIST; start stays high and must not restart it
    mbist_start(1'b1);
    wait_cycles(600);
    core_reset(10);
    stale_release = 1'b1;
    wait_quiet();
    stale_release = 1'b0;
    configure();
    gen_mode = GEN_RANDOM;
    wait_cycles(2000);
    gen_mode = GEN_OFF;
    set_ready_all(READY_ALWAYS);
    wait_quiet();
    jtag_ir(IR_MBIST_STAT);
    mbist_status(status);
    if (status[0] !== 1'b0)
      error("MBIST reported done after a core reset aborted it");
    mbist_start(1'b0);
    mbist_start(1'b1);
    mbist_wait(8'h00, "after the aborted run");
    mbist_start(1'b0);
    configure();
    probe();
    run_random(600);
    wait_quiet();
    flush_and_check("end of MBIST");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed * 7919 + test_name.len());
    $display("bench: test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);

    start_run();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random(1'b0);
      "backpressure": test_random(1'b1);
      "ordering":     test_ordering();
      "reset":        test_reset();
      "tracker":      test_tracker();
      "config":       test_config();
      "errors":       test_errors();
      "mbist":        test_mbist();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
