// ============================================================================
// cbc_tracker.sv    in-flight capability loads, credits and tag responses
// ============================================================================

module cbc_tracker #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  bank_init_done,

  // Credits
  input  logic [3:0]  credit_take,
  output logic [3:0]  credit_grant,
  output logic        credit_ample,
  input  logic [3:0]  credit_drop,

  // Banks
  input  logic [3:0]  alloc_valid,
  input  logic [7:0]  alloc_id [4],
  input  logic [45:0] alloc_line [4],
  input  logic [1:0]  alloc_granule [4],
  input  logic [3:0]  clear_valid,
  input  logic [45:0] clear_line [4],
  input  logic [3:0]  clear_mask [4],
  input  logic [3:0]  word_valid,
  input  logic [3:0]  word_bit,

  // Response port
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_id,
  output logic        rsp_tag_valid,
  output logic [7:0]  rsp_tag_id,
  output logic        rsp_tag
);

  localparam int DEPTH = TRACKER_DEPTH;

  // --------------------------------------------------------------------------
  // Free entry search
  // --------------------------------------------------------------------------

  // Each search is a log-depth prefix over the entries. The second search
  // counts the free entries below each one up to two, in parallel with the
  // first.
  function automatic logic [DEPTH-1:0] first_set(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] one;
    one = bits << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      one = one | (one << step);
    end
    return bits & ~one;
  endfunction

  function automatic logic [DEPTH-1:0] second_set(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] one;
    logic [DEPTH-1:0] two;
    one = bits << 1;
    two = '0;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      two = two | (two << step) | (one & (one << step));
      one = one | (one << step);
    end
    return bits & one & ~two;
  endfunction

  function automatic logic [DEPTH-1:0] reversed(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++) begin
      result[i] = bits[DEPTH - 1 - i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Port opening
  // --------------------------------------------------------------------------

  // Opens two edges after the directories are cleared, in step with the
  // request ports, and stays open through MBIST.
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

  assign rsp_ready = port_open & rst_n;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_tag;
  logic [7:0]       entry_id [DEPTH];
  logic [45:0]      entry_line [DEPTH];
  logic [1:0]       entry_granule [DEPTH];

  logic [DEPTH-1:0] pick [4];
  logic [DEPTH-1:0] bank_pick [4];
  logic [DEPTH-1:0] last_pick [4];
  logic [DEPTH-1:0] alloc_hit;
  logic [DEPTH-1:0] word_zero;
  logic [DEPTH-1:0] clear_hit;
  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] free_match;
  logic             free_found;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // Four free entries are picked one cycle ahead: the lowest, the highest,
  // the second lowest and the second highest. The k-th allocating bank takes
  // pick k, and the first k picks are distinct whenever k entries are free,
  // which the credits guarantee.
  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] free_next;
  logic [3:0]       alloc_more;

  always_comb begin
    int order;
    order = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_pick[bank] = pick[order];
      if (alloc_valid[bank]) begin
        order = order + 1;
      end
    end
  end

  // The first n picks are in use when n banks allocate.
  assign alloc_more[0] = alloc_valid != 4'b0000;
  assign alloc_more[1] = (alloc_valid & (alloc_valid - 4'd1)) != 4'b0000;
  assign alloc_more[2] = (alloc_valid[0] & alloc_valid[1] & (alloc_valid[2] | alloc_valid[3]))
                       | (alloc_valid[2] & alloc_valid[3] & (alloc_valid[0] | alloc_valid[1]));
  assign alloc_more[3] = alloc_valid == 4'b1111;

  always_comb begin
    used = '0;
    for (int order = 0; order < 4; order++) begin
      if (alloc_more[order]) begin
        used = used | pick[order];
      end
    end
  end

  assign alloc_hit = used;
  assign free_next = ~entry_valid & ~used;

  always_ff @(posedge clk) begin
    pick[0] <= first_set(free_next);
    pick[1] <= reversed(first_set(reversed(free_next)));
    pick[2] <= second_set(free_next);
    pick[3] <= reversed(second_set(reversed(free_next)));
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (alloc_valid[bank]) begin
        last_pick[bank] <= bank_pick[bank];
      end
    end
  end

  // Each entry's ID, line and granule load only at allocation, behind a
  // clock gate of their own.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  id_next;
    logic [45:0] line_next;
    logic [1:0]  granule_next;
    logic [7:0]  id_q;
    logic [45:0] line_q;
    logic [1:0]  granule_q;

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_hit[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_comb begin
      id_next      = '0;
      line_next    = '0;
      granule_next = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (alloc_valid[bank] & bank_pick[bank][entry]) begin
          id_next      = id_next | alloc_id[bank];
          line_next    = line_next | alloc_line[bank];
          granule_next = granule_next | alloc_granule[bank];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      id_q      <= id_next;
      line_q    <= line_next;
      granule_q <= granule_next;
    end

    assign entry_id[entry]      = id_q;
    assign entry_line[entry]    = line_q;
    assign entry_granule[entry] = granule_q;
  end

  // --------------------------------------------------------------------------
  // Word bits and clears
  // --------------------------------------------------------------------------

  // A bank's word bit belongs to the entry that it allocated one cycle
  // earlier.
  always_comb begin
    word_zero = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (word_valid[bank] & ~word_bit[bank]) begin
        word_zero = word_zero | last_pick[bank];
      end
    end
  end

  // Only the bank that owns a line can clear it, so each entry is compared
  // with the clear of its own bank (line bits 5:4, address bits 11:10).
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [1:0]  owner;
      logic [45:0] line;
      owner            = entry_line[entry][5:4];
      line             = clear_line[owner];
      clear_hit[entry] = clear_valid[owner]
                       & clear_mask[owner][entry_granule[entry]]
                       & (entry_line[entry][45:6] == line[45:6])
                       & (entry_line[entry][3:0] == line[3:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  // A clear wins over a word bit of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tag   <= '0;
    end else begin
      entry_valid <= (entry_valid & ~free_match) | alloc_hit;
      entry_tag   <= (entry_tag & ~word_zero & ~clear_hit) | alloc_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Response lookup
  // --------------------------------------------------------------------------

  // The ID is compared in the cycle after acceptance and the tag read in the
  // next, so that a clear made at the accepting edge is included.
  logic        lookup_valid;
  logic [7:0]  lookup_id;
  logic        read_valid;
  logic [7:0]  read_id;
  logic        read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      lookup_valid <= rsp_valid & rsp_ready;
      read_valid   <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_id <= rsp_id;
    read_id   <= lookup_id;
  end

  // An entry matched in the cycle before is still valid until the next edge,
  // so it is left out here, or a response one cycle behind finds it again.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      lookup_match[entry] = lookup_valid
                          & entry_valid[entry]
                          & ~free_match[entry]
                          & (entry_id[entry] == lookup_id);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_match <= '0;
    end else begin
      free_match <= lookup_match;
    end
  end

  assign free_found = free_match != '0;
  assign read_tag   = (free_match & entry_tag) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_tag_valid <= 1'b0;
      rsp_tag_id    <= 8'd0;
      rsp_tag       <= 1'b0;
    end else begin
      rsp_tag_valid <= read_valid;
      rsp_tag_id    <= read_id;
      rsp_tag       <= read_valid & read_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Credit pool
  // --------------------------------------------------------------------------

  localparam int POOL_BITS = $clog2(DEPTH + 5) + 1;

  logic [POOL_BITS-1:0] pool;
  logic [POOL_BITS-1:0] pool_returned;
  logic [POOL_BITS-1:0] pool_after [5];
  logic [4:0]           ample_after;
  logic [4:1]           pool_holds;
  logic [2:0]           taken_below;
  logic [2:0]           granted;
  logic [2:0]           returned;

  // Credits go to the lowest lanes that ask, so a lane is granted when
  // fewer lanes below it ask than the pool holds.
  always_comb begin
    for (int count = 1; count <= 4; count++) begin
      pool_holds[count] = pool >= POOL_BITS'(count);
    end
    taken_below = 3'd0;
    granted     = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      credit_grant[lane] = credit_take[lane] & pool_holds[taken_below + 3'd1];
      taken_below        = taken_below + 3'(credit_take[lane]);
      granted            = granted + 3'(credit_grant[lane]);
    end
  end

  always_comb begin
    returned = 3'(free_found);
    for (int bank = 0; bank < 4; bank++) begin
      returned = returned + 3'(credit_drop[bank]);
    end
  end

  // The returned credits are added first, and the five outcomes of the
  // grants are formed beside them, so that the late grant count only
  // selects one.
  assign pool_returned = pool + POOL_BITS'(returned);

  always_comb begin
    for (int count = 0; count <= 4; count++) begin
      pool_after[count]  = pool_returned - POOL_BITS'(count);
      ample_after[count] = pool_returned >= POOL_BITS'(count + 4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool         <= POOL_BITS'(DEPTH);
      credit_ample <= 1'b1;
    end else begin
      pool         <= pool_after[granted];
      credit_ample <= ample_after[granted];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [POOL_BITS-1:0] entry_count;

  always_comb begin
    entry_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_count = entry_count + POOL_BITS'(entry_valid[entry]);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ((alloc_hit & entry_valid) == '0)
        else $error("cbc_tracker: allocation into a valid entry");
      assert ($countones(alloc_hit) == $countones(alloc_valid))
        else $error("cbc_tracker: %0d allocations found %0d free entries", $countones(alloc_valid), $countones(alloc_hit));
      assert (entry_count + pool <= POOL_BITS'(DEPTH))
        else $error("cbc_tracker: %0d entries and %0d credits exceed the depth", entry_count, pool);
      assert ($onehot0(lookup_match))
        else $error("cbc_tracker: ID %0d held by several entries", lookup_id);
    end
  end

  initial begin
    assert ((TRACKER_DEPTH >= 16) && (TRACKER_DEPTH <= 48))
      else $error("cbc_tracker: TRACKER_DEPTH %0d outside 16 to 48", TRACKER_DEPTH);
  end

endmodule
