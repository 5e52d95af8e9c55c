{
 "top": "kf_block",
 "files": [
  "rtl/kf_fit_pkg.sv",
  "rtl/kf_block.sv",
  "rtl/kf_apb_bridge.sv",
  "rtl/kf_cand_fifo.sv",
  "rtl/kf_collector.sv",
  "rtl/kf_dispatcher.sv",
  "rtl/kf_ram_128x64.sv",
  "rtl/kf_regs.sv",
  "rtl/kf_sync.sv",
  "rtl/kf_tile.sv",
  "rtl/kf_regfile_128x64.sv",
  "rtl/kf_load_register.sv",
  "rtl/kf_regfile_64x64.sv",
  "rtl/kf_fit.sv",
  "rtl/kf_clock_gate.sv",
  "rtl/kf_fit_history.sv",
  "rtl/kf_fit_plane.sv",
  "rtl/kf_fit_seq.sv",
  "rtl/kf_mac.sv",
  "rtl/kf_recip.sv",
  "rtl/kf_sat_add3.sv",
  "rtl/kf_mac_add.sv",
  "rtl/kf_recip_seed.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "clk_apb",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kf_block_tb",
  "files": [
   "rtl/models/fakeregfile_128x64.sv",
   "rtl/models/fakeram7_128x64.sv",
   "rtl/models/fakeregfile_64x64.sv",
   "tb/kf_block_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 71,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=sustained",
   "+test=stalls",
   "+test=framing",
   "+test=registers",
   "+test=threshold",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=collide",
   "+test=corners",
   "+test=commit_word",
   "+test=commit_threshold"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/kf_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "fakeregfile_64x64",
  "kf_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kf_block/config.mk",
  "sdc": [
   "constraints/kf_block_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_candidate_interval",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
