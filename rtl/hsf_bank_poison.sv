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

  localparam int HALF_W = SET_W / 2;
  localparam int ROWS = 1 << HALF_W;

  logic [SETS-1:0] marks;
  logic [1:0]      class_bank;
  logic [ROWS-1:0] row_select;
  logic [ROWS-1:0] column_select;
  logic [SETS-1:0] mark_hits;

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

  // Read through two decoded halves of the set and an AND-OR, so that no
  // select bit has to drive a whole mux tree.
  for (genvar r = 0; r < ROWS; r++) begin : g_decode
    assign row_select[r] = (read_set[SET_W-1:HALF_W] == HALF_W'(r));
    assign column_select[r] = (read_set[HALF_W-1:0] == HALF_W'(r));
  end

  for (genvar s = 0; s < SETS; s++) begin : g_read
    assign mark_hits[s] = marks[s] & row_select[s / ROWS] & column_select[s % ROWS];
  end

  assign read_mark = |mark_hits;
  assign read_class = class_bank;

endmodule
