// Snoop filter bank partition

module hsf_bank
  import hsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // test
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // slice port
  input  logic                    slc_req_valid,
  output logic                    slc_req_ready,
  input  logic [ADDR_W-1:0]       slc_req_addr,
  input  logic [AGENT_W-1:0]      slc_req_agent,
  input  logic [1:0]              slc_req_op,
  output logic                    slc_rsp_valid,
  output logic                    slc_rsp_hit,
  output logic [AGENTS-1:0]       slc_rsp_presence,
  output logic [1:0]              slc_rsp_state,
  output logic                    slc_rsp_error,

  // map, identity and status
  input  logic [1:0]              ctl_bank_id,
  input  logic                    ctl_map_off,
  input  logic [1:0]              ctl_map_bank,
  input  logic                    ctl_map_epoch,
  input  logic                    ctl_map_rejoin,
  output logic [4:0]              ctl_map_seen,
  input  logic                    ctl_poison_clear,
  input  logic                    ctl_inject_valid,
  input  logic [6:0]              ctl_inject_bit0,
  input  logic [6:0]              ctl_inject_bit1,
  input  logic                    ctl_inject_double,
  output logic                    ctl_inject_done,
  output logic                    ctl_ready,
  output logic                    ctl_idle,
  output logic                    ctl_err_corrected,
  output logic                    ctl_err_uncorrectable,
  output logic                    ctl_insert_ack,

  // secondary lookup request, to the crossbar
  output logic                    xb_slk_valid,
  input  logic                    xb_slk_credit,
  output logic [ADDR_W-1:0]       xb_slk_addr,
  output logic [1:0]              xb_slk_dest,
  output logic [RSPQ_W-1:0]       xb_slk_tag,
  output logic                    xb_slk_late,

  // secondary lookup served here, from the crossbar
  input  logic                    xb_sli_valid,
  output logic                    xb_sli_credit,
  input  logic [ADDR_W-1:0]       xb_sli_addr,
  input  logic [1:0]              xb_sli_src,
  input  logic [RSPQ_W-1:0]       xb_sli_tag,
  input  logic                    xb_sli_late,

  // secondary result bus, one valid for each requesting bank
  output logic [3:0]              xb_sro_valid,
  output logic [RSPQ_W-1:0]       xb_sro_tag,
  output logic                    xb_sro_hit,
  output logic [AGENTS-1:0]       xb_sro_presence,
  output logic [1:0]              xb_sro_state,
  output logic                    xb_sro_error,

  // secondary result buses from the other banks, indexed by source bank
  input  logic [3:0]              xb_sri_valid,
  input  logic [4*RSPQ_W-1:0]     xb_sri_tag,
  input  logic [3:0]              xb_sri_hit,
  input  logic [4*AGENTS-1:0]     xb_sri_presence,
  input  logic [7:0]              xb_sri_state,
  input  logic [3:0]              xb_sri_error,

  // walker command port (insert, export, sweep, poison)
  input  logic                    xb_cmd_valid,
  output logic                    xb_cmd_credit,
  input  logic [1:0]              xb_cmd_op,
  input  logic [ADDR_W-1:0]       xb_cmd_addr,
  input  logic [AGENTS-1:0]       xb_cmd_presence,
  input  logic [1:0]              xb_cmd_state,
  input  logic [1:0]              xb_cmd_class,

  // exported entries, to the walker
  output logic                    xb_exp_valid,
  output logic [ADDR_W-1:0]       xb_exp_addr,
  output logic [AGENTS-1:0]       xb_exp_presence,
  output logic [1:0]              xb_exp_state,
  output logic                    xb_exp_error,
  output logic                    xb_exp_poison,
  output logic                    xb_exp_done,

  // victims, to the back-invalidation queue
  output logic                    xb_bi_valid,
  input  logic                    xb_bi_ready,
  output logic [ADDR_W-1:0]       xb_bi_addr,
  output logic [AGENTS-1:0]       xb_bi_presence,
  output logic [VT_W-1:0]         xb_bi_slot,

  // back-invalidation completions, routed back by the top
  input  logic                    xb_bid_valid,
  input  logic [VT_W-1:0]         xb_bid_slot,

  // memory BIST bus
  input  logic                    bist_en,
  input  logic [SET_W-1:0]        bist_addr,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic                    bist_data,
  output logic [MACROS-1:0]       bist_fail
);

  localparam int SLICE_W = ADDR_W + AGENT_W + 2 + 2 + 2;
  localparam int LOOKUP_W = ADDR_W + 2 + RSPQ_W;
  localparam int COMMAND_W = 2 + ADDR_W + AGENTS + 2 + 2;

  logic                            rst_local_n;

  logic                            slice_in_valid;
  logic [ADDR_W-1:0]               slice_in_addr;
  logic [AGENT_W-1:0]              slice_in_agent;
  logic [1:0]                      slice_in_op;
  logic [1:0]                      slice_in_home_all;
  logic [1:0]                      slice_in_home_survivor;
  logic                            map_off;
  logic [1:0]                      map_bank;
  logic                            map_epoch;
  logic                            map_rejoin;
  logic [1:0]                      bank_id;
  logic                            poison_clear;
  logic                            inject_valid;
  logic [6:0]                      inject_bit0;
  logic [6:0]                      inject_bit1;
  logic                            inject_double;
  logic                            slk_credit;
  logic                            lookup_in_valid;
  logic [ADDR_W-1:0]               lookup_in_addr;
  logic [1:0]                      lookup_in_source;
  logic [RSPQ_W-1:0]               lookup_in_tag;
  logic                            lookup_in_late;
  logic                            command_in_valid;
  logic [1:0]                      command_in_op;
  logic [ADDR_W-1:0]               command_in_addr;
  logic [AGENTS-1:0]               command_in_presence;
  logic [1:0]                      command_in_state;
  logic [1:0]                      command_in_class;
  logic                            done_valid;
  logic [VT_W-1:0]                 done_slot;
  logic                            bist_en_q;
  logic [SET_W-1:0]                bist_addr_q;
  logic                            bist_write_q;
  logic                            bist_read_q;
  logic                            bist_data_q;

  logic                            clearing;
  logic [SET_W-1:0]                clear_addr;
  logic                            run;

  logic                            slice_valid;
  logic [SLICE_W-1:0]              slice_head;
  logic                            slice_take;
  logic [1:0]                      slice_count;
  logic [1:0]                      slice_count_taken;
  logic [1:0]                      slice_count_kept;
  logic                            ready_taken;
  logic                            ready_kept;
  logic                            lookup_valid;
  logic [LOOKUP_W:0]               lookup_head;
  logic                            lookup_take;
  logic [2:0]                      lookup_count;
  logic                            command_valid;
  logic [COMMAND_W-1:0]            command_head;
  logic                            command_take;
  logic [2:0]                      command_count;
  logic                            poison_write;

  logic                            wb_can_reserve;
  logic                            wb_urgent;
  logic                            wb_pending;
  logic [SET_W-1:0]                drain_set;
  logic [MACRO_W-1:0]              drain_macro;
  logic [WORD_W-1:0]               drain_word;
  logic                            drain;
  logic                            wb_reserve;
  logic                            wb_empty;
  logic                            wb_scrub_room;
  logic [MACROS-1:0]               forward_valid;
  logic [MACROS-1:0][WORD_USED-1:0] forward_word;
  logic [MACROS-1:0][1:0]          forward_uncorrectable;
  logic [MACROS-1:0][1:0]          forward_live;
  logic [MACROS-1:0][1:0]          forward_hit;
  logic [MACROS-1:0][1:0][1:0]     forward_home;
  logic                            wb_unreserve;
  logic                            wb_write_early;
  logic                            wb_write_valid;
  logic                            wb_write_own;
  logic [MACROS-1:0]               wb_own_macro;
  logic [MACROS-1:0]               wb_scrub_macro;
  logic [SET_W-1:0]                wb_write_set;
  logic [MACRO_W-1:0]              wb_write_macro;
  logic [WORD_USED-1:0]            wb_write_word;
  logic [1:0]                      wb_write_uncorrectable;
  logic [WORD_W-1:0]               inject_mask;

  logic                            vt_can_reserve;
  logic                            vt_reserve;
  logic                            vt_hit;
  logic [AGENTS-1:0]               vt_presence;
  logic                            vt_unreserve;
  logic                            victim_valid;
  logic [ADDR_W-1:0]               victim_addr;
  logic [AGENTS-1:0]               victim_presence;
  logic                            vt_empty;
  logic                            bi_pending;

  logic                            rq_can_alloc;
  logic [RSPQ_W-1:0]               rq_alloc_index;
  logic                            rq_alloc;
  logic                            rq_need_secondary;
  logic [1:0]                      rq_secondary_source;
  logic                            rq_write;
  logic [RSPQ_W-1:0]               rq_write_index;
  logic                            rq_hit;
  logic [AGENTS-1:0]               rq_presence;
  logic [1:0]                      rq_state;
  logic                            rq_error;
  logic                            rq_empty;

  logic                            export_room;
  logic                            export_engine_room;
  logic                            export_idle;
  logic                            export_capture;
  logic [SET_W-1:0]                export_set;
  logic [WAYS-1:0][ENTRY_W-1:0]    export_entry;
  logic [WAYS-1:0]                 export_send;
  logic [WAYS-1:0]                 export_uncorrectable;
  logic                            export_poison;
  logic                            export_in_flight;
  logic                            slk_idle;

  logic [MACROS-1:0]               sram_ce;
  logic [MACROS-1:0]               sram_we;
  logic [SET_W-1:0]                sram_addr;
  logic [WORD_W-1:0]               sram_wdata;
  logic [MACROS-1:0][WORD_W-1:0]   sram_rdata;

  logic [BANKS-1:0]                poison_marks;
  logic [SET_W-1:0]                poison_set;

  logic                            r2_valid;
  logic [SET_W-1:0]                r2_set;
  logic                            slice_set_match;
  logic                            lookup_set_match;
  logic                            command_set_match;
  bank_request_t                   r2_request;
  logic                            r3_valid;
  bank_request_t                   r3_request;
  logic [WAYS-1:0][CODE_W-1:0]     r3_code;
  logic [WAYS-1:0][6:0]            r3_syndrome;
  logic                            r3_poisoned;
  logic                            r4_valid;
  bank_request_t                   r4_request;
  logic [WAYS-1:0][CODE_W-1:0]     r4_code;
  logic [WAYS-1:0]                 r4_uncorrectable;
  logic [WAYS-1:0]                 r4_live;
  logic [WAYS-1:0]                 r4_hit;
  logic [WAYS-1:0][1:0]            r4_home;
  logic [MACROS-1:0]               r4_corrected;
  logic                            r4_vt_hit;
  logic [AGENTS-1:0]               r4_vt_presence;
  logic                            r4_poisoned;

  // Register the reset once at the boundary; it then fans out as a
  // synchronous reset to the whole bank.
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // slice request register (R0)
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      slice_in_valid <= 1'b0;
    end else begin
      slice_in_valid <= slc_req_valid & slc_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    slice_in_addr <= slc_req_addr;
    slice_in_agent <= slc_req_agent;
    slice_in_op <= slc_req_op;
  end

  // map, control and crossbar input registers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      map_off <= 1'b0;
      map_bank <= 2'd0;
      map_epoch <= 1'b0;
      map_rejoin <= 1'b0;
      poison_clear <= 1'b0;
      inject_valid <= 1'b0;
      slk_credit <= 1'b0;
      lookup_in_valid <= 1'b0;
      command_in_valid <= 1'b0;
      done_valid <= 1'b0;
      bist_en_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
    end else begin
      map_off <= ctl_map_off;
      map_bank <= ctl_map_bank;
      map_epoch <= ctl_map_epoch;
      map_rejoin <= ctl_map_rejoin;
      poison_clear <= ctl_poison_clear;
      inject_valid <= ctl_inject_valid;
      slk_credit <= xb_slk_credit;
      lookup_in_valid <= xb_sli_valid;
      command_in_valid <= xb_cmd_valid;
      done_valid <= xb_bid_valid;
      bist_en_q <= bist_en;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_id <= ctl_bank_id;
    inject_bit0 <= ctl_inject_bit0;
    inject_bit1 <= ctl_inject_bit1;
    inject_double <= ctl_inject_double;
    lookup_in_addr <= xb_sli_addr;
    lookup_in_source <= xb_sli_src;
    lookup_in_tag <= xb_sli_tag;
    lookup_in_late <= xb_sli_late;
    command_in_op <= xb_cmd_op;
    command_in_addr <= xb_cmd_addr;
    command_in_presence <= xb_cmd_presence;
    command_in_state <= xb_cmd_state;
    command_in_class <= xb_cmd_class;
    done_slot <= xb_bid_slot;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  assign ctl_map_seen = {map_off, map_bank, map_epoch, map_rejoin};
  assign scan_out = '0;

  // clear after reset and after BIST
  hsf_bank_init u_init (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .bist_en   (bist_en_q),
    .clearing  (clearing),
    .clear_addr(clear_addr),
    .run       (run),
    .ready     (ctl_ready)
  );

  // Find the home of each slice request once, from the input register, so
  // that R1 only compares it with the map.
  hsf_bank_home u_home (
    .addr         (slice_in_addr),
    .home_all     (slice_in_home_all),
    .home_survivor(slice_in_home_survivor)
  );

  // slice requests waiting for R1
  hsf_bank_fifo #(
    .WIDTH  (SLICE_W),
    .DEPTH  (2),
    .KEY_LSB(AGENT_W + 6),
    .KEY_W  (SET_W)
  ) u_slice_fifo (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_valid  (slice_in_valid),
    .in_data    ({slice_in_addr, slice_in_agent, slice_in_op, slice_in_home_all, slice_in_home_survivor}),
    .head_valid (slice_valid),
    .head_data  (slice_head),
    .take       (slice_take),
    .key        (r2_set),
    .head_key_match(slice_set_match),
    .count      (slice_count),
    .count_taken(slice_count_taken),
    .count_kept (slice_count_kept)
  );

  // Ready is registered, so it must leave room for the request that may
  // arrive while it falls: the FIFO takes two.
  assign ready_taken = run & ((slice_count_taken + {1'b0, slc_req_ready}) <= 2'd1);
  assign ready_kept = run & ((slice_count_kept + {1'b0, slc_req_ready}) <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      slc_req_ready <= 1'b0;
    end else begin
      slc_req_ready <= slice_take ? ready_taken : ready_kept;
    end
  end

  // secondary lookups served here
  hsf_bank_fifo #(
    .WIDTH  (LOOKUP_W + 1),
    .DEPTH  (CMD_FIFO),
    .KEY_LSB(2 + RSPQ_W),
    .KEY_W  (SET_W)
  ) u_lookup_fifo (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_valid  (lookup_in_valid),
    .in_data   ({lookup_in_late, lookup_in_addr, lookup_in_source, lookup_in_tag}),
    .head_valid (lookup_valid),
    .head_data  (lookup_head),
    .take       (lookup_take),
    .key        (r2_set),
    .head_key_match(lookup_set_match),
    .count      (lookup_count),
    .count_taken(),
    .count_kept ()
  );

  // walker commands
  hsf_bank_fifo #(
    .WIDTH  (COMMAND_W),
    .DEPTH  (CMD_FIFO),
    .KEY_LSB(AGENTS + 4),
    .KEY_W  (SET_W)
  ) u_command_fifo (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_valid  (command_in_valid),
    .in_data   ({command_in_op, command_in_addr, command_in_presence, command_in_state, command_in_class}),
    .head_valid (command_valid),
    .head_data  (command_head),
    .take       (command_take),
    .key        (r2_set),
    .head_key_match(command_set_match),
    .count      (command_count),
    .count_taken(),
    .count_kept ()
  );

  // credits back to the crossbar, one for each entry taken
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      xb_sli_credit <= 1'b0;
      xb_cmd_credit <= 1'b0;
    end else begin
      xb_sli_credit <= lookup_take;
      xb_cmd_credit <= command_take;
    end
  end

  // R1
  assign export_in_flight = (r2_valid & (r2_request.kind == REQ_EXPORT))
                          | (r3_valid & (r3_request.kind == REQ_EXPORT))
                          | (r4_valid & (r4_request.kind == REQ_EXPORT));
  assign export_room = export_engine_room & ~export_in_flight;

  hsf_bank_slot u_slot (
    .clk              (clk),
    .rst_n            (rst_local_n),
    .scan_en          (scan_en),
    .run              (run),
    .clearing         (clearing),
    .clear_addr       (clear_addr),
    .bank_id          (bank_id),
    .map_off          (map_off),
    .map_bank         (map_bank),
    .map_epoch        (map_epoch),
    .map_rejoin       (map_rejoin),
    .slice_valid      (slice_valid),
    .slice_addr       (slice_head[SLICE_W-1 -: ADDR_W]),
    .slice_agent      (slice_head[6 +: AGENT_W]),
    .slice_op         (slice_head[5:4]),
    .slice_home_all   (slice_head[3:2]),
    .slice_home_survivor(slice_head[1:0]),
    .slice_set_match  (slice_set_match),
    .slice_take       (slice_take),
    .lookup_valid     (lookup_valid),
    .lookup_addr      (lookup_head[LOOKUP_W-1 -: ADDR_W]),
    .lookup_source    (lookup_head[RSPQ_W +: 2]),
    .lookup_tag       (lookup_head[RSPQ_W-1:0]),
    .lookup_late      (lookup_head[LOOKUP_W]),
    .lookup_set_match (lookup_set_match),
    .lookup_take      (lookup_take),
    .command_valid    (command_valid),
    .command_op       (command_head[COMMAND_W-1 -: 2]),
    .command_addr     (command_head[COMMAND_W-3 -: ADDR_W]),
    .command_presence (command_head[4 +: AGENTS]),
    .command_state    (command_head[3:2]),
    .command_class    (command_head[1:0]),
    .command_set_match(command_set_match),
    .command_take     (command_take),
    .poison_write     (poison_write),
    .wb_can_reserve   (wb_can_reserve),
    .wb_urgent        (wb_urgent),
    .wb_pending       (wb_pending),
    .drain_set        (drain_set),
    .drain_macro      (drain_macro),
    .drain_word       (drain_word),
    .inject_mask      (inject_mask),
    .drain            (drain),
    .wb_reserve       (wb_reserve),
    .vt_can_reserve   (vt_can_reserve),
    .vt_reserve       (vt_reserve),
    .rq_can_alloc     (rq_can_alloc),
    .rq_alloc_index   (rq_alloc_index),
    .rq_alloc         (rq_alloc),
    .rq_need_secondary(rq_need_secondary),
    .rq_secondary_source(rq_secondary_source),
    .export_room      (export_room),
    .slk_credit       (slk_credit),
    .slk_valid        (xb_slk_valid),
    .slk_addr         (xb_slk_addr),
    .slk_dest         (xb_slk_dest),
    .slk_tag          (xb_slk_tag),
    .slk_late         (xb_slk_late),
    .slk_idle         (slk_idle),
    .sram_ce          (sram_ce),
    .sram_we          (sram_we),
    .sram_addr        (sram_addr),
    .sram_wdata       (sram_wdata),
    .r2_valid         (r2_valid),
    .r2_request       (r2_request),
    .r2_set           (r2_set)
  );

  hsf_bank_inject u_inject (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .inject_valid (inject_valid),
    .inject_bit0  (inject_bit0),
    .inject_bit1  (inject_bit1),
    .inject_double(inject_double),
    .drain        (drain),
    .mask         (inject_mask),
    .done         (ctl_inject_done)
  );

  hsf_bank_poison u_poison (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .mark      (poison_write),
    .mark_set  (command_head[COMMAND_W-3-ADDR_W+SET_W -: SET_W]),
    .mark_class(command_head[1:0]),
    .clear     (poison_clear),
    .read_set  (poison_set),
    .read_marks(poison_marks)
  );

  // macros, two ways a word
  for (genvar j = 0; j < MACROS; j++) begin : g_sram
    hsf_sram_256x128 u_sram (
      .clk       (clk),
      .rst_n     (rst_local_n),
      .ce        (sram_ce[j]),
      .we        (sram_we[j]),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (sram_rdata[j]),
      .bist_en   (bist_en_q),
      .bist_addr (bist_addr_q),
      .bist_write(bist_write_q),
      .bist_read (bist_read_q),
      .bist_data (bist_data_q),
      .bist_fail (bist_fail[j])
    );
  end

  // R2
  hsf_bank_read u_read (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .scan_en     (scan_en),
    .r2_valid    (r2_valid),
    .r2_request  (r2_request),
    .rdata       (sram_rdata),
    .poison_set  (poison_set),
    .poison_marks(poison_marks),
    .r3_valid    (r3_valid),
    .r3_request  (r3_request),
    .r3_code     (r3_code),
    .r3_syndrome (r3_syndrome),
    .r3_poisoned (r3_poisoned)
  );

  // write buffer
  hsf_bank_wbuf u_wbuf (
    .clk                  (clk),
    .rst_n                (rst_local_n),
    .scan_en              (scan_en),
    .reserve              (wb_reserve),
    .drain                (drain),
    .can_reserve          (wb_can_reserve),
    .urgent               (wb_urgent),
    .pending_any          (wb_pending),
    .drain_set            (drain_set),
    .drain_macro          (drain_macro),
    .drain_word           (drain_word),
    .forward_set          (r3_request.addr[SET_W-1:0]),
    .forward_tag          (r3_request.addr[ADDR_W-1:SET_W]),
    .forward_valid        (forward_valid),
    .forward_word         (forward_word),
    .forward_uncorrectable(forward_uncorrectable),
    .forward_live         (forward_live),
    .forward_hit          (forward_hit),
    .forward_home         (forward_home),
    .unreserve            (wb_unreserve),
    .write_early          (wb_write_early),
    .write_valid          (wb_write_valid),
    .write_own            (wb_write_own),
    .own_macro            (wb_own_macro),
    .scrub_macro          (wb_scrub_macro),
    .write_set            (wb_write_set),
    .write_macro          (wb_write_macro),
    .write_word           (wb_write_word),
    .write_uncorrectable  (wb_write_uncorrectable),
    .scrub_room           (wb_scrub_room),
    .empty                (wb_empty)
  );

  // victim table
  hsf_bank_victims u_victims (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .scan_en        (scan_en),
    .reserve        (vt_reserve),
    .can_reserve    (vt_can_reserve),
    .search_addr    (r3_request.addr),
    .search_hit     (vt_hit),
    .search_presence(vt_presence),
    .unreserve      (vt_unreserve),
    .victim_valid   (victim_valid),
    .victim_addr    (victim_addr),
    .victim_presence(victim_presence),
    .bi_valid       (xb_bi_valid),
    .bi_ready       (xb_bi_ready),
    .bi_addr        (xb_bi_addr),
    .bi_presence    (xb_bi_presence),
    .bi_slot        (xb_bi_slot),
    .bi_pending     (bi_pending),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .empty          (vt_empty)
  );

  // R3
  hsf_bank_match u_match (
    .clk                  (clk),
    .rst_n                (rst_local_n),
    .scan_en              (scan_en),
    .r3_valid             (r3_valid),
    .r3_request           (r3_request),
    .r3_code              (r3_code),
    .r3_syndrome          (r3_syndrome),
    .r3_poisoned          (r3_poisoned),
    .forward_valid        (forward_valid),
    .forward_word         (forward_word),
    .forward_uncorrectable(forward_uncorrectable),
    .forward_live         (forward_live),
    .forward_hit          (forward_hit),
    .forward_home         (forward_home),
    .vt_hit               (vt_hit),
    .vt_presence          (vt_presence),
    .r4_valid             (r4_valid),
    .r4_request           (r4_request),
    .r4_code              (r4_code),
    .r4_uncorrectable     (r4_uncorrectable),
    .r4_live              (r4_live),
    .r4_hit               (r4_hit),
    .r4_home              (r4_home),
    .r4_corrected         (r4_corrected),
    .r4_vt_hit            (r4_vt_hit),
    .r4_vt_presence       (r4_vt_presence),
    .r4_poisoned          (r4_poisoned)
  );

  // R4
  hsf_bank_update u_update (
    .clk                   (clk),
    .rst_n                 (rst_local_n),
    .scan_en               (scan_en),
    .clearing              (clearing),
    .r4_valid              (r4_valid),
    .r4_request            (r4_request),
    .r4_code               (r4_code),
    .r4_uncorrectable      (r4_uncorrectable),
    .r4_live               (r4_live),
    .r4_hit                (r4_hit),
    .r4_home               (r4_home),
    .r4_corrected          (r4_corrected),
    .r4_vt_hit             (r4_vt_hit),
    .r4_vt_presence        (r4_vt_presence),
    .r4_poisoned           (r4_poisoned),
    .wb_scrub_room         (wb_scrub_room),
    .wb_unreserve          (wb_unreserve),
    .wb_write_early        (wb_write_early),
    .wb_write_valid        (wb_write_valid),
    .wb_write_own          (wb_write_own),
    .wb_own_macro          (wb_own_macro),
    .wb_scrub_macro        (wb_scrub_macro),
    .wb_write_set          (wb_write_set),
    .wb_write_macro        (wb_write_macro),
    .wb_write_word         (wb_write_word),
    .wb_write_uncorrectable(wb_write_uncorrectable),
    .vt_unreserve          (vt_unreserve),
    .victim_valid          (victim_valid),
    .victim_addr           (victim_addr),
    .victim_presence       (victim_presence),
    .rq_write              (rq_write),
    .rq_write_index        (rq_write_index),
    .rq_hit                (rq_hit),
    .rq_presence           (rq_presence),
    .rq_state              (rq_state),
    .rq_error              (rq_error),
    .export_capture        (export_capture),
    .export_set            (export_set),
    .export_entry          (export_entry),
    .export_send           (export_send),
    .export_uncorrectable  (export_uncorrectable),
    .export_poison         (export_poison),
    .sro_valid             (xb_sro_valid),
    .sro_tag               (xb_sro_tag),
    .sro_hit               (xb_sro_hit),
    .sro_presence          (xb_sro_presence),
    .sro_state             (xb_sro_state),
    .sro_error             (xb_sro_error),
    .insert_ack            (ctl_insert_ack),
    .err_corrected         (ctl_err_corrected),
    .err_uncorrectable     (ctl_err_uncorrectable)
  );

  // response queue and slice response port
  hsf_bank_rspq u_rspq (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .bank_id       (bank_id),
    .alloc         (rq_alloc),
    .need_secondary(rq_need_secondary),
    .secondary_source(rq_secondary_source),
    .can_alloc     (rq_can_alloc),
    .alloc_index   (rq_alloc_index),
    .write         (rq_write),
    .write_index   (rq_write_index),
    .write_hit     (rq_hit),
    .write_presence(rq_presence),
    .write_state   (rq_state),
    .write_error   (rq_error),
    .sri_valid     (xb_sri_valid),
    .sri_tag       (xb_sri_tag),
    .sri_hit       (xb_sri_hit),
    .sri_presence  (xb_sri_presence),
    .sri_state     (xb_sri_state),
    .sri_error     (xb_sri_error),
    .rsp_valid     (slc_rsp_valid),
    .rsp_hit       (slc_rsp_hit),
    .rsp_presence  (slc_rsp_presence),
    .rsp_state     (slc_rsp_state),
    .rsp_error     (slc_rsp_error),
    .empty         (rq_empty)
  );

  // export engine
  hsf_bank_export u_export (
    .clk                  (clk),
    .rst_n                (rst_local_n),
    .scan_en              (scan_en),
    .capture              (export_capture),
    .capture_set          (export_set),
    .capture_entry        (export_entry),
    .capture_send         (export_send),
    .capture_uncorrectable(export_uncorrectable),
    .capture_poison       (export_poison),
    .room                 (export_engine_room),
    .idle                 (export_idle),
    .exp_valid            (xb_exp_valid),
    .exp_addr             (xb_exp_addr),
    .exp_presence         (xb_exp_presence),
    .exp_state            (xb_exp_state),
    .exp_error            (xb_exp_error),
    .exp_poison           (xb_exp_poison),
    .exp_done             (xb_exp_done)
  );

  // idle when nothing is held anywhere in the bank
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= run
                & ~slice_in_valid
                & (slice_count == '0)
                & ~lookup_in_valid
                & (lookup_count == '0)
                & ~command_in_valid
                & (command_count == '0)
                & ~r2_valid
                & ~r3_valid
                & ~r4_valid
                & rq_empty
                & ~slc_rsp_valid
                & wb_empty
                & vt_empty
                & ~bi_pending
                & export_idle
                & ~xb_exp_valid
                & slk_idle
                & ~xb_slk_valid
                & ~(|xb_sro_valid);
    end
  end

endmodule
