{
 "top": "hsf_top",
 "files": [
  "rtl/hsf_pkg.sv",
  "rtl/hsf_bank.sv",
  "rtl/hsf_bank_export.sv",
  "rtl/hsf_bank_fifo.sv",
  "rtl/hsf_bank_home.sv",
  "rtl/hsf_bank_init.sv",
  "rtl/hsf_bank_inject.sv",
  "rtl/hsf_bank_match.sv",
  "rtl/hsf_bank_poison.sv",
  "rtl/hsf_bank_read.sv",
  "rtl/hsf_bank_rspq.sv",
  "rtl/hsf_bank_slot.sv",
  "rtl/hsf_bank_update.sv",
  "rtl/hsf_bank_victims.sv",
  "rtl/hsf_bank_wbuf.sv",
  "rtl/hsf_bist.sv",
  "rtl/hsf_clamp.sv",
  "rtl/hsf_clock_gate.sv",
  "rtl/hsf_clock_mux.sv",
  "rtl/hsf_ecc_correct.sv",
  "rtl/hsf_ecc_encode.sv",
  "rtl/hsf_ecc_syndrome.sv",
  "rtl/hsf_sram_256x128.sv",
  "rtl/hsf_sram_biq.sv",
  "rtl/hsf_sram_iq.sv",
  "rtl/hsf_sync.sv",
  "rtl/hsf_top.sv",
  "rtl/hsf_top_arbiter.sv",
  "rtl/hsf_top_biq.sv",
  "rtl/hsf_top_credit.sv",
  "rtl/hsf_top_ctrl.sv",
  "rtl/hsf_top_fence.sv",
  "rtl/hsf_top_fifo.sv",
  "rtl/hsf_top_iq.sv",
  "rtl/hsf_top_regs.sv",
  "rtl/hsf_top_seq.sv",
  "rtl/hsf_top_victims.sv",
  "rtl/hsf_top_walker.sv",
  "rtl/hsf_top_xbar.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "clk_reg",
   "period_ns": 1.776,
   "target_ns": 1.776
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hsf_top_tb",
  "files": [
   "tb/hsf_ref_model.sv",
   "tb/hsf_tb_pkg.sv",
   "tb/hsf_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=collide",
   "+test=random +seed=1",
   "+test=ecc",
   "+test=rebuild_idle",
   "+test=rebuild_loaded",
   "+test=dual",
   "+test=rejoin",
   "+test=review",
   "+test=resets",
   "+test=regs",
   "+test=bist",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/hsf_ref_model.sv",
 "macros": [
  "hsf_bank",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/sdc/hsf_top.sdc",
   "flow/sdc/hsf_top_scan.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
