// Bank poison map

module hsf_bank_poison
  import hsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mark,
  input  logic [SET_W-1:0] mark_set,
  input  logic [1:0]       mark_class,
  input  logic             clear,

  input  logic [SET_W-1:0] read_set,
  output logic             read_mark,
  output logic [1:0]       read_class
);

  logic [SETS-1:0] marks;
  logic [1:0]      class_bank;

  // A clear and a new mark in one cycle leave the new mark set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks <= '0;
      class_bank <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (mark & (mark_set == SET_W'(s))) begin
          marks[s] <= 1'b1;
        end else if (clear) begin
          marks[s] <= 1'b0;
        end
      end
      if (mark) begin
        class_bank <= mark_class;
      end
    end
  end

  assign read_mark = marks[read_set];
  assign read_class = class_bank;

endmodule
