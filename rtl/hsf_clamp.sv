// Isolation clamp

module hsf_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             pass,
  output logic [WIDTH-1:0] q
);

  // The library has no isolation cell, so each bit is an instantiated AND
  // gate that holds the output low while pass is low, whatever d is.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_and (
      .A(d[i]),
      .B(pass),
      .Y(q[i])
    );
  end

endmodule
