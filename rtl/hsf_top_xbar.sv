// Bank crossbar

module hsf_top_xbar
  import hsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               bank_reset,

  // secondary lookups from the banks
  input  logic [3:0]               slk_valid,
  input  logic [4*ADDR_W-1:0]      slk_addr,
  input  logic [7:0]               slk_dest,
  input  logic [4*RSPQ_W-1:0]      slk_tag,
  input  logic [3:0]               slk_late,
  output logic [3:0]               slk_credit,

  // secondary lookups to the banks
  output logic [3:0]               sli_valid,
  output logic [4*ADDR_W-1:0]      sli_addr,
  output logic [7:0]               sli_src,
  output logic [4*RSPQ_W-1:0]      sli_tag,
  output logic [3:0]               sli_late,
  input  logic [3:0]               sli_credit,
  input  logic [15:0]              sro_valid,
  output logic                     sec_idle,

  // walker commands and insert-queue head
  input  logic                     wcmd_valid,
  output logic                     wcmd_ready,
  input  logic [1:0]               wcmd_dest,
  input  logic [1:0]               wcmd_op,
  input  logic [ADDR_W-1:0]        wcmd_addr,
  input  logic [1:0]               wcmd_class,
  input  logic                     iq_head_valid,
  input  logic [63:0]              iq_head_data,
  output logic                     iq_pop,

  // bank command ports
  output logic [3:0]               cmd_valid,
  output logic [7:0]               cmd_op,
  output logic [4*ADDR_W-1:0]      cmd_addr,
  output logic [4*AGENTS-1:0]      cmd_presence,
  output logic [7:0]               cmd_state,
  output logic [7:0]               cmd_class,
  input  logic [3:0]               cmd_credit,
  input  logic [3:0]               insert_ack,
  output logic                     cmd_idle
);

  localparam int LOOKUP_W = ADDR_W + 2 + RSPQ_W + 1;

  // secondary path
  logic [3:0]          candidate_valid;
  logic [LOOKUP_W-1:0] candidate [4];
  logic [2:0]          buffer_count [4];
  logic [3:0]          request [4];
  logic [3:0]          grant [4];
  logic [3:0]          taken;
  logic [2:0]          lookup_credits [4];
  logic [3:0]          lookup_can;
  logic [3:0]          arrival;
  logic [15:0]         result_seen;
  logic [4:0]          pending [4];
  logic [4:0]          pending_sum [4];
  logic [2:0]          results [4];
  logic [3:0]          pending_zero;

  // command path
  logic [ADDR_W-1:0]   head_addr;
  logic [AGENTS-1:0]   head_presence;
  logic [1:0]          head_state;
  logic [1:0]          head_op;
  logic [3:0]          head_mask;
  logic [1:0]          head_class;
  logic [3:0]          sent;
  logic [3:0]          queue_want;
  logic [3:0]          queue_grant;
  logic [3:0]          walker_grant;
  logic [3:0]          command_take;
  logic [3:0]          command_acked;
  logic [2:0]          command_credits [4];
  logic [3:0]          command_can;
  logic [3:0]          command_full;
  logic [4:0]          unacked [4];
  logic [3:0]          unacked_zero;

  // Each source bank holds four credits, so its buffer holds at most four
  // lookups. A lookup that finds its buffer empty and wins at once passes
  // straight into the output register, which is the crossbar's one stage.
  for (genvar s = 0; s < 4; s++) begin : g_source
    assign arrival[s] = slk_valid[s] & ~bank_reset[s];

    hsf_top_fifo #(
      .WIDTH       (LOOKUP_W),
      .DEPTH       (4),
      .FALL_THROUGH(1'b1)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (bank_reset[s]),
      .push     (arrival[s]),
      .push_data({slk_late[s], slk_tag[RSPQ_W * s +: RSPQ_W], slk_dest[2 * s +: 2], slk_addr[ADDR_W * s +: ADDR_W]}),
      .pop      (taken[s]),
      .out_valid(candidate_valid[s]),
      .out_data (candidate[s]),
      .count    (buffer_count[s])
    );

    assign taken[s] = grant[0][s] | grant[1][s] | grant[2][s] | grant[3][s];
  end

  // arbitrate each destination among the sources
  for (genvar d = 0; d < 4; d++) begin : g_lookup_dest
    for (genvar s = 0; s < 4; s++) begin : g_request
      assign request[d][s] = candidate_valid[s] & (candidate[s][ADDR_W +: 2] == 2'(d));
    end

    assign lookup_can[d] = (lookup_credits[d] != 3'd0) & ~bank_reset[d];

    hsf_top_arbiter u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (bank_reset[d]),
      .request(request[d]),
      .enable (lookup_can[d]),
      .grant  (grant[d])
    );

    hsf_top_credit #(
      .CREDITS(4)
    ) u_credit (
      .clk  (clk),
      .rst_n(rst_n),
      .clear(bank_reset[d]),
      .take (|grant[d]),
      .give (sli_credit[d]),
      .count(lookup_credits[d])
    );
  end

  // register the winners towards the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sli_valid <= 4'd0;
      slk_credit <= 4'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        sli_valid[d] <= |grant[d];
      end
      slk_credit <= taken & ~bank_reset;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      for (int s = 0; s < 4; s++) begin
        if (grant[d][s]) begin
          sli_addr[ADDR_W * d +: ADDR_W] <= candidate[s][ADDR_W-1:0];
          sli_tag[RSPQ_W * d +: RSPQ_W] <= candidate[s][ADDR_W + 2 +: RSPQ_W];
          sli_late[d] <= candidate[s][LOOKUP_W - 1];
          sli_src[2 * d +: 2] <= 2'(s);
        end
      end
    end
  end

  // The results are counted one cycle after they pass, so a lookup is
  // counted from its arrival here until a cycle after its result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_seen <= 16'd0;
    end else begin
      result_seen <= sro_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_pending
    always_comb begin
      results[s] = 3'd0;
      for (int j = 0; j < 4; j++) begin
        results[s] = results[s] + 3'(result_seen[4 * j + s]);
      end
    end

    // A result for a requester that was reset meanwhile finds a count of
    // zero, which then stays at zero.
    assign pending_sum[s] = pending[s] + 5'(arrival[s]);

    always_ff @(posedge clk) begin
      if (!rst_n || bank_reset[s]) begin
        pending[s] <= 5'd0;
      end else if (pending_sum[s] < 5'(results[s])) begin
        pending[s] <= 5'd0;
      end else begin
        pending[s] <= pending_sum[s] - 5'(results[s]);
      end
    end

    assign pending_zero[s] = pending[s] == 5'd0;
  end

  assign sec_idle = ~|arrival & (&pending_zero);

  // split the insert-queue head
  assign head_addr = iq_head_data[37:0];
  assign head_presence = iq_head_data[53:38];
  assign head_state = iq_head_data[55:54];
  assign head_op = iq_head_data[57:56];
  assign head_mask = iq_head_data[61:58];
  assign head_class = iq_head_data[63:62];

  // The queue head goes to every destination in its mask that has a credit,
  // and is popped once all of them have it. The walker's command takes a
  // port only in a cycle in which the queue head does not want it.
  assign queue_want = {4{iq_head_valid}} & head_mask & ~sent;
  assign queue_grant = queue_want & command_can;
  assign iq_pop = iq_head_valid & ((queue_want & ~queue_grant) == 4'd0);
  assign wcmd_ready = wcmd_valid & command_can[wcmd_dest] & ~queue_want[wcmd_dest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 4'd0;
    end else if (iq_pop) begin
      sent <= 4'd0;
    end else begin
      sent <= sent | queue_grant;
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_command_dest
    assign command_can[d] = (command_credits[d] != 3'd0) & ~bank_reset[d];
    assign walker_grant[d] = wcmd_ready & (wcmd_dest == 2'(d));
    assign command_take[d] = queue_grant[d] | walker_grant[d];
    assign command_full[d] = command_credits[d] == 3'd4;

    // inserts and sweeps are acknowledged by the bank
    assign command_acked[d] = (queue_grant[d] & (head_op == CMD_INSERT)) | (walker_grant[d] & ((wcmd_op == CMD_INSERT) | (wcmd_op == CMD_SWEEP)));

    hsf_top_credit #(
      .CREDITS(4)
    ) u_credit (
      .clk  (clk),
      .rst_n(rst_n),
      .clear(bank_reset[d]),
      .take (command_take[d]),
      .give (cmd_credit[d]),
      .count(command_credits[d])
    );

    // count the acknowledgements still to come
    always_ff @(posedge clk) begin
      if (!rst_n || bank_reset[d]) begin
        unacked[d] <= 5'd0;
      end else begin
        unacked[d] <= unacked[d] + 5'(command_acked[d]) - 5'(insert_ack[d]);
      end
    end

    assign unacked_zero[d] = unacked[d] == 5'd0;
  end

  // register the commands towards the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'd0;
    end else begin
      cmd_valid <= command_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (queue_grant[d]) begin
        cmd_op[2 * d +: 2] <= head_op;
        cmd_addr[ADDR_W * d +: ADDR_W] <= head_addr;
        cmd_presence[AGENTS * d +: AGENTS] <= head_presence;
        cmd_state[2 * d +: 2] <= head_state;
        cmd_class[2 * d +: 2] <= head_class;
      end else if (walker_grant[d]) begin
        cmd_op[2 * d +: 2] <= wcmd_op;
        cmd_addr[ADDR_W * d +: ADDR_W] <= wcmd_addr;
        cmd_presence[AGENTS * d +: AGENTS] <= {AGENTS{1'b0}};
        cmd_state[2 * d +: 2] <= ST_INVALID;
        cmd_class[2 * d +: 2] <= wcmd_class;
      end
    end
  end

  assign cmd_idle = (&command_full) & (&unacked_zero);

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the credit discipline of the sources and the banks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(arrival[s] && buffer_count[s] == 3'd4));
        assert (!(pending_sum[s] < 5'(results[s]) && !bank_reset[s]));
      end
      for (int d = 0; d < 4; d++) begin
        assert (!(unacked[d] == 5'd0 && insert_ack[d] && !bank_reset[d]));
        assert (!(unacked[d] == 5'd31 && command_acked[d]));
      end
      assert (!(iq_head_valid && head_mask == 4'd0));
    end
  end

endmodule
