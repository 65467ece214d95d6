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


  logic [RSPQ_DEPTH-1:0]              busy;
  logic [RSPQ_DEPTH-1:0]              primary;
  logic [RSPQ_DEPTH-1:0]              need;
  logic [RSPQ_DEPTH-1:0]              second;
  logic [RSPQ_DEPTH-1:0][1:0]         source;
  logic [RSPQ_DEPTH-1:0]              entry_hit;
  logic [RSPQ_DEPTH-1:0][AGENTS-1:0]  entry_presence;
  logic [RSPQ_DEPTH-1:0][1:0]         entry_state;
  logic [RSPQ_DEPTH-1:0]              entry_error;
  logic [RSPQ_W:0]                    write_count;
  logic [RSPQ_W:0]                    read_count;
  logic [RSPQ_W:0]                    read_next;
  logic [RSPQ_W-1:0]                  write_ptr;
  logic [RSPQ_W-1:0]                  read_ptr;
  logic [BANKS-1:0]                   source_on;
  logic [BANKS-1:0]                   late_valid;
  logic [BANKS*RSPQ_W-1:0]            late_tag;
  logic [BANKS-1:0]                   late_hit;
  logic [BANKS*AGENTS-1:0]            late_presence;
  logic [BANKS*2-1:0]                 late_state;
  logic [BANKS-1:0]                   late_error;
  logic [1:0]                         head_source;
  logic                               now_arrive;
  logic                               head_held;
  logic [BANKS-1:0]                   head_accept;
  logic [BANKS-1:0]                   head_select;
  logic [BANKS-1:0]                   late_match;
  logic                               now_hit;
  logic [AGENTS-1:0]                  now_presence;
  logic [1:0]                         now_state;
  logic                               now_error;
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
  logic                               ready_queue;
  logic                               ready_now;
  logic                               ready_late;
  logic                               ready_direct;
  logic                               ready_early;
  logic                               pop;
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
  assign can_alloc = ~((write_ptr == read_ptr) & (write_count[RSPQ_W] != read_count[RSPQ_W]));
  assign alloc_index = write_ptr;
  assign empty = (write_count == read_count);

  // a bank never answers its own secondary lookup
  for (genvar b = 0; b < BANKS; b++) begin : g_source
    assign source_on[b] = sri_valid[b] & (bank_id != 2'(b));
  end

  // head entry
  assign head_busy = busy[read_ptr];
  assign head_primary = primary[read_ptr];
  assign head_need = need[read_ptr];
  assign head_second = second[read_ptr];
  assign head_hit = entry_hit[read_ptr];
  assign head_presence = entry_presence[read_ptr];
  assign head_state = entry_state[read_ptr];
  assign head_error = entry_error[read_ptr];
  assign head_source = source[read_ptr];
  assign head_waiting = head_busy & head_primary & head_need & ~head_second;

  // The results arrive late in their cycle from the other banks. Each bank
  // answers in the order that it was asked, so a head that waits for bank b
  // takes the next result from b: the select is known from the registers and
  // only a valid and a merge lie on the late path. The entries take a
  // registered copy one cycle later. A result from b that is still held in
  // that copy is the head's own, and the one arriving then belongs to a
  // later entry.
  assign head_held = late_valid[head_source];

  for (genvar b = 0; b < BANKS; b++) begin : g_accept
    assign head_accept[b] = head_waiting & ~head_held & (head_source == 2'(b)) & (bank_id != 2'(b));
  end

  assign now_arrive = |(head_accept & sri_valid);

  always_comb begin
    now_hit = 1'b0;
    now_presence = '0;
    now_state = '0;
    now_error = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (head_select[b]) begin
        now_hit = now_hit | sri_hit[b];
        now_presence = now_presence | sri_presence[b * AGENTS +: AGENTS];
        now_state = now_state | sri_state[b * 2 +: 2];
        now_error = now_error | sri_error[b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign head_select[b] = (head_source == 2'(b));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_head
    assign late_match[b] = late_valid[b] & (late_tag[b * RSPQ_W +: RSPQ_W] == read_ptr);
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
  assign ready_now = now_arrive;
  assign ready_direct = head_busy & ~head_primary & ~head_need & write & (write_index == read_ptr);
  assign ready_early = ready_queue | ready_late | ready_direct;
  assign pop = ready_early | ready_now;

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

  // result merged with the one arriving now
  assign now_out_hit = head_hit | now_hit;
  assign now_out_presence = head_presence | now_presence;
  assign now_out_state = merge_state(head_hit, head_state, now_hit, now_state);
  assign now_out_error = head_error | now_error;

  // Response register at the port. The arriving result and the other cases
  // never meet, so its select is the last gate before the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_presence <= '0;
      rsp_state <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= pop;
      rsp_hit <= (ready_now & now_out_hit) | (ready_early & out_hit);
      rsp_presence <= ({AGENTS{ready_now}} & now_out_presence) | ({AGENTS{ready_early}} & out_presence);
      rsp_state <= ({2{ready_now}} & now_out_state) | ({2{ready_early}} & out_state);
      rsp_error <= (ready_now & now_out_error) | (ready_early & out_error);
    end
  end

  // registered copy of the results, less any taken at the head directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= source_on & ~({BANKS{ready_now}} & (BANKS'(1) << head_source));
    end
  end

  always_ff @(posedge clk) begin
    late_tag <= sri_tag;
    late_hit <= sri_hit;
    late_presence <= sri_presence;
    late_state <= sri_state;
    late_error <= sri_error;
  end

  // pointers
  assign read_next = read_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
    end else begin
      if (alloc) begin
        write_count <= write_count + 1'b1;
      end
      read_count <= pop ? read_next : read_count;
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
        busy[i] <= 1'b0;
        primary[i] <= 1'b0;
        need[i] <= 1'b0;
        source[i] <= 2'd0;
        second[i] <= 1'b0;
      end else begin
        if (alloc & (write_ptr == RSPQ_W'(i))) begin
          busy[i] <= 1'b1;
          primary[i] <= 1'b0;
          need[i] <= need_secondary;
          source[i] <= secondary_source;
          second[i] <= 1'b0;
        end else begin
          // a freed entry's other flags are cleared when it is allocated again
          if (pop & (read_ptr == RSPQ_W'(i))) begin
            busy[i] <= 1'b0;
          end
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
    assert property (@(posedge clk) disable iff (!rst_n) !(fill && !(busy[i] && !primary[i])));
    assert property (@(posedge clk) disable iff (!rst_n) !(arrive && !(busy[i] && primary[i] && need[i] && !second[i])));
  end

  // every result meets an entry that waits for it
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(source_on[b] && !(busy[sri_tag[b * RSPQ_W +: RSPQ_W]])));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(alloc && !can_alloc));
  assert property (@(posedge clk) disable iff (!rst_n) !(ready_now && ready_early));
  assert property (@(posedge clk) disable iff (!rst_n) !(ready_now && sri_tag[head_source * RSPQ_W +: RSPQ_W] != read_ptr));

endmodule
