// Rebuild walker

module hsf_top_walker
  import hsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     rejoin,
  input  logic [1:0]               bank,
  input  logic                     sweep_start,
  output logic                     busy,
  output logic                     export_done,
  output logic                     sweep_done,
  output logic                     copy_set_done,
  output logic                     copy_insert,
  input  logic [3:0]               exp_valid,
  input  logic [3:0]               exp_done,
  input  logic [3:0]               exp_error,
  input  logic [3:0]               exp_poison,
  input  logic [4*ADDR_W-1:0]      exp_addr,
  input  logic [4*AGENTS-1:0]      exp_presence,
  input  logic [7:0]               exp_state,
  output logic                     wcmd_valid,
  input  logic                     wcmd_ready,
  output logic [1:0]               wcmd_dest,
  output logic [1:0]               wcmd_op,
  output logic [ADDR_W-1:0]        wcmd_addr,
  output logic [1:0]               wcmd_class,
  output logic                     iq_write,
  output logic [63:0]              iq_wdata,
  input  logic [7:0]               iq_free
);

  // add two residues modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // The survivor number is the address modulo 3, the sum of its base-4
  // digits modulo 3. It is summed as a balanced tree of residues, because
  // a serial sum of 19 digits does not fit in one cycle.
  function automatic logic [1:0] line_mod3(input logic [ADDR_W-1:0] addr);
    logic [1:0] residue [32];
    for (int i = 0; i < 32; i++) begin
      residue[i] = 2'd0;
    end
    for (int i = 0; i < ADDR_W / 2; i++) begin
      residue[i] = (addr[2 * i +: 2] == 2'd3) ? 2'd0 : addr[2 * i +: 2];
    end
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        residue[i] = add_mod3(residue[2 * i], residue[2 * i + 1]);
      end
    end
    return residue[0];
  endfunction

  // An EXPORT can return eight entry or error beats and one poison mark.
  localparam logic [7:0] EXPORT_BEATS = 8'd9;
  localparam logic [7:0] ROOM_NEEDED = 8'd18;

  logic              walk_active;
  logic              sweep_active;
  logic              direction_rejoin;
  logic [1:0]        gated;
  logic [7:0]        next_set;
  logic [1:0]        next_number;
  logic              issued_all;
  logic [1:0]        source;
  logic [3:0]        in_flight;
  logic [7:0]        reserved;
  logic [7:0]        unreserved;
  logic              room;
  logic              switch_wait;
  logic [1:0]        walk_bank;
  logic              walk_issue;
  logic              sweep_issue;
  logic              load;
  logic              load_export;
  logic              last_set;
  logic              last_number;

  // beat register
  logic              beat_valid;
  logic              beat_done;
  logic              beat_mark;
  logic [ADDR_W-1:0] beat_addr;
  logic [AGENTS-1:0] beat_presence;
  logic [1:0]        beat_state;

  // insert-queue entry
  logic              entry_beat;
  logic              mark_write;
  logic              entry_write;
  logic              mark_seen;
  logic [SET_W-1:0]  mark_set;
  logic [SET_W-1:0]  poison_set;
  logic [3:0]        export_writes;
  logic [7:0]        release_count;
  logic [1:0]        entry_bank;
  logic [3:0]        entry_mask;
  logic [3:0]        poison_mask;
  logic [63:0]       entry_data;

  assign busy = walk_active | sweep_active;

  // Room is counted against the free entries less those already promised to
  // EXPORTs in flight and the write now at the queue's port. The flag is
  // registered, and the count it is taken from falls by at most one EXPORT's
  // nine a cycle, so it asks for twice that.
  assign unreserved = iq_free - reserved - {7'd0, iq_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= unreserved >= ROOM_NEEDED;
    end
  end

  // A rejoin walks one survivor at a time, so that beats from two banks
  // never arrive together. The next survivor starts once every done is in.
  assign walk_bank = direction_rejoin ? survivor(gated, next_number) : gated;
  assign switch_wait = direction_rejoin & (next_set == 8'd0) & (next_number != 2'd0) & (in_flight != 4'd0);

  // choose the next command
  assign walk_issue = walk_active & ~issued_all & room & ~switch_wait;
  assign sweep_issue = sweep_active & ~issued_all;
  assign load = (~wcmd_valid | wcmd_ready) & (walk_issue | sweep_issue);
  assign load_export = load & walk_active;
  assign last_set = next_set == 8'd255;
  assign last_number = next_number == 2'd2;

  // hold the command until the crossbar takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcmd_valid <= 1'b0;
    end else if (load) begin
      wcmd_valid <= 1'b1;
    end else if (wcmd_ready) begin
      wcmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wcmd_dest <= walk_active ? walk_bank : survivor(gated, next_number);
      wcmd_op <= walk_active ? CMD_EXPORT : CMD_SWEEP;
      wcmd_addr <= {{(ADDR_W - SET_W){1'b0}}, next_set};
      wcmd_class <= gated;
    end
  end

  // A walk takes the sets of one bank in order, then the next survivor in a
  // rejoin. A sweep takes each set in the three survivors before the next
  // set, to spread its commands over three command ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      sweep_active <= 1'b0;
      export_done <= 1'b0;
      sweep_done <= 1'b0;
      direction_rejoin <= 1'b0;
      gated <= 2'd0;
      next_set <= 8'd0;
      next_number <= 2'd0;
      issued_all <= 1'b0;
      source <= 2'd0;
    end else if (!busy && start) begin
      walk_active <= 1'b1;
      export_done <= 1'b0;
      direction_rejoin <= rejoin;
      gated <= bank;
      next_set <= 8'd0;
      next_number <= 2'd0;
      issued_all <= 1'b0;
      source <= rejoin ? survivor(bank, 2'd0) : bank;
    end else if (!busy && sweep_start) begin
      sweep_active <= 1'b1;
      sweep_done <= 1'b0;
      gated <= bank;
      next_set <= 8'd0;
      next_number <= 2'd0;
      issued_all <= 1'b0;
    end else if (load_export) begin
      source <= walk_bank;
      next_set <= next_set + 8'd1;
      if (last_set && (!direction_rejoin || last_number)) begin
        issued_all <= 1'b1;
      end
      if (last_set && direction_rejoin && !last_number) begin
        next_number <= next_number + 2'd1;
      end
    end else if (load) begin
      next_number <= last_number ? 2'd0 : next_number + 2'd1;
      if (last_number) begin
        next_set <= next_set + 8'd1;
      end
      if (last_number && last_set) begin
        issued_all <= 1'b1;
      end
    end else if (walk_active && issued_all && in_flight == 4'd0) begin
      walk_active <= 1'b0;
      export_done <= 1'b1;
    end else if (sweep_active && issued_all && !wcmd_valid) begin
      sweep_active <= 1'b0;
      sweep_done <= 1'b1;
    end
  end

  // register the beats of the bank being walked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_done <= 1'b0;
    end else begin
      beat_valid <= walk_active & exp_valid[source];
      beat_done <= walk_active & exp_done[source];
    end
  end

  always_ff @(posedge clk) begin
    if (exp_valid[source]) begin
      beat_mark <= exp_error[source] | exp_poison[source];
      beat_addr <= exp_addr[ADDR_W * source +: ADDR_W];
      beat_presence <= exp_presence[AGENTS * source +: AGENTS];
      beat_state <= exp_state[2 * source +: 2];
    end
  end

  // An entry beat becomes an INSERT for its new home. The error and poison
  // beats of one set come after its entries and become a single POISON at
  // its done, since one mark covers the whole set.
  assign entry_beat = beat_valid & ~beat_mark;
  assign mark_write = beat_done & (mark_seen | (beat_valid & beat_mark));
  assign entry_write = entry_beat | mark_write;
  assign copy_set_done = beat_done & direction_rejoin;
  assign copy_insert = entry_beat & direction_rejoin;
  assign poison_set = mark_seen ? mark_set : beat_addr[SET_W-1:0];
  assign entry_bank = direction_rejoin ? gated : survivor(gated, line_mod3(beat_addr));
  assign entry_mask = 4'b0001 << entry_bank;
  assign poison_mask = direction_rejoin ? (4'b0001 << gated) : ~(4'b0001 << gated);

  // assemble the insert-queue entry
  always_comb begin
    if (entry_beat) begin
      entry_data = {gated, entry_mask, CMD_INSERT, beat_state, beat_presence, beat_addr};
    end else begin
      entry_data = {gated, poison_mask, CMD_POISON, ST_INVALID, {AGENTS{1'b0}}, {(ADDR_W - SET_W){1'b0}}, poison_set};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_write <= 1'b0;
    end else begin
      iq_write <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      iq_wdata <= entry_data;
    end
  end

  // remember a mark until the set's done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
    end else if (beat_done) begin
      mark_seen <= 1'b0;
    end else if (beat_valid && beat_mark) begin
      mark_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_mark && !mark_seen) begin
      mark_set <= beat_addr[SET_W-1:0];
    end
  end

  // Each EXPORT reserves nine entries when it is loaded. Every write uses
  // one of them, and the done releases what the set did not use.
  assign release_count = beat_done ? (EXPORT_BEATS - {4'd0, export_writes}) : {7'd0, entry_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 8'd0;
      in_flight <= 4'd0;
      export_writes <= 4'd0;
    end else begin
      reserved <= reserved + (load_export ? EXPORT_BEATS : 8'd0) - release_count;
      in_flight <= in_flight + {3'd0, load_export} - {3'd0, beat_done};
      if (beat_done) begin
        export_writes <= 4'd0;
      end else if (entry_write) begin
        export_writes <= export_writes + 4'd1;
      end
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the beat order and the reservation
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(beat_done && in_flight == 4'd0));
      assert (!(entry_beat && mark_seen));
      assert (!(entry_write && export_writes == 4'd9));
      assert (!(load_export && reserved > 8'd119));
      assert (!(entry_beat && line_mod3(beat_addr) != home3(beat_addr)));
    end
  end

endmodule
