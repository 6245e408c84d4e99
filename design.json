{
 "top": "chromite_gw",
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
  "rtl/bus_group/up_link_port.sv",
  "rtl/top/axi_regs.sv",
  "rtl/top/bus_input_register.sv",
  "rtl/top/cfg_master.sv",
  "rtl/top/cfg_response_merge.sv",
  "rtl/top/chromite_gw.sv",
  "rtl/top/clk_rst.sv",
  "rtl/top/crc32_advance.sv",
  "rtl/top/egress_buffer.sv",
  "rtl/top/gearbox_rx.sv",
  "rtl/top/gearbox_tx.sv",
  "rtl/top/group_arbiter.sv",
  "rtl/top/ingress_buffer.sv",
  "rtl/top/link_slice.sv",
  "rtl/top/mac_rx.sv",
  "rtl/top/mac_tx.sv",
  "rtl/top/pcs_rx.sv",
  "rtl/top/pcs_tx.sv",
  "rtl/top/rx_fifo.sv",
  "rtl/top/tunnel_decap.sv",
  "rtl/top/tunnel_encap.sv",
  "rtl/top/uplink_regs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "scan_clk",
   "period_ns": null,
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
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "chromite_gw_tb",
  "files": [
   "tb/bench_pkg.sv",
   "tb/axi_lite_master.sv",
   "tb/can_node.sv",
   "tb/lin_responder.sv",
   "tb/chromite_gw_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
   "+test=can_xl",
   "+test=retransmit",
   "+test=crc_error",
   "+test=gearbox_pause",
   "+test=all_buses",
   "+test=bus_faults",
   "+test=long_frames",
   "+test=lin_response",
   "+test=error_passive"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gateway.py",
 "macros": [
  "uplink_pma",
  "bus_group",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/chromite_gw/config.mk",
  "sdc": [
   "constraints/chromite_gw_flow.sdc"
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
