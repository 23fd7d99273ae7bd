{
 "top": "xtc_top",
 "files": [
  "rtl/xtc_pkg.sv",
  "rtl/xtc_clock_gate.sv",
  "rtl/xtc_clock_mux.sv",
  "rtl/xtc_sync.sv",
  "rtl/xtc_reset_sync.sv",
  "rtl/xtc_lane_capture.sv",
  "rtl/xtc_lane_ebuf.sv",
  "rtl/xtc_lane_fir.sv",
  "rtl/xtc_lane_slicer.sv",
  "rtl/xtc_lane.sv",
  "rtl/xtc_sram_128x64.sv",
  "rtl/xtc_xbar.sv",
  "rtl/xtc_snap.sv",
  "rtl/xtc_lms.sv",
  "rtl/xtc_csr.sv",
  "rtl/xtc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane0_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane1_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane2_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane3_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane4_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane5_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane6_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane7_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "axi_clk",
   "period_ns": 1.8066,
   "target_ns": 1.8066
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_aresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xtc_tb",
  "files": [
   "tb/models/fakeram7_128x64.sv",
   "tb/xtc_tb_pkg.sv",
   "tb/xtc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=phases",
   "+test=trim",
   "+test=slip",
   "+test=lane_reset",
   "+test=slot_disable",
   "+test=select_race",
   "+test=axi_resets",
   "+test=lms_negative",
   "+test=resets_min",
   "+test=cases",
   "+test=levels"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/xtc_model.py",
 "macros": [
  "xtc_lane",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/xtc_top/xtc_top.mk",
  "sdc": [
   "constraints/xtc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_gsps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
