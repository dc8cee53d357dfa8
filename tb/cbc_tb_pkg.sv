// ============================================================================
// cbc_tb_pkg.sv    bench encodings, capabilities and lane rules
// ============================================================================

package cbc_tb_pkg;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam bit [2:0] OP_LOAD  = 3'd0;
  localparam bit [2:0] OP_CLOAD = 3'd1;
  localparam bit [2:0] OP_STORE = 3'd2;
  localparam bit [2:0] OP_CFG   = 3'd3;

  localparam bit [2:0] CAUSE_NONE   = 3'd0;
  localparam bit [2:0] CAUSE_TAG    = 3'd1;
  localparam bit [2:0] CAUSE_SEAL   = 3'd2;
  localparam bit [2:0] CAUSE_PERM   = 3'd3;
  localparam bit [2:0] CAUSE_BOUNDS = 3'd4;
  localparam bit [2:0] CAUSE_FORMAT = 3'd5;
  localparam bit [2:0] CAUSE_TAGS   = 3'd6;
  localparam bit [2:0] CAUSE_PARITY = 3'd7;

  localparam int PERM_LOAD      = 2;
  localparam int PERM_STORE     = 3;
  localparam int PERM_LOAD_CAP  = 4;
  localparam int PERM_STORE_CAP = 5;

  localparam bit [7:0] REG_TT_BASE   = 8'h00;
  localparam bit [7:0] REG_WINDOW    = 8'h01;
  localparam bit [7:0] REG_FLUSH     = 8'h02;
  localparam bit [7:0] REG_ERR_CLEAR = 8'h03;

  localparam bit [17:0] OTYPE_UNSEALED = 18'h3FFFF;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // The design's default depth, unless the build defines CBC_TRACKER_DEPTH,
  // which the bench then also passes to the design.
`ifdef CBC_TRACKER_DEPTH
  localparam int        TRACKER_DEPTH = `CBC_TRACKER_DEPTH;
