{
 "top": "morlaix",
 "files": [
  "rtl/cell_sram.v",
  "rtl/cell_clock_gate.v",
  "rtl/slice_bist.v",
  "rtl/slice_config.v",
  "rtl/slice_free_list.v",
  "rtl/slice_group_table.v",
  "rtl/slice_intake.v",
  "rtl/slice_scheduler.v",
  "rtl/slice_store.v",
  "rtl/slice_stream_detector.v",
  "rtl/slice_walker.v",
  "rtl/morlaix_slice.v",
  "rtl/cell_clamp.v",
  "rtl/cell_sync.v",
  "rtl/cell_reset_sync.v",
  "rtl/top_batch_matcher.v",
  "rtl/top_channel_hash.v",
  "rtl/top_clamp_bank.v",
  "rtl/top_config.v",
  "rtl/top_crossbar.v",
  "rtl/top_power_sequencer.v",
  "rtl/top_register_block.v",
  "rtl/morlaix.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_mp",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_reg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_mp_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "morlaix_tb",
  "files": [
   "tb/morlaix_ref_pkg.sv",
   "tb/morlaix_scoreboard.sv",
   "tb/morlaix_channel_model.sv",
   "tb/morlaix_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=random +seed=2",
   "+test=order +seed=3",
   "+test=age +seed=4",
   "+test=mp_reset +seed=5",
   "+test=reg_reset +seed=6",
   "+test=power +seed=7",
   "+test=masks +seed=8",
   "+test=bist +seed=9 +sram_fault_fall=0 +sram_fault_rise=7 +sram_fault_from_ns=4000",
   "+test=five_rows +seed=10",
   "+test=random_hash +seed=11",
   "+test=limits +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/morlaix_ref_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "morlaix_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/morlaix.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
