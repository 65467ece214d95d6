// Bank slot arbiter (R1)

module hsf_bank_slot
  import hsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    run,
  input  logic                    clearing,
  input  logic [SET_W-1:0]        clear_addr,

  input  logic [1:0]              bank_id,
  input  logic                    map_off,
  input  logic [1:0]              map_bank,
  input  logic                    map_epoch,
  input  logic                    map_rejoin,

  // slice requests
  input  logic                    slice_valid,
  input  logic [ADDR_W-1:0]       slice_addr,
  input  logic [AGENT_W-1:0]      slice_agent,
  input  logic [1:0]              slice_op,
  input  logic [1:0]              slice_home_all,
  input  logic [1:0]              slice_home_survivor,
  input  logic                    slice_set_match,
  output logic                    slice_take,

  // secondary lookups served here
  input  logic                    lookup_valid,
  input  logic [ADDR_W-1:0]       lookup_addr,
  input  logic [1:0]              lookup_source,
  input  logic [RSPQ_W-1:0]       lookup_tag,
  input  logic                    lookup_late,
  input  logic                    lookup_set_match,
  output logic                    lookup_take,

  // walker commands
  input  logic                    command_valid,
  input  logic [1:0]              command_op,
  input  logic [ADDR_W-1:0]       command_addr,
  input  logic [AGENTS-1:0]       command_presence,
  input  logic [1:0]              command_state,
  input  logic [1:0]              command_class,
  input  logic                    command_set_match,
  output logic                    command_take,
  output logic                    poison_write,

  // write buffer
  input  logic                    wb_can_reserve,
  input  logic                    wb_urgent,
  input  logic                    wb_pending,
  input  logic [SET_W-1:0]        drain_set,
  input  logic [MACRO_W-1:0]      drain_macro,
  input  logic [WORD_W-1:0]       drain_word,
  input  logic [WORD_W-1:0]       inject_mask,
  output logic                    drain,
  output logic                    wb_reserve,

  // victim table
  input  logic                    vt_can_reserve,
  output logic                    vt_reserve,

  // response queue
  input  logic                    rq_can_alloc,
  input  logic [RSPQ_W-1:0]       rq_alloc_index,
  output logic                    rq_alloc,
  output logic                    rq_need_secondary,
  output logic [1:0]              rq_secondary_source,

  // export engine
  input  logic                    export_room,

  // secondary lookups sent from here
  input  logic                    slk_credit,
  output logic                    slk_valid,
  output logic [ADDR_W-1:0]       slk_addr,
  output logic [1:0]              slk_dest,
  output logic [RSPQ_W-1:0]       slk_tag,
  output logic                    slk_late,
  output logic                    slk_idle,

  // macro pins
  output logic [MACROS-1:0]       sram_ce,
  output logic [MACROS-1:0]       sram_we,
  output logic [SET_W-1:0]        sram_addr,
  output logic [WORD_W-1:0]       sram_wdata,

  // R2 stage
  output logic                    r2_valid,
  output bank_request_t           r2_request,
  output logic [SET_W-1:0]        r2_set
);

  logic [SET_W-1:0]   slice_set;
  logic [SET_W-1:0]   lookup_set;
  logic [SET_W-1:0]   command_set;
  logic               r2_changing;
  logic               r2_command;
  logic               slice_conflict;
  logic               lookup_conflict;
  logic               command_conflict;
  logic               slice_changing;
  logic               slice_allocates;
  logic               rebuild_move;
  logic               rejoin_move;
  logic               slice_moving;
  logic [1:0]         slice_dest;
  logic [2:0]         credits;
  logic [2:0]         credits_kept;
  logic [2:0]         credits_sent;
  logic               slice_ok;
  logic               lookup_ok;
  logic               command_ok;
  logic               command_insert;
  logic               command_export;
  logic               command_sweep;
  logic               command_poison;
  logic [1:0]         walker_wait;
  logic               walker_first;
  logic               walker_turn;
  logic               slice_waited;
  logic               lookup_waited;
  logic               slice_spared;
  logic               lookup_spared;
  logic               spared;
  logic [1:0]         spare_count;
  logic               spare_spent;
  logic               drain_first;
  logic               drain_passed;
  logic               grant_slice;
  logic               grant_lookup;
  logic               grant_command;
  logic               read;
  logic               slk_send;
  logic [MACRO_W-1:0] sweep_pass;
  logic               sweep_last;
  logic [SET_W-1:0]   read_set;
  bank_request_t      slice_request;
  bank_request_t      lookup_request;
  bank_request_t      command_request;
  bank_request_t      granted;
  logic               r2_gclk;

  assign slice_set = slice_addr[SET_W-1:0];
  assign lookup_set = lookup_addr[SET_W-1:0];
  assign command_set = command_addr[SET_W-1:0];

  // A read one cycle behind a changing request to its set would miss that
  // request's write at R3, so it waits one cycle. A lookup behind an insert
  // or sweep goes on and reads the set as it was, because that write never
  // changes its answer: a moving line is still found in the bank that
  // exports it until the epoch closes, an evicted one in the victim table,
  // and a sweep clears only lines that are no longer looked up here. The
  // FIFOs compare their heads with the set in R2.
  assign r2_set = r2_request.addr[SET_W-1:0];
  assign r2_changing = r2_valid & r2_request.changing;
  assign r2_command = r2_valid & ((r2_request.kind == REQ_INSERT) | (r2_request.kind == REQ_SWEEP));
  assign slice_conflict = r2_changing & slice_set_match & ~(r2_command & ~slice_changing);
  assign lookup_conflict = r2_changing & lookup_set_match & ~r2_command;
  assign command_conflict = r2_changing & command_set_match;

  // migration check
  assign rebuild_move = map_off & map_epoch & ~map_rejoin & (bank_id != map_bank) & (slice_home_all == map_bank);
  assign rejoin_move = map_rejoin & map_epoch & (bank_id == map_bank) & (slice_home_all == map_bank);
  assign slice_moving = rebuild_move | rejoin_move;
  assign slice_dest = rejoin_move ? survivor(map_bank, slice_home_survivor) : map_bank;

  // eligibility of each source
  assign slice_changing = (slice_op != OP_LOOKUP);
  assign slice_allocates = (slice_op == OP_ADD) | (slice_op == OP_OWN);

  assign slice_ok = run
                  & slice_valid
                  & ~slice_conflict
                  & rq_can_alloc
                  & (~slice_changing | wb_can_reserve)
                  & (~slice_allocates | vt_can_reserve)
                  & (~slice_moving | (credits != 3'd0));

  assign lookup_ok = run & lookup_valid & ~lookup_conflict;

  assign command_insert = (command_op == CMD_INSERT);
  assign command_export = (command_op == CMD_EXPORT);
  assign command_sweep = (command_op == CMD_SWEEP);
  assign command_poison = (command_op == CMD_POISON);

  assign command_ok = run
                    & command_valid
                    & ~command_poison
                    & ~command_conflict
                    & (~command_insert | (wb_can_reserve & vt_can_reserve))
                    & (~command_sweep | wb_can_reserve)
                    & (~command_export | (export_room & ~wb_urgent));

  // Slot priority. A full write buffer holds back only the requests that must
  // reserve an entry. A LOOKUP or secondary lookup may go ahead of its drain
  // once, and drain_first then gives the drain the next slot. An export waits
  // for that drain instead, so that the walker never causes it.
  //
  // A lookup has one cycle of the latency limit to spare, and a dual lookup
  // one for both of its banks. The turn spares a lookup that has already lost
  // a slot while eligible, and a late secondary lookup, whose primary lost one
  // in its own bank. A late lookup also goes ahead of the drain's slot once in
  // a row. Each walker command spares at most two lookups, so that lookups
  // arriving in every cycle cannot hold it back. Changing requests always
  // yield to the turn, since they could take every entry that a waiting
  // insert needs.
  assign walker_first = (walker_wait == 2'd3);
  assign lookup_spared = lookup_ok & (lookup_late | lookup_waited);
  assign slice_spared = slice_ok & ~slice_changing & slice_waited;
  assign spared = lookup_spared | slice_spared;
  assign spare_spent = (spare_count == 2'd2);
  assign walker_turn = walker_first & command_ok & (~spared | spare_spent);
  assign grant_command = ~drain_first & command_ok & (walker_turn | (~lookup_ok & ~slice_ok));
  assign grant_lookup = (~drain_first | (lookup_late & ~drain_passed)) & lookup_ok & ~walker_turn;
  assign grant_slice = ~drain_first & slice_ok & ~lookup_ok & ~walker_turn;
  assign read = grant_command | grant_lookup | grant_slice;
  assign drain = run & wb_pending & ~read;

  // A sweep takes one pass for each word of its set, since R4 writes one word a cycle.
  assign sweep_last = (sweep_pass == MACRO_W'(MACROS - 1));

  assign slice_take = grant_slice;
  assign lookup_take = grant_lookup;
  assign poison_write = run & command_valid & command_poison;
  assign command_take = (grant_command & (~command_sweep | sweep_last)) | poison_write;

  // reservations
  assign wb_reserve = (grant_slice & slice_changing) | (grant_command & (command_insert | command_sweep));
  assign vt_reserve = (grant_slice & slice_allocates) | (grant_command & command_insert);

  assign rq_alloc = grant_slice;
  assign rq_need_secondary = slice_moving;
  assign rq_secondary_source = slice_dest;

  // Walker fairness and sweep passes. Count only the slots that an eligible
  // command loses to another read, so that a command held by its own set
  // conflict or reservation cannot later take a lone request's slot. The
  // count stops at 3, where only a lone request still goes ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_wait <= 2'd0;
      spare_count <= 2'd0;
      drain_first <= 1'b0;
      drain_passed <= 1'b0;
      sweep_pass <= '0;
    end else begin
      if (grant_command) begin
        walker_wait <= 2'd0;
      end else if (command_ok & read & ~walker_first) begin
        walker_wait <= walker_wait + 2'd1;
      end
      if (grant_command) begin
        spare_count <= 2'd0;
      end else if (walker_first & command_ok & ~drain_first & spared & ~spare_spent) begin
        spare_count <= spare_count + 2'd1;
      end
      drain_first <= wb_urgent & read;
      drain_passed <= drain_first & grant_lookup;
      if (grant_command & command_sweep) begin
        sweep_pass <= sweep_last ? '0 : sweep_pass + 1'b1;
      end
    end
  end

  // Mark each port's head that lost a slot while eligible. It keeps the mark
  // until granted, but waiting for a credit or an entry sets no mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_waited <= 1'b0;
      lookup_waited <= 1'b0;
    end else begin
      slice_waited <= slice_valid & ~grant_slice & (slice_waited | slice_ok);
      lookup_waited <= lookup_valid & ~grant_lookup & (lookup_waited | lookup_ok);
    end
  end

  // candidate requests
  always_comb begin
    slice_request = '0;
    slice_request.kind = REQ_SLICE;
    slice_request.op = slice_op;
    slice_request.agent = slice_agent;
    slice_request.addr = slice_addr;
    slice_request.tag = rq_alloc_index;
    slice_request.changing = slice_changing;
    slice_request.wb_reserved = slice_changing;
    slice_request.vt_reserved = slice_allocates;
    slice_request.passed = r2_command & slice_set_match;
  end

  always_comb begin
    lookup_request = '0;
    lookup_request.kind = REQ_SECONDARY;
    lookup_request.addr = lookup_addr;
    lookup_request.tag = lookup_tag;
    lookup_request.source = lookup_source;
    lookup_request.passed = r2_command & lookup_set_match;
  end

  always_comb begin
    command_request = '0;
    command_request.kind = command_insert ? REQ_INSERT : (command_export ? REQ_EXPORT : REQ_SWEEP);
    command_request.addr = command_addr;
    command_request.presence = command_presence;
    command_request.state = command_state;
    command_request.class_bank = command_class;
    command_request.pass = sweep_pass;
    command_request.last_pass = sweep_last;
    command_request.changing = command_insert | command_sweep;
    command_request.wb_reserved = command_insert | command_sweep;
    command_request.vt_reserved = command_insert;
  end

  always_comb begin
    if (grant_lookup) begin
      granted = lookup_request;
    end else if (grant_slice) begin
      granted = slice_request;
    end else begin
      granted = command_request;
    end
  end

  // macro pins
  always_comb begin
    if (lookup_ok & ~walker_turn) begin
      read_set = lookup_set;
    end else if (slice_ok & ~walker_turn) begin
      read_set = slice_set;
    end else begin
      read_set = command_set;
    end
  end

  // the read decision selects the address directly, the drain follows from it
  always_comb begin
    if (clearing) begin
      sram_addr = clear_addr;
    end else if (read) begin
      sram_addr = read_set;
    end else begin
      sram_addr = drain_set;
    end
  end

  for (genvar j = 0; j < MACROS; j++) begin : g_pin
    assign sram_ce[j] = clearing | read | (drain & (drain_macro == MACRO_W'(j)));
    assign sram_we[j] = clearing | (drain & (drain_macro == MACRO_W'(j)));
  end

  assign sram_wdata = clearing ? '0 : (drain_word ^ inject_mask);

  // R2 stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= read;
    end
  end

  hsf_clock_gate u_r2_gate (
    .clk    (clk),
    .enable (read),
    .scan_en(scan_en),
    .gclk   (r2_gclk)
  );

  always_ff @(posedge r2_gclk) begin
    r2_request <= granted;
  end

  // Secondary lookups leave through a register at the boundary. The top
  // returns one credit for each lookup that it takes.
  assign slk_send = grant_slice & slice_moving;
  assign credits_kept = credits + {2'd0, slk_credit};
  assign credits_sent = credits_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slk_valid <= 1'b0;
      credits <= 3'd4;
    end else begin
      slk_valid <= slk_send;
      credits <= slk_send ? credits_sent : credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (slk_send) begin
      slk_addr <= slice_addr;
      slk_dest <= slice_dest;
      slk_tag <= rq_alloc_index;
      slk_late <= slice_waited;
    end
  end

  assign slk_idle = (credits == 3'd4);

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the credit count
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credits <= 3'd4);

endmodule
