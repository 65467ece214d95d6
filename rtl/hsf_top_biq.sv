// Back-invalidation queue

module hsf_top_biq
  import hsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     full_rst_n,
  input  logic [3:0]               bank_reset,
  input  logic [3:0]               bi_valid,
  input  logic [4*ADDR_W-1:0]      bi_addr,
  input  logic [4*AGENTS-1:0]      bi_presence,
  input  logic [4*VT_W-1:0]        bi_slot,
  output logic [3:0]               bi_ready,
  input  logic [1:0]               gated,
  input  logic [4*9-1:0]           copied_sets,
  input  logic [4*9-1:0]           safe_sets,
  output logic [3:0]               accept_copy,
  output logic                     fab_bi_valid,
  output logic [ADDR_W-1:0]        fab_bi_addr,
  output logic [AGENTS-1:0]        fab_bi_presence,
  input  logic                     fab_bi_done,
  output logic [3:0]               bid_valid,
  output logic [VT_W-1:0]          bid_slot,
  output logic [3:0]               bi_idle,
  input  logic                     bist_en,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic                     bist_data,
  output logic                     bist_fail
);

  localparam int VICTIM_W = VT_W + AGENTS + ADDR_W;
  localparam int QUEUE_W = 1 + 2 + VICTIM_W;
  localparam int ORIGIN_W = 1 + 2 + VT_W;
  localparam logic [7:0] CAPACITY = 8'd128;
  localparam logic [4:0] FABRIC_CREDITS = 5'd16;

  // victims waiting in each bank's input register
  logic [3:0]          accept;
  logic [3:0]          stage_valid;
  logic [VICTIM_W:0]   stage_data [4];
  logic                stage_full [4];
  logic [3:0]          stage_copy;
  logic [3:0]          stage_send;
  logic [3:0]          release_ready;
  logic [3:0]          release_grant;
  logic                release_any;
  logic [VT_W-1:0]     release_slot;
  logic [3:0]          pop;
  logic [3:0]          drain;
  logic                drain_any;
  logic [1:0]          drain_bank;
  logic [VICTIM_W-1:0] drain_data;
  logic [QUEUE_W-1:0]  drain_entry;

  // a generation bit for each bank, toggled when its reset starts
  logic [3:0]          reset_seen;
  logic [3:0]          generation;

  // SRAM queue
  logic [7:0]          stored;
  logic [6:0]          write_pointer;
  logic [6:0]          read_pointer;
  logic                write_pending;
  logic [QUEUE_W-1:0]  write_entry;
  logic                read_issue;
  logic                read_pending;
  logic                hold_valid;
  logic [QUEUE_W-1:0]  hold_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                sram_ready;
  logic [QUEUE_W-1:0]  sram_entry;

  // fabric port
  logic [ORIGIN_W-1:0] issue_origin;
  logic                origin_valid;
  logic [ORIGIN_W-1:0] origin_data;
  logic [4:0]          outstanding;
  logic [4:0]          at_fabric;
  logic                orphan;
  logic [4:0]          remaining;
  logic [4:0]          in_use;
  logic                done_valid;
  logic                done_seen;
  logic                credit_now;
  logic                send_sram;
  logic                bypass;
  logic [QUEUE_W-1:0]  candidate;
  logic                candidate_gen;
  logic [1:0]          candidate_bank;
  logic                stale;
  logic                issue;
  logic                origin_gen;
  logic [1:0]          origin_bank;
  logic                route;

  // per-bank counts
  logic [5:0]          queued [4];

  // take victims into the input registers
  for (genvar b = 0; b < 4; b++) begin : g_input
    assign accept[b] = bi_valid[b] & bi_ready[b] & ~bank_reset[b];

    // A survivor's victim of the returning bank's class whose set was copied
    // before the victim was evicted is held here until the copy is safe,
    // then completed without a back-invalidation.
    assign accept_copy[b] = (2'(b) != gated) & (home4(bi_addr[ADDR_W * b +: ADDR_W]) == gated) &
                            ({1'b0, bi_addr[ADDR_W * b +: SET_W]} < copied_sets[b*9 +: 9]);

    hsf_top_fifo #(
      .WIDTH(VICTIM_W + 1),
      .DEPTH(1)
    ) u_stage (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (bank_reset[b]),
      .push     (accept[b]),
      .push_data({accept_copy[b], bi_slot[VT_W * b +: VT_W], bi_presence[AGENTS * b +: AGENTS],
                  bi_addr[ADDR_W * b +: ADDR_W]}),
      .pop      (pop[b]),
      .out_valid(stage_valid[b]),
      .out_data (stage_data[b]),
      .count    (stage_full[b])
    );

    // The ready is registered, so it is high only while the register will
    // be empty in the next cycle. A bank can then pass one victim every two
    // cycles, which is its sustained rate of allocating requests.
    always_ff @(posedge clk) begin
      if (!rst_n || bank_reset[b]) begin
        bi_ready[b] <= 1'b0;
      end else begin
        bi_ready[b] <= ~((stage_full[b] & ~pop[b]) | accept[b]);
      end
    end

    assign stage_copy[b] = stage_data[b][VICTIM_W];
    assign stage_send[b] = stage_valid[b] & ~stage_copy[b];
    assign release_ready[b] = stage_valid[b] & stage_copy[b] & ~bank_reset[b] &
                              ({1'b0, stage_data[b][SET_W-1:0]} < safe_sets[b*9 +: 9]);
    assign pop[b] = drain[b] | release_grant[b];
  end

  // Release one held copy a cycle, in a cycle with no completion from the
  // fabric, through the same completion register.
  always_comb begin
    release_grant = 4'd0;
    release_slot = '0;
    for (int b = 3; b >= 0; b--) begin
      if (release_ready[b]) begin
        release_grant = 4'b0001 << b;
        release_slot = stage_data[b][ADDR_W + AGENTS +: VT_W];
      end
    end
    if (done_seen) begin
      release_grant = 4'd0;
    end
  end

  assign release_any = |release_grant;

  // drain one victim a cycle
  hsf_top_arbiter u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .request(stage_send),
    .enable (1'b1),
    .grant  (drain)
  );

  assign drain_any = |stage_send;

  always_comb begin
    drain_bank = 2'd0;
    drain_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (drain[b]) begin
        drain_bank = 2'(b);
        drain_data = stage_data[b][VICTIM_W-1:0];
      end
    end
  end

  assign drain_entry = {generation[drain_bank], drain_bank, drain_data};

  // mark the victims of a bank whose reset has started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 4'd0;
      generation <= 4'd0;
    end else begin
      reset_seen <= bank_reset;
      generation <= generation ^ (bank_reset & ~reset_seen);
    end
  end

  // The fabric port takes the SRAM's entry first. In a cycle in which the
  // SRAM supplies none, the victim drained from the input registers goes
  // straight to the fabric, so one back-invalidation a cycle leaves while
  // victims keep arriving. A completion frees its credit in the same cycle,
  // and is registered before it pops its origin, which keeps the input's
  // path short.
  assign sram_ready = read_pending | hold_valid;
  assign sram_entry = hold_valid ? hold_entry : rdata[QUEUE_W-1:0];
  assign remaining = at_fabric - 5'(done_seen);
  assign done_valid = fab_bi_done & (remaining != 5'd0);
  assign in_use = remaining + 5'(fab_bi_valid);
  assign credit_now = (in_use != FABRIC_CREDITS) | done_valid;
  assign candidate = sram_ready ? sram_entry : drain_entry;
  assign candidate_gen = candidate[QUEUE_W-1];
  assign candidate_bank = candidate[QUEUE_W-2 -: 2];

  // A victim of a bank that was reset after the victim was taken is
  // discarded here, without a credit.
  assign stale = (candidate_gen != generation[candidate_bank]) | bank_reset[candidate_bank];
  assign send_sram = sram_ready & (credit_now | stale);
  assign bypass = ~sram_ready & drain_any & credit_now;
  assign issue = (send_sram | bypass) & ~stale;

  // A drained victim that does not leave goes to the write register, and is
  // written in the next cycle. Writes go first and a read waits for a free
  // cycle with no SRAM entry in hand, so the macro sees one access a cycle
  // and its pins are driven from registers.
  assign read_issue = ~write_pending & ~read_pending & ~hold_valid & (stored != 8'd0);

  hsf_sram_biq u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (write_pending | read_issue),
    .we        (write_pending),
    .addr      (write_pending ? write_pointer : read_pointer),
    .wdata     ({{(64 - QUEUE_W){1'b0}}, write_entry}),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_addr (bist_addr),
    .bist_write(bist_write),
    .bist_read (bist_read),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

  // track the SRAM queue and its read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      hold_valid <= 1'b0;
      stored <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      write_pending <= drain_any & ~bypass;
      read_pending <= read_issue;
      if (read_pending && !send_sram) begin
        hold_valid <= 1'b1;
      end else if (send_sram) begin
        hold_valid <= 1'b0;
      end
      if (write_pending) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (write_pending && !read_issue) begin
        stored <= stored + 8'd1;
      end else if (read_issue && !write_pending) begin
        stored <= stored - 8'd1;
      end
    end
  end

  // The hold register takes every read, and is used only while hold_valid
  // says that the read did not leave.
  always_ff @(posedge clk) begin
    if (drain_any) begin
      write_entry <= drain_entry;
    end
    if (read_pending) begin
      hold_entry <= rdata[QUEUE_W-1:0];
    end
  end

  // issue to the fabric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_bi_valid <= 1'b0;
    end else begin
      fab_bi_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_ready || drain_any) begin
      fab_bi_addr <= candidate[ADDR_W-1:0];
      fab_bi_presence <= candidate[ADDR_W +: AGENTS];
      issue_origin <= {candidate_gen, candidate_bank, candidate[ADDR_W + AGENTS +: VT_W]};
    end
  end

  // Completions arrive in issue order, so a FIFO of origins routes them.
  // The origin enters from the output register, in the cycle that the
  // fabric takes the back-invalidation, and the credit count adds the one in
  // the output register.
  hsf_top_fifo #(
    .WIDTH(ORIGIN_W),
    .DEPTH(16)
  ) u_origin (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .push     (fab_bi_valid),
    .push_data(issue_origin),
    .pop      (done_seen & ~orphan),
    .out_valid(origin_valid),
    .out_data (origin_data),
    .count    (outstanding)
  );

  // The fabric keeps what it holds across a core reset, which empties the
  // origin FIFO. This count of the back-invalidations at the fabric is
  // therefore cleared only while both resets are in effect, as at power-up,
  // and it counts completions during a core reset too.
  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      at_fabric <= 5'd0;
      done_seen <= 1'b0;
    end else begin
      at_fabric <= at_fabric + 5'(fab_bi_valid) - 5'(done_seen);
      done_seen <= done_valid;
    end
  end

  // Completions come in issue order, so while the fabric holds more than
  // the FIFO, the oldest was issued before the core reset and is dropped.
  assign orphan = at_fabric != outstanding;

  // return each completion to its bank
  assign origin_gen = origin_data[ORIGIN_W-1];
  assign origin_bank = origin_data[ORIGIN_W-2 -: 2];
  assign route = done_seen & ~orphan & (origin_gen == generation[origin_bank]) & ~bank_reset[origin_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bid_valid <= 4'd0;
    end else begin
      bid_valid <= route ? (4'b0001 << origin_bank) : release_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (done_seen) begin
      bid_slot <= origin_data[VT_W-1:0];
    end else if (release_any) begin
      bid_slot <= release_slot;
    end
  end

  // count each bank's victims from acceptance to the returned completion
  for (genvar b = 0; b < 4; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || bank_reset[b]) begin
        queued[b] <= 6'd0;
      end else begin
        queued[b] <= queued[b] + 6'(accept[b]) - 6'((route && origin_bank == 2'(b)) || release_grant[b]);
      end
    end

    assign bi_idle[b] = (queued[b] == 6'd0) & ~bi_valid[b] & ~bid_valid[b];
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write_pending && stored == CAPACITY));
      assert (!(read_pending && hold_valid));
      assert (!(issue && !done_valid && in_use == FABRIC_CREDITS));
      assert (!(done_seen && !orphan && !origin_valid));
      assert (!(outstanding > at_fabric));
      for (int b = 0; b < 4; b++) begin
        assert (!(accept[b] && queued[b] == 6'd63));
        assert (!(route && origin_bank == 2'(b) && queued[b] == 6'd0 && !accept[b]));
        assert (!(release_grant[b] && queued[b] == 6'd0));
      end
    end
  end

endmodule
