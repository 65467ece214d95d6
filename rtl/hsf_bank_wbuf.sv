// Bank write buffer

module hsf_bank_wbuf
  import hsf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // R1 slot
  input  logic                              reserve,
  input  logic                              drain,
  output logic                              can_reserve,
  output logic                              urgent,
  output logic                              pending_any,
  output logic [SET_W-1:0]                  drain_set,
  output logic [MACRO_W-1:0]                drain_macro,
  output logic [WORD_W-1:0]                 drain_word,

  // R3 forwarding
  input  logic [SET_W-1:0]                  forward_set,
  input  logic [TAG_W-1:0]                  forward_tag,
  output logic [MACROS-1:0]                 forward_valid,
  output logic [MACROS-1:0][WORD_USED-1:0]  forward_word,
  output logic [MACROS-1:0][1:0]            forward_uncorrectable,
  output logic [MACROS-1:0][1:0]            forward_live,
  output logic [MACROS-1:0][1:0]            forward_hit,
  output logic [MACROS-1:0][1:0][1:0]       forward_home,

  // R4 write
  input  logic                              unreserve,
  input  logic                              write_early,
  input  logic                              write_valid,
  input  logic                              write_own,
  input  logic [MACROS-1:0]                 own_macro,
  input  logic [MACROS-1:0]                 scrub_macro,
  input  logic [SET_W-1:0]                  write_set,
  input  logic [MACRO_W-1:0]                write_macro,
  input  logic [WORD_USED-1:0]              write_word,
  input  logic [1:0]                        write_uncorrectable,
  output logic                              scrub_room,

  output logic                              empty
);

  localparam int ENTRY_IW = $clog2(WB_DEPTH);
  localparam int COUNT_W = $clog2(WB_DEPTH + 1);

  logic [WB_DEPTH-1:0]                  valid;
  logic [WB_DEPTH-1:0]                  pending;
  logic [WB_DEPTH-1:0][SET_W-1:0]       entry_set;
  logic [WB_DEPTH-1:0][MACRO_W-1:0]     entry_macro;
  logic [WB_DEPTH-1:0][WORD_USED-1:0]   entry_word;
  logic [WB_DEPTH-1:0][1:0]             entry_uncorrectable;
  logic [COUNT_W-1:0]                   reserved;
  logic [COUNT_W-1:0]                   occupied;
  logic [COUNT_W:0]                     total;
  logic [ENTRY_IW-1:0]                  drain_pointer;
  logic [WB_DEPTH-1:0]                  drain_select;
  logic [WB_DEPTH-1:0]                  set_match;
  logic [WB_DEPTH-1:0]                  same_own;
  logic [WB_DEPTH-1:0]                  same_scrub;
  logic [WB_DEPTH-1:0]                  free_first;
  logic [WB_DEPTH-1:0]                  target_own;
  logic [WB_DEPTH-1:0]                  target_scrub;
  logic [WB_DEPTH-1:0]                  target;
  logic [COUNT_W-1:0]                   reserved_kept;
  logic [COUNT_W-1:0]                   reserved_added;

  // occupancy
  always_comb begin
    occupied = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      occupied = occupied + COUNT_W'(valid[e]);
    end
  end

  assign total = {1'b0, occupied} + {1'b0, reserved};
  assign can_reserve = (total < (COUNT_W + 1)'(WB_DEPTH));
  assign pending_any = |pending;
  assign urgent = ~can_reserve & pending_any;
  assign empty = ~|valid & (reserved == '0);

  // R1 could reserve in the same cycle, so a scrub leaves one entry spare.
  assign scrub_room = (total <= (COUNT_W + 1)'(WB_DEPTH - 2));

  // drain pending entries in rotation, so that none waits behind newer ones
  always_comb begin
    drain_select = '0;
    for (int k = WB_DEPTH - 1; k >= 0; k--) begin
      if (pending[(int'(drain_pointer) + k) % WB_DEPTH]) begin
        drain_select = '0;
        drain_select[(int'(drain_pointer) + k) % WB_DEPTH] = 1'b1;
      end
    end
  end

  always_comb begin
    drain_set = '0;
    drain_macro = '0;
    drain_word = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      if (drain_select[e]) begin
        drain_set = drain_set | entry_set[e];
        drain_macro = drain_macro | entry_macro[e];
        drain_word = drain_word | {{(WORD_W - WORD_USED){1'b0}}, entry_word[e]};
      end
    end
  end

  // Compare the tags of the buffered entries straight from the registers,
  // so that R3 selects hit bits rather than words before its compare.
  logic [WB_DEPTH-1:0][1:0] entry_live;
  logic [WB_DEPTH-1:0][1:0] entry_hit;
  logic [WB_DEPTH-1:0][1:0][1:0] entry_home;

  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_compare
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign entry_live[e][h] = (entry_word[e][CODE_W * h + ENTRY_W - 1 -: 2] != ST_INVALID) & ~entry_uncorrectable[e][h];
      assign entry_hit[e][h] = entry_live[e][h] & (entry_word[e][CODE_W * h +: TAG_W] == forward_tag);
      assign entry_home[e][h] = home4({entry_word[e][CODE_W * h +: TAG_W], {SET_W{1'b0}}});
    end
  end

  // forward the entry of each word of the set at R3
  for (genvar j = 0; j < MACROS; j++) begin : g_forward
    logic [WB_DEPTH-1:0] match;
    logic [1:0]          live;
    logic [1:0]          hit;
    logic [1:0][1:0]     home;

    for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
      assign match[e] = valid[e] & (entry_set[e] == forward_set) & (entry_macro[e] == MACRO_W'(j));
    end

    logic [WORD_USED-1:0] word;
    logic [1:0]           uncorrectable;

    always_comb begin
      word = '0;
      uncorrectable = '0;
      live = '0;
      hit = '0;
      home = '0;
      for (int e = 0; e < WB_DEPTH; e++) begin
        if (match[e]) begin
          word = word | entry_word[e];
          uncorrectable = uncorrectable | entry_uncorrectable[e];
          live = live | entry_live[e];
          hit = hit | entry_hit[e];
          home = home | entry_home[e];
        end
      end
    end

    assign forward_valid[j] = |match;
    assign forward_word[j] = word;
    assign forward_uncorrectable[j] = uncorrectable;
    assign forward_live[j] = live;
    assign forward_hit[j] = hit;
    assign forward_home[j] = home;
  end

  // A write merges into the entry of its word, else it takes the first free
  // one. The target is found for both words that R4 may write, and R4's
  // late choice between them only selects.
  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_same
    assign set_match[e] = valid[e] & (entry_set[e] == write_set);
    assign same_own[e] = set_match[e] & own_macro[entry_macro[e]];
    assign same_scrub[e] = set_match[e] & scrub_macro[entry_macro[e]];
  end

  always_comb begin
    free_first = '0;
    for (int e = WB_DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  assign target_own = (|same_own) ? same_own : free_first;
  assign target_scrub = (|same_scrub) ? same_scrub : free_first;
  assign target = write_own ? target_own : target_scrub;

  assign reserved_kept = reserved - COUNT_W'(unreserve);
  assign reserved_added = reserved_kept + 1'b1;

  // Entry states: pending holds a word to write. A drained entry stays one
  // more cycle for forwarding, because a read issued in the cycle before the
  // drain reaches R3 after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      reserved <= '0;
      drain_pointer <= '0;
    end else begin
      for (int e = 0; e < WB_DEPTH; e++) begin
        if (write_valid & target[e]) begin
          valid[e] <= 1'b1;
          pending[e] <= 1'b1;
        end else if (drain & drain_select[e]) begin
          pending[e] <= 1'b0;
        end else if (!pending[e]) begin
          valid[e] <= 1'b0;
        end
      end
      reserved <= reserve ? reserved_added : reserved_kept;
      if (drain) begin
        for (int e = 0; e < WB_DEPTH; e++) begin
          if (drain_select[e]) begin
            drain_pointer <= ENTRY_IW'((e + 1) % WB_DEPTH);
          end
        end
      end
    end
  end

  // Entry storage. The clock gates open on R4's early write flag, since the
  // target is known late in the cycle, and the target selects each entry's
  // new word at its registers.
  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
    logic gclk;

    hsf_clock_gate u_gate (
      .clk    (clk),
      .enable (write_early),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [SET_W-1:0]     stored_set;
    logic [MACRO_W-1:0]   stored_macro;
    logic [WORD_USED-1:0] stored_word;
    logic [1:0]           stored_uncorrectable;

    always_ff @(posedge gclk) begin
      if (write_valid & target[e]) begin
        stored_set <= write_set;
        stored_macro <= write_macro;
        stored_word <= write_word;
        stored_uncorrectable <= write_uncorrectable;
      end
    end

    assign entry_set[e] = stored_set;
    assign entry_macro[e] = stored_macro;
    assign entry_word[e] = stored_word;
    assign entry_uncorrectable[e] = stored_uncorrectable;
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // R4 must always find room, since R1 reserves for every changing request
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(write_valid && !(|(write_own ? same_own : same_scrub)) && (&valid)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) total <= (COUNT_W + 1)'(WB_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(write_valid && !write_early));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(unreserve && reserved == '0 && !reserve));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(drain && !pending_any));

endmodule
