// Rejoin copy fence

module hsf_top_fence
  import hsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                active,
  input  logic                walking,
  input  logic [1:0]          gated,

  // walker progress
  input  logic                set_done,
  input  logic                insert_written,
  input  logic [3:0]          insert_ack,

  // secondary lookups of the returning bank and their results
  input  logic [3:0]          slk_valid,
  input  logic [7:0]          slk_dest,
  input  logic [15:0]         sro_valid,

  // survivors' victim ports
  input  logic [3:0]          bi_valid,

  output logic [4*9-1:0]      copied_sets,
  output logic [4*9-1:0]      safe_sets,
  output logic                complete,
  output logic [3:0]          pause
);

  localparam logic [9:0] ALL_SETS = 10'd768;

  // Positions count the sets in walk order, 256 for each survivor in
  // increasing bank order.
  logic [9:0]  exported;
  logic [9:0]  target;
  logic [9:0]  safe;
  logic [7:0]  pending;
  logic [7:0]  acks_left;
  logic        draining;
  logic        ack_now;
  logic [3:0]  arrival;
  logic [3:0]  result;
  logic [4:0]  outstanding [4];
  logic [4:0]  results_left [4];
  logic [3:0]  results_zero;
  logic [3:0]  idle_seen;
  logic [3:0]  valid_last;
  logic [8:0]  confirmed [4];
  logic [3:0]  confirmed_all;

  // sets of one survivor below a walk position
  function automatic logic [8:0] survivor_sets(input logic [9:0] position, input logic [1:0] number);
    if (position[9:8] > number) begin
      return 9'd256;
    end
    if (position[9:8] == number) begin
      return {1'b0, position[7:0]};
    end
    return 9'd0;
  endfunction

  // survivor number of each bank
  function automatic logic [1:0] number_of(input logic [1:0] bank, input logic [1:0] gated_bank);
    return (bank > gated_bank) ? bank - 2'd1 : bank;
  endfunction

  assign ack_now = insert_ack[gated];

  // count exported sets and unacknowledged inserts
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      exported <= 10'd0;
      pending <= 8'd0;
    end else begin
      exported <= exported + 10'(set_done);
      pending <= pending + 8'(insert_written) - 8'(ack_now & (pending != 8'd0));
    end
  end

  // register the lookups of the returning bank and their results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 4'd0;
      result <= 4'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        arrival[d] <= slk_valid[gated] & (slk_dest[2 * gated +: 2] == 2'(d));
        result[d] <= sro_valid[4 * d + 32'(gated)];
      end
    end
  end

  // The count runs across walks, since the returning bank's lookups start
  // with the rejoin's map, before the walk.
  for (genvar d = 0; d < 4; d++) begin : g_lookup
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[d] <= 5'd0;
      end else begin
        outstanding[d] <= outstanding[d] + 5'(arrival[d]) - 5'(result[d] & (outstanding[d] != 5'd0));
      end
    end

    assign results_zero[d] = results_left[d] == 5'd0;
  end

  // A set is safe once every insert written before its export finished is
  // acknowledged, and then every secondary lookup sent before that
  // acknowledgement is answered. A lookup sent later reads the insert in
  // the returning bank itself. Each round counts the acknowledgements, then
  // the results, and moves the safe position to where the round began.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      draining <= 1'b0;
      target <= 10'd0;
      safe <= 10'd0;
      acks_left <= 8'd0;
      for (int d = 0; d < 4; d++) begin
        results_left[d] <= 5'd0;
      end
    end else if (!draining) begin
      if (acks_left <= 8'(ack_now)) begin
        draining <= 1'b1;
        acks_left <= 8'd0;
        for (int d = 0; d < 4; d++) begin
          results_left[d] <= outstanding[d] - 5'(result[d] & (outstanding[d] != 5'd0));
        end
      end else begin
        acks_left <= acks_left - 8'(ack_now);
      end
    end else if (&results_zero) begin
      draining <= 1'b0;
      safe <= target;
      target <= exported;
      acks_left <= pending - 8'(ack_now & (pending != 8'd0));
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (!results_zero[d]) begin
          results_left[d] <= results_left[d] - 5'(result[d]);
        end
      end
    end
  end

  // A victim port that is low on two edges in a row has offered every
  // victim evicted before the first, so a later victim of a set exported by
  // then was copied with its set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_last <= 4'd0;
    end else begin
      valid_last <= bi_valid;
    end
  end

  assign idle_seen = ~bi_valid & ~valid_last;

  for (genvar b = 0; b < 4; b++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n || start || !active) begin
        confirmed[b] <= 9'd0;
      end else if (idle_seen[b]) begin
        confirmed[b] <= survivor_sets(exported, number_of(2'(b), gated));
      end
    end

    assign copied_sets[b*9 +: 9] = confirmed[b];
    assign safe_sets[b*9 +: 9] = survivor_sets(safe, number_of(2'(b), gated));
    assign confirmed_all[b] = (confirmed[b] == 9'd256) | (2'(b) == gated);

    // Hold a survivor's slice once its sets are all exported, until its
    // victim port has been seen idle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pause[b] <= 1'b0;
      end else begin
        pause[b] <= walking & (2'(b) != gated) & (survivor_sets(exported, number_of(2'(b), gated)) == 9'd256) &
                    (confirmed[b] != 9'd256);
      end
    end
  end

  assign complete = (safe == ALL_SETS) & (&confirmed_all);

endmodule