`else
  localparam int        TRACKER_DEPTH = 16;
`endif
  localparam int        INIT_CYCLES   = 128;
  localparam bit [51:0] TT_BASE       = 52'h3_4000_0000_0000;
  localparam bit [3:0]  REGION        = 4'h3;

  localparam bit [31:0] IDCODE        = 32'h0CBC_0001;
  localparam bit [3:0]  IR_IDCODE     = 4'h1;
  localparam bit [3:0]  IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0]  IR_MBIST_STAT = 4'h9;
  localparam bit [3:0]  IR_BYPASS     = 4'hF;

  // ==========================================================================
  // Types
  // ==========================================================================

  // The bounds are those the capability was built with. A request from the
  // check vectors carries its expected cause instead.
  typedef struct {
    bit [2:0]   op;
    bit [51:0]  addr;
    bit [5:0]   len;
    bit [7:0]   id;
    bit [3:0]   stag;
    bit [127:0] cap;
    bit         cap_tag;
    bit [63:0]  base;
    bit [64:0]  top;
    bit         given;
    bit [2:0]   given_cause;
    bit         probe;
  } request_t;

  typedef struct {
    bit         tt_written;
    bit         window_written;
    bit [51:0]  tt_base;
    bit [3:0]   region;
  } config_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic bit [63:0] rnd64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rnd64() % 64'(n));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + rnd(high - low + 1);
  endfunction

  // Fixed contents of tag-table words never written
  function automatic bit [63:0] hash64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // ==========================================================================
  // Capabilities
  // ==========================================================================

  function automatic bit [15:0] perms_all();
    return 16'hFFFF;
  endfunction

  // Bounds [0, 2^64): IE = 1, E = 52, T = 0x1000 << 52
  function automatic bit [127:0] cap_root(bit [15:0] perms, bit [63:0] cursor);
    bit [127:0] cap;
    cap          = '0;
    cap[127:112] = perms;
    cap[108:91]  = OTYPE_UNSEALED;
    cap[90]      = 1'b1;
    cap[89:78]   = 12'h006;
    cap[77:64]   = 14'h0004;
    cap[63:0]    = cursor;
    return cap;
  endfunction

  // Bounds [base, base + length) with IE = 0 and the cursor at the base. The
  // reference model decodes this exactly for any base and a length below 4096.
  function automatic bit [127:0] cap_small(bit [15:0] perms, bit [63:0] base, int length);
    bit [127:0] cap;
    bit [63:0]  top;
    top          = base + 64'(length);
    cap          = '0;
    cap[127:112] = perms;
    cap[108:91]  = OTYPE_UNSEALED;
    cap[90]      = 1'b0;
    cap[89:78]   = top[11:0];
    cap[77:64]   = base[13:0];
    cap[63:0]    = base;
    return cap;
  endfunction

  function automatic bit small_fits(bit [63:0] base, int length);
    return length > 0 && length < 4096 && base + 64'(length) <= 64'h0010_0000_0000_0000;
  endfunction

  // ==========================================================================
  // Address fields
  // ==========================================================================

  function automatic bit [45:0] line_of(bit [51:0] addr);
    return addr[51:6];
  endfunction

  function automatic bit [37:0] word_of(bit [51:0] addr);
    return addr[47:10];
  endfunction

  function automatic bit [51:0] tt_address(bit [51:0] tt_base, bit [37:0] word);
    return {tt_base[51:12], 12'h000} + {11'h000, word, 3'b000};
  endfunction

  // Granules of the line that an access touches
  function automatic bit [3:0] touch_mask(bit [51:0] addr, bit [5:0] len);
    bit [3:0] mask;
    int first, last;
    first = int'(addr[5:0]);
    last  = first + int'(len);
    for (int g = 0; g < 4; g++)
      mask[g] = (first <= 16 * g + 15) && (last >= 16 * g);
    return mask;
  endfunction

  // Granules of the line that an access covers whole
  function automatic bit [3:0] whole_mask(bit [51:0] addr, bit [5:0] len);
    bit [3:0] mask;
    int first, last;
    first = int'(addr[5:0]);
    last  = first + int'(len);
    for (int g = 0; g < 4; g++)
      mask[g] = (first <= 16 * g) && (last >= 16 * g + 15);
    return mask;
  endfunction

  function automatic bit window_open(config_t cfg);
    return cfg.tt_written && cfg.window_written;
  endfunction

  function automatic bit in_window(config_t cfg, bit [51:0] addr);
    return window_open(cfg) && addr[51:48] == cfg.region;
  endfunction

  function automatic bit in_tag_table(config_t cfg, bit [51:0] addr);
    return addr[51:12] >= cfg.tt_base[51:12] && (addr[51:12] - cfg.tt_base[51:12]) < 40'h20000000;
  endfunction

  // ==========================================================================
  // Lane check
  // ==========================================================================

  // Cause of a request at the lane, in priority order
  function automatic bit [2:0] lane_cause(request_t req, int port, config_t cfg);
    bit [15:0] perms;
    bit [3:0]  whole;
    bit [64:0] last;

    if (req.op > OP_CFG)
      return CAUSE_FORMAT;
    if (req.op == OP_CFG) begin
      if (port != 0 || req.addr[7:0] > REG_ERR_CLEAR)
        return CAUSE_FORMAT;
      if (req.addr[7:0] == REG_TT_BASE && cfg.tt_written)
        return CAUSE_FORMAT;
      if (req.addr[7:0] == REG_WINDOW && cfg.window_written)
        return CAUSE_FORMAT;
      return CAUSE_NONE;
    end
    if (int'(req.addr[5:0]) + int'(req.len) > 63)
      return CAUSE_FORMAT;
    if (req.op == OP_CLOAD && (req.len != 6'd15 || req.addr[3:0] != 0))
      return CAUSE_FORMAT;

    if (!req.cap_tag)
      return CAUSE_TAG;
    if (req.cap[108:91] != OTYPE_UNSEALED)
      return CAUSE_SEAL;

    perms = req.cap[127:112];
    if (req.op == OP_LOAD && !perms[PERM_LOAD])
      return CAUSE_PERM;
    if (req.op == OP_CLOAD && !(perms[PERM_LOAD] && perms[PERM_LOAD_CAP]))
      return CAUSE_PERM;
    if (req.op == OP_STORE && !perms[PERM_STORE])
      return CAUSE_PERM;

    last = 65'(req.addr) + 65'(req.len) + 65'd1;
    if (64'(req.addr) < req.base || last > req.top)
      return CAUSE_BOUNDS;

    if (window_open(cfg) && in_tag_table(cfg, req.addr))
      return CAUSE_TAGS;
    if (req.op == OP_STORE && req.stag != 0) begin
      whole = whole_mask(req.addr, req.len);
      if ((req.stag & ~whole) != 0 || !in_window(cfg, req.addr) || !perms[PERM_STORE_CAP])
        return CAUSE_TAGS;
    end
    return CAUSE_NONE;
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_LOAD:  return "LOAD";
      OP_CLOAD: return "CLOAD";
      OP_STORE: return "STORE";
      OP_CFG:   return "CFG";
      default:  return $sformatf("OP%0d", op);
    endcase
  endfunction

endpackage
