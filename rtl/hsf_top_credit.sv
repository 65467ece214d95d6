// Credit counter

module hsf_top_credit #(
  parameter int CREDITS = 4,
  localparam int COUNT_W = $clog2(CREDITS + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               take,
  input  logic               give,
  output logic [COUNT_W-1:0] count
);

  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(CREDITS);

  // count the credits held here
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= FULL;
    end else if (take && !give) begin
      count <= count - 1'b1;
    end else if (give && !take) begin
      count <= count + 1'b1;
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A take must find a credit, and a return must never exceed the total.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && !clear) begin
      assert (!(take && !give && count == '0));
      assert (!(give && count == FULL));
    end
  end

endmodule
