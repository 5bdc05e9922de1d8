{
 "top": "llrt",
 "files": [
  "rtl/llrt.sv",
  "rtl/llrt_cdc_fifo.sv",
  "rtl/llrt_clock_gate.sv",
  "rtl/llrt_clock_mux.sv",
  "rtl/llrt_clock_reset.sv",
  "rtl/llrt_crc32.sv",
  "rtl/llrt_deskew_queue.sv",
  "rtl/llrt_frame_aligner.sv",
  "rtl/llrt_frame_buffer.sv",
  "rtl/llrt_lane_capture.sv",
  "rtl/llrt_regfile.sv",
  "rtl/llrt_release.sv",
  "rtl/llrt_reset_sync.sv",
  "rtl/llrt_retry_tracker.sv",
  "rtl/llrt_sram_1r1w_128x64.sv",
  "rtl/llrt_sram_sp_256x128.sv",
  "rtl/llrt_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9412,
   "target_ns": 0.9412
  },
  {
   "port": "lclk_a0",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "lclk_a1",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "lclk_b0",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "lclk_b1",
   "period_ns": 1.28,
   "target_ns": 1.28
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_a0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_a1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_b0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_b1_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "llrt_tb",
  "files": [
   "model/llrt_ref_pkg.sv",
   "tb/llrt_link_pkg.sv",
   "tb/llrt_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=capacity +seed=2",
   "+test=nack +seed=3",
   "+test=errors +seed=4",
   "+test=stall +seed=5",
   "+test=resets +seed=6",
   "+test=axi +seed=7",
   "+test=deskew +seed=8",
   "+test=tap_loss +seed=9",
   "+test=review +seed=10",
   "+test=model +seed=11",
   "+test=cuts +seed=12"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/llrt_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/llrt_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_direction_gbps",
  "claimed": 544
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
