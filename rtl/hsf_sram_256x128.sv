// Bank SRAM wrapper

module hsf_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_en,
  input  logic [7:0]   bist_addr,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_data,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         bist_en_seen;
  logic         compare_pending;
  logic         compare_data;
  logic         mismatch;

  // select functional or BIST access
  assign macro_ce = bist_en ? (bist_write | bist_read) : ce;
  assign macro_we = bist_en ? bist_write : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {128{bist_data}} : wdata;

  fakeram_256x128 u_ram (
    .rd_out (rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

  // track BIST reads into the compare cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_seen <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      bist_en_seen <= bist_en;
      compare_pending <= bist_en & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= bist_data;
  end

  // compare every read bit with the expected value
  assign mismatch = compare_pending & (rdata != {128{compare_data}});

  // keep the fail bit until the next BIST run starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_en & ~bist_en_seen) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
