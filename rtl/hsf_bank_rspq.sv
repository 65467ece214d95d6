// Bank response queue

module hsf_bank_rspq
  import hsf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 bank_id,

  // R1 allocation
  input  logic                       alloc,
  input  logic                       need_secondary,
  input  logic [1:0]                 secondary_source,
  output logic                       can_alloc,
  output logic [RSPQ_W-1:0]          alloc_index,

  // R4 result
  input  logic                       write,
  input  logic [RSPQ_W-1:0]          write_index,
  input  logic                       write_hit,
  input  logic [AGENTS-1:0]          write_presence,
  input  logic [1:0]                 write_state,
  input  logic                       write_error,

  // secondary results from the other banks, unregistered
  input  logic [BANKS-1:0]           sri_valid,
  input  logic [BANKS*RSPQ_W-1:0]    sri_tag,
  input  logic [BANKS-1:0]           sri_hit,
  input  logic [BANKS*AGENTS-1:0]    sri_presence,
  input  logic [BANKS*2-1:0]         sri_state,
  input  logic [BANKS-1:0]           sri_error,

  // slice response port
  output logic                       rsp_valid,
  output logic                       rsp_hit,
  output logic [AGENTS-1:0]          rsp_presence,
  output logic [1:0]                 rsp_state,
  output logic                       rsp_error,

  output logic                       empty
);


  logic [RSPQ_DEPTH-1:0]              primary;
  logic [RSPQ_DEPTH-1:0]              need;
  logic [RSPQ_DEPTH-1:0]              second;
  logic [RSPQ_DEPTH-1:0][1:0]         source;
  logic [RSPQ_DEPTH-1:0]              entry_hit;
  logic [RSPQ_DEPTH-1:0][AGENTS-1:0]  entry_presence;
  logic [RSPQ_DEPTH-1:0][1:0]         entry_state;
  logic [RSPQ_DEPTH-1:0]              entry_error;
  logic [RSPQ_DEPTH-1:0]              busy;
  logic [RSPQ_W:0]                    write_count;
  logic [RSPQ_W:0]                    read_count;
  logic [RSPQ_W:0]                    read_following;
  logic [RSPQ_W:0]                    fill_level;
  logic [RSPQ_W-1:0]                  write_ptr;
  logic [RSPQ_W-1:0]                  read_ptr;
  logic [RSPQ_W-1:0]                  following_ptr;
  logic [BANKS-1:0]                   source_on;
  logic [BANKS-1:0]                   late_valid;
  logic [BANKS*RSPQ_W-1:0]            late_tag;
  logic [BANKS-1:0]                   late_hit;
  logic [BANKS*AGENTS-1:0]            late_presence;
  logic [BANKS*2-1:0]                 late_state;
  logic [BANKS-1:0]                   late_error;
  logic [1:0]                         head_source;
  logic [BANKS-1:0]                   head_expect;
  (* keep *) logic [BANKS-1:0]        head_open;
  (* keep *) logic [BANKS-1:0]        late_allow;
  (* keep *) logic [RSPQ_W:0]         count_moved;
  (* keep *) logic [RSPQ_W:0]         count_kept;
  (* keep *) logic [RSPQ_W:0]         following_moved;
  (* keep *) logic [RSPQ_W:0]         following_kept;
  (* keep *) logic [BANKS-1:0]        expect_moved;
  (* keep *) logic [BANKS-1:0]        expect_kept;
  (* keep *) logic                    valid_kept;
  (* keep *) logic                    early_hit;
  (* keep *) logic [AGENTS-1:0]       early_presence;
  (* keep *) logic [1:0]              early_state;
  (* keep *) logic                    early_error;
  logic [BANKS-1:0]                   take;
  logic [BANKS-1:0]                   expect_stay;
  logic [BANKS-1:0]                   expect_move;
  logic [BANKS-1:0]                   head_wait_check;
  logic [BANKS-1:0]                   late_match;
  logic [BANKS-1:0]                   following_match;
  logic                               held_hit;
  logic [AGENTS-1:0]                  held_presence;
  logic [1:0]                         held_state;
  logic                               held_error;
  logic                               head_busy;
  logic                               head_primary;
  logic                               head_need;
  logic                               head_second;
  logic                               head_hit;
  logic [AGENTS-1:0]                  head_presence;
  logic [1:0]                         head_state;
  logic                               head_error;
  logic                               head_waiting;
  logic                               following_busy;
  logic                               following_primary;
  logic                               following_need;
  logic                               following_second;
  logic [1:0]                         following_source;
  logic                               ready_queue;
  logic                               ready_now;
  logic                               ready_late;
  logic                               ready_direct;
  logic                               ready_early;
  logic                               out_hit;
  logic [AGENTS-1:0]                  out_presence;
  logic [1:0]                         out_state;
  logic                               out_error;
  logic                               now_out_hit;
  logic [AGENTS-1:0]                  now_out_presence;
  logic [1:0]                         now_out_state;
  logic                               now_out_error;

  // state of two merged results
  function automatic logic [1:0] merge_state(input logic a_hit, input logic [1:0] a_state,
                                             input logic b_hit, input logic [1:0] b_state);
    if (a_hit & b_hit) begin
      return (a_state == b_state) ? a_state : ST_SHARED;
    end
    return a_hit ? a_state : b_state;
  endfunction

  // Pointers carry a wrap bit, so the fill level needs no counter that the
  // late pop would have to update.
  assign write_ptr = write_count[RSPQ_W-1:0];
  assign read_ptr = read_count[RSPQ_W-1:0];
  assign following_ptr = read_following[RSPQ_W-1:0];
  assign can_alloc = ~((write_ptr == read_ptr) & (write_count[RSPQ_W] != read_count[RSPQ_W]));
  assign alloc_index = write_ptr;
  assign empty = (write_count == read_count);

  // occupied entries, from the pointers
  assign fill_level = write_count - read_count;

  for (genvar i = 0; i < RSPQ_DEPTH; i++) begin : g_busy
    logic [RSPQ_W-1:0] distance;
    assign distance = RSPQ_W'(i) - read_ptr;
    assign busy[i] = ({1'b0, distance} < fill_level);
  end

  // a bank never answers its own secondary lookup
  for (genvar b = 0; b < BANKS; b++) begin : g_source
    assign source_on[b] = sri_valid[b] & (bank_id != 2'(b));
  end

  // head entry and the one behind it
  assign head_busy = ~empty;
  assign head_primary = primary[read_ptr];
  assign head_need = need[read_ptr];
  assign head_second = second[read_ptr];
  assign head_hit = entry_hit[read_ptr];
  assign head_presence = entry_presence[read_ptr];
  assign head_state = entry_state[read_ptr];
  assign head_error = entry_error[read_ptr];
  assign head_source = source[read_ptr];
  assign head_waiting = head_busy & head_primary & head_need & ~head_second;

  assign following_busy = (write_count != read_following);
  assign following_primary = primary[following_ptr];
  assign following_need = need[following_ptr];
  assign following_second = second[following_ptr];
  assign following_source = source[following_ptr];

  for (genvar b = 0; b < BANKS; b++) begin : g_head
    assign late_match[b] = late_valid[b] & (late_tag[b * RSPQ_W +: RSPQ_W] == read_ptr);
    assign following_match[b] = late_valid[b] & (late_tag[b * RSPQ_W +: RSPQ_W] == following_ptr);
  end

  // The results arrive late in their cycle from the other banks. Each bank
  // answers in the order that it was asked, so a head that waits for bank b
  // takes the next result from b. head_expect is registered, so only an AND
  // with the valid and a merge lie on the late path. The entries take a
  // registered copy one cycle later. A result from b that is still held in
  // that copy is the head's own, and the one arriving then belongs to a
  // later entry.
  assign head_open = head_expect & ~late_valid & {BANKS{rst_n}};
  assign take = head_open & sri_valid;
  assign ready_now = |take;

  // Prepare the expectation of the next head for both outcomes of the pop.
  // An entry allocated in this cycle has no result yet, so its expectation
  // stays low.
  for (genvar b = 0; b < BANKS; b++) begin : g_expect
    assign expect_stay[b] = head_busy
                          & (head_primary | (write & (write_index == read_ptr)))
                          & head_need
                          & ~(head_second | (|late_match))
                          & (head_source == 2'(b))
                          & (bank_id != 2'(b));
    assign expect_move[b] = following_busy
                          & (following_primary | (write & (write_index == following_ptr)))
                          & following_need
                          & ~(following_second | (|following_match))
                          & (following_source == 2'(b))
                          & (bank_id != 2'(b));
    assign head_wait_check[b] = head_waiting & (head_source == 2'(b)) & (bank_id != 2'(b));
  end

  always_comb begin
    held_hit = 1'b0;
    held_presence = '0;
    held_state = '0;
    held_error = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (late_match[b]) begin
        held_hit = held_hit | late_hit[b];
        held_presence = held_presence | late_presence[b * AGENTS +: AGENTS];
        held_state = held_state | late_state[b * 2 +: 2];
        held_error = held_error | late_error[b];
      end
    end
  end

  assign ready_queue = head_busy & head_primary & (~head_need | head_second);
  assign ready_late = head_waiting & (|late_match);
  assign ready_direct = head_busy & ~head_primary & ~head_need & write & (write_index == read_ptr);
  assign ready_early = ready_queue | ready_late | ready_direct;

  // result from the queue, a held result or R4
  always_comb begin
    out_hit = head_hit;
    out_presence = head_presence;
    out_state = head_state;
    out_error = head_error;
    if (ready_direct) begin
      out_hit = write_hit;
      out_presence = write_presence;
      out_state = write_state;
      out_error = write_error;
    end else if (ready_late) begin
      out_hit = head_hit | held_hit;
      out_presence = head_presence | held_presence;
      out_state = merge_state(head_hit, head_state, held_hit, held_state);
      out_error = head_error | held_error;
    end
  end

  // Merge the head with each source's result, and let the take bits pick
  // one. At most one take bit is high.
  always_comb begin
    now_out_hit = 1'b0;
    now_out_presence = '0;
    now_out_state = '0;
    now_out_error = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      now_out_hit = now_out_hit | (take[b] & (head_hit | sri_hit[b]));
      now_out_presence = now_out_presence | ({AGENTS{take[b]}} & (head_presence | sri_presence[b * AGENTS +: AGENTS]));
      now_out_state = now_out_state | ({2{take[b]}} & merge_state(head_hit, head_state, sri_hit[b], sri_state[b * 2 +: 2]));
      now_out_error = now_out_error | (take[b] & (head_error | sri_error[b]));
    end
  end

  // Every register that the late result reaches selects between two values
  // prepared from registers, and the kept nets stop synthesis from pulling
  // the late valid deeper into those cones. The reset is folded into the
  // prepared values and into head_open, so it does not sit behind the select.
  assign count_moved = read_following;
  assign count_kept = !rst_n ? '0 : ready_early ? read_following : read_count;
  assign following_moved = read_following + 1'b1;
  assign following_kept = !rst_n ? (RSPQ_W + 1)'(1) : ready_early ? following_moved : read_following;
  assign expect_moved = expect_move;
  assign expect_kept = !rst_n ? '0 : ready_early ? expect_move : expect_stay;
  assign valid_kept = rst_n & ready_early;
  assign early_hit = valid_kept & out_hit;
  assign early_presence = {AGENTS{valid_kept}} & out_presence;
  assign early_state = {2{valid_kept}} & out_state;
  assign early_error = valid_kept & out_error;

  for (genvar b = 0; b < BANKS; b++) begin : g_allow
    assign late_allow[b] = rst_n & (bank_id != 2'(b)) & ~head_open[b];
  end

  // response register at the port and the queue's read side
  always_ff @(posedge clk) begin
    rsp_valid <= ready_now | valid_kept;
    rsp_hit <= now_out_hit | early_hit;
    rsp_presence <= now_out_presence | early_presence;
    rsp_state <= now_out_state | early_state;
    rsp_error <= now_out_error | early_error;
    read_count <= ready_now ? count_moved : count_kept;
    read_following <= ready_now ? following_moved : following_kept;
    head_expect <= ready_now ? expect_moved : expect_kept;
  end

  // registered copy of the results, less any taken at the head directly
  always_ff @(posedge clk) begin
    late_valid <= sri_valid & late_allow;
    late_tag <= sri_tag;
    late_hit <= sri_hit;
    late_presence <= sri_presence;
    late_state <= sri_state;
    late_error <= sri_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (alloc) begin
      write_count <= write_count + 1'b1;
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // entries
  for (genvar i = 0; i < RSPQ_DEPTH; i++) begin : g_entry
    logic [BANKS-1:0]  match;
    logic              in_hit;
    logic [AGENTS-1:0] in_presence;
    logic [1:0]        in_state;
    logic              in_error;
    logic              arrive;
    logic              fill;

    for (genvar b = 0; b < BANKS; b++) begin : g_match
      assign match[b] = late_valid[b] & (late_tag[b * RSPQ_W +: RSPQ_W] == RSPQ_W'(i));
    end

    always_comb begin
      in_hit = 1'b0;
      in_presence = '0;
      in_state = '0;
      in_error = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (match[b]) begin
          in_hit = in_hit | late_hit[b];
          in_presence = in_presence | late_presence[b * AGENTS +: AGENTS];
          in_state = in_state | late_state[b * 2 +: 2];
          in_error = in_error | late_error[b];
        end
      end
    end

    assign arrive = |match;
    assign fill = write & (write_index == RSPQ_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        primary[i] <= 1'b0;
        need[i] <= 1'b0;
        source[i] <= 2'd0;
        second[i] <= 1'b0;
      end else begin
        if (alloc & (write_ptr == RSPQ_W'(i))) begin
          primary[i] <= 1'b0;
          need[i] <= need_secondary;
          source[i] <= secondary_source;
          second[i] <= 1'b0;
        end else begin
          // a freed entry's flags are cleared when it is allocated again
          if (fill) begin
            primary[i] <= 1'b1;
          end
          if (arrive) begin
            second[i] <= 1'b1;
          end
        end
      end
    end

    // The primary result always comes first: it leaves R4 three cycles
    // after R1, and the secondary lookup takes at least seven.
    always_ff @(posedge clk) begin
      if (fill) begin
        entry_hit[i] <= write_hit;
        entry_presence[i] <= write_presence;
        entry_state[i] <= write_state;
        entry_error[i] <= write_error;
      end else if (arrive) begin
        entry_hit[i] <= entry_hit[i] | in_hit;
        entry_presence[i] <= entry_presence[i] | in_presence;
        entry_state[i] <= merge_state(entry_hit[i], entry_state[i], in_hit, in_state);
        entry_error[i] <= entry_error[i] | in_error;
      end
    end

    // check the order of results for each entry
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(fill && !(busy[i] && !primary[i])));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(arrive && !(busy[i] && primary[i] && need[i] && !second[i])));
  end

  // every result meets an entry that waits for it
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(source_on[b] && !(busy[sri_tag[b * RSPQ_W +: RSPQ_W]])));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(alloc && !can_alloc));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(ready_now && ready_early));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(ready_now && sri_tag[head_source * RSPQ_W +: RSPQ_W] != read_ptr));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) head_expect == head_wait_check);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) read_following == read_count + 1'b1);

endmodule
