// Bank export engine

module hsf_bank_export
  import hsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // set read at R4
  input  logic                          capture,
  input  logic [SET_W-1:0]              capture_set,
  input  logic [WAYS-1:0][ENTRY_W-1:0]  capture_entry,
  input  logic [WAYS-1:0]               capture_send,
  input  logic [WAYS-1:0]               capture_uncorrectable,
  input  logic                          capture_poison,

  // an export may leave R1
  output logic                          room,
  output logic                          idle,

  // beats to the walker
  output logic                          exp_valid,
  output logic [ADDR_W-1:0]             exp_addr,
  output logic [AGENTS-1:0]             exp_presence,
  output logic [1:0]                    exp_state,
  output logic                          exp_error,
  output logic                          exp_poison,
  output logic                          exp_done
);

  localparam int BEATS_W = $clog2(WAYS + 2);

  // An export reaches R4 three cycles after R1. Its set replaces the
  // previous one in the cycle of that one's last beat.
  localparam int LEAD = 4;

  logic [BEATS_W-1:0]           remaining;
  logic [BEATS_W-1:0]           capture_beats;
  logic [WAYS-1:0]              send;
  logic [WAYS-1:0]              uncorrectable;
  logic                         poison;
  logic [SET_W-1:0]             set;
  logic [WAYS-1:0][ENTRY_W-1:0] entry;
  logic [WAYS-1:0]              send_first;
  logic [WAYS-1:0]              error_first;
  logic [ENTRY_W-1:0]           send_entry;
  logic                         beat;
  logic                         gclk;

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

  // beats of the captured set, at least the done beat
  always_comb begin
    capture_beats = BEATS_W'(capture_poison);
    for (int w = 0; w < WAYS; w++) begin
      capture_beats = capture_beats + BEATS_W'(capture_send[w]) + BEATS_W'(capture_uncorrectable[w]);
    end
    if (capture_beats == '0) begin
      capture_beats = BEATS_W'(1);
    end
  end

  assign room = (remaining <= BEATS_W'(LEAD));
  assign idle = (remaining == '0);
  assign beat = (remaining != '0);

  // pick the next beat: entries in way order, then errors, then the mark
  assign send_first = first_way(send);
  assign error_first = first_way(uncorrectable);

  always_comb begin
    send_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (send_first[w]) begin
        send_entry = send_entry | entry[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      send <= '0;
      uncorrectable <= '0;
      poison <= 1'b0;
    end else if (capture) begin
      remaining <= capture_beats;
      send <= capture_send;
      uncorrectable <= capture_uncorrectable;
      poison <= capture_poison;
    end else if (beat) begin
      remaining <= remaining - 1'b1;
      if (|send) begin
        send <= send & ~send_first;
      end else if (|uncorrectable) begin
        uncorrectable <= uncorrectable & ~error_first;
      end else begin
        poison <= 1'b0;
      end
    end
  end

  hsf_clock_gate u_gate (
    .clk    (clk),
    .enable (capture),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  always_ff @(posedge gclk) begin
    set <= capture_set;
    entry <= capture_entry;
  end

  // Beat register at the boundary. A set with nothing to send ends with done
  // alone, valid low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      exp_addr <= '0;
      exp_presence <= '0;
      exp_state <= '0;
      exp_error <= 1'b0;
      exp_poison <= 1'b0;
      exp_done <= 1'b0;
    end else begin
      exp_valid <= beat & ((|send) | (|uncorrectable) | poison);
      exp_done <= beat & (remaining == BEATS_W'(1));
      exp_error <= beat & ~(|send) & (|uncorrectable);
      exp_poison <= beat & ~(|send) & ~(|uncorrectable) & poison;
      if (beat & (|send)) begin
        exp_addr <= {send_entry[TAG_W-1:0], set};
        exp_presence <= send_entry[TAG_W+AGENTS-1:TAG_W];
        exp_state <= send_entry[ENTRY_W-1:ENTRY_W-2];
      end else begin
        exp_addr <= beat ? {{TAG_W{1'b0}}, set} : '0;
        exp_presence <= '0;
        exp_state <= ST_INVALID;
      end
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // a new set arrives only as the last one finishes
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(capture && remaining > BEATS_W'(1)));

endmodule
