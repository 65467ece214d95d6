// Bank clear sequencer

module hsf_bank_init
  import hsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_en,

  output logic             clearing,
  output logic [SET_W-1:0] clear_addr,
  output logic             run,
  output logic             ready
);

  logic bist_seen;
  logic bist_end;

  assign bist_end = bist_seen & ~bist_en;

  // The clear follows every reset and every BIST run, because BIST leaves
  // its patterns in the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      clearing <= 1'b1;
      clear_addr <= '0;
    end else begin
      bist_seen <= bist_en;
      if (bist_en) begin
        clearing <= 1'b0;
        clear_addr <= '0;
      end else if (bist_end) begin
        clearing <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == SET_W'(SETS - 1)) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign run = ~clearing & ~bist_en & ~bist_seen;

  // report the bank ready one cycle after it starts to serve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= run;
    end
  end

endmodule
