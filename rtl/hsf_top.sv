// Hornbeam-SF top level

module hsf_top
  import hsf_pkg::*;
(
  // clocks and resets
  input  logic                clk,
  input  logic                clk_reg,
  input  logic                rst_n,
  input  logic                reg_rst_n,

  // test
  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out,

  // slice port 0
  input  logic                slc0_req_valid,
  output logic                slc0_req_ready,
  input  logic [37:0]         slc0_req_addr,
  input  logic [3:0]          slc0_req_agent,
  input  logic [1:0]          slc0_req_op,
  output logic                slc0_rsp_valid,
  output logic                slc0_rsp_hit,
  output logic [15:0]         slc0_rsp_presence,
  output logic [1:0]          slc0_rsp_state,
  output logic                slc0_rsp_error,

  // slice port 1
  input  logic                slc1_req_valid,
  output logic                slc1_req_ready,
  input  logic [37:0]         slc1_req_addr,
  input  logic [3:0]          slc1_req_agent,
  input  logic [1:0]          slc1_req_op,
  output logic                slc1_rsp_valid,
  output logic                slc1_rsp_hit,
  output logic [15:0]         slc1_rsp_presence,
  output logic [1:0]          slc1_rsp_state,
  output logic                slc1_rsp_error,

  // slice port 2
  input  logic                slc2_req_valid,
  output logic                slc2_req_ready,
  input  logic [37:0]         slc2_req_addr,
  input  logic [3:0]          slc2_req_agent,
  input  logic [1:0]          slc2_req_op,
  output logic                slc2_rsp_valid,
  output logic                slc2_rsp_hit,
  output logic [15:0]         slc2_rsp_presence,
  output logic [1:0]          slc2_rsp_state,
  output logic                slc2_rsp_error,

  // slice port 3
  input  logic                slc3_req_valid,
  output logic                slc3_req_ready,
  input  logic [37:0]         slc3_req_addr,
  input  logic [3:0]          slc3_req_agent,
  input  logic [1:0]          slc3_req_op,
  output logic                slc3_rsp_valid,
  output logic                slc3_rsp_hit,
  output logic [15:0]         slc3_rsp_presence,
  output logic [1:0]          slc3_rsp_state,
  output logic                slc3_rsp_error,

  // fabric back-invalidation port
  output logic                fab_bi_valid,
  output logic [37:0]         fab_bi_addr,
  output logic [15:0]         fab_bi_presence,
  input  logic                fab_bi_done,

  // AXI4-Lite slave on clk_reg
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_irq,

  // power-controller handshake
  output logic [3:0]          pwr_req,
  input  logic [3:0]          pwr_ack
);

  // clocks and resets
  logic                     core_clk;
  logic                     reg_clk;
  logic                     rst_sync_n;
  logic                     reg_rst_sync_n;
  logic                     core_rst_n;
  logic                     reg_domain_rst_n;
  logic                     full_rst_n;

  // sequencers
  logic [4*4-1:0]           seq_state;
  logic [3:0]               seq_on;
  logic [3:0]               seq_off;
  logic [3:0]               seq_iso;
  logic [3:0]               seq_bank_rst_n;
  logic [3:0]               seq_pwr_req;
  logic [3:0]               seq_clock_enable;
  logic [3:0]               seq_off_event;
  logic [3:0]               seq_on_event;
  logic [3:0]               seq_migrate;
  logic [3:0]               seq_drain;
  logic [3:0]               seq_isolate;
  logic [3:0]               seq_power_on;
  logic [3:0]               bank_reset;
  logic [3:0]               bank_clk;
  logic [3:0]               bank_rst_n;

  // isolation
  logic [3:0]               force_low;
  logic [3:0]               pass;
  logic [3:0]               block_slice;
  logic [3:0]               ready_pass;
  logic                     slice_hold;

  // register and core handshake
  logic                     cmd_req;
  logic [1:0]               cmd_kind;
  logic [1:0]               cmd_bank;
  logic [3:0]               cmd_code;
  logic                     cmd_invert;
  logic                     cmd_busy;
  logic                     cmd_ack;
  logic                     cmd_error;
  logic                     core_ready;
  logic                     inject_req;
  logic [1:0]               inject_bank;
  logic [6:0]               inject_bit0;
  logic [6:0]               inject_bit1;
  logic                     inject_double;
  logic                     inject_busy;
  logic                     inject_ack;
  logic [15:0]              status;
  logic [31:0]              rebuild_cycles;
  logic [4*16-1:0]          err_corrected;
  logic [4*16-1:0]          err_uncorrectable;
  logic [4*16-1:0]          poison_count;
  logic [31:0]              bist_result;
  logic [5:0]               irq_event;

  // map and bank controls
  logic                     map_off;
  logic [1:0]               map_bank;
  logic                     map_epoch;
  logic                     map_rejoin;
  logic                     map_off_q;
  logic [1:0]               map_bank_q;
  logic                     map_epoch_q;
  logic                     map_rejoin_q;
  logic [3:0]               poison_clear;
  logic [3:0]               inject_valid;
  logic [6:0]               inject_bit0_bank;
  logic [6:0]               inject_bit1_bank;
  logic                     inject_double_bank;

  // walker, queues and crossbar
  logic                     walk_start;
  logic                     walk_rejoin;
  logic                     sweep_start;
  logic                     walk_busy;
  logic                     export_done;
  logic                     sweep_done;
  logic                     wcmd_valid;
  logic                     wcmd_ready;
  logic [1:0]               wcmd_dest;
  logic [1:0]               wcmd_op;
  logic [ADDR_W-1:0]        wcmd_addr;
  logic [1:0]               wcmd_class;
  logic                     iq_write;
  logic [63:0]              iq_wdata;
  logic [7:0]               iq_free;
  logic                     iq_head_valid;
  logic [63:0]              iq_head_data;
  logic                     iq_pop;
  logic                     iq_empty;
  logic                     sec_idle;
  logic                     cmd_idle;
  logic [3:0]               bi_idle;
  logic [3:0]               gated_victims;
  logic                     copy_set_done;
  logic                     copy_insert;
  logic                     copy_complete;
  logic                     rejoin_copy;
  logic                     rejoin_walking;
  logic [4*9-1:0]           copied_sets;
  logic [4*9-1:0]           safe_sets;
  logic [3:0]               accept_copy;
  logic [3:0]               copy_pause;

  // crossbar outputs to the banks
  logic [3:0]               xb_slk_credit;
  logic [3:0]               xb_sli_valid;
  logic [4*ADDR_W-1:0]      xb_sli_addr;
  logic [4*2-1:0]           xb_sli_src;
  logic [4*RSPQ_W-1:0]      xb_sli_tag;
  logic [3:0]               xb_sli_late;
  logic [3:0]               xb_cmd_valid;
  logic [4*2-1:0]           xb_cmd_op;
  logic [4*ADDR_W-1:0]      xb_cmd_addr;
  logic [4*AGENTS-1:0]      xb_cmd_presence;
  logic [4*2-1:0]           xb_cmd_state;
  logic [4*2-1:0]           xb_cmd_class;
  logic [3:0]               xb_bi_ready;
  logic [3:0]               xb_bid_valid;
  logic [VT_W-1:0]          xb_bid_slot;

  // secondary results to the banks, indexed by source bank
  logic [4*4-1:0]           sri_valid;
  logic [4*4*RSPQ_W-1:0]    sri_tag;
  logic [4*4-1:0]           sri_hit;
  logic [4*4*AGENTS-1:0]    sri_presence;
  logic [4*4*2-1:0]         sri_state;
  logic [4*4-1:0]           sri_error;

  // BIST bus
  logic                     bist_start;
  logic                     bist_invert;
  logic                     bist_done;
  logic                     bist_en_next;
  logic [SET_W-1:0]         bist_addr_next;
  logic                     bist_write_next;
  logic                     bist_read_next;
  logic                     bist_data_next;
  logic                     bist_en;
  logic [SET_W-1:0]         bist_addr;
  logic                     bist_write;
  logic                     bist_read;
  logic                     bist_data;
  logic                     iq_bist_fail;
  logic                     biq_bist_fail;

  // slice requests from the ports
  logic [3:0]               slice_valid;
  logic [4*ADDR_W-1:0]      slice_addr;
  logic [4*AGENT_W-1:0]     slice_agent;
  logic [4*2-1:0]           slice_op;

  // bank inputs after forcing
  logic [3:0]               in_slc_valid;
  logic [4*ADDR_W-1:0]      in_slc_addr;
  logic [4*AGENT_W-1:0]     in_slc_agent;
  logic [4*2-1:0]           in_slc_op;
  logic [3:0]               in_map_off;
  logic [4*2-1:0]           in_map_bank;
  logic [3:0]               in_map_epoch;
  logic [3:0]               in_map_rejoin;
  logic [3:0]               in_poison_clear;
  logic [3:0]               in_inject_valid;
  logic [4*7-1:0]           in_inject_bit0;
  logic [4*7-1:0]           in_inject_bit1;
  logic [3:0]               in_inject_double;
  logic [3:0]               in_slk_credit;
  logic [3:0]               in_sli_valid;
  logic [4*ADDR_W-1:0]      in_sli_addr;
  logic [4*2-1:0]           in_sli_src;
  logic [4*RSPQ_W-1:0]      in_sli_tag;
  logic [3:0]               in_sli_late;
  logic [4*4-1:0]           in_sri_valid;
  logic [4*4*RSPQ_W-1:0]    in_sri_tag;
  logic [4*4-1:0]           in_sri_hit;
  logic [4*4*AGENTS-1:0]    in_sri_presence;
  logic [4*4*2-1:0]         in_sri_state;
  logic [4*4-1:0]           in_sri_error;
  logic [3:0]               in_cmd_valid;
  logic [4*2-1:0]           in_cmd_op;
  logic [4*ADDR_W-1:0]      in_cmd_addr;
  logic [4*AGENTS-1:0]      in_cmd_presence;
  logic [4*2-1:0]           in_cmd_state;
  logic [4*2-1:0]           in_cmd_class;
  logic [3:0]               in_bi_ready;
  logic [3:0]               in_bid_valid;
  logic [4*VT_W-1:0]        in_bid_slot;
  logic [3:0]               in_bist_en;
  logic [4*SET_W-1:0]       in_bist_addr;
  logic [3:0]               in_bist_write;
  logic [3:0]               in_bist_read;
  logic [3:0]               in_bist_data;
  logic [4*4-1:0]           in_scan_in;
  logic [3:0]               in_scan_en;

  // bank outputs before the clamps
  logic [3:0]               raw_req_ready;
  logic [3:0]               raw_rsp_valid;
  logic [3:0]               raw_rsp_hit;
  logic [4*AGENTS-1:0]      raw_rsp_presence;
  logic [4*2-1:0]           raw_rsp_state;
  logic [3:0]               raw_rsp_error;
  logic [4*5-1:0]           raw_map_seen;
  logic [3:0]               raw_inject_done;
  logic [3:0]               raw_ready;
  logic [3:0]               raw_idle;
  logic [3:0]               raw_err_corrected;
  logic [3:0]               raw_err_uncorrectable;
  logic [3:0]               raw_insert_ack;
  logic [3:0]               raw_slk_valid;
  logic [4*ADDR_W-1:0]      raw_slk_addr;
  logic [4*2-1:0]           raw_slk_dest;
  logic [4*RSPQ_W-1:0]      raw_slk_tag;
  logic [3:0]               raw_slk_late;
  logic [3:0]               raw_sli_credit;
  logic [3:0]               raw_cmd_credit;
  logic [4*4-1:0]           raw_sro_valid;
  logic [4*RSPQ_W-1:0]      raw_sro_tag;
  logic [3:0]               raw_sro_hit;
  logic [4*AGENTS-1:0]      raw_sro_presence;
  logic [4*2-1:0]           raw_sro_state;
  logic [3:0]               raw_sro_error;
  logic [3:0]               raw_exp_valid;
  logic [4*ADDR_W-1:0]      raw_exp_addr;
  logic [4*AGENTS-1:0]      raw_exp_presence;
  logic [4*2-1:0]           raw_exp_state;
  logic [3:0]               raw_exp_error;
  logic [3:0]               raw_exp_poison;
  logic [3:0]               raw_exp_done;
  logic [3:0]               raw_bi_valid;
  logic [4*ADDR_W-1:0]      raw_bi_addr;
  logic [4*AGENTS-1:0]      raw_bi_presence;
  logic [4*VT_W-1:0]        raw_bi_slot;
  logic [4*MACROS-1:0]      raw_bist_fail;
  logic [4*4-1:0]           raw_scan_out;

  // bank outputs after the clamps
  logic [3:0]               bank_req_ready;
  logic [3:0]               bank_rsp_valid;
  logic [3:0]               bank_rsp_hit;
  logic [4*AGENTS-1:0]      bank_rsp_presence;
  logic [4*2-1:0]           bank_rsp_state;
  logic [3:0]               bank_rsp_error;
  logic [4*5-1:0]           bank_map_seen;
  logic [3:0]               bank_inject_done;
  logic [3:0]               bank_ready;
  logic [3:0]               bank_idle;
  logic [3:0]               bank_err_corrected;
  logic [3:0]               bank_err_uncorrectable;
  logic [3:0]               bank_insert_ack;
  logic [3:0]               bank_slk_valid;
  logic [4*ADDR_W-1:0]      bank_slk_addr;
  logic [4*2-1:0]           bank_slk_dest;
  logic [4*RSPQ_W-1:0]      bank_slk_tag;
  logic [3:0]               bank_slk_late;
  logic [3:0]               bank_sli_credit;
  logic [3:0]               bank_cmd_credit;
  logic [4*4-1:0]           bank_sro_valid;
  logic [4*RSPQ_W-1:0]      bank_sro_tag;
  logic [3:0]               bank_sro_hit;
  logic [4*AGENTS-1:0]      bank_sro_presence;
  logic [4*2-1:0]           bank_sro_state;
  logic [3:0]               bank_sro_error;
  logic [3:0]               bank_exp_valid;
  logic [4*ADDR_W-1:0]      bank_exp_addr;
  logic [4*AGENTS-1:0]      bank_exp_presence;
  logic [4*2-1:0]           bank_exp_state;
  logic [3:0]               bank_exp_error;
  logic [3:0]               bank_exp_poison;
  logic [3:0]               bank_exp_done;
  logic [3:0]               bank_bi_valid;
  logic [4*ADDR_W-1:0]      bank_bi_addr;
  logic [4*AGENTS-1:0]      bank_bi_presence;
  logic [4*VT_W-1:0]        bank_bi_slot;
  logic [4*MACROS-1:0]      bank_bist_fail;
  logic [4*4-1:0]           bank_scan_out;

  // select the scan clock at both roots in test mode
  hsf_clock_mux u_clk_mux (
    .clk0   (clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(core_clk)
  );

  hsf_clock_mux u_clk_reg_mux (
    .clk0   (clk_reg),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(reg_clk)
  );

  // synchronise each reset in its own domain
  hsf_sync #(
    .WIDTH(1)
  ) u_rst_sync (
    .clk(core_clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  hsf_sync #(
    .WIDTH(1)
  ) u_reg_rst_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_sync_n)
  );

  // In test mode the reset ports drive every reset directly, bypassing the
  // synchronisers and the sequencers, so that the tester controls them.
  assign core_rst_n = test_mode ? rst_n : rst_sync_n;
  assign reg_domain_rst_n = test_mode ? reg_rst_n : reg_rst_sync_n;

  // Both resets in effect together are all that the block sees of power-up.
  // The state that mirrors the fabric and the regulator is set only then,
  // because a core reset alone leaves them as they are.
  assign full_rst_n = core_rst_n | reg_domain_rst_n;

  // power sequencers and bank resets
  for (genvar b = 0; b < 4; b++) begin : g_seq
    hsf_top_seq u_seq (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .full_rst_n  (full_rst_n),
      .pwr_ack     (pwr_ack[b]),
      .migrate     (seq_migrate[b]),
      .drain       (seq_drain[b]),
      .isolate     (seq_isolate[b]),
      .power_on    (seq_power_on[b]),
      .bank_ready  (bank_ready[b]),
      .state       (seq_state[b*4 +: 4]),
      .in_on       (seq_on[b]),
      .in_off      (seq_off[b]),
      .iso         (seq_iso[b]),
      .bank_rst_n  (seq_bank_rst_n[b]),
      .pwr_req     (seq_pwr_req[b]),
      .clock_enable(seq_clock_enable[b]),
      .off_event   (seq_off_event[b]),
      .on_event    (seq_on_event[b])
    );

    assign bank_reset[b] = ~seq_bank_rst_n[b];
    assign bank_rst_n[b] = test_mode ? rst_n : seq_bank_rst_n[b];
  end

  // Stop each bank clock while its rail may be off, so that no clock edge
  // reaches an unpowered domain. Test mode keeps every bank clock running.
  hsf_clock_gate u_clock_gate_b0 (
    .clk    (core_clk),
    .enable (seq_clock_enable[0] | test_mode),
    .scan_en(scan_en),
    .gclk   (bank_clk[0])
  );

  hsf_clock_gate u_clock_gate_b1 (
    .clk    (core_clk),
    .enable (seq_clock_enable[1] | test_mode),
    .scan_en(scan_en),
    .gclk   (bank_clk[1])
  );

  hsf_clock_gate u_clock_gate_b2 (
    .clk    (core_clk),
    .enable (seq_clock_enable[2] | test_mode),
    .scan_en(scan_en),
    .gclk   (bank_clk[2])
  );

  hsf_clock_gate u_clock_gate_b3 (
    .clk    (core_clk),
    .enable (seq_clock_enable[3] | test_mode),
    .scan_en(scan_en),
    .gclk   (bank_clk[3])
  );

  // Test mode keeps the clamps open, the inputs unforced and the rail
  // requests low, so that shifting the sequencers cannot switch a rail.
  assign force_low = seq_iso & ~{4{test_mode}};
  assign pass = ~force_low;
  assign block_slice = (seq_iso | {4{slice_hold}} | copy_pause) & ~{4{test_mode}};
  assign ready_pass = ~block_slice;
  assign pwr_req = seq_pwr_req & ~{4{test_mode}};

  // register block on clk_reg
  hsf_top_regs u_regs (
    .clk              (reg_clk),
    .rst_n            (reg_domain_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_irq          (axi_irq),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_bank         (cmd_bank),
    .cmd_code         (cmd_code),
    .cmd_invert       (cmd_invert),
    .cmd_busy         (cmd_busy),
    .cmd_ack          (cmd_ack),
    .cmd_error        (cmd_error),
    .core_ready       (core_ready),
    .inject_req       (inject_req),
    .inject_bank      (inject_bank),
    .inject_bit0      (inject_bit0),
    .inject_bit1      (inject_bit1),
    .inject_double    (inject_double),
    .inject_busy      (inject_busy),
    .inject_ack       (inject_ack),
    .status           (status),
    .rebuild_cycles   (rebuild_cycles),
    .err_corrected    (err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .poison_count     (poison_count),
    .bist_result      (bist_result),
    .seq_state        (seq_state),
    .irq_event        (irq_event)
  );

  // rebuild, rejoin and BIST control
  hsf_top_ctrl u_ctrl (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .cmd_req               (cmd_req),
    .cmd_kind              (cmd_kind),
    .cmd_bank              (cmd_bank),
    .cmd_code              (cmd_code),
    .cmd_invert            (cmd_invert),
    .cmd_busy              (cmd_busy),
    .cmd_ack               (cmd_ack),
    .cmd_error             (cmd_error),
    .core_ready            (core_ready),
    .inject_req            (inject_req),
    .inject_bank           (inject_bank),
    .inject_bit0           (inject_bit0),
    .inject_bit1           (inject_bit1),
    .inject_double         (inject_double),
    .inject_busy           (inject_busy),
    .inject_ack            (inject_ack),
    .status                (status),
    .rebuild_cycles        (rebuild_cycles),
    .err_corrected         (err_corrected),
    .err_uncorrectable     (err_uncorrectable),
    .poison_count          (poison_count),
    .bist_result           (bist_result),
    .irq_event             (irq_event),
    .bank_ready            (bank_ready),
    .bank_idle             (bank_idle),
    .bank_map_seen         (bank_map_seen),
    .bank_err_corrected    (bank_err_corrected),
    .bank_err_uncorrectable(bank_err_uncorrectable),
    .bank_inject_done      (bank_inject_done),
    .bank_bist_fail        (bank_bist_fail),
    .iq_bist_fail          (iq_bist_fail),
    .biq_bist_fail         (biq_bist_fail),
    .map_off               (map_off),
    .map_bank              (map_bank),
    .map_epoch             (map_epoch),
    .map_rejoin            (map_rejoin),
    .poison_clear          (poison_clear),
    .bank_inject_valid     (inject_valid),
    .bank_inject_bit0      (inject_bit0_bank),
    .bank_inject_bit1      (inject_bit1_bank),
    .bank_inject_double    (inject_double_bank),
    .slice_hold            (slice_hold),
    .walk_start            (walk_start),
    .walk_rejoin           (walk_rejoin),
    .sweep_start           (sweep_start),
    .walk_busy             (walk_busy),
    .export_done           (export_done),
    .sweep_done            (sweep_done),
    .iq_empty              (iq_empty),
    .cmd_idle              (cmd_idle),
    .sec_idle              (sec_idle),
    .bi_idle               (bi_idle),
    .gated_victims         (gated_victims),
    .copy_complete         (copy_complete),
    .rejoin_copy           (rejoin_copy),
    .rejoin_walking        (rejoin_walking),
    .xbar_cmd_valid        (xb_cmd_valid),
    .xbar_cmd_op           (xb_cmd_op),
    .seq_on                (seq_on),
    .seq_off               (seq_off),
    .seq_iso               (seq_iso),
    .bank_reset            (bank_reset),
    .seq_off_event         (seq_off_event),
    .seq_on_event          (seq_on_event),
    .seq_migrate           (seq_migrate),
    .seq_drain             (seq_drain),
    .seq_isolate           (seq_isolate),
    .seq_power_on          (seq_power_on),
    .bist_start            (bist_start),
    .bist_invert           (bist_invert),
    .bist_done             (bist_done)
  );

  // register the map once on its way to the banks
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_off_q <= 1'b0;
      map_bank_q <= 2'd0;
      map_epoch_q <= 1'b0;
      map_rejoin_q <= 1'b0;
    end else begin
      map_off_q <= map_off;
      map_bank_q <= map_bank;
      map_epoch_q <= map_epoch;
      map_rejoin_q <= map_rejoin;
    end
  end

  // walker
  hsf_top_walker u_walker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (walk_start),
    .rejoin      (walk_rejoin),
    .bank        (map_bank),
    .sweep_start (sweep_start),
    .busy        (walk_busy),
    .export_done (export_done),
    .sweep_done  (sweep_done),
    .copy_set_done(copy_set_done),
    .copy_insert (copy_insert),
    .exp_valid   (bank_exp_valid),
    .exp_done    (bank_exp_done),
    .exp_error   (bank_exp_error),
    .exp_poison  (bank_exp_poison),
    .exp_addr    (bank_exp_addr),
    .exp_presence(bank_exp_presence),
    .exp_state   (bank_exp_state),
    .wcmd_valid  (wcmd_valid),
    .wcmd_ready  (wcmd_ready),
    .wcmd_dest   (wcmd_dest),
    .wcmd_op     (wcmd_op),
    .wcmd_addr   (wcmd_addr),
    .wcmd_class  (wcmd_class),
    .iq_write    (iq_write),
    .iq_wdata    (iq_wdata),
    .iq_free     (iq_free)
  );

  // insert queue
  hsf_top_iq u_iq (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .write     (iq_write),
    .wdata     (iq_wdata),
    .head_valid(iq_head_valid),
    .head_data (iq_head_data),
    .pop       (iq_pop),
    .free      (iq_free),
    .empty     (iq_empty),
    .bist_en   (bist_en),
    .bist_addr (bist_addr),
    .bist_write(bist_write),
    .bist_read (bist_read),
    .bist_data (bist_data),
    .bist_fail (iq_bist_fail)
  );

  // bank crossbar
  hsf_top_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .bank_reset   (bank_reset),
    .slk_valid    (bank_slk_valid),
    .slk_addr     (bank_slk_addr),
    .slk_dest     (bank_slk_dest),
    .slk_tag      (bank_slk_tag),
    .slk_late     (bank_slk_late),
    .slk_credit   (xb_slk_credit),
    .sli_valid    (xb_sli_valid),
    .sli_addr     (xb_sli_addr),
    .sli_src      (xb_sli_src),
    .sli_tag      (xb_sli_tag),
    .sli_late     (xb_sli_late),
    .sli_credit   (bank_sli_credit),
    .sro_valid    (bank_sro_valid),
    .sec_idle     (sec_idle),
    .wcmd_valid   (wcmd_valid),
    .wcmd_ready   (wcmd_ready),
    .wcmd_dest    (wcmd_dest),
    .wcmd_op      (wcmd_op),
    .wcmd_addr    (wcmd_addr),
    .wcmd_class   (wcmd_class),
    .iq_head_valid(iq_head_valid),
    .iq_head_data (iq_head_data),
    .iq_pop       (iq_pop),
    .cmd_valid    (xb_cmd_valid),
    .cmd_op       (xb_cmd_op),
    .cmd_addr     (xb_cmd_addr),
    .cmd_presence (xb_cmd_presence),
    .cmd_state    (xb_cmd_state),
    .cmd_class    (xb_cmd_class),
    .cmd_credit   (bank_cmd_credit),
    .insert_ack   (bank_insert_ack),
    .cmd_idle     (cmd_idle)
  );

  // back-invalidation queue
  hsf_top_biq u_biq (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .full_rst_n     (full_rst_n),
    .bank_reset     (bank_reset),
    .bi_valid       (bank_bi_valid),
    .bi_addr        (bank_bi_addr),
    .bi_presence    (bank_bi_presence),
    .bi_slot        (bank_bi_slot),
    .bi_ready       (xb_bi_ready),
    .gated          (map_bank),
    .copied_sets    (copied_sets),
    .safe_sets      (safe_sets),
    .accept_copy    (accept_copy),
    .fab_bi_valid   (fab_bi_valid),
    .fab_bi_addr    (fab_bi_addr),
    .fab_bi_presence(fab_bi_presence),
    .fab_bi_done    (fab_bi_done),
    .bid_valid      (xb_bid_valid),
    .bid_slot       (xb_bid_slot),
    .bi_idle        (bi_idle),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_data      (bist_data),
    .bist_fail      (biq_bist_fail)
  );

  // victims of the gated bank's lines, for the rejoin's close
  hsf_top_victims u_victims (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .bank_reset(bank_reset),
    .gated     (map_bank),
    .bi_valid  (bank_bi_valid),
    .bi_ready  (xb_bi_ready),
    .bi_addr   (bank_bi_addr),
    .bi_slot   (bank_bi_slot),
    .bi_copy   (accept_copy),
    .bid_valid (xb_bid_valid),
    .bid_slot  (xb_bid_slot),
    .held      (gated_victims)
  );

  // survivors' sets already copied into the returning bank
  hsf_top_fence u_fence (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (walk_start & walk_rejoin),
    .active        (rejoin_copy),
    .walking       (rejoin_walking),
    .gated         (map_bank),
    .set_done      (copy_set_done),
    .insert_written(copy_insert),
    .insert_ack    (bank_insert_ack),
    .slk_valid     (bank_slk_valid),
    .slk_dest      (bank_slk_dest),
    .sro_valid     (bank_sro_valid),
    .bi_valid      (bank_bi_valid),
    .copied_sets   (copied_sets),
    .safe_sets     (safe_sets),
    .complete      (copy_complete),
    .pause         (copy_pause)
  );

  // memory BIST controller
  hsf_bist u_bist (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .invert    (bist_invert),
    .bist_en   (bist_en_next),
    .bist_addr (bist_addr_next),
    .bist_write(bist_write_next),
    .bist_read (bist_read_next),
    .bist_data (bist_data_next),
    .busy      (),
    .done      (bist_done)
  );

  // register the BIST bus once before the banks and the queues
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_en <= 1'b0;
      bist_addr <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= bist_en_next;
      bist_addr <= bist_addr_next;
      bist_write <= bist_write_next;
      bist_read <= bist_read_next;
      bist_data <= bist_data_next;
    end
  end

  // route each bank's secondary result bus to the other three banks
  for (genvar b = 0; b < 4; b++) begin : g_sri
    for (genvar j = 0; j < 4; j++) begin : g_source
      if (j == b) begin : g_own
        assign sri_valid[b*4 + j] = 1'b0;
        assign sri_tag[(b*4 + j)*RSPQ_W +: RSPQ_W] = '0;
        assign sri_hit[b*4 + j] = 1'b0;
        assign sri_presence[(b*4 + j)*AGENTS +: AGENTS] = '0;
        assign sri_state[(b*4 + j)*2 +: 2] = 2'd0;
        assign sri_error[b*4 + j] = 1'b0;
      end else begin : g_other
        assign sri_valid[b*4 + j] = bank_sro_valid[j*4 + b];
        assign sri_tag[(b*4 + j)*RSPQ_W +: RSPQ_W] = bank_sro_tag[j*RSPQ_W +: RSPQ_W];
        assign sri_hit[b*4 + j] = bank_sro_hit[j];
        assign sri_presence[(b*4 + j)*AGENTS +: AGENTS] = bank_sro_presence[j*AGENTS +: AGENTS];
        assign sri_state[(b*4 + j)*2 +: 2] = bank_sro_state[j*2 +: 2];
        assign sri_error[b*4 + j] = bank_sro_error[j];
      end
    end
  end

  // drive the inputs of an isolated bank low
  for (genvar b = 0; b < 4; b++) begin : g_force
    assign in_slc_valid[b] = slice_valid[b] & ~block_slice[b];
    assign in_slc_addr[b*ADDR_W +: ADDR_W] = slice_addr[b*ADDR_W +: ADDR_W] & {ADDR_W{pass[b]}};
    assign in_slc_agent[b*AGENT_W +: AGENT_W] = slice_agent[b*AGENT_W +: AGENT_W] & {AGENT_W{pass[b]}};
    assign in_slc_op[b*2 +: 2] = slice_op[b*2 +: 2] & {2{pass[b]}};

    assign in_map_off[b] = map_off_q & pass[b];
    assign in_map_bank[b*2 +: 2] = map_bank_q & {2{pass[b]}};
    assign in_map_epoch[b] = map_epoch_q & pass[b];
    assign in_map_rejoin[b] = map_rejoin_q & pass[b];
    assign in_poison_clear[b] = poison_clear[b] & pass[b];
    assign in_inject_valid[b] = inject_valid[b] & pass[b];
    assign in_inject_bit0[b*7 +: 7] = inject_bit0_bank & {7{pass[b]}};
    assign in_inject_bit1[b*7 +: 7] = inject_bit1_bank & {7{pass[b]}};
    assign in_inject_double[b] = inject_double_bank & pass[b];

    assign in_slk_credit[b] = xb_slk_credit[b] & pass[b];
    assign in_sli_valid[b] = xb_sli_valid[b] & pass[b];
    assign in_sli_addr[b*ADDR_W +: ADDR_W] = xb_sli_addr[b*ADDR_W +: ADDR_W] & {ADDR_W{pass[b]}};
    assign in_sli_src[b*2 +: 2] = xb_sli_src[b*2 +: 2] & {2{pass[b]}};
    assign in_sli_tag[b*RSPQ_W +: RSPQ_W] = xb_sli_tag[b*RSPQ_W +: RSPQ_W] & {RSPQ_W{pass[b]}};
    assign in_sli_late[b] = xb_sli_late[b] & pass[b];

    assign in_sri_valid[b*4 +: 4] = sri_valid[b*4 +: 4] & {4{pass[b]}};
    assign in_sri_tag[b*4*RSPQ_W +: 4*RSPQ_W] = sri_tag[b*4*RSPQ_W +: 4*RSPQ_W] & {4*RSPQ_W{pass[b]}};
    assign in_sri_hit[b*4 +: 4] = sri_hit[b*4 +: 4] & {4{pass[b]}};
    assign in_sri_presence[b*4*AGENTS +: 4*AGENTS] = sri_presence[b*4*AGENTS +: 4*AGENTS] & {4*AGENTS{pass[b]}};
    assign in_sri_state[b*8 +: 8] = sri_state[b*8 +: 8] & {8{pass[b]}};
    assign in_sri_error[b*4 +: 4] = sri_error[b*4 +: 4] & {4{pass[b]}};

    assign in_cmd_valid[b] = xb_cmd_valid[b] & pass[b];
    assign in_cmd_op[b*2 +: 2] = xb_cmd_op[b*2 +: 2] & {2{pass[b]}};
    assign in_cmd_addr[b*ADDR_W +: ADDR_W] = xb_cmd_addr[b*ADDR_W +: ADDR_W] & {ADDR_W{pass[b]}};
    assign in_cmd_presence[b*AGENTS +: AGENTS] = xb_cmd_presence[b*AGENTS +: AGENTS] & {AGENTS{pass[b]}};
    assign in_cmd_state[b*2 +: 2] = xb_cmd_state[b*2 +: 2] & {2{pass[b]}};
    assign in_cmd_class[b*2 +: 2] = xb_cmd_class[b*2 +: 2] & {2{pass[b]}};

    assign in_bi_ready[b] = xb_bi_ready[b] & pass[b];
    assign in_bid_valid[b] = xb_bid_valid[b] & pass[b];
    assign in_bid_slot[b*VT_W +: VT_W] = xb_bid_slot & {VT_W{pass[b]}};

    assign in_bist_en[b] = bist_en & pass[b];
    assign in_bist_addr[b*SET_W +: SET_W] = bist_addr & {SET_W{pass[b]}};
    assign in_bist_write[b] = bist_write & pass[b];
    assign in_bist_read[b] = bist_read & pass[b];
    assign in_bist_data[b] = bist_data & pass[b];

    assign in_scan_in[b*4 +: 4] = scan_in[b*4 +: 4] & {4{pass[b]}};
    assign in_scan_en[b] = scan_en & pass[b];
  end

  // The top's own chains are stitched by the scan flow.
  assign scan_out[15:0] = bank_scan_out;
  assign scan_out[19:16] = 4'd0;

  // slice port 0
  assign slice_valid[0] = slc0_req_valid;
  assign slice_addr[0*ADDR_W +: ADDR_W] = slc0_req_addr;
  assign slice_agent[0*AGENT_W +: AGENT_W] = slc0_req_agent;
  assign slice_op[0*2 +: 2] = slc0_req_op;
  assign slc0_req_ready = bank_req_ready[0];
  assign slc0_rsp_valid = bank_rsp_valid[0];
  assign slc0_rsp_hit = bank_rsp_hit[0];
  assign slc0_rsp_presence = bank_rsp_presence[0*AGENTS +: AGENTS];
  assign slc0_rsp_state = bank_rsp_state[0*2 +: 2];
  assign slc0_rsp_error = bank_rsp_error[0];

  // slice port 1
  assign slice_valid[1] = slc1_req_valid;
  assign slice_addr[1*ADDR_W +: ADDR_W] = slc1_req_addr;
  assign slice_agent[1*AGENT_W +: AGENT_W] = slc1_req_agent;
  assign slice_op[1*2 +: 2] = slc1_req_op;
  assign slc1_req_ready = bank_req_ready[1];
  assign slc1_rsp_valid = bank_rsp_valid[1];
  assign slc1_rsp_hit = bank_rsp_hit[1];
  assign slc1_rsp_presence = bank_rsp_presence[1*AGENTS +: AGENTS];
  assign slc1_rsp_state = bank_rsp_state[1*2 +: 2];
  assign slc1_rsp_error = bank_rsp_error[1];

  // slice port 2
  assign slice_valid[2] = slc2_req_valid;
  assign slice_addr[2*ADDR_W +: ADDR_W] = slc2_req_addr;
  assign slice_agent[2*AGENT_W +: AGENT_W] = slc2_req_agent;
  assign slice_op[2*2 +: 2] = slc2_req_op;
  assign slc2_req_ready = bank_req_ready[2];
  assign slc2_rsp_valid = bank_rsp_valid[2];
  assign slc2_rsp_hit = bank_rsp_hit[2];
  assign slc2_rsp_presence = bank_rsp_presence[2*AGENTS +: AGENTS];
  assign slc2_rsp_state = bank_rsp_state[2*2 +: 2];
  assign slc2_rsp_error = bank_rsp_error[2];

  // slice port 3
  assign slice_valid[3] = slc3_req_valid;
  assign slice_addr[3*ADDR_W +: ADDR_W] = slc3_req_addr;
  assign slice_agent[3*AGENT_W +: AGENT_W] = slc3_req_agent;
  assign slice_op[3*2 +: 2] = slc3_req_op;
  assign slc3_req_ready = bank_req_ready[3];
  assign slc3_rsp_valid = bank_rsp_valid[3];
  assign slc3_rsp_hit = bank_rsp_hit[3];
  assign slc3_rsp_presence = bank_rsp_presence[3*AGENTS +: AGENTS];
  assign slc3_rsp_state = bank_rsp_state[3*2 +: 2];
  assign slc3_rsp_error = bank_rsp_error[3];

  // bank 0
  hsf_bank u_bank0 (
    .clk                  (bank_clk[0]),
    .rst_n                (bank_rst_n[0]),
    .scan_en              (in_scan_en[0]),
    .scan_in              (in_scan_in[0*4 +: 4]),
    .scan_out             (raw_scan_out[0*4 +: 4]),
    .slc_req_valid        (in_slc_valid[0]),
    .slc_req_ready        (raw_req_ready[0]),
    .slc_req_addr         (in_slc_addr[0*ADDR_W +: ADDR_W]),
    .slc_req_agent        (in_slc_agent[0*AGENT_W +: AGENT_W]),
    .slc_req_op           (in_slc_op[0*2 +: 2]),
    .slc_rsp_valid        (raw_rsp_valid[0]),
    .slc_rsp_hit          (raw_rsp_hit[0]),
    .slc_rsp_presence     (raw_rsp_presence[0*AGENTS +: AGENTS]),
    .slc_rsp_state        (raw_rsp_state[0*2 +: 2]),
    .slc_rsp_error        (raw_rsp_error[0]),
    .ctl_bank_id          (2'd0),
    .ctl_map_off          (in_map_off[0]),
    .ctl_map_bank         (in_map_bank[0*2 +: 2]),
    .ctl_map_epoch        (in_map_epoch[0]),
    .ctl_map_rejoin       (in_map_rejoin[0]),
    .ctl_map_seen         (raw_map_seen[0*5 +: 5]),
    .ctl_poison_clear     (in_poison_clear[0]),
    .ctl_inject_valid     (in_inject_valid[0]),
    .ctl_inject_bit0      (in_inject_bit0[0*7 +: 7]),
    .ctl_inject_bit1      (in_inject_bit1[0*7 +: 7]),
    .ctl_inject_double    (in_inject_double[0]),
    .ctl_inject_done      (raw_inject_done[0]),
    .ctl_ready            (raw_ready[0]),
    .ctl_idle             (raw_idle[0]),
    .ctl_err_corrected    (raw_err_corrected[0]),
    .ctl_err_uncorrectable(raw_err_uncorrectable[0]),
    .ctl_insert_ack       (raw_insert_ack[0]),
    .xb_slk_valid         (raw_slk_valid[0]),
    .xb_slk_credit        (in_slk_credit[0]),
    .xb_slk_addr          (raw_slk_addr[0*ADDR_W +: ADDR_W]),
    .xb_slk_dest          (raw_slk_dest[0*2 +: 2]),
    .xb_slk_tag           (raw_slk_tag[0*RSPQ_W +: RSPQ_W]),
    .xb_slk_late          (raw_slk_late[0]),
    .xb_sli_valid         (in_sli_valid[0]),
    .xb_sli_credit        (raw_sli_credit[0]),
    .xb_sli_addr          (in_sli_addr[0*ADDR_W +: ADDR_W]),
    .xb_sli_src           (in_sli_src[0*2 +: 2]),
    .xb_sli_tag           (in_sli_tag[0*RSPQ_W +: RSPQ_W]),
    .xb_sli_late          (in_sli_late[0]),
    .xb_sro_valid         (raw_sro_valid[0*4 +: 4]),
    .xb_sro_tag           (raw_sro_tag[0*RSPQ_W +: RSPQ_W]),
    .xb_sro_hit           (raw_sro_hit[0]),
    .xb_sro_presence      (raw_sro_presence[0*AGENTS +: AGENTS]),
    .xb_sro_state         (raw_sro_state[0*2 +: 2]),
    .xb_sro_error         (raw_sro_error[0]),
    .xb_sri_valid         (in_sri_valid[0*4 +: 4]),
    .xb_sri_tag           (in_sri_tag[0*4*RSPQ_W +: 4*RSPQ_W]),
    .xb_sri_hit           (in_sri_hit[0*4 +: 4]),
    .xb_sri_presence      (in_sri_presence[0*4*AGENTS +: 4*AGENTS]),
    .xb_sri_state         (in_sri_state[0*8 +: 8]),
    .xb_sri_error         (in_sri_error[0*4 +: 4]),
    .xb_cmd_valid         (in_cmd_valid[0]),
    .xb_cmd_credit        (raw_cmd_credit[0]),
    .xb_cmd_op            (in_cmd_op[0*2 +: 2]),
    .xb_cmd_addr          (in_cmd_addr[0*ADDR_W +: ADDR_W]),
    .xb_cmd_presence      (in_cmd_presence[0*AGENTS +: AGENTS]),
    .xb_cmd_state         (in_cmd_state[0*2 +: 2]),
    .xb_cmd_class         (in_cmd_class[0*2 +: 2]),
    .xb_exp_valid         (raw_exp_valid[0]),
    .xb_exp_addr          (raw_exp_addr[0*ADDR_W +: ADDR_W]),
    .xb_exp_presence      (raw_exp_presence[0*AGENTS +: AGENTS]),
    .xb_exp_state         (raw_exp_state[0*2 +: 2]),
    .xb_exp_error         (raw_exp_error[0]),
    .xb_exp_poison        (raw_exp_poison[0]),
    .xb_exp_done          (raw_exp_done[0]),
    .xb_bi_valid          (raw_bi_valid[0]),
    .xb_bi_ready          (in_bi_ready[0]),
    .xb_bi_addr           (raw_bi_addr[0*ADDR_W +: ADDR_W]),
    .xb_bi_presence       (raw_bi_presence[0*AGENTS +: AGENTS]),
    .xb_bi_slot           (raw_bi_slot[0*VT_W +: VT_W]),
    .xb_bid_valid         (in_bid_valid[0]),
    .xb_bid_slot          (in_bid_slot[0*VT_W +: VT_W]),
    .bist_en              (in_bist_en[0]),
    .bist_addr            (in_bist_addr[0*SET_W +: SET_W]),
    .bist_write           (in_bist_write[0]),
    .bist_read            (in_bist_read[0]),
    .bist_data            (in_bist_data[0]),
    .bist_fail            (raw_bist_fail[0*MACROS +: MACROS])
  );

  // bank 1
  hsf_bank u_bank1 (
    .clk                  (bank_clk[1]),
    .rst_n                (bank_rst_n[1]),
    .scan_en              (in_scan_en[1]),
    .scan_in              (in_scan_in[1*4 +: 4]),
    .scan_out             (raw_scan_out[1*4 +: 4]),
    .slc_req_valid        (in_slc_valid[1]),
    .slc_req_ready        (raw_req_ready[1]),
    .slc_req_addr         (in_slc_addr[1*ADDR_W +: ADDR_W]),
    .slc_req_agent        (in_slc_agent[1*AGENT_W +: AGENT_W]),
    .slc_req_op           (in_slc_op[1*2 +: 2]),
    .slc_rsp_valid        (raw_rsp_valid[1]),
    .slc_rsp_hit          (raw_rsp_hit[1]),
    .slc_rsp_presence     (raw_rsp_presence[1*AGENTS +: AGENTS]),
    .slc_rsp_state        (raw_rsp_state[1*2 +: 2]),
    .slc_rsp_error        (raw_rsp_error[1]),
    .ctl_bank_id          (2'd1),
    .ctl_map_off          (in_map_off[1]),
    .ctl_map_bank         (in_map_bank[1*2 +: 2]),
    .ctl_map_epoch        (in_map_epoch[1]),
    .ctl_map_rejoin       (in_map_rejoin[1]),
    .ctl_map_seen         (raw_map_seen[1*5 +: 5]),
    .ctl_poison_clear     (in_poison_clear[1]),
    .ctl_inject_valid     (in_inject_valid[1]),
    .ctl_inject_bit0      (in_inject_bit0[1*7 +: 7]),
    .ctl_inject_bit1      (in_inject_bit1[1*7 +: 7]),
    .ctl_inject_double    (in_inject_double[1]),
    .ctl_inject_done      (raw_inject_done[1]),
    .ctl_ready            (raw_ready[1]),
    .ctl_idle             (raw_idle[1]),
    .ctl_err_corrected    (raw_err_corrected[1]),
    .ctl_err_uncorrectable(raw_err_uncorrectable[1]),
    .ctl_insert_ack       (raw_insert_ack[1]),
    .xb_slk_valid         (raw_slk_valid[1]),
    .xb_slk_credit        (in_slk_credit[1]),
    .xb_slk_addr          (raw_slk_addr[1*ADDR_W +: ADDR_W]),
    .xb_slk_dest          (raw_slk_dest[1*2 +: 2]),
    .xb_slk_tag           (raw_slk_tag[1*RSPQ_W +: RSPQ_W]),
    .xb_slk_late          (raw_slk_late[1]),
    .xb_sli_valid         (in_sli_valid[1]),
    .xb_sli_credit        (raw_sli_credit[1]),
    .xb_sli_addr          (in_sli_addr[1*ADDR_W +: ADDR_W]),
    .xb_sli_src           (in_sli_src[1*2 +: 2]),
    .xb_sli_tag           (in_sli_tag[1*RSPQ_W +: RSPQ_W]),
    .xb_sli_late          (in_sli_late[1]),
    .xb_sro_valid         (raw_sro_valid[1*4 +: 4]),
    .xb_sro_tag           (raw_sro_tag[1*RSPQ_W +: RSPQ_W]),
    .xb_sro_hit           (raw_sro_hit[1]),
    .xb_sro_presence      (raw_sro_presence[1*AGENTS +: AGENTS]),
    .xb_sro_state         (raw_sro_state[1*2 +: 2]),
    .xb_sro_error         (raw_sro_error[1]),
    .xb_sri_valid         (in_sri_valid[1*4 +: 4]),
    .xb_sri_tag           (in_sri_tag[1*4*RSPQ_W +: 4*RSPQ_W]),
    .xb_sri_hit           (in_sri_hit[1*4 +: 4]),
    .xb_sri_presence      (in_sri_presence[1*4*AGENTS +: 4*AGENTS]),
    .xb_sri_state         (in_sri_state[1*8 +: 8]),
    .xb_sri_error         (in_sri_error[1*4 +: 4]),
    .xb_cmd_valid         (in_cmd_valid[1]),
    .xb_cmd_credit        (raw_cmd_credit[1]),
    .xb_cmd_op            (in_cmd_op[1*2 +: 2]),
    .xb_cmd_addr          (in_cmd_addr[1*ADDR_W +: ADDR_W]),
    .xb_cmd_presence      (in_cmd_presence[1*AGENTS +: AGENTS]),
    .xb_cmd_state         (in_cmd_state[1*2 +: 2]),
    .xb_cmd_class         (in_cmd_class[1*2 +: 2]),
    .xb_exp_valid         (raw_exp_valid[1]),
    .xb_exp_addr          (raw_exp_addr[1*ADDR_W +: ADDR_W]),
    .xb_exp_presence      (raw_exp_presence[1*AGENTS +: AGENTS]),
    .xb_exp_state         (raw_exp_state[1*2 +: 2]),
    .xb_exp_error         (raw_exp_error[1]),
    .xb_exp_poison        (raw_exp_poison[1]),
    .xb_exp_done          (raw_exp_done[1]),
    .xb_bi_valid          (raw_bi_valid[1]),
    .xb_bi_ready          (in_bi_ready[1]),
    .xb_bi_addr           (raw_bi_addr[1*ADDR_W +: ADDR_W]),
    .xb_bi_presence       (raw_bi_presence[1*AGENTS +: AGENTS]),
    .xb_bi_slot           (raw_bi_slot[1*VT_W +: VT_W]),
    .xb_bid_valid         (in_bid_valid[1]),
    .xb_bid_slot          (in_bid_slot[1*VT_W +: VT_W]),
    .bist_en              (in_bist_en[1]),
    .bist_addr            (in_bist_addr[1*SET_W +: SET_W]),
    .bist_write           (in_bist_write[1]),
    .bist_read            (in_bist_read[1]),
    .bist_data            (in_bist_data[1]),
    .bist_fail            (raw_bist_fail[1*MACROS +: MACROS])
  );

  // bank 2
  hsf_bank u_bank2 (
    .clk                  (bank_clk[2]),
    .rst_n                (bank_rst_n[2]),
    .scan_en              (in_scan_en[2]),
    .scan_in              (in_scan_in[2*4 +: 4]),
    .scan_out             (raw_scan_out[2*4 +: 4]),
    .slc_req_valid        (in_slc_valid[2]),
    .slc_req_ready        (raw_req_ready[2]),
    .slc_req_addr         (in_slc_addr[2*ADDR_W +: ADDR_W]),
    .slc_req_agent        (in_slc_agent[2*AGENT_W +: AGENT_W]),
    .slc_req_op           (in_slc_op[2*2 +: 2]),
    .slc_rsp_valid        (raw_rsp_valid[2]),
    .slc_rsp_hit          (raw_rsp_hit[2]),
    .slc_rsp_presence     (raw_rsp_presence[2*AGENTS +: AGENTS]),
    .slc_rsp_state        (raw_rsp_state[2*2 +: 2]),
    .slc_rsp_error        (raw_rsp_error[2]),
    .ctl_bank_id          (2'd2),
    .ctl_map_off          (in_map_off[2]),
    .ctl_map_bank         (in_map_bank[2*2 +: 2]),
    .ctl_map_epoch        (in_map_epoch[2]),
    .ctl_map_rejoin       (in_map_rejoin[2]),
    .ctl_map_seen         (raw_map_seen[2*5 +: 5]),
    .ctl_poison_clear     (in_poison_clear[2]),
    .ctl_inject_valid     (in_inject_valid[2]),
    .ctl_inject_bit0      (in_inject_bit0[2*7 +: 7]),
    .ctl_inject_bit1      (in_inject_bit1[2*7 +: 7]),
    .ctl_inject_double    (in_inject_double[2]),
    .ctl_inject_done      (raw_inject_done[2]),
    .ctl_ready            (raw_ready[2]),
    .ctl_idle             (raw_idle[2]),
    .ctl_err_corrected    (raw_err_corrected[2]),
    .ctl_err_uncorrectable(raw_err_uncorrectable[2]),
    .ctl_insert_ack       (raw_insert_ack[2]),
    .xb_slk_valid         (raw_slk_valid[2]),
    .xb_slk_credit        (in_slk_credit[2]),
    .xb_slk_addr          (raw_slk_addr[2*ADDR_W +: ADDR_W]),
    .xb_slk_dest          (raw_slk_dest[2*2 +: 2]),
    .xb_slk_tag           (raw_slk_tag[2*RSPQ_W +: RSPQ_W]),
    .xb_slk_late          (raw_slk_late[2]),
    .xb_sli_valid         (in_sli_valid[2]),
    .xb_sli_credit        (raw_sli_credit[2]),
    .xb_sli_addr          (in_sli_addr[2*ADDR_W +: ADDR_W]),
    .xb_sli_src           (in_sli_src[2*2 +: 2]),
    .xb_sli_tag           (in_sli_tag[2*RSPQ_W +: RSPQ_W]),
    .xb_sli_late          (in_sli_late[2]),
    .xb_sro_valid         (raw_sro_valid[2*4 +: 4]),
    .xb_sro_tag           (raw_sro_tag[2*RSPQ_W +: RSPQ_W]),
    .xb_sro_hit           (raw_sro_hit[2]),
    .xb_sro_presence      (raw_sro_presence[2*AGENTS +: AGENTS]),
    .xb_sro_state         (raw_sro_state[2*2 +: 2]),
    .xb_sro_error         (raw_sro_error[2]),
    .xb_sri_valid         (in_sri_valid[2*4 +: 4]),
    .xb_sri_tag           (in_sri_tag[2*4*RSPQ_W +: 4*RSPQ_W]),
    .xb_sri_hit           (in_sri_hit[2*4 +: 4]),
    .xb_sri_presence      (in_sri_presence[2*4*AGENTS +: 4*AGENTS]),
    .xb_sri_state         (in_sri_state[2*8 +: 8]),
    .xb_sri_error         (in_sri_error[2*4 +: 4]),
    .xb_cmd_valid         (in_cmd_valid[2]),
    .xb_cmd_credit        (raw_cmd_credit[2]),
    .xb_cmd_op            (in_cmd_op[2*2 +: 2]),
    .xb_cmd_addr          (in_cmd_addr[2*ADDR_W +: ADDR_W]),
    .xb_cmd_presence      (in_cmd_presence[2*AGENTS +: AGENTS]),
    .xb_cmd_state         (in_cmd_state[2*2 +: 2]),
    .xb_cmd_class         (in_cmd_class[2*2 +: 2]),
    .xb_exp_valid         (raw_exp_valid[2]),
    .xb_exp_addr          (raw_exp_addr[2*ADDR_W +: ADDR_W]),
    .xb_exp_presence      (raw_exp_presence[2*AGENTS +: AGENTS]),
    .xb_exp_state         (raw_exp_state[2*2 +: 2]),
    .xb_exp_error         (raw_exp_error[2]),
    .xb_exp_poison        (raw_exp_poison[2]),
    .xb_exp_done          (raw_exp_done[2]),
    .xb_bi_valid          (raw_bi_valid[2]),
    .xb_bi_ready          (in_bi_ready[2]),
    .xb_bi_addr           (raw_bi_addr[2*ADDR_W +: ADDR_W]),
    .xb_bi_presence       (raw_bi_presence[2*AGENTS +: AGENTS]),
    .xb_bi_slot           (raw_bi_slot[2*VT_W +: VT_W]),
    .xb_bid_valid         (in_bid_valid[2]),
    .xb_bid_slot          (in_bid_slot[2*VT_W +: VT_W]),
    .bist_en              (in_bist_en[2]),
    .bist_addr            (in_bist_addr[2*SET_W +: SET_W]),
    .bist_write           (in_bist_write[2]),
    .bist_read            (in_bist_read[2]),
    .bist_data            (in_bist_data[2]),
    .bist_fail            (raw_bist_fail[2*MACROS +: MACROS])
  );

  // bank 3
  hsf_bank u_bank3 (
    .clk                  (bank_clk[3]),
    .rst_n                (bank_rst_n[3]),
    .scan_en              (in_scan_en[3]),
    .scan_in              (in_scan_in[3*4 +: 4]),
    .scan_out             (raw_scan_out[3*4 +: 4]),
    .slc_req_valid        (in_slc_valid[3]),
    .slc_req_ready        (raw_req_ready[3]),
    .slc_req_addr         (in_slc_addr[3*ADDR_W +: ADDR_W]),
    .slc_req_agent        (in_slc_agent[3*AGENT_W +: AGENT_W]),
    .slc_req_op           (in_slc_op[3*2 +: 2]),
    .slc_rsp_valid        (raw_rsp_valid[3]),
    .slc_rsp_hit          (raw_rsp_hit[3]),
    .slc_rsp_presence     (raw_rsp_presence[3*AGENTS +: AGENTS]),
    .slc_rsp_state        (raw_rsp_state[3*2 +: 2]),
    .slc_rsp_error        (raw_rsp_error[3]),
    .ctl_bank_id          (2'd3),
    .ctl_map_off          (in_map_off[3]),
    .ctl_map_bank         (in_map_bank[3*2 +: 2]),
    .ctl_map_epoch        (in_map_epoch[3]),
    .ctl_map_rejoin       (in_map_rejoin[3]),
    .ctl_map_seen         (raw_map_seen[3*5 +: 5]),
    .ctl_poison_clear     (in_poison_clear[3]),
    .ctl_inject_valid     (in_inject_valid[3]),
    .ctl_inject_bit0      (in_inject_bit0[3*7 +: 7]),
    .ctl_inject_bit1      (in_inject_bit1[3*7 +: 7]),
    .ctl_inject_double    (in_inject_double[3]),
    .ctl_inject_done      (raw_inject_done[3]),
    .ctl_ready            (raw_ready[3]),
    .ctl_idle             (raw_idle[3]),
    .ctl_err_corrected    (raw_err_corrected[3]),
    .ctl_err_uncorrectable(raw_err_uncorrectable[3]),
    .ctl_insert_ack       (raw_insert_ack[3]),
    .xb_slk_valid         (raw_slk_valid[3]),
    .xb_slk_credit        (in_slk_credit[3]),
    .xb_slk_addr          (raw_slk_addr[3*ADDR_W +: ADDR_W]),
    .xb_slk_dest          (raw_slk_dest[3*2 +: 2]),
    .xb_slk_tag           (raw_slk_tag[3*RSPQ_W +: RSPQ_W]),
    .xb_slk_late          (raw_slk_late[3]),
    .xb_sli_valid         (in_sli_valid[3]),
    .xb_sli_credit        (raw_sli_credit[3]),
    .xb_sli_addr          (in_sli_addr[3*ADDR_W +: ADDR_W]),
    .xb_sli_src           (in_sli_src[3*2 +: 2]),
    .xb_sli_tag           (in_sli_tag[3*RSPQ_W +: RSPQ_W]),
    .xb_sli_late          (in_sli_late[3]),
    .xb_sro_valid         (raw_sro_valid[3*4 +: 4]),
    .xb_sro_tag           (raw_sro_tag[3*RSPQ_W +: RSPQ_W]),
    .xb_sro_hit           (raw_sro_hit[3]),
    .xb_sro_presence      (raw_sro_presence[3*AGENTS +: AGENTS]),
    .xb_sro_state         (raw_sro_state[3*2 +: 2]),
    .xb_sro_error         (raw_sro_error[3]),
    .xb_sri_valid         (in_sri_valid[3*4 +: 4]),
    .xb_sri_tag           (in_sri_tag[3*4*RSPQ_W +: 4*RSPQ_W]),
    .xb_sri_hit           (in_sri_hit[3*4 +: 4]),
    .xb_sri_presence      (in_sri_presence[3*4*AGENTS +: 4*AGENTS]),
    .xb_sri_state         (in_sri_state[3*8 +: 8]),
    .xb_sri_error         (in_sri_error[3*4 +: 4]),
    .xb_cmd_valid         (in_cmd_valid[3]),
    .xb_cmd_credit        (raw_cmd_credit[3]),
    .xb_cmd_op            (in_cmd_op[3*2 +: 2]),
    .xb_cmd_addr          (in_cmd_addr[3*ADDR_W +: ADDR_W]),
    .xb_cmd_presence      (in_cmd_presence[3*AGENTS +: AGENTS]),
    .xb_cmd_state         (in_cmd_state[3*2 +: 2]),
    .xb_cmd_class         (in_cmd_class[3*2 +: 2]),
    .xb_exp_valid         (raw_exp_valid[3]),
    .xb_exp_addr          (raw_exp_addr[3*ADDR_W +: ADDR_W]),
    .xb_exp_presence      (raw_exp_presence[3*AGENTS +: AGENTS]),
    .xb_exp_state         (raw_exp_state[3*2 +: 2]),
    .xb_exp_error         (raw_exp_error[3]),
    .xb_exp_poison        (raw_exp_poison[3]),
    .xb_exp_done          (raw_exp_done[3]),
    .xb_bi_valid          (raw_bi_valid[3]),
    .xb_bi_ready          (in_bi_ready[3]),
    .xb_bi_addr           (raw_bi_addr[3*ADDR_W +: ADDR_W]),
    .xb_bi_presence       (raw_bi_presence[3*AGENTS +: AGENTS]),
    .xb_bi_slot           (raw_bi_slot[3*VT_W +: VT_W]),
    .xb_bid_valid         (in_bid_valid[3]),
    .xb_bid_slot          (in_bid_slot[3*VT_W +: VT_W]),
    .bist_en              (in_bist_en[3]),
    .bist_addr            (in_bist_addr[3*SET_W +: SET_W]),
    .bist_write           (in_bist_write[3]),
    .bist_read            (in_bist_read[3]),
    .bist_data            (in_bist_data[3]),
    .bist_fail            (raw_bist_fail[3*MACROS +: MACROS])
  );

  // clamps on the outputs of bank 0
  hsf_clamp #(
    .WIDTH(1)
  ) u_clamp_b0_ready (
    .d   (raw_req_ready[0]),
    .pass(ready_pass[0]),
    .q   (bank_req_ready[0])
  );

  hsf_clamp #(
    .WIDTH(3 + AGENTS + 2)
  ) u_clamp_b0_rsp (
    .d   ({raw_rsp_valid[0], raw_rsp_hit[0], raw_rsp_presence[0*AGENTS +: AGENTS], raw_rsp_state[0*2 +: 2],
           raw_rsp_error[0]}),
    .pass(pass[0]),
    .q   ({bank_rsp_valid[0], bank_rsp_hit[0], bank_rsp_presence[0*AGENTS +: AGENTS], bank_rsp_state[0*2 +: 2],
           bank_rsp_error[0]})
  );

  hsf_clamp #(
    .WIDTH(5 + 6)
  ) u_clamp_b0_ctl (
    .d   ({raw_map_seen[0*5 +: 5], raw_inject_done[0], raw_ready[0], raw_idle[0], raw_err_corrected[0],
           raw_err_uncorrectable[0], raw_insert_ack[0]}),
    .pass(pass[0]),
    .q   ({bank_map_seen[0*5 +: 5], bank_inject_done[0], bank_ready[0], bank_idle[0], bank_err_corrected[0],
           bank_err_uncorrectable[0], bank_insert_ack[0]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + 2 + RSPQ_W + 1)
  ) u_clamp_b0_slk (
    .d   ({raw_slk_valid[0], raw_slk_addr[0*ADDR_W +: ADDR_W], raw_slk_dest[0*2 +: 2],
           raw_slk_tag[0*RSPQ_W +: RSPQ_W], raw_slk_late[0]}),
    .pass(pass[0]),
    .q   ({bank_slk_valid[0], bank_slk_addr[0*ADDR_W +: ADDR_W], bank_slk_dest[0*2 +: 2],
           bank_slk_tag[0*RSPQ_W +: RSPQ_W], bank_slk_late[0]})
  );

  hsf_clamp #(
    .WIDTH(2)
  ) u_clamp_b0_credit (
    .d   ({raw_sli_credit[0], raw_cmd_credit[0]}),
    .pass(pass[0]),
    .q   ({bank_sli_credit[0], bank_cmd_credit[0]})
  );

  hsf_clamp #(
    .WIDTH(4 + RSPQ_W + 2 + AGENTS + 2)
  ) u_clamp_b0_sro (
    .d   ({raw_sro_valid[0*4 +: 4], raw_sro_tag[0*RSPQ_W +: RSPQ_W], raw_sro_hit[0],
           raw_sro_presence[0*AGENTS +: AGENTS], raw_sro_state[0*2 +: 2], raw_sro_error[0]}),
    .pass(pass[0]),
    .q   ({bank_sro_valid[0*4 +: 4], bank_sro_tag[0*RSPQ_W +: RSPQ_W], bank_sro_hit[0],
           bank_sro_presence[0*AGENTS +: AGENTS], bank_sro_state[0*2 +: 2], bank_sro_error[0]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + 2 + 3)
  ) u_clamp_b0_exp (
    .d   ({raw_exp_valid[0], raw_exp_addr[0*ADDR_W +: ADDR_W], raw_exp_presence[0*AGENTS +: AGENTS],
           raw_exp_state[0*2 +: 2], raw_exp_error[0], raw_exp_poison[0], raw_exp_done[0]}),
    .pass(pass[0]),
    .q   ({bank_exp_valid[0], bank_exp_addr[0*ADDR_W +: ADDR_W], bank_exp_presence[0*AGENTS +: AGENTS],
           bank_exp_state[0*2 +: 2], bank_exp_error[0], bank_exp_poison[0], bank_exp_done[0]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + VT_W)
  ) u_clamp_b0_bi (
    .d   ({raw_bi_valid[0], raw_bi_addr[0*ADDR_W +: ADDR_W], raw_bi_presence[0*AGENTS +: AGENTS],
           raw_bi_slot[0*VT_W +: VT_W]}),
    .pass(pass[0]),
    .q   ({bank_bi_valid[0], bank_bi_addr[0*ADDR_W +: ADDR_W], bank_bi_presence[0*AGENTS +: AGENTS],
           bank_bi_slot[0*VT_W +: VT_W]})
  );

  hsf_clamp #(
    .WIDTH(MACROS)
  ) u_clamp_b0_bist (
    .d   (raw_bist_fail[0*MACROS +: MACROS]),
    .pass(pass[0]),
    .q   (bank_bist_fail[0*MACROS +: MACROS])
  );

  hsf_clamp #(
    .WIDTH(4)
  ) u_clamp_b0_scan (
    .d   (raw_scan_out[0*4 +: 4]),
    .pass(pass[0]),
    .q   (bank_scan_out[0*4 +: 4])
  );

  // clamps on the outputs of bank 1
  hsf_clamp #(
    .WIDTH(1)
  ) u_clamp_b1_ready (
    .d   (raw_req_ready[1]),
    .pass(ready_pass[1]),
    .q   (bank_req_ready[1])
  );

  hsf_clamp #(
    .WIDTH(3 + AGENTS + 2)
  ) u_clamp_b1_rsp (
    .d   ({raw_rsp_valid[1], raw_rsp_hit[1], raw_rsp_presence[1*AGENTS +: AGENTS], raw_rsp_state[1*2 +: 2],
           raw_rsp_error[1]}),
    .pass(pass[1]),
    .q   ({bank_rsp_valid[1], bank_rsp_hit[1], bank_rsp_presence[1*AGENTS +: AGENTS], bank_rsp_state[1*2 +: 2],
           bank_rsp_error[1]})
  );

  hsf_clamp #(
    .WIDTH(5 + 6)
  ) u_clamp_b1_ctl (
    .d   ({raw_map_seen[1*5 +: 5], raw_inject_done[1], raw_ready[1], raw_idle[1], raw_err_corrected[1],
           raw_err_uncorrectable[1], raw_insert_ack[1]}),
    .pass(pass[1]),
    .q   ({bank_map_seen[1*5 +: 5], bank_inject_done[1], bank_ready[1], bank_idle[1], bank_err_corrected[1],
           bank_err_uncorrectable[1], bank_insert_ack[1]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + 2 + RSPQ_W + 1)
  ) u_clamp_b1_slk (
    .d   ({raw_slk_valid[1], raw_slk_addr[1*ADDR_W +: ADDR_W], raw_slk_dest[1*2 +: 2],
           raw_slk_tag[1*RSPQ_W +: RSPQ_W], raw_slk_late[1]}),
    .pass(pass[1]),
    .q   ({bank_slk_valid[1], bank_slk_addr[1*ADDR_W +: ADDR_W], bank_slk_dest[1*2 +: 2],
           bank_slk_tag[1*RSPQ_W +: RSPQ_W], bank_slk_late[1]})
  );

  hsf_clamp #(
    .WIDTH(2)
  ) u_clamp_b1_credit (
    .d   ({raw_sli_credit[1], raw_cmd_credit[1]}),
    .pass(pass[1]),
    .q   ({bank_sli_credit[1], bank_cmd_credit[1]})
  );

  hsf_clamp #(
    .WIDTH(4 + RSPQ_W + 2 + AGENTS + 2)
  ) u_clamp_b1_sro (
    .d   ({raw_sro_valid[1*4 +: 4], raw_sro_tag[1*RSPQ_W +: RSPQ_W], raw_sro_hit[1],
           raw_sro_presence[1*AGENTS +: AGENTS], raw_sro_state[1*2 +: 2], raw_sro_error[1]}),
    .pass(pass[1]),
    .q   ({bank_sro_valid[1*4 +: 4], bank_sro_tag[1*RSPQ_W +: RSPQ_W], bank_sro_hit[1],
           bank_sro_presence[1*AGENTS +: AGENTS], bank_sro_state[1*2 +: 2], bank_sro_error[1]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + 2 + 3)
  ) u_clamp_b1_exp (
    .d   ({raw_exp_valid[1], raw_exp_addr[1*ADDR_W +: ADDR_W], raw_exp_presence[1*AGENTS +: AGENTS],
           raw_exp_state[1*2 +: 2], raw_exp_error[1], raw_exp_poison[1], raw_exp_done[1]}),
    .pass(pass[1]),
    .q   ({bank_exp_valid[1], bank_exp_addr[1*ADDR_W +: ADDR_W], bank_exp_presence[1*AGENTS +: AGENTS],
           bank_exp_state[1*2 +: 2], bank_exp_error[1], bank_exp_poison[1], bank_exp_done[1]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + VT_W)
  ) u_clamp_b1_bi (
    .d   ({raw_bi_valid[1], raw_bi_addr[1*ADDR_W +: ADDR_W], raw_bi_presence[1*AGENTS +: AGENTS],
           raw_bi_slot[1*VT_W +: VT_W]}),
    .pass(pass[1]),
    .q   ({bank_bi_valid[1], bank_bi_addr[1*ADDR_W +: ADDR_W], bank_bi_presence[1*AGENTS +: AGENTS],
           bank_bi_slot[1*VT_W +: VT_W]})
  );

  hsf_clamp #(
    .WIDTH(MACROS)
  ) u_clamp_b1_bist (
    .d   (raw_bist_fail[1*MACROS +: MACROS]),
    .pass(pass[1]),
    .q   (bank_bist_fail[1*MACROS +: MACROS])
  );

  hsf_clamp #(
    .WIDTH(4)
  ) u_clamp_b1_scan (
    .d   (raw_scan_out[1*4 +: 4]),
    .pass(pass[1]),
    .q   (bank_scan_out[1*4 +: 4])
  );

  // clamps on the outputs of bank 2
  hsf_clamp #(
    .WIDTH(1)
  ) u_clamp_b2_ready (
    .d   (raw_req_ready[2]),
    .pass(ready_pass[2]),
    .q   (bank_req_ready[2])
  );

  hsf_clamp #(
    .WIDTH(3 + AGENTS + 2)
  ) u_clamp_b2_rsp (
    .d   ({raw_rsp_valid[2], raw_rsp_hit[2], raw_rsp_presence[2*AGENTS +: AGENTS], raw_rsp_state[2*2 +: 2],
           raw_rsp_error[2]}),
    .pass(pass[2]),
    .q   ({bank_rsp_valid[2], bank_rsp_hit[2], bank_rsp_presence[2*AGENTS +: AGENTS], bank_rsp_state[2*2 +: 2],
           bank_rsp_error[2]})
  );

  hsf_clamp #(
    .WIDTH(5 + 6)
  ) u_clamp_b2_ctl (
    .d   ({raw_map_seen[2*5 +: 5], raw_inject_done[2], raw_ready[2], raw_idle[2], raw_err_corrected[2],
           raw_err_uncorrectable[2], raw_insert_ack[2]}),
    .pass(pass[2]),
    .q   ({bank_map_seen[2*5 +: 5], bank_inject_done[2], bank_ready[2], bank_idle[2], bank_err_corrected[2],
           bank_err_uncorrectable[2], bank_insert_ack[2]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + 2 + RSPQ_W + 1)
  ) u_clamp_b2_slk (
    .d   ({raw_slk_valid[2], raw_slk_addr[2*ADDR_W +: ADDR_W], raw_slk_dest[2*2 +: 2],
           raw_slk_tag[2*RSPQ_W +: RSPQ_W], raw_slk_late[2]}),
    .pass(pass[2]),
    .q   ({bank_slk_valid[2], bank_slk_addr[2*ADDR_W +: ADDR_W], bank_slk_dest[2*2 +: 2],
           bank_slk_tag[2*RSPQ_W +: RSPQ_W], bank_slk_late[2]})
  );

  hsf_clamp #(
    .WIDTH(2)
  ) u_clamp_b2_credit (
    .d   ({raw_sli_credit[2], raw_cmd_credit[2]}),
    .pass(pass[2]),
    .q   ({bank_sli_credit[2], bank_cmd_credit[2]})
  );

  hsf_clamp #(
    .WIDTH(4 + RSPQ_W + 2 + AGENTS + 2)
  ) u_clamp_b2_sro (
    .d   ({raw_sro_valid[2*4 +: 4], raw_sro_tag[2*RSPQ_W +: RSPQ_W], raw_sro_hit[2],
           raw_sro_presence[2*AGENTS +: AGENTS], raw_sro_state[2*2 +: 2], raw_sro_error[2]}),
    .pass(pass[2]),
    .q   ({bank_sro_valid[2*4 +: 4], bank_sro_tag[2*RSPQ_W +: RSPQ_W], bank_sro_hit[2],
           bank_sro_presence[2*AGENTS +: AGENTS], bank_sro_state[2*2 +: 2], bank_sro_error[2]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + 2 + 3)
  ) u_clamp_b2_exp (
    .d   ({raw_exp_valid[2], raw_exp_addr[2*ADDR_W +: ADDR_W], raw_exp_presence[2*AGENTS +: AGENTS],
           raw_exp_state[2*2 +: 2], raw_exp_error[2], raw_exp_poison[2], raw_exp_done[2]}),
    .pass(pass[2]),
    .q   ({bank_exp_valid[2], bank_exp_addr[2*ADDR_W +: ADDR_W], bank_exp_presence[2*AGENTS +: AGENTS],
           bank_exp_state[2*2 +: 2], bank_exp_error[2], bank_exp_poison[2], bank_exp_done[2]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + VT_W)
  ) u_clamp_b2_bi (
    .d   ({raw_bi_valid[2], raw_bi_addr[2*ADDR_W +: ADDR_W], raw_bi_presence[2*AGENTS +: AGENTS],
           raw_bi_slot[2*VT_W +: VT_W]}),
    .pass(pass[2]),
    .q   ({bank_bi_valid[2], bank_bi_addr[2*ADDR_W +: ADDR_W], bank_bi_presence[2*AGENTS +: AGENTS],
           bank_bi_slot[2*VT_W +: VT_W]})
  );

  hsf_clamp #(
    .WIDTH(MACROS)
  ) u_clamp_b2_bist (
    .d   (raw_bist_fail[2*MACROS +: MACROS]),
    .pass(pass[2]),
    .q   (bank_bist_fail[2*MACROS +: MACROS])
  );

  hsf_clamp #(
    .WIDTH(4)
  ) u_clamp_b2_scan (
    .d   (raw_scan_out[2*4 +: 4]),
    .pass(pass[2]),
    .q   (bank_scan_out[2*4 +: 4])
  );

  // clamps on the outputs of bank 3
  hsf_clamp #(
    .WIDTH(1)
  ) u_clamp_b3_ready (
    .d   (raw_req_ready[3]),
    .pass(ready_pass[3]),
    .q   (bank_req_ready[3])
  );

  hsf_clamp #(
    .WIDTH(3 + AGENTS + 2)
  ) u_clamp_b3_rsp (
    .d   ({raw_rsp_valid[3], raw_rsp_hit[3], raw_rsp_presence[3*AGENTS +: AGENTS], raw_rsp_state[3*2 +: 2],
           raw_rsp_error[3]}),
    .pass(pass[3]),
    .q   ({bank_rsp_valid[3], bank_rsp_hit[3], bank_rsp_presence[3*AGENTS +: AGENTS], bank_rsp_state[3*2 +: 2],
           bank_rsp_error[3]})
  );

  hsf_clamp #(
    .WIDTH(5 + 6)
  ) u_clamp_b3_ctl (
    .d   ({raw_map_seen[3*5 +: 5], raw_inject_done[3], raw_ready[3], raw_idle[3], raw_err_corrected[3],
           raw_err_uncorrectable[3], raw_insert_ack[3]}),
    .pass(pass[3]),
    .q   ({bank_map_seen[3*5 +: 5], bank_inject_done[3], bank_ready[3], bank_idle[3], bank_err_corrected[3],
           bank_err_uncorrectable[3], bank_insert_ack[3]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + 2 + RSPQ_W + 1)
  ) u_clamp_b3_slk (
    .d   ({raw_slk_valid[3], raw_slk_addr[3*ADDR_W +: ADDR_W], raw_slk_dest[3*2 +: 2],
           raw_slk_tag[3*RSPQ_W +: RSPQ_W], raw_slk_late[3]}),
    .pass(pass[3]),
    .q   ({bank_slk_valid[3], bank_slk_addr[3*ADDR_W +: ADDR_W], bank_slk_dest[3*2 +: 2],
           bank_slk_tag[3*RSPQ_W +: RSPQ_W], bank_slk_late[3]})
  );

  hsf_clamp #(
    .WIDTH(2)
  ) u_clamp_b3_credit (
    .d   ({raw_sli_credit[3], raw_cmd_credit[3]}),
    .pass(pass[3]),
    .q   ({bank_sli_credit[3], bank_cmd_credit[3]})
  );

  hsf_clamp #(
    .WIDTH(4 + RSPQ_W + 2 + AGENTS + 2)
  ) u_clamp_b3_sro (
    .d   ({raw_sro_valid[3*4 +: 4], raw_sro_tag[3*RSPQ_W +: RSPQ_W], raw_sro_hit[3],
           raw_sro_presence[3*AGENTS +: AGENTS], raw_sro_state[3*2 +: 2], raw_sro_error[3]}),
    .pass(pass[3]),
    .q   ({bank_sro_valid[3*4 +: 4], bank_sro_tag[3*RSPQ_W +: RSPQ_W], bank_sro_hit[3],
           bank_sro_presence[3*AGENTS +: AGENTS], bank_sro_state[3*2 +: 2], bank_sro_error[3]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + 2 + 3)
  ) u_clamp_b3_exp (
    .d   ({raw_exp_valid[3], raw_exp_addr[3*ADDR_W +: ADDR_W], raw_exp_presence[3*AGENTS +: AGENTS],
           raw_exp_state[3*2 +: 2], raw_exp_error[3], raw_exp_poison[3], raw_exp_done[3]}),
    .pass(pass[3]),
    .q   ({bank_exp_valid[3], bank_exp_addr[3*ADDR_W +: ADDR_W], bank_exp_presence[3*AGENTS +: AGENTS],
           bank_exp_state[3*2 +: 2], bank_exp_error[3], bank_exp_poison[3], bank_exp_done[3]})
  );

  hsf_clamp #(
    .WIDTH(1 + ADDR_W + AGENTS + VT_W)
  ) u_clamp_b3_bi (
    .d   ({raw_bi_valid[3], raw_bi_addr[3*ADDR_W +: ADDR_W], raw_bi_presence[3*AGENTS +: AGENTS],
           raw_bi_slot[3*VT_W +: VT_W]}),
    .pass(pass[3]),
    .q   ({bank_bi_valid[3], bank_bi_addr[3*ADDR_W +: ADDR_W], bank_bi_presence[3*AGENTS +: AGENTS],
           bank_bi_slot[3*VT_W +: VT_W]})
  );

  hsf_clamp #(
    .WIDTH(MACROS)
  ) u_clamp_b3_bist (
    .d   (raw_bist_fail[3*MACROS +: MACROS]),
    .pass(pass[3]),
    .q   (bank_bist_fail[3*MACROS +: MACROS])
  );

  hsf_clamp #(
    .WIDTH(4)
  ) u_clamp_b3_scan (
    .d   (raw_scan_out[3*4 +: 4]),
    .pass(pass[3]),
    .q   (bank_scan_out[3*4 +: 4])
  );

endmodule
