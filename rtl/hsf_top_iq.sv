// Insert queue

module hsf_top_iq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] wdata,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,
  output logic [7:0]  free,
  output logic        empty,
  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic        bist_fail
);

  localparam logic [7:0] CAPACITY = 8'd128;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        read_pending;
  logic        bypass;
  logic        sram_write;
  logic        sram_read;
  logic [63:0] rdata;
  logic        fill;
  logic [63:0] fill_data;
  logic [1:0]  prefetch_count;

  // The head comes from a three-entry prefetch buffer. A read is issued only
  // while the buffer and the read in flight leave room for its data, so the
  // decision does not wait for the pop and one pop a cycle is sustained.
  assign sram_read = (stored != 8'd0) & ((prefetch_count < 2'd2) | ((prefetch_count == 2'd2) & ~read_pending));

  // A write into an empty queue goes straight into the buffer. Otherwise it
  // goes to the SRAM behind the older entries. An entry is read only in a
  // later cycle than the one that writes it, because the count of stored
  // entries includes it only after the write.
  assign bypass = write & (stored == 8'd0) & ~read_pending & (prefetch_count != 2'd3);
  assign sram_write = write & ~bypass;

  // fill the buffer from the read data or the bypass
  assign fill = read_pending | bypass;
  assign fill_data = read_pending ? rdata : wdata;

  hsf_top_fifo #(
    .WIDTH(64),
    .DEPTH(3)
  ) u_prefetch (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .push     (fill),
    .push_data(fill_data),
    .pop      (pop),
    .out_valid(head_valid),
    .out_data (head_data),
    .count    (prefetch_count)
  );

  hsf_sram_iq u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .we        (sram_write),
    .waddr     (write_pointer),
    .wdata     (wdata),
    .re        (sram_read),
    .raddr     (read_pointer),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_addr (bist_addr),
    .bist_write(bist_write),
    .bist_read (bist_read),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

  // track the SRAM part of the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_read;
      if (sram_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (sram_write && !sram_read) begin
        stored <= stored + 8'd1;
      end else if (sram_read && !sram_write) begin
        stored <= stored - 8'd1;
      end
    end
  end

  // count the free entries of the whole queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= CAPACITY;
    end else if (write && !pop) begin
      free <= free - 8'd1;
    end else if (pop && !write) begin
      free <= free + 8'd1;
    end
  end

  assign empty = free == CAPACITY;

  // Hold the checks until the first reset, since a random start means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the queue bounds and the port hazard
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write && free == 8'd0));
      assert (!(sram_write && stored == CAPACITY));
      assert (!(sram_write && sram_read && write_pointer == read_pointer));
    end
  end

endmodule
