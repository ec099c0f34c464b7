{
 "top": "mcfe_top",
 "files": [
  "build/mcfe_top_eco/src/rtl/common/mcfe_pkg.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_sync.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_reset_sync.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_clock_gate.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_ring_node.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_async_fifo.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_sram_256x64.sv",
  "build/mcfe_top_eco/src/rtl/common/mcfe_rf_64x64.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_bank_table.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_chan_intake.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_sched_queue.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_sched_pick.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_chan_issue.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_chan_release.sv",
  "build/mcfe_top_eco/src/rtl/chan/mcfe_chan.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_flit_rx.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_route.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing_band.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing_buffer.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing_chan.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing_response.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing_side.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing_slots.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_xing.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_flit_tx.sv",
  "build/mcfe_top_eco/src/rtl/top/mcfe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_link",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "clk_ch0",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_ch1",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_ch2",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_ch3",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_ring",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_link_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ch0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mcfe_tb",
  "files": [
   "build/mcfe_top_eco/src/tb/mcfe_tb_pkg.sv",
   "build/mcfe_top_eco/src/tb/mcfe_tb_link.sv",
   "build/mcfe_top_eco/src/tb/mcfe_tb_mc.sv",
   "build/mcfe_top_eco/src/tb/mcfe_tb_ring.sv",
   "build/mcfe_top_eco/src/tb/mcfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=allread +seed=3",
   "+test=allwrite +seed=4",
   "+test=ordering +seed=5",
   "+test=reset_link +seed=6",
   "+test=reset_chan +seed=7",
   "+test=reset_ring +seed=8",
   "+test=reset_all +seed=9",
   "+test=flow +seed=10",
   "+test=bias +seed=11"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/mcfe_top_eco/src/tb/mcfe_tb_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "mcfe_chan"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mcfe_top/settings.tcl",
  "sdc": [
   "constraints/mcfe_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
