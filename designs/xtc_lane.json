{
 "top": "xtc_lane",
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
  "rtl/xtc_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
  },
  {
   "port": "lane_clk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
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
  "sync": true
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xtc_tb",
  "files": [
   "rtl/xtc_sram_128x64.sv",
   "rtl/xtc_xbar.sv",
   "rtl/xtc_snap.sv",
   "rtl/xtc_lms.sv",
   "rtl/xtc_csr.sv",
   "rtl/xtc_top.sv",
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
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/xtc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/xtc_lane/xtc_lane.mk",
  "sdc": [
   "constraints/xtc_lane.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
