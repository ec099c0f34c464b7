{
 "top": "mcfe_top",
 "files": [
  "rtl/common/mcfe_pkg.sv",
  "rtl/common/mcfe_sync.sv",
  "rtl/common/mcfe_reset_sync.sv",
  "rtl/common/mcfe_clock_gate.sv",
  "rtl/common/mcfe_ring_node.sv",
  "rtl/common/mcfe_async_fifo.sv",
  "rtl/common/mcfe_sram_256x64.sv",
  "rtl/common/mcfe_rf_64x64.sv",
  "rtl/chan/mcfe_bank_table.sv",
  "rtl/chan/mcfe_chan_intake.sv",
  "rtl/chan/mcfe_sched_queue.sv",
  "rtl/chan/mcfe_sched_pick.sv",
  "rtl/chan/mcfe_chan_issue.sv",
  "rtl/chan/mcfe_chan_release.sv",
  "rtl/chan/mcfe_chan.sv",
  "rtl/top/mcfe_flit_rx.sv",
  "rtl/top/mcfe_route.sv",
  "rtl/top/mcfe_xing_band.sv",
  "rtl/top/mcfe_xing_buffer.sv",
  "rtl/top/mcfe_xing_chan.sv",
  "rtl/top/mcfe_xing_response.sv",
  "rtl/top/mcfe_xing_side.sv",
  "rtl/top/mcfe_xing_slots.sv",
  "rtl/top/mcfe_xing.sv",
  "rtl/top/mcfe_flit_tx.sv",
  "rtl/top/mcfe_top.sv"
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
   "tb/mcfe_tb_pkg.sv",
   "tb/mcfe_tb_link.sv",
   "tb/mcfe_tb_mc.sv",
   "tb/mcfe_tb_ring.sv",
   "tb/mcfe_tb.sv"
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
 "model": "tb/mcfe_tb_pkg.sv",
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
