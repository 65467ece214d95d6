// Hornbeam-SF shared definitions

package hsf_pkg;

  // sizing
  localparam int WAYS       = 8;
  localparam int MACROS     = WAYS / 2;
  localparam int SETS       = 256;
  localparam int SET_W      = 8;
  localparam int ADDR_W     = 38;
  localparam int TAG_W      = 30;
  localparam int AGENTS     = 16;
  localparam int AGENT_W    = 4;
  localparam int ENTRY_W    = 48;
  localparam int CODE_W     = 55;
  localparam int WORD_W     = 128;
  localparam int BANKS      = 4;

  // bank queues
  localparam int RSPQ_DEPTH = 16;
  localparam int RSPQ_W     = 4;
  localparam int VT_DEPTH   = 32;
  localparam int VT_W       = 5;
  localparam int WB_DEPTH   = 4;
  localparam int CMD_FIFO   = 4;

  // bank way and word indices
  localparam int WAY_W      = $clog2(WAYS);
  localparam int MACRO_W    = (MACROS > 2) ? $clog2(MACROS) : 1;
  localparam int WORD_USED  = 2 * CODE_W;

  // bank pipeline request sources
  localparam logic [2:0] REQ_SLICE     = 3'd0;
  localparam logic [2:0] REQ_SECONDARY = 3'd1;
  localparam logic [2:0] REQ_INSERT    = 3'd2;
  localparam logic [2:0] REQ_EXPORT    = 3'd3;
  localparam logic [2:0] REQ_SWEEP     = 3'd4;

  // request carried down the bank pipeline
  typedef struct packed {
    logic [2:0]         kind;
    logic [1:0]         op;
    logic [AGENT_W-1:0] agent;
    logic [ADDR_W-1:0]  addr;
    logic [RSPQ_W-1:0]  tag;
    logic [1:0]         source;
    logic [AGENTS-1:0]  presence;
    logic [1:0]         state;
    logic [1:0]         class_bank;
    logic [MACRO_W-1:0] pass;
    logic               last_pass;
    logic               changing;
    logic               wb_reserved;
    logic               vt_reserved;
    logic               passed;
  } bank_request_t;

  // slice opcodes
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_ADD    = 2'd1;
  localparam logic [1:0] OP_OWN    = 2'd2;
  localparam logic [1:0] OP_REMOVE = 2'd3;

  // entry states
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SHARED  = 2'd1;
  localparam logic [1:0] ST_UNIQUE  = 2'd2;

  // walker commands on the bank's command port
  localparam logic [1:0] CMD_INSERT = 2'd0;
  localparam logic [1:0] CMD_EXPORT = 2'd1;
  localparam logic [1:0] CMD_SWEEP  = 2'd2;
  localparam logic [1:0] CMD_POISON = 2'd3;

  // home bank with all four banks on
  function automatic logic [1:0] home4(input logic [ADDR_W-1:0] addr);
    logic [1:0] fold;
    fold = 2'd0;
    for (int i = 0; i < TAG_W / 2; i++) begin
      fold = fold ^ addr[SET_W + 2 * i +: 2];
    end
    return fold;
  endfunction

  // survivor number with one bank gated
  // Sum the base-4 digits, since 4 is 1 modulo 3, then fold the small sum.
  function automatic logic [1:0] home3(input logic [ADDR_W-1:0] addr);
    logic [5:0] digits;
    logic [3:0] folded;
    logic [2:0] reduced;
    digits = 6'd0;
    for (int i = 0; i < ADDR_W / 2; i++) begin
      digits = digits + 6'(addr[2 * i +: 2]);
    end
    folded = 4'(digits[1:0]) + 4'(digits[3:2]) + 4'(digits[5:4]);
    reduced = 3'(folded[1:0]) + 3'(folded[3:2]);
    if (reduced >= 3'd6) begin
      return 2'(reduced - 3'd6);
    end
    if (reduced >= 3'd3) begin
      return 2'(reduced - 3'd3);
    end
    return reduced[1:0];
  endfunction

  // bank that serves survivor number n when bank g is gated
  function automatic logic [1:0] survivor(input logic [1:0] gated, input logic [1:0] n);
    return (n < gated) ? n : n + 2'd1;
  endfunction

endpackage
