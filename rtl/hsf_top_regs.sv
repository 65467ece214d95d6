// AXI4-Lite registers

module hsf_top_regs (
  input  logic             clk,
  input  logic             rst_n,

  // AXI4-Lite slave
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_irq,

  // writes passed to the core domain
  output logic             cmd_req,
  output logic [1:0]       cmd_kind,
  output logic [1:0]       cmd_bank,
  output logic [3:0]       cmd_code,
  output logic             cmd_invert,
  input  logic             cmd_busy,
  input  logic             cmd_ack,
  input  logic             cmd_error,
  input  logic             core_ready,

  // ECC fault requests
  output logic             inject_req,
  output logic [1:0]       inject_bank,
  output logic [6:0]       inject_bit0,
  output logic [6:0]       inject_bit1,
  output logic             inject_double,
  input  logic             inject_busy,
  input  logic             inject_ack,

  // core-domain values
  input  logic [15:0]      status,
  input  logic [31:0]      rebuild_cycles,
  input  logic [4*16-1:0]  err_corrected,
  input  logic [4*16-1:0]  err_uncorrectable,
  input  logic [4*16-1:0]  poison_count,
  input  logic [31:0]      bist_result,
  input  logic [15:0]      seq_state,
  input  logic [5:0]       irq_event
);

  // Handshake with the core domain, whose clock is timed with this one, so
  // levels cross without synchronisers. cmd_req rises only while cmd_busy is
  // low and falls on cmd_ack, and the core drops cmd_ack only once it sees
  // cmd_req low. cmd_req lasts at least two cycles of clk, so the core runs
  // every raised request exactly once, even when reg_rst_n cuts it short. A
  // core reset clears cmd_busy, cmd_ack and core_ready together, and the core
  // ignores cmd_req until core_ready is set again, so a pending write gets
  // SLVERR here and never runs late. Fault injection uses the same protocol.

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONFIG         = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_COMMAND        = 10'h004;
  localparam logic [9:0] ADDR_REBUILD_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h007;
  localparam logic [9:0] ADDR_BIST_RESULT    = 10'h008;
  localparam logic [9:0] ADDR_ECC_INJECT     = 10'h009;
  localparam logic [9:0] ADDR_SEQ_STATE      = 10'h018;

  // bank counters sit at 0x030, 0x040 and 0x050, four words each
  localparam logic [7:0] PAGE_CORRECTED      = 8'h03;
  localparam logic [7:0] PAGE_UNCORRECTABLE  = 8'h04;
  localparam logic [7:0] PAGE_POISON         = 8'h05;

  localparam logic [31:0] ID_VALUE     = 32'h4853_4631;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0448;

  // kinds of write passed to the core
  localparam logic [1:0] KIND_COMMAND       = 2'd0;
  localparam logic [1:0] KIND_CORRECTED     = 2'd1;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] KIND_POISON        = 2'd3;

  typedef enum logic [1:0] {
    W_IDLE,
    W_EXEC,
    W_WAIT,
    W_RESP
  } write_state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_DATA,
    R_RESP
  } read_state_t;

  write_state_t w_state;
  write_state_t w_state_next;
  read_state_t  r_state;

  logic        aw_fire;
  logic        w_fire;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic [9:0]  waddr;
  logic [31:0] wdata;
  logic [9:0]  raddr;

  logic        write_core;
  logic        write_known;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_inject;
  logic [1:0]  write_kind;
  logic        exec;
  logic        finish_wait;
  logic [1:0]  bresp_next;

  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic        inject_armed;

  logic [31:0] read_value;
  logic        read_known;

  // write decode
  assign write_irq_status = waddr == ADDR_IRQ_STATUS;
  assign write_irq_enable = waddr == ADDR_IRQ_ENABLE;
  assign write_inject = waddr == ADDR_ECC_INJECT;

  always_comb begin
    write_core = 1'b1;
    write_kind = KIND_COMMAND;
    case (waddr[9:2])
      PAGE_CORRECTED: write_kind = KIND_CORRECTED;
      PAGE_UNCORRECTABLE: write_kind = KIND_UNCORRECTABLE;
      PAGE_POISON: write_kind = KIND_POISON;
      default: write_core = waddr == ADDR_COMMAND;
    endcase
  end

  // Read-only registers take writes without effect.
  assign write_known = write_core | write_irq_status | write_irq_enable | write_inject |
                       (waddr == ADDR_ID) | (waddr == ADDR_CONFIG) | (waddr == ADDR_STATUS) |
                       (waddr == ADDR_REBUILD_CYCLES) | (waddr == ADDR_BIST_RESULT) |
                       (waddr == ADDR_SEQ_STATE);

  // write channel: address and data in either order, one transfer at a time
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign aw_held_next = aw_held | aw_fire;
  assign w_held_next = w_held | w_fire;

  assign exec = w_state == W_EXEC;
  assign finish_wait = cmd_ack | ~core_ready;

  always_comb begin
    w_state_next = w_state;
    bresp_next = axi_bresp;
    case (w_state)
      W_IDLE: begin
        if (aw_held_next & w_held_next) begin
          w_state_next = W_EXEC;
        end
      end
      W_EXEC: begin
        if (!write_known) begin
          w_state_next = W_RESP;
          bresp_next = RESP_DECERR;
        end else if (!write_core) begin
          w_state_next = W_RESP;
          bresp_next = RESP_OKAY;
        end else if (!core_ready) begin
          // The counters are held cleared while the core is in reset, so
          // only a command is refused.
          w_state_next = W_RESP;
          bresp_next = (write_kind == KIND_COMMAND) ? RESP_SLVERR : RESP_OKAY;
        end else if (!cmd_busy) begin
          w_state_next = W_WAIT;
        end
      end
      W_WAIT: begin
        if (finish_wait) begin
          w_state_next = W_RESP;
          bresp_next = (cmd_ack & ~cmd_error) ? RESP_OKAY : RESP_SLVERR;
        end
      end
      default: begin
        if (axi_bready) begin
          w_state_next = W_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_state <= W_IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      cmd_req <= 1'b0;
    end else begin
      w_state <= w_state_next;
      axi_bresp <= bresp_next;
      axi_bvalid <= w_state_next == W_RESP;
      if (w_state_next == W_IDLE) begin
        aw_held <= (w_state == W_IDLE) & aw_held_next;
        w_held <= (w_state == W_IDLE) & w_held_next;
      end
      axi_awready <= (w_state_next == W_IDLE) & ~((w_state == W_IDLE) & aw_held_next);
      axi_wready <= (w_state_next == W_IDLE) & ~((w_state == W_IDLE) & w_held_next);
      cmd_req <= w_state_next == W_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      waddr <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      wdata <= axi_wdata;
    end
  end

  // command word for the core, held while cmd_req is high
  always_ff @(posedge clk) begin
    if (exec & (w_state_next == W_WAIT)) begin
      cmd_kind <= write_kind;
      cmd_bank <= (write_kind == KIND_COMMAND) ? wdata[5:4] : waddr[1:0];
      cmd_code <= wdata[3:0];
      cmd_invert <= wdata[8];
    end
  end

  // interrupt status: an event in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      axi_irq <= 1'b0;
    end else begin
      if (exec & write_irq_status) begin
        irq_status <= (irq_status & ~wdata[5:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (exec & write_irq_enable) begin
        irq_enable <= wdata[5:0];
      end
      axi_irq <= |(irq_status & irq_enable);
    end
  end

  // ECC injection: a write with bit 24 set arms the fault, and the core's
  // acknowledgement disarms it. A write never disarms a fault already armed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_req <= 1'b0;
      inject_bank <= 2'd0;
      inject_bit0 <= 7'd0;
      inject_bit1 <= 7'd0;
      inject_double <= 1'b0;
    end else begin
      if (exec & write_inject) begin
        inject_bank <= wdata[21:20];
        inject_bit0 <= wdata[6:0];
        inject_bit1 <= wdata[14:8];
        inject_double <= wdata[16];
      end
      if (exec & write_inject & wdata[24]) begin
        inject_armed <= 1'b1;
      end else if (inject_req & inject_ack) begin
        inject_armed <= 1'b0;
      end
      if (inject_req) begin
        inject_req <= ~inject_ack;
      end else begin
        inject_req <= inject_armed & ~inject_busy;
      end
    end
  end

  // read decode
  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    case (raddr[9:2])
      PAGE_CORRECTED: read_value = {16'd0, err_corrected[raddr[1:0]*16 +: 16]};
      PAGE_UNCORRECTABLE: read_value = {16'd0, err_uncorrectable[raddr[1:0]*16 +: 16]};
      PAGE_POISON: read_value = {16'd0, poison_count[raddr[1:0]*16 +: 16]};
      default: begin
        case (raddr)
          ADDR_ID: read_value = ID_VALUE;
          ADDR_CONFIG: read_value = CONFIG_VALUE;
          ADDR_STATUS: read_value = {16'd0, status};
          ADDR_COMMAND: read_value = 32'd0;
          ADDR_REBUILD_CYCLES: read_value = rebuild_cycles;
          ADDR_IRQ_STATUS: read_value = {26'd0, irq_status};
          ADDR_IRQ_ENABLE: read_value = {26'd0, irq_enable};
          ADDR_BIST_RESULT: read_value = bist_result;
          ADDR_ECC_INJECT: read_value = {7'd0, inject_armed, 2'd0, inject_bank, 3'd0, inject_double, 1'b0,
                                         inject_bit1, 1'b0, inject_bit0};
          ADDR_SEQ_STATE: read_value = {16'd0, seq_state};
          default: read_known = 1'b0;
        endcase
      end
    endcase
  end

  // read channel: address, then data from the sampled registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_state <= R_IDLE;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else begin
      case (r_state)
        R_IDLE: begin
          axi_arready <= ~(axi_arvalid & axi_arready);
          if (axi_arvalid & axi_arready) begin
            r_state <= R_DATA;
          end
        end
        R_DATA: begin
          r_state <= R_RESP;
          axi_rvalid <= 1'b1;
          axi_rdata <= read_value;
          axi_rresp <= read_known ? RESP_OKAY : RESP_DECERR;
        end
        default: begin
          if (axi_rready) begin
            r_state <= R_IDLE;
            axi_rvalid <= 1'b0;
            axi_arready <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid & axi_arready) begin
      raddr <= axi_araddr[11:2];
    end
  end

endmodule
