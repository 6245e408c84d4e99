{
 "top": "bus_group",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_128x64.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sync_cell.sv",
  "rtl/bus_group/bus_group.sv",
  "rtl/bus_group/can_bit_timing.sv",
  "rtl/bus_group/can_crc.sv",
  "rtl/bus_group/can_error_counters.sv",
  "rtl/bus_group/can_frame_engine.sv",
  "rtl/bus_group/can_tdc.sv",
  "rtl/bus_group/can_xl_ctrl.sv",
  "rtl/bus_group/cfg_target.sv",
  "rtl/bus_group/classifier.sv",
  "rtl/bus_group/down_link_port.sv",
  "rtl/bus_group/group_regs.sv",
  "rtl/bus_group/lin_commander.sv",
  "rtl/bus_group/reassembler.sv",
  "rtl/bus_group/reassembler_context.sv",
  "rtl/bus_group/reassembler_lin.sv",
  "rtl/bus_group/reassembler_page_table.sv",
  "rtl/bus_group/reassembler_payload.sv",
  "rtl/bus_group/reassembler_transmit.sv",
  "rtl/bus_group/segmenter.sv",
  "rtl/bus_group/up_link_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.241,
   "target_ns": 1.241
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bus_group_tb",
  "files": [
   "tb/bench_pkg.sv",
   "tb/can_node.sv",
   "tb/lin_responder.sv",
   "tb/bus_group_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=burst",
   "+test=allocation",
   "+test=bus_off",
   "+test=max_frames",
   "+test=scanner",
   "+test=late_fragment",
   "+test=counterexamples",
   "+test=buses",
   "+test=verdict_error",
   "+test=lin_slots",
   "+test=full_slots",
   "+test=resynchronization"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gateway.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bus_group/config.mk",
  "sdc": [
   "constraints/bus_group_flow.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
