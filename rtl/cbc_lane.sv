// ============================================================================
// cbc_lane.sv    bounds decode and request check of one lane
// ============================================================================

module cbc_lane
  import cbc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request from cbc_port_in
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_op,
  input  logic [51:0]  in_addr,
  input  logic [5:0]   in_len,
  input  logic [7:0]   in_id,
  input  logic [3:0]   in_stag,
  input  logic [127:0] in_cap,
  input  logic         in_cap_tag,

  // Configuration state from cbc_config
  input  logic         window_open,
  input  logic [3:0]   window_region,
  input  logic [51:12] tt_base,
  input  logic         tt_base_written,
  input  logic         window_written,
  input  logic         cfg_release,
  output logic         cfg_waiting,

  // Tracker credits
  output logic         credit_take,
  input  logic         credit_grant,
  input  logic         credit_ample,

  // Checked request, to cbc_xbar
  output logic         c_valid,
  output cbc_req_t     c_req,
  input  logic         c_ready,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Magnitude compare
  // --------------------------------------------------------------------------

  // A balanced tree of greater and equal terms. The default adder-based
  // compare maps to a Brent-Kung chain that is twice as deep.
  function automatic logic greater(input logic [64:0] left, input logic [64:0] right);
    logic [127:0] above;
    logic [127:0] equal;
    above = '0;
    equal = '1;
    for (int i = 0; i < 65; i++) begin
      above[i] = left[i] & ~right[i];
      equal[i] = ~(left[i] ^ right[i]);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        above[i] = above[2 * i + 1] | (equal[2 * i + 1] & above[2 * i]);
        equal[i] = equal[2 * i + 1] & equal[2 * i];
      end
    end
    return above[0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage D: capability fields
  // --------------------------------------------------------------------------

  logic [63:0] cursor;
  logic        internal_exp;
  logic [5:0]  exp_field;
  logic [5:0]  exponent;
  logic [13:0] base_bits;
  logic [11:0] top_low;
  logic        low_carry;
  logic [1:0]  top_high;
  logic [13:0] top_bits;

  assign cursor       = in_cap[63:0];
  assign internal_exp = in_cap[90];
  assign exp_field    = {in_cap[80:78], in_cap[66:64]};

  always_comb begin
    exponent = 6'd0;
    if (internal_exp) begin
      exponent = (exp_field > 6'd52) ? 6'd52 : exp_field;
    end
  end

  assign base_bits = internal_exp ? {in_cap[77:67], 3'b000} : in_cap[77:64];
  assign top_low   = internal_exp ? {in_cap[89:81], 3'b000} : in_cap[89:78];
  assign low_carry = top_low < base_bits[11:0];
  assign top_high  = base_bits[13:12] + {1'b0, low_carry} + {1'b0, internal_exp};
  assign top_bits  = {top_high, top_low};

  // --------------------------------------------------------------------------
  // Stage D: region corrections
  // --------------------------------------------------------------------------

  logic [76:0] cursor_wide;
  logic [2:0]  cursor_select;
  logic [2:0]  cursor_top3;
  logic [2:0]  base_top3;
  logic [2:0]  top_top3;
  logic [2:0]  region_edge;
  logic        cursor_below;
  logic        base_below;
  logic        top_below;
  logic        base_up;
  logic        base_down;
  logic        top_up;
  logic        top_down;

  // The cursor bits are selected with the unclamped exponent, to keep the
  // clamp off this path. The corrections move only bits from E+14 upward, so
  // they have no effect for any exponent above 50.
  assign cursor_wide   = {13'd0, cursor};
  assign cursor_select = cursor_wide[7'(exp_field) + 7'd11 +: 3];
  assign cursor_top3   = internal_exp ? cursor_select : cursor[13:11];

  assign base_top3    = base_bits[13:11];
  assign top_top3     = top_bits[13:11];
  assign region_edge  = base_top3 - 3'd1;
  assign cursor_below = cursor_top3 < region_edge;
  assign base_below   = base_top3 < region_edge;
  assign top_below    = top_top3 < region_edge;
  assign base_up      = base_below & ~cursor_below;
  assign base_down    = ~base_below & cursor_below;
  assign top_up       = top_below & ~cursor_below;
  assign top_down     = ~top_below & cursor_below;

  // --------------------------------------------------------------------------
  // Stage D: base and top
  // --------------------------------------------------------------------------

  // The cursor bits from E+14 upward are incremented or decremented in place
  // instead of being shifted down, corrected and shifted back. high_mask marks
  // those bits, and the carry and borrow into each bit come from a log-depth
  // prefix AND over the cursor with the bits below E+14 forced to pass.
  // Stage D registers the uncorrected base and top with the bits that the
  // correction inverts, and the inversion is applied at the start of stage C.
  logic [64:0] cursor_full;
  logic [64:0] high_mask;
  logic [64:0] carry_chain;
  logic [64:0] borrow_chain;
  logic [64:0] cursor_high;
  logic [64:0] base_plain;
  logic [64:0] top_plain;
  logic [64:0] base_flip;
  logic [64:0] top_flip;

  assign cursor_full = {1'b0, cursor};

  always_comb begin
    for (int i = 0; i < 65; i++) begin
      if (i < 14) begin
        high_mask[i] = 1'b0;
      end else begin
        high_mask[i] = ~internal_exp | (exp_field <= 6'(i - 14));
      end
    end
  end

  always_comb begin
    carry_chain  = {cursor_full[63:0] | ~high_mask[63:0], 1'b1};
    borrow_chain = {~cursor_full[63:0] | ~high_mask[63:0], 1'b1};
    for (int step = 1; step < 65; step = step * 2) begin
      carry_chain  = carry_chain & ~(~carry_chain << step);
      borrow_chain = borrow_chain & ~(~borrow_chain << step);
    end
  end

  assign cursor_high = high_mask & cursor_full;
  assign base_plain  = cursor_high | (65'(base_bits) << exponent);
  assign top_plain   = cursor_high | (65'(top_bits) << exponent);
  assign base_flip   = high_mask & (({65{base_up}} & carry_chain) | ({65{base_down}} & borrow_chain));
  assign top_flip    = high_mask & (({65{top_up}} & carry_chain) | ({65{top_down}} & borrow_chain));

  // --------------------------------------------------------------------------
  // Stage D: request fields
  // --------------------------------------------------------------------------

  logic        is_load;
  logic        is_cload;
  logic        is_store;
  logic        is_cfg;
  logic [6:0]  line_last;
  logic [3:0]  granule_written;
  logic [3:0]  granule_whole;
  logic        format_fault;
  logic        perm_fault;
  logic        sealed;
  logic [2:0]  static_cause;
  logic        stag_fault;
  logic        stag_any;

  assign is_load  = in_op == OP_LOAD;
  assign is_cload = in_op == OP_CLOAD;
  assign is_store = in_op == OP_STORE;
  assign is_cfg   = in_op == OP_CFG;

  // An access that crosses its line is poisoned FORMAT ahead of BOUNDS, so
  // the last byte never carries out of the line offset and no wide adder is
  // needed for it.
  assign line_last = {1'b0, in_addr[5:0]} + {1'b0, in_len};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      granule_written[g] = (in_addr[5:4] <= 2'(g)) & (line_last[5:4] >= 2'(g));
      granule_whole[g]   = (in_addr[5:0] <= 6'(16 * g)) & (line_last >= 7'(16 * g + 15));
    end
  end

  assign format_fault = in_op[2]
                      | (is_cfg & ((LANE != 0) | (in_addr[7:0] > REG_ERR_CLEAR)))
                      | (~is_cfg & line_last[6])
                      | (is_cload & ((in_len != 6'd15) | (in_addr[3:0] != 4'd0)));

  assign perm_fault = (is_load & ~in_cap[112 + PERM_LOAD])
                    | (is_cload & ~(in_cap[112 + PERM_LOAD] & in_cap[112 + PERM_LOAD_CAP]))
                    | (is_store & ~in_cap[112 + PERM_STORE]);

  assign sealed = in_cap[108:91] != 18'h3FFFF;

  always_comb begin
    static_cause = CAUSE_NONE;
    if (format_fault) begin
      static_cause = CAUSE_FORMAT;
    end else if (~is_cfg & ~in_cap_tag) begin
      static_cause = CAUSE_TAG;
    end else if (~is_cfg & sealed) begin
      static_cause = CAUSE_SEAL;
    end else if (perm_fault) begin
      static_cause = CAUSE_PERM;
    end
  end

  assign stag_any   = is_store & (in_stag != 4'd0);
  assign stag_fault = is_store & (((in_stag & ~granule_whole) != 4'd0) | (stag_any & ~in_cap[112 + PERM_STORE_CAP]));

  // --------------------------------------------------------------------------
  // Stage D: checks against the configuration
  // --------------------------------------------------------------------------

  // These use the configuration as the request enters stage D. No request
  // can wait in stage D while a CFG takes effect: lanes 1 to 3 are drained
  // first, and port 0 accepts nothing after a CFG until it has left lane 0.
  logic        in_window;
  logic [10:0] table_next;
  logic        table_low_below;
  logic        table_same;
  logic        table_above;
  logic        in_table;
  logic        access_op;
  logic        rewrite_fault;
  logic        tags_fault;
  logic [2:0]  entry_cause;

  assign in_window = window_open & (in_addr[51:48] == window_region);

  // The table spans 2^29 pages from tt_base and wraps at the top of the
  // address space. A page is inside it when its upper 11 bits equal those of
  // tt_base, or exceed them by one while its lower 29 bits are below them.
  assign table_next      = tt_base[51:41] + 11'd1;
  assign table_low_below = greater({36'd0, tt_base[40:12]}, {36'd0, in_addr[40:12]});
  assign table_same      = in_addr[51:41] == tt_base[51:41];
  assign table_above     = in_addr[51:41] == table_next;
  assign in_table        = window_open & (table_low_below ? table_above : table_same);

  assign access_op     = is_load | is_cload | is_store;
  assign tags_fault    = (access_op & in_table) | stag_fault | (stag_any & ~in_window);
  assign rewrite_fault = is_cfg & (((in_addr[7:0] == REG_TT_BASE) & tt_base_written) | ((in_addr[7:0] == REG_WINDOW) & window_written));
  assign entry_cause   = rewrite_fault ? CAUSE_FORMAT : static_cause;

  // --------------------------------------------------------------------------
  // Stage D register
  // --------------------------------------------------------------------------

  logic        static_poison;
  logic        entry_lookup;
  logic        entry_store;

  assign static_poison = entry_cause != CAUSE_NONE;
  assign entry_lookup  = in_window & (is_cload | is_store) & ~static_poison & ~tags_fault;
  assign entry_store   = is_store & ~static_poison & ~tags_fault;

  logic        d_valid;
  logic [2:0]  d_op;
  logic [51:0] d_addr;
  logic [5:0]  d_len;
  logic [7:0]  d_id;
  logic [63:0] d_base_plain;
  logic [64:0] d_top_plain;
  logic [63:0] d_base_flip;
  logic [64:0] d_top_flip;
  logic        d_exp_small;
  logic [5:0]  d_last;
  logic [2:0]  d_static_cause;
  logic        d_static_poison;
  logic        d_tags_fault;
  logic        d_access;
  logic        d_lookup;
  logic        d_store;
  logic        d_credit;
  logic [3:0]  d_written;
  logic [3:0]  d_stag;
  logic        d_move;
  logic        c_free;

  assign in_ready = ~d_valid | d_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (in_ready) begin
      d_valid <= in_valid;
    end
  end

  // The stage D and C registers take their enables through clock gates. Both
  // enables wait for the crossbar's grant, which arrives late in the cycle,
  // and would otherwise fan out to 300 and 85 multiplexers.
  logic d_clk;

  cbc_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (in_ready & in_valid),
    .test_enable (scan_en),
    .gclk        (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_op            <= in_op;
    d_addr          <= in_addr;
    d_len           <= in_len;
    d_id            <= in_id;
    d_base_plain    <= base_plain[63:0];
    d_top_plain     <= top_plain;
    d_base_flip     <= base_flip[63:0];
    d_top_flip      <= top_flip;
    d_exp_small     <= exponent < 6'd51;
    d_last          <= line_last[5:0];
    d_static_cause  <= entry_cause;
    d_static_poison <= static_poison;
    d_tags_fault    <= tags_fault;
    d_access        <= access_op;
    d_lookup        <= entry_lookup;
    d_store         <= entry_store;
    d_credit        <= entry_lookup & is_cload;
    d_written       <= granule_written & {4{entry_store}};
    d_stag          <= in_stag & {4{entry_lookup & is_store}};
  end

  // --------------------------------------------------------------------------
  // Stage C: bounds and cause
  // --------------------------------------------------------------------------

  // Only bounds_fault is decided here. Every other cause and every field that
  // a poison clears was settled at stage D, so the compare trees are followed
  // by one gate on each field.
  logic [63:0] base;
  logic [64:0] top;
  logic        top_fix;
  logic        top_upper;
  logic        below_base;
  logic        within_top;
  logic        bounds_fault;
  logic        poison;
  logic [2:0]  cause;
  cbc_req_t    checked;

  assign base = d_base_plain ^ d_base_flip;
  assign top  = d_top_plain ^ d_top_flip;

  // The request address has 52 bits, so the bits of base and top above them
  // enter the result through an OR beside each tree.
  assign top_fix    = d_exp_small & ((top[64:63] - {1'b0, base[63]}) > 2'd1);
  assign top_upper  = (top[64] ^ top_fix) | (top[63:52] != 12'd0);
  assign below_base = (base[63:52] != 12'd0) | greater({13'd0, base[51:0]}, {13'd0, d_addr});
  assign within_top = top_upper | greater({13'd0, top[51:0]}, {13'd0, d_addr[51:6], d_last});

  assign bounds_fault = d_access & (below_base | ~within_top);
  assign poison       = d_static_poison | d_tags_fault | bounds_fault;

  always_comb begin
    if (d_static_poison) begin
      cause = d_static_cause;
    end else if (bounds_fault) begin
      cause = CAUSE_BOUNDS;
    end else if (d_tags_fault) begin
      cause = CAUSE_TAGS;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  always_comb begin
    checked        = '0;
    checked.op     = d_op;
    checked.addr   = d_addr;
    checked.len    = d_len;
    checked.id     = d_id;
    checked.poison = poison;
    checked.cause  = cause;
    checked.lookup = d_lookup & ~bounds_fault;
    checked.clear  = d_store & ~bounds_fault;
    checked.wmask  = d_written & {4{~bounds_fault}};
    checked.stag   = d_stag & {4{~bounds_fault}};
    checked.credit = d_credit & ~bounds_fault;
  end

  // --------------------------------------------------------------------------
  // Stage C register and hand-off
  // --------------------------------------------------------------------------

  logic     c_valid_q;
  cbc_req_t c_req_q;
  logic     c_has_credit;
  logic     c_move;
  logic     credit_wait;
  logic     cfg_hold;

  assign c_free = ~c_valid_q | c_move;
  assign d_move = d_valid & c_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else if (c_free) begin
      c_valid_q <= d_valid;
    end
  end

  logic c_clk;

  cbc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (d_move),
    .test_enable (scan_en),
    .gclk        (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_req_q <= checked;
  end

  // A credited CLOAD is offered in the cycle that it takes its credit only
  // while the tracker reports that every lane can be granted. Otherwise it
  // waits one cycle for the grant, to keep the tracker's grant logic out of
  // the crossbar path.
  assign credit_take = c_valid_q & c_req_q.credit & ~c_has_credit;
  assign credit_wait = c_req_q.credit & ~c_has_credit & ~credit_ample;

  // The CFG on port 0 waits here until cbc_config has drained the block and
  // applied it. Every CFG waits, refused or not, so that ordering is the same.
  assign cfg_hold    = (LANE == 0) & (c_req_q.op == OP_CFG) & ~cfg_release;
  assign cfg_waiting = (LANE == 0) & c_valid_q & (c_req_q.op == OP_CFG);

  assign c_valid = c_valid_q & ~credit_wait & ~cfg_hold;
  assign c_req   = c_req_q;
  assign c_move  = c_valid & c_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_has_credit <= 1'b0;
    end else if (c_move) begin
      c_has_credit <= 1'b0;
    end else if (credit_take & credit_grant) begin
      c_has_credit <= 1'b1;
    end
  end

  assign busy = d_valid | c_valid_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(c_valid_q && c_req_q.poison && (c_req_q.lookup || c_req_q.clear || c_req_q.credit)))
        else $error("cbc_lane %0d: poisoned request with lookup, clear or credit", LANE);
      assert (!(c_valid_q && (c_req_q.stag != 4'd0) && !c_req_q.lookup))
        else $error("cbc_lane %0d: store-tag flags without lookup", LANE);
      assert (!(credit_take && credit_ample && !credit_grant))
        else $error("cbc_lane %0d: credit refused while ample", LANE);
      assert (!(c_move && c_req_q.credit && !c_has_credit && !(credit_take && credit_grant)))
        else $error("cbc_lane %0d: CLOAD left without a credit", LANE);
      assert (!(c_ready && !c_valid))
        else $error("cbc_lane %0d: taken while not valid", LANE);
    end
  end

endmodule
