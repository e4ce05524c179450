{
 "top": "artery_xbar",
 "files": [
  "build/1g12/build/eco/src/rtl/lib/clock_gate.v",
  "build/1g12/build/eco/src/rtl/lib/reset_sync.v",
  "build/1g12/build/eco/src/rtl/lib/rf_128x64.v",
  "build/1g12/build/eco/src/rtl/lib/rf_32x46.v",
  "build/1g12/build/eco/src/rtl/lib/sync_2ff.v",
  "build/1g12/build/eco/src/rtl/slice/port_slice.v",
  "build/1g12/build/eco/src/rtl/slice/slice_axi_manager.v",
  "build/1g12/build/eco/src/rtl/slice/slice_axi_return.v",
  "build/1g12/build/eco/src/rtl/slice/slice_axi_subordinate.v",
  "build/1g12/build/eco/src/rtl/slice/slice_decoder.v",
  "build/1g12/build/eco/src/rtl/slice/slice_fifo.v",
  "build/1g12/build/eco/src/rtl/slice/slice_inbound_buffer.v",
  "build/1g12/build/eco/src/rtl/slice/slice_link_rx.v",
  "build/1g12/build/eco/src/rtl/slice/slice_link_tx.v",
  "build/1g12/build/eco/src/rtl/slice/slice_manager_ott.v",
  "build/1g12/build/eco/src/rtl/slice/slice_out_queue.v",
  "build/1g12/build/eco/src/rtl/slice/slice_outbound_buffer.v",
  "build/1g12/build/eco/src/rtl/slice/slice_request_packer.v",
  "build/1g12/build/eco/src/rtl/slice/slice_request_unpacker.v",
  "build/1g12/build/eco/src/rtl/slice/slice_response_packer.v",
  "build/1g12/build/eco/src/rtl/slice/slice_response_unpacker.v",
  "build/1g12/build/eco/src/rtl/slice/slice_subordinate_ott.v",
  "build/1g12/build/eco/src/rtl/slice/slice_tx_class.v",
  "build/1g12/build/eco/src/rtl/top/ahb_bridge.v",
  "build/1g12/build/eco/src/rtl/top/apb_regs.v",
  "build/1g12/build/eco/src/rtl/top/artery_xbar.v",
  "build/1g12/build/eco/src/rtl/top/class_arbiter.v",
  "build/1g12/build/eco/src/rtl/top/config_bus.v",
  "build/1g12/build/eco/src/rtl/top/link_input_port.v",
  "build/1g12/build/eco/src/rtl/top/link_queue.v",
  "build/1g12/build/eco/src/rtl/top/output_credits.v",
  "build/1g12/build/eco/src/rtl/top/output_queue.v",
  "build/1g12/build/eco/src/rtl/top/region_table.v",
  "build/1g12/build/eco/src/rtl/top/xbar_output.v"
 ],
 "inc": [
  "build/1g12/build/eco/src/rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.893,
   "target_ns": 0.893
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "artery_xbar_tb",
  "files": [
   "build/1g12/build/eco/src/tb/artery_ref.sv",
   "build/1g12/build/eco/src/tb/artery_bench.sv",
   "build/1g12/build/eco/src/tb/artery_bench_if.sv",
   "build/1g12/build/eco/src/tb/artery_tests.sv",
   "build/1g12/build/eco/src/tb/axi_manager.sv",
   "build/1g12/build/eco/src/tb/axi_subordinate.sv",
   "build/1g12/build/eco/src/tb/ahb_manager.sv",
   "build/1g12/build/eco/src/tb/artery_xbar_tb.sv"
  ],
  "inc": [
   "build/1g12/build/eco/src/rtl",
   "build/1g12/build/eco/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=3",
   "+test=errors",
   "+test=ordering",
   "+test=stress",
   "+test=tables",
   "+test=ahb_apb",
   "+test=resets",
   "+test=urgent_workload",
   "+test=urgent_mix +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/1g12/build/eco/src/tb/artery_ref.sv",
 "macros": [
  "port_slice",
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "eco/eco.mk",
  "sdc": [
   "build/1g12/build/eco/src/constraints/artery_xbar/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_burst_cycles",
  "claimed": 8
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "SNP: A New On-Chip Communication Protocol for SoC",
   "On-Chip Network Protocol for Efficient Network Utilization"
  ]
 }
}