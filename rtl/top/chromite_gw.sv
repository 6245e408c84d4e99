module chromite_gw (
  output logic [15:0] can_tx,
  input  logic [15:0] can_rx,
  output logic [7:0]  lin_tx,
  input  logic [7:0]  lin_rx,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        s_axi_aresetn,
  output logic        axi_clk_o,
  output logic        irq,

  input  logic        rst_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  output logic        pma_txp,
  output logic        pma_txn,
  input  logic        pma_rxp,
  input  logic        pma_rxn
);

  // clocks and resets
  logic        core_clk;
  logic        rx_clk;
  logic        axi_clk;
  logic        axi_edge;
  logic        core_rst_n;
  logic [3:0]  group_rst_n;
  logic        rx_rst_n;
  logic        axi_rst_n;
  logic        tx_rst_n;
  logic        tx_reset;
  logic        rx_side_rst_n;
  logic        core_side_rst_n;

  // pma
  logic        pma_tx_clk;
  logic        pma_rx_clk;
  logic [31:0] pma_tx_data;
  logic [31:0] pma_rx_data;

  // partition links
  logic [31:0] up_data [4];
  logic [3:0]  up_last;
  logic [3:0]  up_valid;
  logic [3:0]  up_ready;
  logic [31:0] spine_up_data [4];
  logic [3:0]  spine_up_last;
  logic [3:0]  spine_up_valid;
  logic [3:0]  spine_up_ready;
  logic [31:0] spine_dn_data;
  logic        spine_dn_last;
  logic [3:0]  spine_dn_valid;
  logic [3:0]  spine_dn_ready;
  logic [31:0] dn_data [4];
  logic [3:0]  dn_last;
  logic [3:0]  dn_valid;
  logic [3:0]  dn_ready;

  // configuration
  logic [4:0]  cfg_req_valid;
  logic        cfg_req_first;
  logic [15:0] cfg_req_data;
  logic [4:0]  cfg_req_ready;
  logic [3:0]  cfg_rsp_valid;
  logic [15:0] cfg_rsp_data [4];
  logic [4:0]  chain_rsp_valid;
  logic [15:0] chain_rsp_data [5];
  logic [3:0]  group_irq;

  // bus inputs
  logic [15:0] can_rx_sampled;
  logic [7:0]  lin_rx_sampled;
  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_target;
  logic [9:0]  request_address;
  logic [3:0]  request_strobe;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;

  // registers
  logic        tx_enable;
  logic        rx_enable;
  logic [47:0] local_mac;
  logic [47:0] peer_mac;
  logic [15:0] ethertype;
  logic        rx_reset_request;
  logic        rx_reset_ack;
  logic        rx_clock_stopped;
  logic        rx_block_lock;
  logic        block_lock_lost;

  // transmit path
  logic [31:0] arbiter_data;
  logic        arbiter_last;
  logic        arbiter_first;
  logic        arbiter_valid;
  logic        arbiter_ready;
  logic [31:0] encap_data;
  logic        encap_last;
  logic [1:0]  encap_bytes;
  logic        encap_valid;
  logic        encap_ready;
  logic        tx_discard;
  logic [31:0] mac_data;
  logic        mac_last;
  logic [1:0]  mac_bytes;
  logic        mac_valid;
  logic        mac_ready;
  logic [31:0] txd;
  logic [3:0]  txc;
  logic        pcs_ready;
  logic        gearbox_ready;
  logic [65:0] tx_block;
  logic        tx_frame;

  // receive path
  logic [65:0] rx_block;
  logic        rx_block_valid;
  logic        rx_lock;
  logic [65:0] fifo_block;
  logic        fifo_valid;
  logic [31:0] rxd;
  logic [3:0]  rxc;
  logic        rxd_valid;
  logic [31:0] m_data;
  logic        m_valid;
  logic        m_last;
  logic [1:0]  m_bytes;
  logic        m_fcs_ok;
  logic        m_error;
  logic [31:0] store_data;
  logic        store_valid;
  logic        frame_end;
  logic        frame_good;
  logic        rx_drop_fcs;
  logic        rx_drop_address;
  logic        rx_drop_length;
  logic        rx_drop_overflow;
  logic        rx_good;
  logic [31:0] release_data;
  logic        release_last;
  logic        release_valid;
  logic        release_ready;

  // frame buffer rams
  logic         egress_ce [2];
  logic         egress_we [2];
  logic [7:0]   egress_addr [2];
  logic [127:0] egress_wdata [2];
  logic [127:0] egress_rdata [2];
  logic         ingress_ce [2];
  logic         ingress_we [2];
  logic [7:0]   ingress_addr [2];
  logic [127:0] ingress_wdata [2];
  logic [127:0] ingress_rdata [2];

  clk_rst u_clk_rst (
    .pma_tx_clk  (pma_tx_clk),
    .pma_rx_clk  (pma_rx_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n),
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .axi_clk     (axi_clk),
    .axi_edge    (axi_edge),
    .core_rst_n  (core_rst_n),
    .group_rst_n (group_rst_n),
    .rx_rst_n    (rx_rst_n),
    .axi_rst_n   (axi_rst_n)
  );

  assign axi_clk_o = axi_clk;

  uplink_pma u_pma (
    .tx_clk  (pma_tx_clk),
    .tx_data (pma_tx_data),
    .rx_clk  (pma_rx_clk),
    .rx_data (pma_rx_data),
    .txp     (pma_txp),
    .txn     (pma_txn),
    .rxp     (pma_rxp),
    .rxn     (pma_rxn)
  );

  // The bus inputs are taken into a register on the top's own tree, ahead of the partitions' synchronizers. A pin
  // wired straight to a partition had only the window between the pin's budget and the partition's input hold,
  // which the hold buffers closed at the slow corner.
  bus_input_register #(
    .WIDTH (16)
  ) u_can_rx_register (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .pins    (can_rx),
    .sampled (can_rx_sampled)
  );

  bus_input_register #(
    .WIDTH (8)
  ) u_lin_rx_register (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .pins    (lin_rx),
    .sampled (lin_rx_sampled)
  );

  // partitions
  bus_group u_group0 (
    .clk           (core_clk),
    .rst_n         (group_rst_n[0]),
    .up_data       (up_data[0]),
    .up_last       (up_last[0]),
    .up_valid      (up_valid[0]),
    .up_ready      (up_ready[0]),
    .dn_data       (dn_data[0]),
    .dn_last       (dn_last[0]),
    .dn_valid      (dn_valid[0]),
    .dn_ready      (dn_ready[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_ready (cfg_req_ready[0]),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_data  (cfg_rsp_data[0]),
    .irq           (group_irq[0]),
    .can_tx        (can_tx[3:0]),
    .can_rx        (can_rx_sampled[3:0]),
    .lin_tx        (lin_tx[1:0]),
    .lin_rx        (lin_rx_sampled[1:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  bus_group u_group1 (
    .clk           (core_clk),
    .rst_n         (group_rst_n[1]),
    .up_data       (up_data[1]),
    .up_last       (up_last[1]),
    .up_valid      (up_valid[1]),
    .up_ready      (up_ready[1]),
    .dn_data       (dn_data[1]),
    .dn_last       (dn_last[1]),
    .dn_valid      (dn_valid[1]),
    .dn_ready      (dn_ready[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_ready (cfg_req_ready[1]),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_data  (cfg_rsp_data[1]),
    .irq           (group_irq[1]),
    .can_tx        (can_tx[7:4]),
    .can_rx        (can_rx_sampled[7:4]),
    .lin_tx        (lin_tx[3:2]),
    .lin_rx        (lin_rx_sampled[3:2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  bus_group u_group2 (
    .clk           (core_clk),
    .rst_n         (group_rst_n[2]),
    .up_data       (up_data[2]),
    .up_last       (up_last[2]),
    .up_valid      (up_valid[2]),
    .up_ready      (up_ready[2]),
    .dn_data       (dn_data[2]),
    .dn_last       (dn_last[2]),
    .dn_valid      (dn_valid[2]),
    .dn_ready      (dn_ready[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_ready (cfg_req_ready[2]),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_data  (cfg_rsp_data[2]),
    .irq           (group_irq[2]),
    .can_tx        (can_tx[11:8]),
    .can_rx        (can_rx_sampled[11:8]),
    .lin_tx        (lin_tx[5:4]),
    .lin_rx        (lin_rx_sampled[5:4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  bus_group u_group3 (
    .clk           (core_clk),
    .rst_n         (group_rst_n[3]),
    .up_data       (up_data[3]),
    .up_last       (up_last[3]),
    .up_valid      (up_valid[3]),
    .up_ready      (up_ready[3]),
    .dn_data       (dn_data[3]),
    .dn_last       (dn_last[3]),
    .dn_valid      (dn_valid[3]),
    .dn_ready      (dn_ready[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_ready (cfg_req_ready[3]),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_data  (cfg_rsp_data[3]),
    .irq           (group_irq[3]),
    .can_tx        (can_tx[15:12]),
    .can_rx        (can_rx_sampled[15:12]),
    .lin_tx        (lin_tx[7:6]),
    .lin_rx        (lin_rx_sampled[7:6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // the top's own chains are stitched in layout
  assign scan_out[3:0] = 4'b0000;

  // spine link slices
  link_slice u_up_slice0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (up_data[0]),
    .in_last   (up_last[0]),
    .in_valid  (up_valid[0]),
    .in_ready  (up_ready[0]),
    .out_data  (spine_up_data[0]),
    .out_last  (spine_up_last[0]),
    .out_valid (spine_up_valid[0]),
    .out_ready (spine_up_ready[0])
  );

  link_slice #(
    .REGISTERED_READY (1'b0)
  ) u_down_slice0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (spine_dn_data),
    .in_last   (spine_dn_last),
    .in_valid  (spine_dn_valid[0]),
    .in_ready  (spine_dn_ready[0]),
    .out_data  (dn_data[0]),
    .out_last  (dn_last[0]),
    .out_valid (dn_valid[0]),
    .out_ready (dn_ready[0])
  );

  link_slice u_up_slice1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (up_data[1]),
    .in_last   (up_last[1]),
    .in_valid  (up_valid[1]),
    .in_ready  (up_ready[1]),
    .out_data  (spine_up_data[1]),
    .out_last  (spine_up_last[1]),
    .out_valid (spine_up_valid[1]),
    .out_ready (spine_up_ready[1])
  );

  link_slice #(
    .REGISTERED_READY (1'b0)
  ) u_down_slice1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (spine_dn_data),
    .in_last   (spine_dn_last),
    .in_valid  (spine_dn_valid[1]),
    .in_ready  (spine_dn_ready[1]),
    .out_data  (dn_data[1]),
    .out_last  (dn_last[1]),
    .out_valid (dn_valid[1]),
    .out_ready (dn_ready[1])
  );

  link_slice u_up_slice2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (up_data[2]),
    .in_last   (up_last[2]),
    .in_valid  (up_valid[2]),
    .in_ready  (up_ready[2]),
    .out_data  (spine_up_data[2]),
    .out_last  (spine_up_last[2]),
    .out_valid (spine_up_valid[2]),
    .out_ready (spine_up_ready[2])
  );

  link_slice #(
    .REGISTERED_READY (1'b0)
  ) u_down_slice2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (spine_dn_data),
    .in_last   (spine_dn_last),
    .in_valid  (spine_dn_valid[2]),
    .in_ready  (spine_dn_ready[2]),
    .out_data  (dn_data[2]),
    .out_last  (dn_last[2]),
    .out_valid (dn_valid[2]),
    .out_ready (dn_ready[2])
  );

  link_slice u_up_slice3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (up_data[3]),
    .in_last   (up_last[3]),
    .in_valid  (up_valid[3]),
    .in_ready  (up_ready[3]),
    .out_data  (spine_up_data[3]),
    .out_last  (spine_up_last[3]),
    .out_valid (spine_up_valid[3]),
    .out_ready (spine_up_ready[3])
  );

  link_slice #(
    .REGISTERED_READY (1'b0)
  ) u_down_slice3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (spine_dn_data),
    .in_last   (spine_dn_last),
    .in_valid  (spine_dn_valid[3]),
    .in_ready  (spine_dn_ready[3]),
    .out_data  (dn_data[3]),
    .out_last  (dn_last[3]),
    .out_valid (dn_valid[3]),
    .out_ready (dn_ready[3])
  );

  // registers and configuration
  axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .axi_edge         (axi_edge),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_aresetn    (s_axi_aresetn),
    .irq              (irq),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_target   (request_target),
    .request_address  (request_address),
    .request_strobe   (request_strobe),
    .request_wdata    (request_wdata),
    .response_toggle  (response_toggle),
    .response_rdata   (response_rdata),
    .partition_run    (group_rst_n),
    .group_irq        (group_irq),
    .rx_reset_ack     (rx_reset_ack),
    .rx_clock_stopped (rx_clock_stopped),
    .rx_block_lock    (rx_block_lock),
    .block_lock_lost  (block_lock_lost),
    .tx_frame         (tx_frame),
    .tx_discard       (tx_discard),
    .rx_good          (rx_good),
    .rx_fcs_error     (rx_drop_fcs),
    .rx_drop_address  (rx_drop_address),
    .rx_drop_overflow (rx_drop_overflow),
    .rx_drop_length   (rx_drop_length),
    .tx_enable        (tx_enable),
    .rx_enable        (rx_enable),
    .tx_rst_n         (tx_rst_n),
    .rx_reset_request (rx_reset_request)
  );

  cfg_master u_cfg_master (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .axi_edge        (axi_edge),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_address (request_address),
    .request_strobe  (request_strobe),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_first   (cfg_req_first),
    .cfg_req_data    (cfg_req_data),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_rsp_valid   (chain_rsp_valid[0]),
    .cfg_rsp_data    (chain_rsp_data[0])
  );

  // The header registers stand at the east end beside the encapsulator and the decapsulator, which keeps their 112
  // static bits out of the spine. Their responses and the groups' share one chain westward along the spine, with a
  // merge beside each group.
  uplink_regs u_uplink_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_req_valid (cfg_req_valid[4]),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_ready (cfg_req_ready[4]),
    .cfg_rsp_valid (chain_rsp_valid[4]),
    .cfg_rsp_data  (chain_rsp_data[4]),
    .local_mac     (local_mac),
    .peer_mac      (peer_mac),
    .ethertype     (ethertype)
  );

  cfg_response_merge u_response_merge3 (
    .passing_valid (chain_rsp_valid[4]),
    .passing_data  (chain_rsp_data[4]),
    .source_valid  (cfg_rsp_valid[3]),
    .source_data   (cfg_rsp_data[3]),
    .merged_valid  (chain_rsp_valid[3]),
    .merged_data   (chain_rsp_data[3])
  );

  cfg_response_merge u_response_merge2 (
    .passing_valid (chain_rsp_valid[3]),
    .passing_data  (chain_rsp_data[3]),
    .source_valid  (cfg_rsp_valid[2]),
    .source_data   (cfg_rsp_data[2]),
    .merged_valid  (chain_rsp_valid[2]),
    .merged_data   (chain_rsp_data[2])
  );

  cfg_response_merge u_response_merge1 (
    .passing_valid (chain_rsp_valid[2]),
    .passing_data  (chain_rsp_data[2]),
    .source_valid  (cfg_rsp_valid[1]),
    .source_data   (cfg_rsp_data[1]),
    .merged_valid  (chain_rsp_valid[1]),
    .merged_data   (chain_rsp_data[1])
  );

  cfg_response_merge u_response_merge0 (
    .passing_valid (chain_rsp_valid[1]),
    .passing_data  (chain_rsp_data[1]),
    .source_valid  (cfg_rsp_valid[0]),
    .source_data   (cfg_rsp_data[0]),
    .merged_valid  (chain_rsp_valid[0]),
    .merged_data   (chain_rsp_data[0])
  );

  // transmit path
  assign tx_reset = !tx_rst_n;

  group_arbiter u_group_arbiter (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .up_data  (spine_up_data),
    .up_last  (spine_up_last),
    .up_valid (spine_up_valid),
    .up_ready (spine_up_ready),
    .m_data   (arbiter_data),
    .m_last   (arbiter_last),
    .m_first  (arbiter_first),
    .m_valid  (arbiter_valid),
    .m_ready  (arbiter_ready)
  );

  tunnel_encap u_tunnel_encap (
    .clk           (core_clk),
    .rst_n         (tx_rst_n),
    .scan_en       (scan_en),
    .local_mac     (local_mac),
    .peer_mac      (peer_mac),
    .ethertype     (ethertype),
    .in_data       (arbiter_data),
    .in_last       (arbiter_last),
    .in_first      (arbiter_first),
    .in_valid      (arbiter_valid),
    .in_ready      (arbiter_ready),
    .out_data      (encap_data),
    .out_last      (encap_last),
    .out_bytes     (encap_bytes),
    .out_valid     (encap_valid),
    .out_ready     (encap_ready),
    .discard_event (tx_discard)
  );

  egress_buffer u_egress_buffer (
    .clk        (core_clk),
    .rst_n      (tx_rst_n),
    .scan_en    (scan_en),
    .in_data    (encap_data),
    .in_last    (encap_last),
    .in_bytes   (encap_bytes),
    .in_valid   (encap_valid),
    .in_ready   (encap_ready),
    .out_data   (mac_data),
    .out_last   (mac_last),
    .out_bytes  (mac_bytes),
    .out_valid  (mac_valid),
    .out_ready  (mac_ready),
    .ram0_ce    (egress_ce[0]),
    .ram0_we    (egress_we[0]),
    .ram0_addr  (egress_addr[0]),
    .ram0_wdata (egress_wdata[0]),
    .ram0_rdata (egress_rdata[0]),
    .ram1_ce    (egress_ce[1]),
    .ram1_we    (egress_we[1]),
    .ram1_addr  (egress_addr[1]),
    .ram1_wdata (egress_wdata[1]),
    .ram1_rdata (egress_rdata[1])
  );

  sram_256x128 u_egress_ram0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (egress_ce[0]),
    .we    (egress_we[0]),
    .addr  (egress_addr[0]),
    .wdata (egress_wdata[0]),
    .rdata (egress_rdata[0])
  );

  sram_256x128 u_egress_ram1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (egress_ce[1]),
    .we    (egress_we[1]),
    .addr  (egress_addr[1]),
    .wdata (egress_wdata[1]),
    .rdata (egress_rdata[1])
  );

  // the mac's own frame state is cleared with the rest of the path, because the egress path
  // already drops a cut fragment and the next frame must not be taken for its tail
  mac_tx u_mac_tx (
    .clk                (core_clk),
    .rst_n              (tx_rst_n),
    .tx_reset           (tx_reset),
    .tx_enable          (tx_enable),
    .s_data             (mac_data),
    .s_valid            (mac_valid),
    .s_last             (mac_last),
    .s_bytes            (mac_bytes),
    .s_ready            (mac_ready),
    .txd                (txd),
    .txc                (txc),
    .tx_ready           (pcs_ready),
    .tx_frame_sent      (tx_frame),
    /* verilator lint_off PINCONNECTEMPTY */
    .tx_frame_discarded ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  pcs_tx u_pcs_tx (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .tx_reset      (tx_reset),
    .txd           (txd),
    .txc           (txc),
    .tx_ready      (pcs_ready),
    .gearbox_ready (gearbox_ready),
    .block         (tx_block)
  );

  gearbox_tx u_gearbox_tx (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .tx_reset      (tx_reset),
    .block         (tx_block),
    .gearbox_ready (gearbox_ready),
    .tx_data       (pma_tx_data)
  );

  // receive path
  gearbox_rx u_gearbox_rx (
    .clk         (rx_clk),
    .rst_n       (rx_side_rst_n),
    .rx_data     (pma_rx_data),
    .block       (rx_block),
    .block_valid (rx_block_valid),
    .block_lock  (rx_lock)
  );

  rx_fifo u_rx_fifo (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rx_reset_request (rx_reset_request),
    .rx_reset_ack     (rx_reset_ack),
    .rx_clock_stopped (rx_clock_stopped),
    .rx_side_rst_n    (rx_side_rst_n),
    .core_side_rst_n  (core_side_rst_n),
    .write_block      (rx_block),
    .write_valid      (rx_block_valid),
    .write_lock       (rx_lock),
    .read_block       (fifo_block),
    .read_valid       (fifo_valid),
    .rx_block_lock    (rx_block_lock),
    .block_lock_lost  (block_lock_lost)
  );

  pcs_rx u_pcs_rx (
    .clk         (core_clk),
    .rst_n       (core_side_rst_n),
    .block       (fifo_block),
    .block_valid (fifo_valid),
    .rxd         (rxd),
    .rxc         (rxc),
    .rx_valid    (rxd_valid)
  );

  mac_rx u_mac_rx (
    .clk           (core_clk),
    .rst_n         (core_side_rst_n),
    .rx_enable     (rx_enable),
    .rxd           (rxd),
    .rxc           (rxc),
    .rx_valid      (rxd_valid),
    .m_data        (m_data),
    .m_valid       (m_valid),
    .m_last        (m_last),
    .m_bytes       (m_bytes),
    .m_fcs_ok      (m_fcs_ok),
    .m_error       (m_error),
    /* verilator lint_off PINCONNECTEMPTY */
    .rx_frame_good (),
    .rx_fcs_error  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  tunnel_decap u_tunnel_decap (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .receive_rst_n (core_side_rst_n),
    .scan_en       (scan_en),
    .local_mac     (local_mac),
    .ethertype     (ethertype),
    .m_data        (m_data),
    .m_valid       (m_valid),
    .m_last        (m_last),
    .m_bytes       (m_bytes),
    .m_fcs_ok      (m_fcs_ok),
    .m_error       (m_error),
    .store_data    (store_data),
    .store_valid   (store_valid),
    .frame_end     (frame_end),
    .frame_good    (frame_good),
    .drop_fcs      (rx_drop_fcs),
    .drop_address  (rx_drop_address),
    .drop_length   (rx_drop_length),
    .release_data  (release_data),
    .release_last  (release_last),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .dn_data       (spine_dn_data),
    .dn_last       (spine_dn_last),
    .dn_valid      (spine_dn_valid),
    .dn_ready      (spine_dn_ready)
  );

  ingress_buffer u_ingress_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_rst_n   (core_side_rst_n),
    .scan_en       (scan_en),
    .store_data    (store_data),
    .store_valid   (store_valid),
    .frame_end     (frame_end),
    .frame_good    (frame_good),
    .release_data  (release_data),
    .release_last  (release_last),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .frame_stored  (rx_good),
    .drop_overflow (rx_drop_overflow),
    .ram0_ce       (ingress_ce[0]),
    .ram0_we       (ingress_we[0]),
    .ram0_addr     (ingress_addr[0]),
    .ram0_wdata    (ingress_wdata[0]),
    .ram0_rdata    (ingress_rdata[0]),
    .ram1_ce       (ingress_ce[1]),
    .ram1_we       (ingress_we[1]),
    .ram1_addr     (ingress_addr[1]),
    .ram1_wdata    (ingress_wdata[1]),
    .ram1_rdata    (ingress_rdata[1])
  );

  sram_256x128 u_ingress_ram0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (ingress_ce[0]),
    .we    (ingress_we[0]),
    .addr  (ingress_addr[0]),
    .wdata (ingress_wdata[0]),
    .rdata (ingress_rdata[0])
  );

  sram_256x128 u_ingress_ram1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (ingress_ce[1]),
    .we    (ingress_we[1]),
    .addr  (ingress_addr[1]),
    .wdata (ingress_wdata[1]),
    .rdata (ingress_rdata[1])
  );

endmodule
