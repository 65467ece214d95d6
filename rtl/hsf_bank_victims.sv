// Bank victim table

module hsf_bank_victims
  import hsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // R1 reservation
  input  logic                  reserve,
  output logic                  can_reserve,

  // R3 search
  input  logic [ADDR_W-1:0]     search_addr,
  output logic                  search_hit,
  output logic [AGENTS-1:0]     search_presence,

  // R4 eviction
  input  logic                  unreserve,
  input  logic                  victim_valid,
  input  logic [ADDR_W-1:0]     victim_addr,
  input  logic [AGENTS-1:0]     victim_presence,

  // back-invalidation port
  output logic                  bi_valid,
  input  logic                  bi_ready,
  output logic [ADDR_W-1:0]     bi_addr,
  output logic [AGENTS-1:0]     bi_presence,
  output logic [VT_W-1:0]       bi_slot,
  output logic                  bi_pending,

  // completions
  input  logic                  done_valid,
  input  logic [VT_W-1:0]       done_slot,

  output logic                  empty
);

  localparam int COUNT_W = $clog2(VT_DEPTH + 1);

  // lowest set bit, through a prefix OR of logarithmic depth
  function automatic logic [VT_DEPTH-1:0] lowest(input logic [VT_DEPTH-1:0] bits);
    logic [VT_DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < VT_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  logic [VT_DEPTH-1:0]               occupied;
  logic [VT_DEPTH-1:0]               queued;
  logic [VT_DEPTH-1:0][ADDR_W-1:0]   entry_addr;
  logic [VT_DEPTH-1:0][AGENTS-1:0]   entry_presence;
  logic [VT_DEPTH-1:0]               match;
  logic [VT_DEPTH-1:0]               free_first;
  logic [VT_DEPTH-1:0]               queued_first;
  logic [VT_DEPTH-1:0]               queued_next;
  logic [VT_DEPTH-1:0]               queued_check;
  logic [VT_W-1:0]                   queued_index;
  logic [ADDR_W-1:0]                 send_addr;
  logic [AGENTS-1:0]                 send_presence;
  logic [COUNT_W-1:0]                committed;
  logic                              out_pending;
  logic                              out_taken;
  logic                              taken_next;
  logic                              pending_next;
  logic                              load;
  logic                              give_back;
  logic [COUNT_W-1:0]                committed_kept;
  logic [COUNT_W-1:0]                committed_added;

  // Committed entries count both the occupied ones and the reservations of
  // requests between R1 and R4.
  assign can_reserve = (committed < COUNT_W'(VT_DEPTH));
  assign empty = (committed == '0);

  assign give_back = unreserve & ~victim_valid;
  assign committed_kept = committed - COUNT_W'(give_back) - COUNT_W'(done_valid);
  assign committed_added = committed_kept + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= reserve ? committed_added : committed_kept;
    end
  end

  // search every entry for the line
  for (genvar e = 0; e < VT_DEPTH; e++) begin : g_match
    assign match[e] = occupied[e] & (entry_addr[e] == search_addr);
  end

  always_comb begin
    search_presence = '0;
    for (int e = 0; e < VT_DEPTH; e++) begin
      if (match[e]) begin
        search_presence = search_presence | entry_presence[e];
      end
    end
  end

  assign search_hit = |match;

  // first free entry for the next victim
  assign free_first = lowest(~occupied);

  // The first queued victim is kept as a registered one-hot, taken from the
  // next state of the queued bits, so the port register only needs an
  // AND-OR of the entries.
  always_comb begin
    for (int e = 0; e < VT_DEPTH; e++) begin
      queued_next[e] = (victim_valid & free_first[e]) | (queued[e] & ~(load & queued_first[e]));
    end
  end

  always_comb begin
    queued_index = '0;
    for (int e = 0; e < VT_DEPTH; e++) begin
      if (queued_first[e]) begin
        queued_index = queued_index | VT_W'(e);
      end
    end
  end

  assign queued_check = lowest(queued);

  // entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      queued <= '0;
      queued_first <= '0;
    end else begin
      queued <= queued_next;
      queued_first <= lowest(queued_next);
      for (int e = 0; e < VT_DEPTH; e++) begin
        if (victim_valid & free_first[e]) begin
          occupied[e] <= 1'b1;
        end else if (done_valid & (done_slot == VT_W'(e))) begin
          occupied[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < VT_DEPTH; e++) begin : g_entry
    logic gclk;

    hsf_clock_gate u_gate (
      .clk    (clk),
      .enable (victim_valid & free_first[e]),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [ADDR_W-1:0] stored_addr;
    logic [AGENTS-1:0] stored_presence;

    always_ff @(posedge gclk) begin
      stored_addr <= victim_addr;
      stored_presence <= victim_presence;
    end

    assign entry_addr[e] = stored_addr;
    assign entry_presence[e] = stored_presence;
  end

  // The port register learns of a transfer one cycle late, through the
  // registered ready, so it offers a victim at most every second cycle. The
  // valid is registered from the next states, so the port sees a register.
  assign bi_pending = out_pending;
  assign load = (~out_pending | out_taken) & (|queued);
  assign taken_next = bi_valid & bi_ready;
  assign pending_next = load | (out_pending & ~out_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pending <= 1'b0;
      out_taken <= 1'b0;
      bi_valid <= 1'b0;
    end else begin
      out_taken <= taken_next;
      out_pending <= pending_next;
      bi_valid <= pending_next & ~taken_next;
    end
  end

  always_comb begin
    send_addr = '0;
    send_presence = '0;
    for (int e = 0; e < VT_DEPTH; e++) begin
      send_addr = send_addr | ({ADDR_W{queued_first[e]}} & entry_addr[e]);
      send_presence = send_presence | ({AGENTS{queued_first[e]}} & entry_presence[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bi_addr <= send_addr;
      bi_presence <= send_presence;
      bi_slot <= queued_index;
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check reservations and completions
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(victim_valid && (&occupied)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(victim_valid && !unreserve));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) committed <= COUNT_W'(VT_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) queued_first == queued_check);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(done_valid && (!occupied[done_slot] || queued[done_slot])));

endmodule
