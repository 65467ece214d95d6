// Bank power sequencer

module hsf_top_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       full_rst_n,
  input  logic       pwr_ack,
  input  logic       migrate,
  input  logic       drain,
  input  logic       isolate,
  input  logic       power_on,
  input  logic       bank_ready,
  output logic [3:0] state,
  output logic       in_on,
  output logic       in_off,
  output logic       iso,
  output logic       bank_rst_n,
  output logic       pwr_req,
  output logic       clock_enable,
  output logic       off_event,
  output logic       on_event
);

  typedef enum logic [3:0] {
    S_ON      = 4'd0,
    S_MIGRATE = 4'd1,
    S_DRAIN   = 4'd2,
    S_ISOLATE = 4'd3,
    S_RESET   = 4'd4,
    S_OFF_REQ = 4'd5,
    S_OFF     = 4'd6,
    S_ON_REQ  = 4'd7,
    S_PRESET  = 4'd8,
    S_INIT    = 4'd9
  } seq_state_t;

  // cycles in RESET and PRESET, and from reset release to clamp release
  localparam logic [3:0] RESET_LAST = 4'd15;
  localparam logic [3:0] CLAMP_HOLD = 4'd4;

  seq_state_t state_q;
  seq_state_t state_next;
  seq_state_t state_after_reset;
  logic       request_after_reset;
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic       powering_q;
  logic       powering_next;
  logic       iso_next;
  logic       ack_q;

  // A core reset alone keeps pwr_req, because the regulator may still be
  // acting on it, and returns to the handshake's own state: a rail that is
  // off stays off with its clamps on until POWER_ON, a rail that is on is
  // reset and cleared, and a request not yet acknowledged is waited for.
  // Only while both resets are in effect, as at power-up, does pwr_req
  // follow pwr_ack.
  assign request_after_reset = full_rst_n ? pwr_req : pwr_ack;

  always_comb begin
    case ({request_after_reset, pwr_ack})
      2'b00: state_after_reset = S_PRESET;
      2'b10: state_after_reset = S_OFF_REQ;
      2'b01: state_after_reset = S_ON_REQ;
      default: state_after_reset = S_OFF;
    endcase
  end

  // The regulator's acknowledge is registered before the state machine uses it, so that the port's budget leaves its
  // logic a whole cycle. The handshake waits on levels, so the register only adds a cycle to each of its two waits.
  always_ff @(posedge clk) begin
    ack_q <= pwr_ack;
  end

  // next state
  always_comb begin
    state_next = state_q;
    powering_next = powering_q;
    case (state_q)
      S_ON: begin
        if (migrate) begin
          state_next = S_MIGRATE;
        end
      end
      S_MIGRATE: begin
        if (drain) begin
          state_next = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (isolate) begin
          state_next = S_ISOLATE;
        end
      end
      S_ISOLATE: begin
        state_next = S_RESET;
      end
      S_RESET: begin
        if (count_q == RESET_LAST) begin
          state_next = S_OFF_REQ;
        end
      end
      S_OFF_REQ: begin
        if (ack_q) begin
          state_next = S_OFF;
        end
      end
      S_OFF: begin
        if (power_on) begin
          state_next = S_ON_REQ;
          powering_next = 1'b1;
        end
      end
      S_ON_REQ: begin
        if (!ack_q) begin
          state_next = S_PRESET;
        end
      end
      S_PRESET: begin
        if (count_q == RESET_LAST) begin
          state_next = S_INIT;
        end
      end
      S_INIT: begin
        if (!iso & bank_ready) begin
          state_next = S_ON;
          powering_next = 1'b0;
        end
      end
      // An encoding outside the handshake's states goes back to the handshake as a core reset would, from the
      // registered request and acknowledge, so that no path runs from the pwr_ack port to the next state.
      default: begin
        case ({pwr_req, ack_q})
          2'b00: state_next = S_PRESET;
          2'b10: state_next = S_OFF_REQ;
          2'b01: state_next = S_ON_REQ;
          default: state_next = S_OFF;
        endcase
      end
    endcase
  end

  // count cycles within a state, saturating
  always_comb begin
    if (state_next != state_q) begin
      count_next = 4'd0;
    end else if (count_q == 4'd15) begin
      count_next = count_q;
    end else begin
      count_next = count_q + 4'd1;
    end
  end

  // decode the clamp enable of the next state
  always_comb begin
    case (state_next)
      S_ON, S_MIGRATE, S_DRAIN: iso_next = 1'b0;
      S_INIT: iso_next = count_next < CLAMP_HOLD;
      default: iso_next = 1'b1;
    endcase
  end

  // register state and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= state_after_reset;
      count_q <= 4'd0;
      powering_q <= state_after_reset == S_ON_REQ;
      iso <= 1'b1;
      bank_rst_n <= 1'b0;
      pwr_req <= request_after_reset;
      clock_enable <= ~request_after_reset & ~pwr_ack;
      off_event <= 1'b0;
      on_event <= 1'b0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
      powering_q <= powering_next;
      iso <= iso_next;
      bank_rst_n <= (state_next == S_ON) | (state_next == S_MIGRATE) | (state_next == S_DRAIN) |
                    (state_next == S_ISOLATE) | (state_next == S_INIT);
      pwr_req <= (state_next == S_OFF_REQ) | (state_next == S_OFF);
      clock_enable <= (state_next != S_OFF_REQ) & (state_next != S_OFF) & (state_next != S_ON_REQ);
      off_event <= (state_q == S_OFF_REQ) & (state_next == S_OFF);
      on_event <= (state_q == S_INIT) & (state_next == S_ON) & powering_q;
    end
  end

  assign state = state_q;
  assign in_on = state_q == S_ON;
  assign in_off = state_q == S_OFF;

endmodule
