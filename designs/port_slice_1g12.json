{
 "top": "port_slice",
 "files": [
  "rtl/lib/clock_gate.v",
  "rtl/lib/reset_sync.v",
  "rtl/lib/rf_128x64.v",
  "rtl/lib/rf_32x46.v",
  "rtl/lib/sync_2ff.v",
  "rtl/slice/port_slice.v",
  "rtl/slice/slice_axi_manager.v",
  "rtl/slice/slice_axi_return.v",
  "rtl/slice/slice_axi_subordinate.v",
  "rtl/slice/slice_decoder.v",
  "rtl/slice/slice_fifo.v",
  "rtl/slice/slice_inbound_buffer.v",
  "rtl/slice/slice_link_rx.v",
  "rtl/slice/slice_link_tx.v",
  "rtl/slice/slice_manager_ott.v",
  "rtl/slice/slice_out_queue.v",
  "rtl/slice/slice_outbound_buffer.v",
  "rtl/slice/slice_request_packer.v",
  "rtl/slice/slice_request_unpacker.v",
  "rtl/slice/slice_response_packer.v",
  "rtl/slice/slice_response_unpacker.v",
  "rtl/slice/slice_subordinate_ott.v",
  "rtl/slice/slice_tx_class.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.893,
   "target_ns": 0.893
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "artery_xbar_tb",
  "files": [
   "rtl/top/ahb_bridge.v",
   "rtl/top/apb_regs.v",
   "rtl/top/artery_xbar.v",
   "rtl/top/class_arbiter.v",
   "rtl/top/config_bus.v",
   "rtl/top/link_input_port.v",
   "rtl/top/link_queue.v",
   "rtl/top/output_credits.v",
   "rtl/top/output_queue.v",
   "rtl/top/region_table.v",
   "rtl/top/xbar_output.v",
   "tb/artery_ref.sv",
   "tb/artery_bench.sv",
   "tb/artery_bench_if.sv",
   "tb/artery_tests.sv",
   "tb/axi_manager.sv",
   "tb/axi_subordinate.sv",
   "tb/ahb_manager.sv",
   "tb/artery_xbar_tb.sv"
  ],
  "inc": [
   "rtl",
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=errors",
   "+test=ordering",
   "+test=stress",
   "+test=tables",
   "+test=ahb_apb",
   "+test=resets",
   "+test=turns"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "doc/interface.rst",
 "model": "tb/artery_ref.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "build/1g12/src/constraints/port_slice/func.sdc"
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