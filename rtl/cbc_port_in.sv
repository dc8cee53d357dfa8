// ============================================================================
// cbc_port_in.sv    request port register and skid buffer
// ============================================================================

module cbc_port_in
  import cbc_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Request pins
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_op,
  input  logic [51:0]  req_addr,
  input  logic [5:0]   req_len,
  input  logic [7:0]   req_id,
  input  logic [3:0]   req_stag,
  input  logic [127:0] req_cap,
  input  logic         req_cap_tag,

  // Control from cbc_config
  input  logic         accept,
  input  logic         fence,

  // Oldest request, to the lane
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_op,
  output logic [51:0]  out_addr,
  output logic [5:0]   out_len,
  output logic [7:0]   out_id,
  output logic [3:0]   out_stag,
  output logic [127:0] out_cap,
  output logic         out_cap_tag,

  // Configuration packet in the port register
  output logic         arrival_cfg,
  output logic [63:0]  arrival_value
);

  localparam int WIDTH = 3 + 52 + 6 + 8 + 4 + 128 + 1;

  logic              ready_q;
  logic              port_valid;
  logic [WIDTH-1:0]  port_data;
  logic [WIDTH-1:0]  skid_data [2];
  logic [1:0]        skid_after;
  logic [1:0]        skid_count;
  logic              skid_head;
  logic              head_after;
  logic [WIDTH-1:0]  head_data;
  logic              pop;
  logic              push;
  logic              accepted;
  logic [1:0]        count_next;
  logic              cfg_accepted;
  logic              skid_head_next;
  logic [6:0]        skid_exponent_next [2];
  logic [6:0]        head_exponent_next;
  logic [6:0]        head_exponent;
  logic [127:0]      head_cap;
  logic [15:0]       from_port;
  logic [15:0]       head_slot;
  logic [WIDTH-1:0]  skid_head_data;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The data flip-flops load every cycle without an enable, so that nothing but
  // wire stands between the late request pins and the register.
  assign accepted = req_valid & req_ready;

  always_ff @(posedge clk) begin
    port_data <= {req_op, req_addr, req_len, req_id, req_stag, req_cap, req_cap_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accepted;
    end
  end

  assign arrival_cfg   = port_valid & (port_data[WIDTH-1 -: 3] == OP_CFG);
  assign arrival_value = port_data[64:1];

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Entries that arrive while the fence is up are marked, and a marked head is
  // withheld until the fence falls. Marks are dropped once the fence is down.
  assign skid_head_data = pick(skid_data[0], skid_data[1], head_slot);
  assign head_data      = pick(skid_head_data, port_data, from_port);
  assign head_after     = (skid_count == 2'd0) ? fence : skid_after[skid_head];
  assign out_valid      = ((skid_count != 2'd0) | port_valid) & ~(head_after & fence);

  assign pop  = out_valid & out_ready;
  assign push = port_valid & ~(pop & (skid_count == 2'd0));

  always_comb begin
    count_next = skid_count;
    if (push & ~(pop & (skid_count != 2'd0))) begin
      count_next = skid_count + 2'd1;
    end else if (~push & pop & (skid_count != 2'd0)) begin
      count_next = skid_count - 2'd1;
    end
  end

  // The free slot takes the port register whenever it holds a request, pushed
  // or not, so that the late pop stays off the enables of 404 flip-flops. A
  // request that bypasses the buffer leaves a copy in a slot that counts as free.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      skid_data[skid_head ^ skid_count[0]] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_after <= 2'b00;
    end else begin
      skid_count <= count_next;
      if (pop & (skid_count != 2'd0)) begin
        skid_head <= ~skid_head;
      end
      skid_after <= skid_after & {2{fence}};
      if (push) begin
        skid_after[skid_head ^ skid_count[0]] <= fence;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiplexer selects
  // --------------------------------------------------------------------------

  // The selects of the bypass and slot multiplexers are registered in sixteen
  // copies each, every copy driving one slice of about 13 bits, so that no
  // select net with 200 loads stands ahead of the lane's decode. The copies
  // are kept apart through synthesis.
  function automatic logic [WIDTH-1:0] pick(input logic [WIDTH-1:0] low,
                                            input logic [WIDTH-1:0] high,
                                            input logic [15:0]      select);
    logic [WIDTH-1:0] result;
    for (int i = 0; i < WIDTH; i++) begin
      result[i] = select[i * 16 / WIDTH] ? high[i] : low[i];
    end
    return result;
  endfunction

  for (genvar copy = 0; copy < 16; copy++) begin : g_select
    logic from_port_q;
    logic head_slot_q;

    (* keep *) always_ff @(posedge clk) begin
      from_port_q <= !rst_n || (count_next == 2'd0);
      head_slot_q <= rst_n && skid_head_next;
    end

    assign from_port[copy] = from_port_q;
    assign head_slot[copy] = head_slot_q;
  end

  // --------------------------------------------------------------------------
  // Head exponent
  // --------------------------------------------------------------------------

  // The exponent fields of the head request (cap bits 90, 80:78 and 66:64)
  // have a register of their own, loaded with the next head's fields, so that
  // the lane's exponent decode starts at a flip-flop and not behind the
  // bypass multiplexer. Every other field comes through the multiplexer.
  function automatic logic [6:0] exponent_fields(input logic [127:0] cap);
    return {cap[90], cap[80:78], cap[66:64]};
  endfunction

  always_comb begin
    skid_exponent_next[0] = exponent_fields(skid_data[0][128:1]);
    skid_exponent_next[1] = exponent_fields(skid_data[1][128:1]);
    if (push) begin
      skid_exponent_next[skid_head ^ skid_count[0]] = exponent_fields(port_data[128:1]);
    end
    skid_head_next = skid_head ^ (pop & (skid_count != 2'd0));
    if (!rst_n || (count_next == 2'd0)) begin
      head_exponent_next = exponent_fields(req_cap);
    end else begin
      head_exponent_next = skid_exponent_next[skid_head_next];
    end
  end

  always_ff @(posedge clk) begin
    head_exponent <= head_exponent_next;
  end

  assign head_cap = head_data[128:1];

  assign {out_op, out_addr, out_len, out_id, out_stag} = head_data[WIDTH-1:129];
  assign out_cap_tag = head_data[0];
  assign out_cap     = {head_cap[127:91], head_exponent[6], head_cap[89:81], head_exponent[5:3],
                        head_cap[77:67], head_exponent[2:0], head_cap[63:0]};

  // --------------------------------------------------------------------------
  // Registered ready
  // --------------------------------------------------------------------------

  // Ready is set only while the skid buffer can still take the request in the
  // port register and one more. The configuration port also closes for one
  // cycle after it accepts a CFG, so that only one CFG is ever in flight.
  assign cfg_accepted = CONFIG_PORT & accepted & (req_op == OP_CFG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept & ~cfg_accepted & ((count_next + {1'b0, accepted}) <= 2'd1);
    end
  end

  assign req_ready = ready_q & rst_n;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (skid_count == 2'd2)))
        else $error("cbc_port_in: skid buffer overflow");
      assert ((from_port == {16{skid_count == 2'd0}}) && (head_slot == {16{skid_head}}))
        else $error("cbc_port_in: a multiplexer select differs from the skid state");
      assert (!((skid_count != 2'd0) || port_valid) || (head_exponent == exponent_fields(head_data[128:1])))
        else $error("cbc_port_in: head exponent differs from the head request");
    end
  end

endmodule
