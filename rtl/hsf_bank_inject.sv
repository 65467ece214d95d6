// Bank ECC fault injection

module hsf_bank_inject
  import hsf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              inject_valid,
  input  logic [6:0]        inject_bit0,
  input  logic [6:0]        inject_bit1,
  input  logic              inject_double,

  input  logic              drain,
  output logic [WORD_W-1:0] mask,
  output logic              done
);

  logic       valid_seen;
  logic       armed;
  logic [6:0] bit0;
  logic [6:0] bit1;
  logic       double_fault;

  // Arm once for each rising edge, so that a level held until the done
  // pulse is not taken as a second request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      armed <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_seen <= inject_valid;
      done <= armed & drain;
      if (inject_valid & ~valid_seen) begin
        armed <= 1'b1;
      end else if (drain) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid & ~valid_seen) begin
      bit0 <= inject_bit0;
      bit1 <= inject_bit1;
      double_fault <= inject_double;
    end
  end

  // invert the chosen bits of the next word drained to a macro
  always_comb begin
    mask = '0;
    if (armed) begin
      mask[bit0] = 1'b1;
      if (double_fault) begin
        mask[bit1] = 1'b1;
      end
    end
  end

endmodule
