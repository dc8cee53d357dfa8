// ============================================================================
// cbc_bank.sv    tag-cache bank with directory, walkers and output
// ============================================================================

module cbc_bank
  import cbc_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Crossbar
  input  logic         x_valid,
  input  cbc_req_t     x_req,
  output logic         x_ready,

  // Checked-request port
  output logic         chk_valid,
  input  logic         chk_ready,
  output logic [2:0]   chk_op,
  output logic [51:0]  chk_addr,
  output logic [5:0]   chk_len,
  output logic [7:0]   chk_id,
  output logic         chk_poison,
  output logic [2:0]   chk_cause,

  // Tracker
  output logic         alloc_valid,
  output logic [7:0]   alloc_id,
  output logic [45:0]  alloc_line,
  output logic [1:0]   alloc_granule,
  output logic         clear_valid,
  output logic [45:0]  clear_line,
  output logic [3:0]   clear_mask,
  output logic         word_valid,
  output logic         word_bit,
  output logic         credit_drop,

  // Tag-table port
  output logic         tt_valid,
  output logic         tt_write,
  output logic [37:0]  tt_word,
  output logic [63:0]  tt_data,
  input  logic         tt_taken,
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,

  // Configuration
  input  logic         flush_start,
  output logic         flush_done,
  input  logic         bank_clear,
  output logic         bank_init_done,
  output logic         bank_idle,
  output logic         parity_error,

  // Macro test port
  input  logic         t_select,
  input  logic         t_word_ce,
  input  logic         t_dir_ce,
  input  logic         t_we,
  input  logic [7:0]   t_word_addr,
  input  logic [6:0]   t_dir_addr,
  input  logic [63:0]  t_wdata,
  output logic [63:0]  word_rdata,
  output logic [63:0]  dir_rdata
);

  typedef enum logic [2:0] {
    MISS_IDLE         = 3'd0,
    MISS_CAPTURE      = 3'd1,
    MISS_WRITEBACK    = 3'd2,
    MISS_FILL_REQUEST = 3'd3,
    MISS_FILL_WAIT    = 3'd4,
    MISS_FILL_WRITE   = 3'd5
  } miss_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE       = 3'd0,
    FLUSH_READ       = 3'd1,
    FLUSH_ROW        = 3'd2,
    FLUSH_CHECK      = 3'd3,
    FLUSH_WORD_READ  = 3'd4,
    FLUSH_CAPTURE    = 3'd5,
    FLUSH_WRITEBACK  = 3'd6,
    FLUSH_INVALIDATE = 3'd7
  } flush_state_t;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic        word_ce;
  logic        word_we;
  logic [7:0]  word_addr;
  logic [63:0] word_wdata;
  logic        dir_ce;
  logic        dir_we;
  logic [6:0]  dir_addr;
  logic [63:0] dir_wdata;

  cbc_sram_word u_word (
    .clk      (clk),
    .ce       (word_ce),
    .we       (word_we),
    .addr     (word_addr),
    .wdata    (word_wdata),
    .t_select (t_select),
    .t_ce     (t_word_ce),
    .t_we     (t_we),
    .t_addr   (t_word_addr),
    .t_wdata  (t_wdata),
    .rdata    (word_rdata)
  );

  cbc_sram_dir u_dir (
    .clk      (clk),
    .ce       (dir_ce),
    .we       (dir_we),
    .addr     (dir_addr),
    .wdata    (dir_wdata),
    .t_select (t_select),
    .t_ce     (t_dir_ce),
    .t_we     (t_we),
    .t_addr   (t_dir_addr),
    .t_wdata  (t_wdata),
    .rdata    (dir_rdata)
  );

  // --------------------------------------------------------------------------
  // Stage X queue
  // --------------------------------------------------------------------------

  // Two slots, so that x_ready comes from flip-flops and not from the hit
  // decision of the request ahead.
  cbc_req_t    x_slot [2];
  logic        x_head;
  logic [1:0]  x_count;
  logic        x_tail;
  logic        x_take;
  cbc_req_t    head;
  cbc_req_t    second;
  logic        head_valid;
  logic [6:0]  head_set;

  logic        init_busy;
  logic [6:0]  init_set;
  flush_state_t flush_state;
  miss_state_t miss_state;
  logic        miss_idle;
  logic        moves;

  assign x_ready    = ~init_busy & (flush_state == FLUSH_IDLE) & (x_count != 2'd2);
  assign x_take     = x_valid & x_ready;
  assign x_tail     = x_head ^ (x_count == 2'd1);
  assign head       = x_slot[x_head];
  assign second     = x_slot[~x_head];
  assign head_valid = x_count != 2'd0;
  assign head_set   = head.addr[18:12];

  always_ff @(posedge clk) begin
    if (x_take) begin
      x_slot[x_tail] <= x_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_head  <= 1'b0;
      x_count <= 2'd0;
    end else begin
      x_head  <= x_head ^ moves;
      x_count <= x_count + 2'(x_take) - 2'(moves);
    end
  end

  // --------------------------------------------------------------------------
  // Set state flip-flops
  // --------------------------------------------------------------------------

  logic [1:0]  dirty_set [128];
  logic        lru_way [128];
  logic        set_poisoned [128];

  logic        dirty_we;
  logic [6:0]  dirty_index;
  logic [1:0]  dirty_ways;
  logic        dirty_value;
  logic        lru_we;
  logic [6:0]  lru_index;
  logic        lru_value;
  logic        poison_we;
  logic [6:0]  poison_index;
  logic        poison_value;

  // Eight groups of sixteen sets, each on its own clock gate, because a
  // store touches one set at a time.
  for (genvar group = 0; group < 8; group++) begin : g_set_group
    logic group_enable;
    logic group_clk;

    assign group_enable = (dirty_we & (dirty_index[6:4] == 3'(group)))
                        | (lru_we & (lru_index[6:4] == 3'(group)))
                        | (poison_we & (poison_index[6:4] == 3'(group)));

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    logic [1:0] dirty_q [16];
    logic       lru_q [16];
    logic       poisoned_q [16];

    always_ff @(posedge group_clk) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (dirty_we & (dirty_index == 7'(16 * group + entry))) begin
          dirty_q[entry] <= (dirty_q[entry] & ~dirty_ways) | ({2{dirty_value}} & dirty_ways);
        end
        if (lru_we & (lru_index == 7'(16 * group + entry))) begin
          lru_q[entry] <= lru_value;
        end
        if (poison_we & (poison_index == 7'(16 * group + entry))) begin
          poisoned_q[entry] <= poison_value;
        end
      end
    end

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign dirty_set[16 * group + entry]    = dirty_q[entry];
      assign lru_way[16 * group + entry]      = lru_q[entry];
      assign set_poisoned[16 * group + entry] = poisoned_q[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Stage T: lookup
  // --------------------------------------------------------------------------

  logic        dir_fresh;
  logic        word_busy;
  logic [1:0]  out_count;
  logic        out_room;
  logic        decides;
  logic        head_waits;

  logic        update_hit;
  logic        update_store;
  logic        update_poison;
  logic [6:0]  update_set;
  logic        update_way;

  logic [31:0] way0;
  logic [31:0] way1;
  logic        parity_bad;
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        poisoned_now;
  logic        lookup_poison;
  logic        lru_now;
  logic        victim;
  logic        victim_dirty;
  logic        lookup_way;
  logic        misses;
  logic        hits;
  logic [1:0]  slot_lru;
  logic [1:0]  slot_hit0;
  logic [1:0]  slot_hit1;

  assign out_room   = out_count != 2'd2;
  assign miss_idle  = miss_state == MISS_IDLE;
  assign decides    = head_valid & miss_idle & ~word_busy & out_room & (~head.lookup | dir_fresh);
  assign head_waits = head_valid & ~decides;

  // A set poisoned or a way replaced at the last edge is still on its way
  // into the flip-flops, so it is taken from the update registers.
  assign poisoned_now = set_poisoned[head_set] | (update_poison & (update_set == head_set));

  // The LRU bit is looked up for both slots, and the head's is selected last
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (update_hit & (update_set == x_slot[slot].addr[18:12])) begin
        slot_lru[slot] = ~update_way;
      end else begin
        slot_lru[slot] = lru_way[x_slot[slot].addr[18:12]];
      end
    end
  end

  assign lru_now = slot_lru[x_head];

  assign way0       = dir_rdata[31:0];
  assign way1       = dir_rdata[63:32];
  assign parity_bad = (^way0[30:0]) | (^way1[30:0]);

  // The ways are compared with the tags of both slots and the head's result
  // is selected last, which keeps the slot multiplexer off the path from
  // the directory to the word address.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_hit0[slot] = way0[29] & (way0[28:0] == x_slot[slot].addr[47:19]);
      slot_hit1[slot] = way1[29] & (way1[28:0] == x_slot[slot].addr[47:19]);
    end
  end

  assign hit0 = slot_hit0[x_head];
  assign hit1 = slot_hit1[x_head];
  assign hit  = hit0 | hit1;

  assign lookup_poison = head.lookup & (poisoned_now | parity_bad);

  // Victim: an invalid way, way 0 first, otherwise the LRU way
  assign victim       = way0[29] & (~way1[29] | lru_now);
  assign victim_dirty = (victim ? way1[29] : way0[29]) & dirty_set[head_set][victim];

  // The word is read for every lookup, on a miss from the victim, so that
  // only this bit of the word address waits for the tag compare.
  assign lookup_way = ~hit0 & (hit1 | victim);

  assign moves  = decides & (~head.lookup | lookup_poison | hit);
  assign misses = decides & head.lookup & ~lookup_poison & ~hit;
  assign hits   = decides & head.lookup & ~lookup_poison & hit;

  // --------------------------------------------------------------------------
  // Directory read for stage X
  // --------------------------------------------------------------------------

  // While the head waits its set is read again at every edge. Once it has
  // been decided, the next request is read, which is wasted only on a miss.
  logic        target_lookup;
  logic [6:0]  target_set;
  logic        dir_x_read;

  always_comb begin
    if (head_waits) begin
      target_lookup = head.lookup & miss_idle;
      target_set    = head_set;
    end else if (x_count == 2'd2) begin
      target_lookup = second.lookup;
      target_set    = second.addr[18:12];
    end else begin
      target_lookup = x_take & x_req.lookup;
      target_set    = x_req.addr[18:12];
    end
  end

  assign dir_x_read = target_lookup & ~init_busy & (flush_state == FLUSH_IDLE) & (miss_state != MISS_FILL_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_fresh <= 1'b0;
    end else begin
      dir_fresh <= dir_x_read & (head_waits | moves | ~head_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  op;
    logic [51:0] addr;
    logic [5:0]  len;
    logic [7:0]  id;
    logic        poison;
    logic [2:0]  cause;
  } checked_t;

  checked_t    out_slot [2];
  logic        out_head;
  logic [1:0]  out_poison;
  logic        out_tail;
  logic        out_pop;
  checked_t    checked;

  assign out_tail = out_head ^ (out_count == 2'd1);
  assign out_pop  = chk_valid & chk_ready;

  always_comb begin
    checked.op     = head.op;
    checked.addr   = head.addr;
    checked.len    = head.len;
    checked.id     = head.id;
    checked.poison = head.poison | lookup_poison;
    checked.cause  = lookup_poison ? CAUSE_PARITY : head.cause;
  end

  // The slot data loads on the early decision and only the count waits for
  // the hit, to keep the tag compare off the enables of 70 flip-flops.
  always_ff @(posedge clk) begin
    if (decides) begin
      out_slot[out_tail] <= checked;
    end
  end

  // The poison flags are reset so that chk_poison is known from reset on,
  // before the first request has loaded a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_poison[0] <= 1'b0;
      out_poison[1] <= 1'b0;
    end else if (decides) begin
      out_poison[out_tail] <= checked.poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head  <= 1'b0;
      out_count <= 2'd0;
    end else begin
      out_head  <= out_head ^ out_pop;
      out_count <= out_count + 2'(moves) - 2'(out_pop);
    end
  end

  assign chk_valid  = out_count != 2'd0;
  assign chk_op     = out_slot[out_head].op;
  assign chk_addr   = out_slot[out_head].addr;
  assign chk_len    = out_slot[out_head].len;
  assign chk_id     = out_slot[out_head].id;
  assign chk_poison = out_poison[out_head];
  assign chk_cause  = out_slot[out_head].cause;

  // --------------------------------------------------------------------------
  // Stage W and tracker updates
  // --------------------------------------------------------------------------

  logic        w_store;
  logic        w_cload;
  logic [6:0]  w_set;
  logic        w_way;
  logic [3:0]  w_position;
  logic [1:0]  w_granule;
  logic [3:0]  w_wmask;
  logic [3:0]  w_stag;
  logic [63:0] w_mask_word;
  logic [63:0] w_stag_word;
  logic [63:0] merged;

  logic        alloc_valid_q;
  logic        clear_valid_q;
  logic        credit_drop_q;
  logic        word_valid_q;
  logic        word_bit_q;
  logic        parity_error_q;
  logic [7:0]  update_id;
  logic [45:0] update_line;
  logic [3:0]  update_mask;
  logic        flush_parity;

  always_ff @(posedge clk) begin
    if (decides) begin
      w_set       <= head_set;
      w_position  <= head.addr[9:6];
      w_granule   <= head.addr[5:4];
      w_wmask     <= head.wmask;
      w_stag      <= head.stag;
      update_set  <= head_set;
      update_id   <= head.id;
      update_line <= head.addr[51:6];
      update_mask <= head.wmask & ~head.stag;
    end
  end

  always_ff @(posedge clk) begin
    w_way      <= lookup_way;
    update_way <= hit1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_store        <= 1'b0;
      w_cload        <= 1'b0;
      update_hit     <= 1'b0;
      update_store   <= 1'b0;
      update_poison  <= 1'b0;
      alloc_valid_q  <= 1'b0;
      clear_valid_q  <= 1'b0;
      credit_drop_q  <= 1'b0;
      word_valid_q   <= 1'b0;
      parity_error_q <= 1'b0;
    end else begin
      w_store        <= hits & (head.op == OP_STORE);
      w_cload        <= hits & (head.op == OP_CLOAD);
      update_hit     <= hits;
      update_store   <= hits & (head.op == OP_STORE);
      update_poison  <= moves & lookup_poison;
      alloc_valid_q  <= hits & (head.op == OP_CLOAD);
      clear_valid_q  <= moves & head.clear & ~lookup_poison;
      credit_drop_q  <= moves & head.credit & lookup_poison;
      word_valid_q   <= w_cload;
      parity_error_q <= (moves & lookup_poison) | flush_parity;
    end
  end

  assign word_busy = w_store;

  // Merge of a store: written granules take their store-tag flag
  always_comb begin
    w_mask_word = '0;
    w_stag_word = '0;
    for (int g = 0; g < 4; g++) begin
      w_mask_word[{w_position, 2'(g)}] = w_wmask[g];
      w_stag_word[{w_position, 2'(g)}] = w_stag[g];
    end
  end

  assign merged = (word_rdata & ~w_mask_word) | (w_stag_word & w_mask_word);

  always_ff @(posedge clk) begin
    if (w_cload) begin
      word_bit_q <= word_rdata[{w_position, w_granule}];
    end
  end

  assign alloc_valid   = alloc_valid_q;
  assign alloc_id      = update_id;
  assign alloc_line    = update_line;
  assign alloc_granule = w_granule;
  assign clear_valid   = clear_valid_q;
  assign clear_line    = update_line;
  assign clear_mask    = update_mask;
  assign word_valid    = word_valid_q;
  assign word_bit      = word_bit_q;
  assign credit_drop   = credit_drop_q;
  assign parity_error  = parity_error_q;

  // --------------------------------------------------------------------------
  // Miss handling
  // --------------------------------------------------------------------------

  logic [63:0] walk_row;
  logic        miss_victim;
  logic [63:0] walk_word;
  logic [31:0] fill_way;
  logic [63:0] fill_row;

  // The row and victim load at every lookup decision and matter only on a
  // miss, which keeps the enables early.
  always_ff @(posedge clk) begin
    if (decides & head.lookup) begin
      walk_row    <= dir_rdata;
      miss_victim <= victim;
    end else if (flush_state == FLUSH_ROW) begin
      walk_row    <= dir_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
    end else begin
      case (miss_state)
        MISS_IDLE: begin
          if (misses & victim_dirty) begin
            miss_state <= MISS_CAPTURE;
          end else if (misses) begin
            miss_state <= MISS_FILL_REQUEST;
          end
        end
        MISS_CAPTURE: begin
          miss_state <= MISS_WRITEBACK;
        end
        MISS_WRITEBACK: begin
          if (tt_taken) begin
            miss_state <= MISS_FILL_REQUEST;
          end
        end
        MISS_FILL_REQUEST: begin
          if (tt_taken) begin
            miss_state <= MISS_FILL_WAIT;
          end
        end
        MISS_FILL_WAIT: begin
          if (fill_valid) begin
            miss_state <= MISS_FILL_WRITE;
          end
        end
        MISS_FILL_WRITE: begin
          miss_state <= MISS_IDLE;
        end
        default: begin
          miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((miss_state == MISS_CAPTURE) | (flush_state == FLUSH_CAPTURE)) begin
      walk_word <= word_rdata;
    end else if ((miss_state == MISS_FILL_WAIT) & fill_valid) begin
      walk_word <= fill_data;
    end
  end

  // Filled way with even parity over valid and tag
  assign fill_way = {1'b0, ~(^head.addr[47:19]), 1'b1, head.addr[47:19]};
  assign fill_row = miss_victim ? {fill_way, walk_row[31:0]} : {walk_row[63:32], fill_way};

  // --------------------------------------------------------------------------
  // Init walker
  // --------------------------------------------------------------------------

  // The walker also clears the dirty, LRU and poisoned-set flip-flops of
  // each set, which therefore need no reset of their own.
  always_ff @(posedge clk) begin
    if (!rst_n | bank_clear) begin
      init_busy      <= 1'b1;
      init_set       <= 7'd0;
      bank_init_done <= 1'b0;
    end else if (init_busy) begin
      init_set <= init_set + 7'd1;
      if (init_set == 7'd127) begin
        init_busy      <= 1'b0;
        bank_init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush walker
  // --------------------------------------------------------------------------

  logic [6:0]  flush_set;
  logic        flush_way;
  logic        flush_done_q;
  logic        flush_row_bad;
  logic        flush_row_parity;
  logic        flush_dirty0;
  logic        flush_dirty1;
  logic        flush_last;

  // The row is checked from its register, one cycle after the read
  assign flush_row_parity = (^walk_row[30:0]) | (^walk_row[62:32]);
  assign flush_row_bad    = flush_row_parity | set_poisoned[flush_set];
  assign flush_dirty0     = walk_row[29] & dirty_set[flush_set][0];
  assign flush_dirty1     = walk_row[61] & dirty_set[flush_set][1];
  assign flush_parity     = (flush_state == FLUSH_CHECK) & flush_row_bad;
  assign flush_last       = flush_set == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state  <= FLUSH_IDLE;
      flush_set    <= 7'd0;
      flush_way    <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          flush_set <= 7'd0;
          if (flush_start) begin
            flush_state <= FLUSH_READ;
          end
        end
        FLUSH_READ: begin
          flush_state <= FLUSH_ROW;
        end
        FLUSH_ROW: begin
          flush_state <= FLUSH_CHECK;
        end
        FLUSH_CHECK: begin
          if (flush_row_bad) begin
            flush_set    <= flush_set + 7'd1;
            flush_state  <= flush_last ? FLUSH_IDLE : FLUSH_READ;
            flush_done_q <= flush_last;
          end else if (flush_dirty0 | flush_dirty1) begin
            flush_way   <= ~flush_dirty0;
            flush_state <= FLUSH_WORD_READ;
          end else begin
            flush_state <= FLUSH_INVALIDATE;
          end
        end
        FLUSH_WORD_READ: begin
          flush_state <= FLUSH_CAPTURE;
        end
        FLUSH_CAPTURE: begin
          flush_state <= FLUSH_WRITEBACK;
        end
        FLUSH_WRITEBACK: begin
          if (tt_taken & ~flush_way & walk_row[61] & dirty_set[flush_set][1]) begin
            flush_way   <= 1'b1;
            flush_state <= FLUSH_WORD_READ;
          end else if (tt_taken) begin
            flush_state <= FLUSH_INVALIDATE;
          end
        end
        FLUSH_INVALIDATE: begin
          flush_set    <= flush_set + 7'd1;
          flush_state  <= flush_last ? FLUSH_IDLE : FLUSH_READ;
          flush_done_q <= flush_last;
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_done = flush_done_q;

  // --------------------------------------------------------------------------
  // Tag-table requests
  // --------------------------------------------------------------------------

  logic        flush_busy;
  logic        walk_way;
  logic [6:0]  walk_set;
  logic [28:0] walk_tag;

  assign flush_busy = flush_state != FLUSH_IDLE;
  assign walk_way   = flush_busy ? flush_way : miss_victim;
  assign walk_set   = flush_busy ? flush_set : head_set;
  assign walk_tag   = walk_way ? walk_row[60:32] : walk_row[28:0];

  assign tt_valid = (miss_state == MISS_WRITEBACK) | (miss_state == MISS_FILL_REQUEST) | (flush_state == FLUSH_WRITEBACK);
  assign tt_write = miss_state != MISS_FILL_REQUEST;
  assign tt_word  = (miss_state == MISS_FILL_REQUEST) ? head.addr[47:10] : {walk_tag, walk_set, BANK};
  assign tt_data  = walk_word;

  // --------------------------------------------------------------------------
  // Set state updates
  // --------------------------------------------------------------------------

  // A writeback clears its dirty bit at the edge that captures the word, ahead
  // of the tag-table grant, so that the grant stays off the decode of the 256
  // dirty flip-flops. The bit is not read again before the miss or the flush
  // step has ended.
  always_comb begin
    dirty_we    = 1'b0;
    dirty_index = update_set;
    dirty_ways  = {update_way, ~update_way};
    dirty_value = 1'b1;
    if (init_busy) begin
      dirty_we    = 1'b1;
      dirty_index = init_set;
      dirty_ways  = 2'b11;
      dirty_value = 1'b0;
    end else if (flush_busy) begin
      dirty_we    = (flush_state == FLUSH_CAPTURE) | (flush_state == FLUSH_INVALIDATE);
      dirty_index = flush_set;
      dirty_ways  = (flush_state == FLUSH_INVALIDATE) ? 2'b11 : {flush_way, ~flush_way};
      dirty_value = 1'b0;
    end else if (~miss_idle) begin
      dirty_we    = (miss_state == MISS_CAPTURE) | (miss_state == MISS_FILL_WRITE);
      dirty_index = head_set;
      dirty_ways  = {miss_victim, ~miss_victim};
      dirty_value = 1'b0;
    end else begin
      dirty_we    = update_store;
    end
  end

  always_comb begin
    lru_we    = update_hit;
    lru_index = update_set;
    lru_value = ~update_way;
    if (init_busy) begin
      lru_we    = 1'b1;
      lru_index = init_set;
      lru_value = 1'b0;
    end else if (miss_state == MISS_FILL_WRITE) begin
      lru_we    = 1'b1;
      lru_index = head_set;
      lru_value = ~miss_victim;
    end
  end

  always_comb begin
    poison_we    = update_poison;
    poison_index = update_set;
    poison_value = 1'b1;
    if (init_busy) begin
      poison_we    = 1'b1;
      poison_index = init_set;
      poison_value = 1'b0;
    end else if (flush_busy) begin
      // A set that is poisoned already needs no write, so the write enable
      // leaves out the 128-way read of the poisoned flags, which would
      // otherwise stand ahead of the set groups' clock gates.
      poison_we    = (flush_state == FLUSH_CHECK) & flush_row_parity;
      poison_index = flush_set;
    end
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  always_comb begin
    word_ce    = 1'b0;
    word_we    = 1'b0;
    word_addr  = {head_set, lookup_way};
    word_wdata = merged;
    if (w_store) begin
      word_ce   = 1'b1;
      word_we   = 1'b1;
      word_addr = {w_set, w_way};
    end else if (miss_state == MISS_FILL_WRITE) begin
      word_ce    = 1'b1;
      word_we    = 1'b1;
      word_addr  = {head_set, miss_victim};
      word_wdata = walk_word;
    end else if (flush_state == FLUSH_WORD_READ) begin
      word_ce   = 1'b1;
      word_addr = {flush_set, flush_way};
    end else begin
      word_ce   = decides & head.lookup & ~poisoned_now;
    end
  end

  always_comb begin
    dir_ce    = dir_x_read;
    dir_we    = 1'b0;
    dir_addr  = target_set;
    dir_wdata = '0;
    if (init_busy) begin
      dir_ce   = 1'b1;
      dir_we   = 1'b1;
      dir_addr = init_set;
    end else if (miss_state == MISS_FILL_WRITE) begin
      dir_ce    = 1'b1;
      dir_we    = 1'b1;
      dir_addr  = head_set;
      dir_wdata = fill_row;
    end else if ((flush_state == FLUSH_READ) | (flush_state == FLUSH_INVALIDATE)) begin
      dir_ce   = 1'b1;
      dir_we   = flush_state == FLUSH_INVALIDATE;
      dir_addr = flush_set;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  assign bank_idle = ~x_take
                   & (x_count == 2'd0)
                   & (out_count == 2'd0)
                   & ~w_store
                   & ~w_cload
                   & ~word_valid_q
                   & ~update_hit
                   & ~update_poison
                   & miss_idle
                   & ~flush_busy
                   & ~init_busy;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Integrity rule: a store's write sets a granule only under its store-tag
  // flag, clears every other granule it writes and keeps the rest.
  always @(posedge clk) begin
    if (rst_n && w_store) begin
      assert ((w_stag & ~w_wmask) == 4'd0)
        else $error("cbc_bank %0d: store-tag flag outside the written granules", BANK);
      assert (((word_wdata ^ w_stag_word) & w_mask_word) == 64'd0)
        else $error("cbc_bank %0d: written granule differs from its store-tag flag", BANK);
      assert (((word_wdata ^ word_rdata) & ~w_mask_word) == 64'd0)
        else $error("cbc_bank %0d: store changed a granule that it does not write", BANK);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_we && !w_store && (miss_state != MISS_FILL_WRITE)))
        else $error("cbc_bank %0d: tag word written outside a store or a fill", BANK);
      assert (!(head_valid && (head.stag != 4'd0) && !(head.lookup && (head.op == OP_STORE))))
        else $error("cbc_bank %0d: store-tag flags on a request that is not a lookup STORE", BANK);
      assert (!(head_valid && head.lookup && (head.op == OP_CLOAD) && !head.credit))
        else $error("cbc_bank %0d: CLOAD lookup without a credit", BANK);
      assert (!(flush_start && !bank_idle))
        else $error("cbc_bank %0d: flush started while busy", BANK);
      assert (!(fill_valid && (miss_state != MISS_FILL_WAIT)))
        else $error("cbc_bank %0d: fill response with no fill outstanding", BANK);
      assert (!(hits && hit0 && hit1))
        else $error("cbc_bank %0d: line held in both ways of set %0d", BANK, head_set);
      assert (!(x_valid && x_ready && (x_req.addr[11:10] != BANK)))
        else $error("cbc_bank %0d: request for another bank", BANK);
    end
  end

endmodule
