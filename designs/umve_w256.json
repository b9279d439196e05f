{
 "top": "umve",
 "files": [
  "rtl/umve.sv",
  "rtl/umve_accumulate.sv",
  "rtl/umve_align.sv",
  "rtl/umve_apb.sv",
  "rtl/umve_cand_gen.sv",
  "rtl/umve_clock_gate.sv",
  "rtl/umve_counters.sv",
  "rtl/umve_datapath.sv",
  "rtl/umve_desc_queue.sv",
  "rtl/umve_handshake.sv",
  "rtl/umve_history.sv",
  "rtl/umve_issue.sv",
  "rtl/umve_plane_bank_wide.sv",
  "rtl/umve_plane_gather.sv",
  "rtl/umve_reset_sync.sv",
  "rtl/umve_result_queue.sv",
  "rtl/umve_revision.sv",
  "rtl/umve_row_rotate.sv",
  "rtl/umve_satd_lane.sv",
  "rtl/umve_source_array.sv",
  "rtl/umve_source_ctrl.sv",
  "rtl/umve_source_ram.sv",
  "rtl/umve_sync.sv"
 ],
 "inc": [],
 "defines": [
  "UMVE_WIDE_BANKS"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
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
   "port": "preset_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "umve_tb",
  "files": [
   "sim/umve_sim_counts.sv",
   "tb/umve_tb.sv"
  ],
  "inc": [],
  "defines": [
   "UMVE_WIDE_BANKS"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=shapes",
   "+test=window",
   "+test=history",
   "+test=clamp",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=frames",
   "+test=passed",
   "+test=apb",
   "+test=backpressure",
   "+test=latency",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/umve_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/umve_func.sdc",
   "constraints/umve_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cu_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
