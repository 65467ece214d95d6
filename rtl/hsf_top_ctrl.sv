// Rebuild, rejoin and BIST control

module hsf_top_ctrl
  import hsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // writes passed from the register domain
  input  logic                     cmd_req,
  input  logic [1:0]               cmd_kind,
  input  logic [1:0]               cmd_bank,
  input  logic [3:0]               cmd_code,
  input  logic                     cmd_invert,
  output logic                     cmd_busy,
  output logic                     cmd_ack,
  output logic                     cmd_error,
  output logic                     core_ready,

  // ECC fault requests from the register domain
  input  logic                     inject_req,
  input  logic [1:0]               inject_bank,
  input  logic [6:0]               inject_bit0,
  input  logic [6:0]               inject_bit1,
  input  logic                     inject_double,
  output logic                     inject_busy,
  output logic                     inject_ack,

  // values read by the register domain
  output logic [15:0]              status,
  output logic [31:0]              rebuild_cycles,
  output logic [4*16-1:0]          err_corrected,
  output logic [4*16-1:0]          err_uncorrectable,
  output logic [4*16-1:0]          poison_count,
  output logic [31:0]              bist_result,
  output logic [5:0]               irq_event,

  // bank status, after the clamps
  input  logic [3:0]               bank_ready,
  input  logic [3:0]               bank_idle,
  input  logic [4*5-1:0]           bank_map_seen,
  input  logic [3:0]               bank_err_corrected,
  input  logic [3:0]               bank_err_uncorrectable,
  input  logic [3:0]               bank_inject_done,
  input  logic [4*MACROS-1:0]      bank_bist_fail,
  input  logic                     iq_bist_fail,
  input  logic                     biq_bist_fail,

  // map and bank controls
  output logic                     map_off,
  output logic [1:0]               map_bank,
  output logic                     map_epoch,
  output logic                     map_rejoin,
  output logic [3:0]               poison_clear,
  output logic [3:0]               bank_inject_valid,
  output logic [6:0]               bank_inject_bit0,
  output logic [6:0]               bank_inject_bit1,
  output logic                     bank_inject_double,
  output logic                     slice_hold,

  // walker and queues
  output logic                     walk_start,
  output logic                     walk_rejoin,
  output logic                     sweep_start,
  input  logic                     walk_busy,
  input  logic                     export_done,
  input  logic                     sweep_done,
  input  logic                     iq_empty,
  input  logic                     cmd_idle,
  input  logic                     sec_idle,
  input  logic [3:0]               bi_idle,
  input  logic [3:0]               gated_victims,
  input  logic                     copy_complete,
  output logic                     rejoin_copy,
  output logic                     rejoin_walking,
  input  logic [3:0]               xbar_cmd_valid,
  input  logic [4*2-1:0]           xbar_cmd_op,

  // power sequencers
  input  logic [3:0]               seq_on,
  input  logic [3:0]               seq_off,
  input  logic [3:0]               seq_iso,
  input  logic [3:0]               bank_reset,
  input  logic [3:0]               seq_off_event,
  input  logic [3:0]               seq_on_event,
  output logic [3:0]               seq_migrate,
  output logic [3:0]               seq_drain,
  output logic [3:0]               seq_isolate,
  output logic [3:0]               seq_power_on,

  // BIST controller
  output logic                     bist_start,
  output logic                     bist_invert,
  input  logic                     bist_done
);

  // register kinds passed from the register domain
  localparam logic [1:0] KIND_COMMAND       = 2'd0;
  localparam logic [1:0] KIND_CORRECTED     = 2'd1;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] KIND_POISON        = 2'd3;

  // command codes
  localparam logic [3:0] CODE_REBUILD     = 4'd1;
  localparam logic [3:0] CODE_POWER_ON    = 4'd2;
  localparam logic [3:0] CODE_REJOIN      = 4'd3;
  localparam logic [3:0] CODE_REJOIN_WALK = 4'd4;
  localparam logic [3:0] CODE_BIST_START  = 4'd5;

  // A phase ends only after its condition has held on SETTLE_LAST + 1
  // consecutive edges, which covers the registers between a unit's state and
  // its idle or done output.
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_CHECK,
    HS_MAP,
    HS_DONE
  } handshake_t;

  typedef enum logic [3:0] {
    OP_IDLE,
    OP_RB_MAP,
    OP_RB_WALK,
    OP_RB_DRAIN,
    OP_RJ_MAP,
    OP_RJ_HELD,
    OP_RJ_WALK,
    OP_RJ_DRAIN,
    OP_RJ_SWEEP,
    OP_BIST_HOLD,
    OP_BIST_IDLE,
    OP_BIST_RUN,
    OP_BIST_END,
    OP_BIST_CLEAR
  } operation_t;

  typedef enum logic [1:0] {
    INJ_IDLE,
    INJ_SEND,
    INJ_WAIT,
    INJ_DONE
  } inject_t;

  handshake_t  hs_q;
  handshake_t  hs_next;
  operation_t  op_q;
  operation_t  op_next;
  inject_t     inj_q;

  logic [1:0]  kind_q;
  logic [1:0]  bank_q;
  logic [3:0]  code_q;
  logic        invert_q;
  logic        error_next;
  logic        error_q;
  logic        ready_q;

  logic [4:0]  map_word;
  logic [4*5-1:0] map_seen_q;
  logic [3:0]  map_iso_q;
  logic [3:0]  map_held_bank;
  logic        map_held;
  logic        map_fixup;
  logic [1:0]  map_fixup_bank;
  logic        map_load;
  logic        map_off_next;
  logic [1:0]  map_bank_next;
  logic        map_epoch_next;
  logic        map_rejoin_next;

  logic        accept_rebuild;
  logic        accept_power_on;
  logic        accept_rejoin;
  logic        accept_rejoin_walk;
  logic        accept_bist;
  logic        command_check;
  logic        clear_check;

  logic        phase_clear;
  logic [1:0]  settle_q;
  logic        settled;
  logic        phase_done;
  logic        walk_clear;
  logic        clear_rb_walk;
  logic        clear_rj_walk;
  logic        clear_rb_drain;
  logic        clear_rj_drain;
  logic        clear_rj_sweep;
  logic        clear_bist_idle;
  logic        clear_bist_clear;

  logic        go_rb_map;
  logic        go_rb_walk;
  logic        go_rb_drain;
  logic        go_rj_map;
  logic        go_rj_walk;
  logic        go_rj_drain;
  logic        go_bist_hold;
  logic        go_bist_run;

  logic        rebuild_close;
  logic        rejoin_close;
  logic        rejoin_finish;
  logic        bist_finish;
  logic        cycles_run;
  logic [31:0] cycles_q;

  logic [3:0]  clear_corrected;
  logic [3:0]  clear_uncorrectable;
  logic [3:0]  clear_poison;
  logic [3:0]  poison_seen;

  logic [1:0]  inj_bank_q;
  logic        inj_target_ready;

  logic [5:0]  event_now;
  logic [5:0]  event_q;

  // handshake outputs to the register domain
  assign cmd_busy = hs_q != HS_IDLE;
  assign cmd_ack = hs_q == HS_DONE;
  assign cmd_error = error_q;
  assign core_ready = ready_q;

  // The core is ready once every sequencer has reached ON or OFF after the
  // core reset, so every powered bank has finished its clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (&(seq_on | seq_off)) begin
      ready_q <= 1'b1;
    end
  end

  // Compare each bank's map, registered here, with the current one; an isolated bank cannot answer. The register
  // gives the wire from the farthest bank a cycle of its own. A bank's map only moves to the current one, so the
  // registered copy can only confirm a new map a cycle later, never earlier. A copy taken while the bank's clamps
  // were on holds the clamp's zeros, so it counts only once the clamps were open in the cycle it was taken.
  assign map_word = {map_off, map_bank, map_epoch, map_rejoin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_seen_q <= '0;
      map_iso_q <= 4'hf;
    end else begin
      map_seen_q <= bank_map_seen;
      map_iso_q <= seq_iso;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_held
    assign map_held_bank[b] = seq_iso[b] | (~map_iso_q[b] & (map_seen_q[b*5 +: 5] == map_word));
  end

  assign map_held = &map_held_bank;

  // command checks
  assign accept_rebuild = (&seq_on) & (op_q == OP_IDLE) & ~map_off;
  assign accept_power_on = seq_off[bank_q];
  assign accept_rejoin = seq_on[bank_q] & map_off & (map_bank == bank_q) & (op_q == OP_IDLE) & ~walk_busy;
  assign accept_rejoin_walk = op_q == OP_RJ_HELD;
  assign accept_bist = (&seq_on) & (op_q == OP_IDLE);

  assign command_check = (hs_q == HS_CHECK) & (kind_q == KIND_COMMAND);
  assign clear_check = (hs_q == HS_CHECK) & (kind_q != KIND_COMMAND);

  always_comb begin
    case (code_q)
      CODE_REBUILD: error_next = ~accept_rebuild;
      CODE_POWER_ON: error_next = ~accept_power_on;
      CODE_REJOIN: error_next = ~accept_rejoin;
      CODE_REJOIN_WALK: error_next = ~accept_rejoin_walk;
      CODE_BIST_START: error_next = ~accept_bist;
      default: error_next = 1'b1;
    endcase
  end

  // write handshake with the register domain
  always_comb begin
    hs_next = hs_q;
    case (hs_q)
      HS_IDLE: begin
        if (cmd_req & ready_q) begin
          hs_next = HS_CHECK;
        end
      end
      HS_CHECK: begin
        if (command_check & ~error_next & ((code_q == CODE_REBUILD) | (code_q == CODE_REJOIN))) begin
          hs_next = HS_MAP;
        end else begin
          hs_next = HS_DONE;
        end
      end
      HS_MAP: begin
        if (((op_q == OP_RB_MAP) | (op_q == OP_RJ_MAP)) & map_held) begin
          hs_next = HS_DONE;
        end
      end
      default: begin
        if (!cmd_req) begin
          hs_next = HS_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_q <= HS_IDLE;
      kind_q <= KIND_COMMAND;
      bank_q <= 2'd0;
      code_q <= 4'd0;
      invert_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      hs_q <= hs_next;
      if ((hs_q == HS_IDLE) & (hs_next == HS_CHECK)) begin
        kind_q <= cmd_kind;
        bank_q <= cmd_bank;
        code_q <= cmd_code;
        invert_q <= cmd_invert;
      end
      if (hs_q == HS_CHECK) begin
        error_q <= command_check & error_next;
      end
    end
  end

  // phase conditions, each held for several edges before the phase ends
  assign walk_clear = export_done & iq_empty & cmd_idle;

  assign clear_rb_walk = walk_clear & bi_idle[map_bank];
  assign clear_rj_walk = walk_clear & copy_complete & ~|(gated_victims & ~(4'b0001 << map_bank));
  assign clear_rb_drain = map_held & sec_idle & bank_idle[map_bank];
  assign clear_rj_drain = map_held & sec_idle;
  assign clear_rj_sweep = sweep_done & cmd_idle;
  assign clear_bist_idle = (&bank_idle) & (&bi_idle) & sec_idle & cmd_idle;
  assign clear_bist_clear = &bank_ready;

  always_comb begin
    case (op_q)
      OP_RB_WALK: phase_clear = clear_rb_walk;
      OP_RJ_WALK: phase_clear = clear_rj_walk;
      OP_RB_DRAIN: phase_clear = clear_rb_drain;
      OP_RJ_DRAIN: phase_clear = clear_rj_drain;
      OP_RJ_SWEEP: phase_clear = clear_rj_sweep;
      OP_BIST_IDLE: phase_clear = clear_bist_idle;
      OP_BIST_CLEAR: phase_clear = clear_bist_clear;
      default: phase_clear = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else if ((op_next != op_q) | ~phase_clear) begin
      settle_q <= 2'd0;
    end else if (settle_q != SETTLE_LAST) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign settled = settle_q == SETTLE_LAST;
  assign phase_done = phase_clear & settled;

  // Each transition, written from its own state's condition, so that an input
  // that only one phase waits for (the BI queue's idle term) reaches only the
  // registers that change on leaving that phase. Each equals the pair
  // (op_q == FROM) & (op_next == TO) of the sequence below.
  assign go_rb_map = (op_q == OP_IDLE) & command_check & ~error_next & (code_q == CODE_REBUILD);
  assign go_rj_map = (op_q == OP_IDLE) & command_check & ~error_next & (code_q == CODE_REJOIN);
  assign go_bist_hold = (op_q == OP_IDLE) & command_check & ~error_next & (code_q == CODE_BIST_START);
  assign go_rb_walk = (op_q == OP_RB_MAP) & map_held;
  assign go_rb_drain = (op_q == OP_RB_WALK) & clear_rb_walk & settled;
  assign go_rj_walk = (op_q == OP_RJ_HELD) & command_check & ~error_next & (code_q == CODE_REJOIN_WALK);
  assign go_rj_drain = (op_q == OP_RJ_WALK) & clear_rj_walk & settled;
  assign go_bist_run = (op_q == OP_BIST_IDLE) & clear_bist_idle & settled;

  // operation sequence
  always_comb begin
    op_next = op_q;
    case (op_q)
      OP_IDLE: begin
        if (command_check & ~error_next) begin
          case (code_q)
            CODE_REBUILD: op_next = OP_RB_MAP;
            CODE_REJOIN: op_next = OP_RJ_MAP;
            CODE_BIST_START: op_next = OP_BIST_HOLD;
            default: op_next = OP_IDLE;
          endcase
        end
      end
      OP_RB_MAP: begin
        if (map_held) begin
          op_next = OP_RB_WALK;
        end
      end
      OP_RB_WALK: begin
        if (phase_done) begin
          op_next = OP_RB_DRAIN;
        end
      end
      OP_RB_DRAIN: begin
        if (phase_done) begin
          op_next = OP_IDLE;
        end
      end
      OP_RJ_MAP: begin
        if (map_held) begin
          op_next = OP_RJ_HELD;
        end
      end
      OP_RJ_HELD: begin
        if (command_check & ~error_next & (code_q == CODE_REJOIN_WALK)) begin
          op_next = OP_RJ_WALK;
        end
      end
      OP_RJ_WALK: begin
        if (phase_done) begin
          op_next = OP_RJ_DRAIN;
        end
      end
      OP_RJ_DRAIN: begin
        if (phase_done) begin
          op_next = OP_RJ_SWEEP;
        end
      end
      OP_RJ_SWEEP: begin
        if (phase_done) begin
          op_next = OP_IDLE;
        end
      end
      OP_BIST_HOLD: begin
        if (phase_done) begin
          op_next = OP_BIST_IDLE;
        end
      end
      OP_BIST_IDLE: begin
        if (phase_done) begin
          op_next = OP_BIST_RUN;
        end
      end
      OP_BIST_RUN: begin
        if (phase_done & bist_done) begin
          op_next = OP_BIST_END;
        end
      end
      OP_BIST_END: begin
        if (phase_done) begin
          op_next = OP_BIST_CLEAR;
        end
      end
      OP_BIST_CLEAR: begin
        if (phase_done) begin
          op_next = OP_IDLE;
        end
      end
      default: begin
        op_next = OP_IDLE;
      end
    endcase
  end

  assign rebuild_close = (op_q == OP_RB_DRAIN) & clear_rb_drain & settled;
  assign rejoin_close = (op_q == OP_RJ_DRAIN) & clear_rj_drain & settled;
  assign rejoin_finish = (op_q == OP_RJ_SWEEP) & clear_rj_sweep & settled;
  assign bist_finish = (op_q == OP_BIST_CLEAR) & clear_bist_clear & settled;

  // After a core reset the map is all-on, so a bank that came back in OFF is
  // entered as the gated bank. A later REJOIN then finds it.
  assign map_fixup = (op_q == OP_IDLE) & ~map_off & (|seq_off);
  assign map_fixup_bank = seq_off[0] ? 2'd0 : (seq_off[1] ? 2'd1 : (seq_off[2] ? 2'd2 : 2'd3));

  // map contents for each step
  always_comb begin
    map_load = 1'b1;
    map_off_next = map_off;
    map_bank_next = map_bank;
    map_epoch_next = map_epoch;
    map_rejoin_next = map_rejoin;
    if (go_rb_map) begin
      map_off_next = 1'b1;
      map_bank_next = bank_q;
      map_epoch_next = 1'b1;
      map_rejoin_next = 1'b0;
    end else if (go_rj_map) begin
      map_off_next = 1'b0;
      map_epoch_next = 1'b1;
      map_rejoin_next = 1'b1;
    end else if (go_rb_drain | go_rj_drain) begin
      map_epoch_next = 1'b0;
      map_rejoin_next = 1'b0;
    end else if (map_fixup) begin
      map_off_next = 1'b1;
      map_bank_next = map_fixup_bank;
    end else begin
      map_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_off <= 1'b0;
      map_bank <= 2'd0;
      map_epoch <= 1'b0;
      map_rejoin <= 1'b0;
    end else if (map_load) begin
      map_off <= map_off_next;
      map_bank <= map_bank_next;
      map_epoch <= map_epoch_next;
      map_rejoin <= map_rejoin_next;
    end
  end

  // operation state and unit starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= OP_IDLE;
      walk_start <= 1'b0;
      walk_rejoin <= 1'b0;
      sweep_start <= 1'b0;
      bist_start <= 1'b0;
      bist_invert <= 1'b0;
      slice_hold <= 1'b0;
      seq_migrate <= 4'd0;
      seq_drain <= 4'd0;
      seq_isolate <= 4'd0;
      seq_power_on <= 4'd0;
    end else begin
      op_q <= op_next;
      walk_start <= go_rb_walk | go_rj_walk;
      if (go_rb_walk) begin
        walk_rejoin <= 1'b0;
      end else if (go_rj_walk) begin
        walk_rejoin <= 1'b1;
      end
      sweep_start <= rejoin_close;
      bist_start <= go_bist_run;
      if (go_bist_hold) begin
        bist_invert <= invert_q;
      end
      // the next state is a BIST state: entering BIST_HOLD, or in one and not leaving BIST_CLEAR
      slice_hold <= go_bist_hold | (op_q == OP_BIST_HOLD) | (op_q == OP_BIST_IDLE) | (op_q == OP_BIST_RUN) |
                    (op_q == OP_BIST_END) | ((op_q == OP_BIST_CLEAR) & ~bist_finish);
      seq_migrate <= go_rb_map ? (4'b0001 << bank_q) : 4'd0;
      seq_drain <= go_rb_drain ? (4'b0001 << map_bank) : 4'd0;
      seq_isolate <= rebuild_close ? (4'b0001 << map_bank) : 4'd0;
      seq_power_on <= (command_check & (code_q == CODE_POWER_ON) & accept_power_on) ? (4'b0001 << bank_q) : 4'd0;
    end
  end

  // rejoin phases in which survivors' copies are completed without a back-invalidation
  assign rejoin_walking = op_q == OP_RJ_WALK;
  assign rejoin_copy = (op_q == OP_RJ_WALK) | (op_q == OP_RJ_DRAIN) | (op_q == OP_RJ_SWEEP);

  // rebuild and rejoin walk cycle count, from acceptance to close
  assign cycles_run = (op_q == OP_RB_MAP) | (op_q == OP_RB_WALK) | (op_q == OP_RB_DRAIN) |
                      (op_q == OP_RJ_WALK) | (op_q == OP_RJ_DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_q <= 32'd0;
      rebuild_cycles <= 32'd0;
    end else begin
      if (go_rb_map | go_rj_walk) begin
        cycles_q <= 32'd0;
      end else if (cycles_run & (cycles_q != 32'hffff_ffff)) begin
        cycles_q <= cycles_q + 32'd1;
      end
      if (rebuild_close | rejoin_close) begin
        rebuild_cycles <= (cycles_q == 32'hffff_ffff) ? cycles_q : cycles_q + 32'd1;
      end
    end
  end

  // counter clears from register writes
  assign clear_corrected = (clear_check & (kind_q == KIND_CORRECTED)) ? (4'b0001 << bank_q) : 4'd0;
  assign clear_uncorrectable = (clear_check & (kind_q == KIND_UNCORRECTABLE)) ? (4'b0001 << bank_q) : 4'd0;
  assign clear_poison = (clear_check & (kind_q == KIND_POISON)) ? (4'b0001 << bank_q) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_clear <= 4'd0;
    end else begin
      poison_clear <= clear_poison;
    end
  end

  // error and poison counters, 16 bits, saturating; an event in the cycle of
  // a clear is counted after it
  for (genvar b = 0; b < 4; b++) begin : g_count
    assign poison_seen[b] = xbar_cmd_valid[b] & (xbar_cmd_op[b*2 +: 2] == CMD_POISON);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        err_corrected[b*16 +: 16] <= 16'd0;
      end else if (clear_corrected[b]) begin
        err_corrected[b*16 +: 16] <= {15'd0, bank_err_corrected[b]};
      end else if (bank_err_corrected[b] & (err_corrected[b*16 +: 16] != 16'hffff)) begin
        err_corrected[b*16 +: 16] <= err_corrected[b*16 +: 16] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        err_uncorrectable[b*16 +: 16] <= 16'd0;
      end else if (clear_uncorrectable[b]) begin
        err_uncorrectable[b*16 +: 16] <= {15'd0, bank_err_uncorrectable[b]};
      end else if (bank_err_uncorrectable[b] & (err_uncorrectable[b*16 +: 16] != 16'hffff)) begin
        err_uncorrectable[b*16 +: 16] <= err_uncorrectable[b*16 +: 16] + 16'd1;
      end
    end

    // A bank reset drops the bank's marks, so their count goes with them.
    always_ff @(posedge clk) begin
      if (!rst_n | bank_reset[b]) begin
        poison_count[b*16 +: 16] <= 16'd0;
      end else if (clear_poison[b]) begin
        poison_count[b*16 +: 16] <= {15'd0, poison_seen[b]};
      end else if (poison_seen[b] & (poison_count[b*16 +: 16] != 16'hffff)) begin
        poison_count[b*16 +: 16] <= poison_count[b*16 +: 16] + 16'd1;
      end
    end
  end

  // ECC fault injection: send one arm pulse to the bank, then wait for the
  // fault to be written. A bank reset drops the arm, so it is sent again.
  assign inj_target_ready = bank_ready[inj_bank_q] & ~seq_iso[inj_bank_q] & ~bank_reset[inj_bank_q];
  assign inject_busy = inj_q != INJ_IDLE;
  assign inject_ack = inj_q == INJ_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_q <= INJ_IDLE;
      inj_bank_q <= 2'd0;
      bank_inject_valid <= 4'd0;
      bank_inject_bit0 <= 7'd0;
      bank_inject_bit1 <= 7'd0;
      bank_inject_double <= 1'b0;
    end else begin
      bank_inject_valid <= 4'd0;
      case (inj_q)
        INJ_IDLE: begin
          if (inject_req) begin
            inj_q <= INJ_SEND;
            inj_bank_q <= inject_bank;
            bank_inject_bit0 <= inject_bit0;
            bank_inject_bit1 <= inject_bit1;
            bank_inject_double <= inject_double;
          end
        end
        INJ_SEND: begin
          if (inj_target_ready) begin
            inj_q <= INJ_WAIT;
            bank_inject_valid <= 4'b0001 << inj_bank_q;
          end
        end
        INJ_WAIT: begin
          if (bank_inject_done[inj_bank_q]) begin
            inj_q <= INJ_DONE;
          end else if (bank_reset[inj_bank_q]) begin
            inj_q <= INJ_SEND;
          end
        end
        default: begin
          if (!inject_req) begin
            inj_q <= INJ_IDLE;
          end
        end
      endcase
    end
  end

  // BIST result, captured once every bank has cleared after the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_result <= 32'd0;
    end else if (bist_finish) begin
      bist_result <= {1'b1, 13'd0, biq_bist_fail, iq_bist_fail, bank_bist_fail};
    end
  end

  // status, registered for the register domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 16'h8000;
    end else begin
      status[3:0] <= seq_on;
      status[7:4] <= seq_off;
      status[8] <= (op_q == OP_RB_MAP) | (op_q == OP_RB_WALK) | (op_q == OP_RB_DRAIN);
      status[9] <= map_epoch;
      status[11:10] <= map_bank;
      status[12] <= map_off;
      status[13] <= (op_q == OP_RJ_MAP) | (op_q == OP_RJ_HELD) | (op_q == OP_RJ_WALK) |
                    (op_q == OP_RJ_DRAIN) | (op_q == OP_RJ_SWEEP);
      status[14] <= (op_q == OP_BIST_HOLD) | (op_q == OP_BIST_IDLE) | (op_q == OP_BIST_RUN) |
                    (op_q == OP_BIST_END) | (op_q == OP_BIST_CLEAR);
      status[15] <= ~ready_q;
    end
  end

  // Stretch each interrupt event to two cycles of clk, so that exactly one
  // rising edge of clk_reg samples it.
  assign event_now = {|seq_on_event, |seq_off_event, bist_finish, |bank_err_uncorrectable, rejoin_finish,
                      rebuild_close};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 6'd0;
      irq_event <= 6'd0;
    end else begin
      event_q <= event_now;
      irq_event <= event_now | event_q;
    end
  end

endmodule
