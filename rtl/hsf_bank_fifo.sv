// Bank input FIFO

module hsf_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int KEY_LSB = 0,
  parameter int KEY_W = 8,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,

  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  input  logic               take,

  // compare a field of the head with a key
  input  logic [KEY_W-1:0]   key,
  output logic               head_key_match,

  output logic [COUNT_W-1:0] count,
  output logic [COUNT_W-1:0] count_taken,
  output logic [COUNT_W-1:0] count_kept
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic             stored;
  logic             push;
  logic             pop;

  assign stored = (count != '0);

  // An arriving entry passes straight to the head while nothing is stored.
  assign head_valid = stored | in_valid;
  assign head_data = stored ? store[read_ptr] : in_data;

  // Compare every stored entry and the arriving one with the key, then select
  // the head's result, so that the read pointer only drives a one-bit select.
  logic [DEPTH-1:0] entry_match;

  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    assign entry_match[e] = (store[e][KEY_LSB +: KEY_W] == key);
  end

  assign head_key_match = stored ? entry_match[read_ptr] : (in_data[KEY_LSB +: KEY_W] == key);

  assign pop = take & stored;
  assign push = in_valid & ~(take & ~stored);

  // The count after this edge for either value of take, so that the late
  // take only selects.
  assign count_taken = stored ? (count - 1'b1 + COUNT_W'(in_valid)) : count;
  assign count_kept = count + COUNT_W'(in_valid);

  // count and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      count <= take ? count_taken : count_kept;
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
    end
  end

  // Storage, one clock gate for each entry. Every arriving entry is written
  // at the write pointer, which only moves when it is kept, so the late take
  // stays off the gate enables.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gclk;

    hsf_clock_gate u_gate (
      .clk    (clk),
      .enable (in_valid & (write_ptr == PTR_W'(e))),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge gclk) begin
      data <= in_data;
    end

    assign store[e] = data;
  end

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check that the senders keep to the depth
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push && !pop && count == COUNT_W'(DEPTH)));

endmodule
