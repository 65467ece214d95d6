// Round-robin arbiter

module hsf_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [3:0] request,
  input  logic       enable,
  output logic [3:0] grant
);

  logic [3:0] above;
  logic [3:0] masked;
  logic [3:0] pick;
  logic [3:0] first;

  // The requesters above the last winner come first, then the rest from the
  // lowest. Both choices are the lowest set bit, so the request only passes
  // an AND, an OR and a short priority chain.
  assign masked = request & above;
  assign pick = (masked != 4'd0) ? masked : request;
  assign first[0] = pick[0];
  assign first[1] = pick[1] & ~pick[0];
  assign first[2] = pick[2] & ~pick[1] & ~pick[0];
  assign first[3] = pick[3] & ~pick[2] & ~pick[1] & ~pick[0];
  assign grant = enable ? first : 4'd0;

  // remember which requesters rank above the winner
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      above <= 4'b1111;
    end else if (grant != 4'd0) begin
      above <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0], 1'b0};
    end
  end

endmodule
