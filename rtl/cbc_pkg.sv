// ============================================================================
// cbc_pkg.sv    shared encodings and request record
// ============================================================================

package cbc_pkg;

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------
  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_CLOAD = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_CFG   = 3'd3;

  // --------------------------------------------------------------------------
  // Poison causes, in priority order
  // --------------------------------------------------------------------------
  localparam logic [2:0] CAUSE_NONE   = 3'd0;
  localparam logic [2:0] CAUSE_TAG    = 3'd1;
  localparam logic [2:0] CAUSE_SEAL   = 3'd2;
  localparam logic [2:0] CAUSE_PERM   = 3'd3;
  localparam logic [2:0] CAUSE_BOUNDS = 3'd4;
  localparam logic [2:0] CAUSE_FORMAT = 3'd5;
  localparam logic [2:0] CAUSE_TAGS   = 3'd6;
  localparam logic [2:0] CAUSE_PARITY = 3'd7;

  // --------------------------------------------------------------------------
  // Capability permission bits (cap[127:112])
  // --------------------------------------------------------------------------
  localparam int PERM_LOAD      = 2;
  localparam int PERM_STORE     = 3;
  localparam int PERM_LOAD_CAP  = 4;
  localparam int PERM_STORE_CAP = 5;

  // --------------------------------------------------------------------------
  // Configuration registers (CFG address bits 7:0)
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_TT_BASE   = 8'h00;
  localparam logic [7:0] REG_WINDOW    = 8'h01;
  localparam logic [7:0] REG_FLUSH     = 8'h02;
  localparam logic [7:0] REG_ERR_CLEAR = 8'h03;

  // --------------------------------------------------------------------------
  // Checked request, from a lane through the crossbar to a bank
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  op;
    logic [51:0] addr;
    logic [5:0]  len;
    logic [7:0]  id;
    logic        poison;
    logic [2:0]  cause;
    logic        lookup;   // unpoisoned CLOAD or STORE inside the window
    logic        clear;    // unpoisoned STORE: runs the tracker clearing compare
    logic [3:0]  wmask;    // granules of the line that the STORE writes
    logic [3:0]  stag;     // store-tag flags to write (lookup STOREs only)
    logic        credit;   // CLOAD that holds a tracker credit
  } cbc_req_t;

endpackage
