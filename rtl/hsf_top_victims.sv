// Victims of the gated bank's lines

module hsf_top_victims
  import hsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          bank_reset,
  input  logic [1:0]          gated,

  // victims taken by the back-invalidation queue
  input  logic [3:0]          bi_valid,
  input  logic [3:0]          bi_ready,
  input  logic [4*ADDR_W-1:0] bi_addr,
  input  logic [4*VT_W-1:0]   bi_slot,
  input  logic [3:0]          bi_copy,

  // completions routed back to the banks
  input  logic [3:0]          bid_valid,
  input  logic [VT_W-1:0]     bid_slot,

  output logic [3:0]          held
);

  // A victim is marked from its transfer to the queue until its completion.
  // One that still waits in its bank is not seen here, so a rejoin also
  // waits until each survivor's victim port has been idle after its last
  // set was exported. A victim whose set was copied first is not marked.
  logic [VT_DEPTH-1:0] marked [4];
  logic [3:0]          take;
  logic [3:0]          gated_line;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign take[b] = bi_valid[b] & bi_ready[b];
    assign gated_line[b] = home4(bi_addr[b*ADDR_W +: ADDR_W]) == gated;

    always_ff @(posedge clk) begin
      if (!rst_n | bank_reset[b]) begin
        marked[b] <= '0;
      end else begin
        if (bid_valid[b]) begin
          marked[b][bid_slot] <= 1'b0;
        end
        if (take[b]) begin
          marked[b][bi_slot[b*VT_W +: VT_W]] <= gated_line[b] & ~bi_copy[b];
        end
      end
    end

    assign held[b] = |marked[b];
  end

endmodule
