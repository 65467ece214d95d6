// Clock gate

module hsf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(gclk),
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk)
  );

endmodule
