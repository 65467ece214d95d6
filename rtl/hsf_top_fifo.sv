// Register FIFO

module hsf_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit FALL_THROUGH = 1'b0,
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] count
);

  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic                 stored;
  logic                 pass;
  logic                 store;
  logic                 remove;

  // With FALL_THROUGH set, a push into an empty FIFO is visible at the
  // output in the same cycle, and a pop in that cycle takes it without
  // storing it.
  assign stored = count != '0;
  assign out_valid = stored | (FALL_THROUGH & push);
  assign out_data = (FALL_THROUGH && !stored) ? push_data : entry[head];
  assign pass = FALL_THROUGH & ~stored & push & pop;
  assign store = push & ~pass;
  assign remove = pop & stored;

  // move the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (store) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (remove) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (store && !remove) begin
        count <= count + 1'b1;
      end else if (remove && !store) begin
        count <= count - 1'b1;
      end
    end
  end

  // The tail entry is written on every push, even one that passes straight
  // through, so that its enable does not wait for the pop.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_data;
    end
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check for overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && !clear) begin
      assert (!(store && !remove && count == COUNT_W'(DEPTH)));
      assert (!(pop && !out_valid));
    end
  end

endmodule
