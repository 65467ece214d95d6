// Bank home function

module hsf_bank_home
  import hsf_pkg::*;
(
  input  logic [ADDR_W-1:0] addr,
  output logic [1:0]        home_all,
  output logic [1:0]        home_survivor
);

  localparam int FIELDS = TAG_W / 2;
  localparam int DIGITS = ADDR_W / 2;

  // sum of two residues modulo 3
  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Both functions are built as balanced trees rather than as the chains
  // of the package functions, because they sit on the R1 path.
  always_comb begin
    logic [1:0] fold [FIELDS];
    for (int i = 0; i < FIELDS; i++) begin
      fold[i] = addr[SET_W + 2 * i +: 2];
    end
    for (int step = 1; step < FIELDS; step = step * 2) begin
      for (int i = 0; i + step < FIELDS; i = i + 2 * step) begin
        fold[i] = fold[i] ^ fold[i + step];
      end
    end
    home_all = fold[0];
  end

  // A base-4 digit is its own residue modulo 3, except 3 itself.
  always_comb begin
    logic [1:0] residue [DIGITS];
    for (int i = 0; i < DIGITS; i++) begin
      residue[i] = (addr[2 * i +: 2] == 2'd3) ? 2'd0 : addr[2 * i +: 2];
    end
    for (int step = 1; step < DIGITS; step = step * 2) begin
      for (int i = 0; i + step < DIGITS; i = i + 2 * step) begin
        residue[i] = add3(residue[i], residue[i + step]);
      end
    end
    home_survivor = residue[0];
  end

endmodule
