// Bank update stage (R4)

module hsf_bank_update
  import hsf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              clearing,

  input  logic                              r4_valid,
  input  bank_request_t                     r4_request,
  input  logic [WAYS-1:0][CODE_W-1:0]       r4_code,
  input  logic [WAYS-1:0]                   r4_uncorrectable,
  input  logic [WAYS-1:0]                   r4_live,
  input  logic [WAYS-1:0]                   r4_hit,
  input  logic [WAYS-1:0][1:0]              r4_home,
  input  logic [MACROS-1:0]                 r4_corrected,
  input  logic                              r4_vt_hit,
  input  logic [AGENTS-1:0]                 r4_vt_presence,
  input  logic                              r4_poisoned,

  // write buffer
  input  logic                              wb_scrub_room,
  output logic                              wb_unreserve,
  output logic                              wb_write_early,
  output logic                              wb_write_valid,
  output logic                              wb_write_own,
  output logic [MACROS-1:0]                 wb_own_macro,
  output logic [MACROS-1:0]                 wb_scrub_macro,
  output logic [SET_W-1:0]                  wb_write_set,
  output logic [MACRO_W-1:0]                wb_write_macro,
  output logic [WORD_USED-1:0]              wb_write_word,
  output logic [1:0]                        wb_write_uncorrectable,

  // victim table
  output logic                              vt_unreserve,
  output logic                              victim_valid,
  output logic [ADDR_W-1:0]                 victim_addr,
  output logic [AGENTS-1:0]                 victim_presence,

  // response queue
  output logic                              rq_write,
  output logic [RSPQ_W-1:0]                 rq_write_index,
  output logic                              rq_hit,
  output logic [AGENTS-1:0]                 rq_presence,
  output logic [1:0]                        rq_state,
  output logic                              rq_error,

  // export engine
  output logic                              export_capture,
  output logic [SET_W-1:0]                  export_set,
  output logic [WAYS-1:0][ENTRY_W-1:0]      export_entry,
  output logic [WAYS-1:0]                   export_send,
  output logic [WAYS-1:0]                   export_uncorrectable,
  output logic                              export_poison,

  // secondary result, registered at the boundary
  output logic [BANKS-1:0]                  sro_valid,
  output logic [RSPQ_W-1:0]                 sro_tag,
  output logic                              sro_hit,
  output logic [AGENTS-1:0]                 sro_presence,
  output logic [1:0]                        sro_state,
  output logic                              sro_error,

  // status pulses
  output logic                              insert_ack,
  output logic                              err_corrected,
  output logic                              err_uncorrectable
);

  logic                      is_slice;
  logic                      is_secondary;
  logic                      is_insert;
  logic                      is_export;
  logic                      is_sweep;
  logic [TAG_W-1:0]          tag;
  logic [SET_W-1:0]          set;
  logic [AGENTS-1:0]         agent_bit;
  logic                      set_hit;
  logic [ENTRY_W-1:0]        old_entry;
  logic [AGENTS-1:0]         old_presence;
  logic [1:0]                old_state;
  logic                      any_uncorrectable;
  logic                      error;
  logic                      result_hit;
  logic [AGENTS-1:0]         result_presence;
  logic [1:0]                result_state;
  logic                      updates_hit;
  logic                      allocates;
  logic [WAYS-1:0][ENTRY_W-1:0] way_entry;
  logic [WAYS-1:0][CODE_W-1:0]  way_code;
  logic [WAYS-1:0]           way_change;
  logic [CODE_W-1:0]         hit_code;
  logic                      hit_change;
  logic [ENTRY_W-1:0]        miss_entry;
  logic [CODE_W-1:0]         miss_code;
  logic [CODE_W-1:0]         new_code;
  logic [WAYS-1:0]           free;
  logic [WAYS-1:0]           free_way;
  logic [WAYS-1:0]           candidate;
  logic [WAYS-1:0]           candidate_upper;
  logic [WAYS-1:0]           upper_mask;
  logic [WAYS-1:0]           victim_way;
  logic [WAY_W-1:0]          victim_index;
  logic [WAY_W-1:0]          pointer;
  logic                      has_free;
  logic                      has_candidate;
  logic [WAYS-1:0]           alloc_way;
  logic [WAYS-1:0]           target_way;
  logic [MACROS-1:0]         target_macro;
  logic                      target_half;
  logic                      request_write;
  logic [WAYS-1:0]           class_match;
  logic [WAYS-1:0]           sweep_clear;
  logic                      sweep_write;
  logic [MACROS-1:0]         pass_macro;
  logic                      own_write;
  logic [MACROS-1:0]         scrub_macro;
  logic                      scrub;
  logic [MACROS-1:0]         own_macro;
  logic                      own_new;
  logic [1:0][CODE_W-1:0]    half_code;
  logic [ENTRY_W-1:0]        victim_entry;
  logic                      sro_gclk;

  // lowest set bit
  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] value);
    logic [WAYS-1:0] result;
    result = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (value[w]) begin
        result = '0;
        result[w] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [MACROS-1:0] first_macro(input logic [MACROS-1:0] value);
    logic [MACROS-1:0] result;
    result = '0;
    for (int j = MACROS - 1; j >= 0; j--) begin
      if (value[j]) begin
        result = '0;
        result[j] = 1'b1;
      end
    end
    return result;
  endfunction

  assign is_slice = (r4_request.kind == REQ_SLICE);
  assign is_secondary = (r4_request.kind == REQ_SECONDARY);
  assign is_insert = (r4_request.kind == REQ_INSERT);
  assign is_export = (r4_request.kind == REQ_EXPORT);
  assign is_sweep = (r4_request.kind == REQ_SWEEP);

  assign tag = r4_request.addr[ADDR_W-1:SET_W];
  assign set = r4_request.addr[SET_W-1:0];
  assign agent_bit = AGENTS'(1) << r4_request.agent;

  // hit entry; no two ways hold one tag
  always_comb begin
    old_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (r4_hit[w]) begin
        old_entry = old_entry | r4_code[w][ENTRY_W-1:0];
      end
    end
  end

  assign set_hit = |r4_hit;
  assign old_presence = old_entry[TAG_W+AGENTS-1:TAG_W];
  assign old_state = old_entry[ENTRY_W-1:ENTRY_W-2];

  // Result before the update. An uncorrectable entry or an applying poison
  // mark answers for every line of the set.
  assign any_uncorrectable = |r4_uncorrectable;
  assign error = any_uncorrectable | r4_poisoned;
  assign result_hit = error | set_hit | r4_vt_hit;

  always_comb begin
    result_presence = (set_hit ? old_presence : '0) | (r4_vt_hit ? r4_vt_presence : '0);
    result_state = set_hit ? old_state : (r4_vt_hit ? ST_SHARED : ST_INVALID);
    if (error) begin
      result_presence = '1;
      result_state = ST_SHARED;
    end
  end

  // new entry and whether the hit entry changes
  assign updates_hit = (is_slice & (r4_request.op != OP_LOOKUP)) | is_insert;
  assign allocates = (is_slice & ((r4_request.op == OP_ADD) | (r4_request.op == OP_OWN))) | is_insert;

  // Update and encode every way's entry as if it hit, so that the late hit
  // bits only select a finished code word. No two ways hold one tag.
  for (genvar w = 0; w < WAYS; w++) begin : g_update
    logic [ENTRY_W-1:0] entry;
    logic [TAG_W-1:0]   entry_tag;
    logic [AGENTS-1:0]  entry_presence;
    logic [1:0]         entry_state;

    assign entry = r4_code[w][ENTRY_W-1:0];
    assign entry_tag = entry[TAG_W-1:0];
    assign entry_presence = entry[TAG_W+AGENTS-1:TAG_W];
    assign entry_state = entry[ENTRY_W-1:ENTRY_W-2];

    always_comb begin
      way_entry[w] = entry;
      way_change[w] = 1'b0;
      if (is_insert) begin
        way_change[w] = |(r4_request.presence & ~entry_presence);
        way_entry[w] = {way_change[w] ? ST_SHARED : entry_state, entry_presence | r4_request.presence, entry_tag};
      end else begin
        case (r4_request.op)
          OP_ADD: begin
            way_change[w] = ~|(entry_presence & agent_bit) | (entry_state != ST_SHARED);
            way_entry[w] = {ST_SHARED, entry_presence | agent_bit, entry_tag};
          end
          OP_OWN: begin
            way_change[w] = (entry_presence != agent_bit) | (entry_state != ST_UNIQUE);
            way_entry[w] = {ST_UNIQUE, agent_bit, entry_tag};
          end
          OP_REMOVE: begin
            way_change[w] = |(entry_presence & agent_bit);
            if ((entry_presence & ~agent_bit) == '0) begin
              way_entry[w] = '0;
            end else begin
              way_entry[w] = {entry_state, entry_presence & ~agent_bit, entry_tag};
            end
          end
          default: begin
            way_change[w] = 1'b0;
          end
        endcase
      end
    end

    hsf_ecc_encode u_encode (
      .data(way_entry[w]),
      .code(way_code[w])
    );
  end

  always_comb begin
    hit_code = '0;
    hit_change = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (r4_hit[w]) begin
        hit_code = hit_code | way_code[w];
        hit_change = hit_change | way_change[w];
      end
    end
  end

  always_comb begin
    miss_entry = {ST_SHARED, agent_bit, tag};
    if (is_insert) begin
      miss_entry = {r4_request.state, r4_request.presence, tag};
    end else if (r4_request.op == OP_OWN) begin
      miss_entry = {ST_UNIQUE, agent_bit, tag};
    end
  end

  hsf_ecc_encode u_encode (
    .data(miss_entry),
    .code(miss_code)
  );

  assign new_code = set_hit ? hit_code : miss_code;

  // Allocation takes the first invalid way, else the first way from the
  // rotating pointer that is not uncorrectable.
  assign free = ~r4_live & ~r4_uncorrectable;
  assign has_free = |free;
  assign free_way = first_way(free);
  assign candidate = ~r4_uncorrectable;
  assign has_candidate = |candidate;

  assign upper_mask = ~((WAYS'(1) << pointer) - 1'b1);
  assign candidate_upper = candidate & upper_mask;

  assign victim_way = (|candidate_upper) ? first_way(candidate_upper) : first_way(candidate);

  always_comb begin
    victim_index = '0;
    victim_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_way[w]) begin
        victim_index = victim_index | WAY_W'(w);
        victim_entry = victim_entry | r4_code[w][ENTRY_W-1:0];
      end
    end
  end

  assign alloc_way = has_free ? free_way : victim_way;

  assign victim_valid = r4_valid & allocates & ~set_hit & ~has_free & has_candidate;
  assign victim_addr = {victim_entry[TAG_W-1:0], set};
  assign victim_presence = victim_entry[TAG_W+AGENTS-1:TAG_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (clearing) begin
      pointer <= '0;
    end else if (victim_valid) begin
      pointer <= (victim_index == WAY_W'(WAYS - 1)) ? '0 : victim_index + 1'b1;
    end
  end

  // the request's own write
  assign request_write = set_hit ? (updates_hit & hit_change) : (allocates & has_candidate);
  assign target_way = set_hit ? r4_hit : alloc_way;

  always_comb begin
    target_half = 1'b0;
    for (int w = 1; w < WAYS; w += 2) begin
      target_half = target_half | target_way[w];
    end
  end

  for (genvar j = 0; j < MACROS; j++) begin : g_target
    assign target_macro[j] = target_way[2 * j] | target_way[2 * j + 1];
    assign pass_macro[j] = (r4_request.pass == MACRO_W'(j));
  end

  // entries of the class, for sweeps and exports
  for (genvar w = 0; w < WAYS; w++) begin : g_home
    assign class_match[w] = r4_live[w] & (r4_home[w] == r4_request.class_bank);
    assign sweep_clear[w] = is_sweep & class_match[w] & pass_macro[w / 2];
  end

  assign sweep_write = is_sweep & (|sweep_clear);
  assign own_write = sweep_write | ((is_slice | is_insert) & request_write);

  // A set read that corrected a word writes one word back when it writes
  // nothing itself and an entry is free. A lookup that passed a walker
  // command's write to its set read the word before that write, so it
  // writes nothing back.
  assign scrub_macro = first_macro(r4_corrected);
  assign scrub = ~own_write & (|r4_corrected) & ~r4_request.passed & (r4_request.wb_reserved | wb_scrub_room);

  // The word of the own write is known early, whether it happens is not.
  // Both choices of word are built from early selects, and the late own
  // write only picks one.
  assign own_macro = is_sweep ? pass_macro : target_macro;
  assign own_new = ~is_sweep;

  // Build the word. An uncorrectable partner keeps its stored 55 bits.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [CODE_W-1:0] own_kept;
    logic              own_uncorrectable;
    logic              own_clear;
    logic [CODE_W-1:0] scrub_kept;
    logic              scrub_uncorrectable;
    logic              scrub_clear;
    logic              own_replace;
    logic [CODE_W-1:0] own_code;
    logic [CODE_W-1:0] scrub_code;

    always_comb begin
      own_kept = '0;
      own_uncorrectable = 1'b0;
      own_clear = 1'b0;
      scrub_kept = '0;
      scrub_uncorrectable = 1'b0;
      scrub_clear = 1'b0;
      for (int j = 0; j < MACROS; j++) begin
        if (own_macro[j]) begin
          own_kept = own_kept | r4_code[2 * j + h];
          own_uncorrectable = own_uncorrectable | r4_uncorrectable[2 * j + h];
          own_clear = own_clear | sweep_clear[2 * j + h];
        end
        if (scrub_macro[j]) begin
          scrub_kept = scrub_kept | r4_code[2 * j + h];
          scrub_uncorrectable = scrub_uncorrectable | r4_uncorrectable[2 * j + h];
          scrub_clear = scrub_clear | sweep_clear[2 * j + h];
        end
      end
    end

    assign own_replace = own_new & (target_half == 1'(h));
    assign own_code = own_replace ? new_code : (own_clear ? '0 : own_kept);
    assign scrub_code = scrub_clear ? '0 : scrub_kept;
    assign half_code[h] = own_write ? own_code : scrub_code;
    assign wb_write_uncorrectable[h] = own_write ? (own_uncorrectable & ~own_replace) : scrub_uncorrectable;
  end

  always_comb begin
    wb_write_macro = '0;
    for (int j = 0; j < MACROS; j++) begin
      if (own_write ? own_macro[j] : scrub_macro[j]) begin
        wb_write_macro = wb_write_macro | MACRO_W'(j);
      end
    end
  end

  // A write needs a changing request or a corrected word, both known from registers.
  assign wb_write_early = r4_valid & (r4_request.changing | (|r4_corrected));
  assign wb_write_valid = r4_valid & (own_write | scrub);
  assign wb_write_own = own_write;
  assign wb_own_macro = own_macro;
  assign wb_scrub_macro = scrub_macro;
  assign wb_write_set = set;
  assign wb_write_word = {half_code[1], half_code[0]};
  assign wb_unreserve = r4_valid & r4_request.wb_reserved;
  assign vt_unreserve = r4_valid & r4_request.vt_reserved;

  // response queue
  assign rq_write = r4_valid & is_slice;
  assign rq_write_index = r4_request.tag;
  assign rq_hit = result_hit;
  assign rq_presence = result_presence;
  assign rq_state = result_state;
  assign rq_error = error;

  // export engine
  assign export_capture = r4_valid & is_export;
  assign export_set = set;
  assign export_send = class_match;
  assign export_uncorrectable = r4_uncorrectable;
  assign export_poison = r4_poisoned;

  for (genvar w = 0; w < WAYS; w++) begin : g_export
    assign export_entry[w] = r4_code[w][ENTRY_W-1:0];
  end

  // secondary result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sro_valid <= '0;
    end else begin
      sro_valid <= (r4_valid & is_secondary) ? (BANKS'(1) << r4_request.source) : '0;
    end
  end

  hsf_clock_gate u_sro_gate (
    .clk    (clk),
    .enable (r4_valid & is_secondary),
    .scan_en(scan_en),
    .gclk   (sro_gclk)
  );

  always_ff @(posedge sro_gclk) begin
    sro_tag <= r4_request.tag;
    sro_hit <= result_hit;
    sro_presence <= result_presence;
    sro_state <= result_state;
    sro_error <= error;
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_ack <= 1'b0;
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      insert_ack <= r4_valid & (is_insert | (is_sweep & r4_request.last_pass));
      err_corrected <= r4_valid & (|r4_corrected);
      err_uncorrectable <= r4_valid & any_uncorrectable;
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // a changing request never meets two ways with its tag
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(r4_valid && (r4_hit & (r4_hit - 1'b1)) != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(r4_valid && own_write && !sweep_write && !r4_request.wb_reserved));

endmodule
