// Memory BIST controller

module hsf_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       invert,
  output logic       bist_en,
  output logic [7:0] bist_addr,
  output logic       bist_write,
  output logic       bist_read,
  output logic       bist_data,
  output logic       busy,
  output logic       done
);

  // March C- elements, in order
  typedef enum logic [2:0] {
    UP_W0,
    UP_R0W1,
    UP_R1W0,
    DOWN_R0W1,
    DOWN_R1W0,
    UP_R0
  } element_t;

  // Keep the bus enabled a few cycles after the last read, so that the
  // registers between here and the collars deliver every compare before done.
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  logic       running;
  logic       draining;
  logic [1:0] drain_count;
  element_t   element;
  logic       second;
  logic [7:0] address;
  logic       invert_run;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_last;
  logic       address_last;
  logic       element_last;
  logic       next_descending;

  // decode the current operation
  assign two_ops = (element != UP_W0) & (element != UP_R0);
  assign descending = (element == DOWN_R0W1) | (element == DOWN_R1W0);
  assign op_write = (element == UP_W0) | (two_ops & second);
  assign op_last = ~two_ops | second;
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_last = element == UP_R0;
  assign next_descending = (element == UP_R1W0) | (element == DOWN_R0W1);

  // step through elements, addresses and operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      address <= 8'd0;
      invert_run <= 1'b0;
    end else if (!running) begin
      if (start & ~draining) begin
        running <= 1'b1;
        element <= UP_W0;
        second <= 1'b0;
        address <= 8'd0;
        invert_run <= invert;
      end
    end else if (!op_last) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!address_last) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element_last) begin
        running <= 1'b0;
        address <= 8'd0;
      end else begin
        element <= element_t'(element + 3'd1);
        address <= next_descending ? 8'd255 : 8'd0;
      end
    end
  end

  // wait for the last compares, then signal completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= draining & (drain_count == DRAIN_LAST);
      if (running & op_last & address_last & element_last) begin
        draining <= 1'b1;
        drain_count <= 2'd0;
      end else if (draining) begin
        draining <= drain_count != DRAIN_LAST;
        drain_count <= drain_count + 2'd1;
      end
    end
  end

  // drive the BIST bus
  assign bist_en = running | draining;
  assign bist_addr = address;
  assign bist_write = running & op_write;
  assign bist_read = running & ~op_write;
  assign bist_data = running & (op_write ? element[0] : (~element[0] ^ invert_run));
  assign busy = running | draining;

endmodule
