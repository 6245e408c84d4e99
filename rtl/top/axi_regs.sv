module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_edge,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        s_axi_aresetn,
  output logic        irq,

  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [9:0]  request_address,
  output logic [3:0]  request_strobe,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,

  input  logic [3:0]  partition_run,
  input  logic [3:0]  group_irq,
  input  logic        rx_reset_ack,
  input  logic        rx_clock_stopped,
  input  logic        rx_block_lock,
  input  logic        block_lock_lost,
  input  logic        tx_frame,
  input  logic        tx_discard,
  input  logic        rx_good,
  input  logic        rx_fcs_error,
  input  logic        rx_drop_address,
  input  logic        rx_drop_overflow,
  input  logic        rx_drop_length,

  output logic        tx_enable,
  output logic        rx_enable,
  output logic        tx_rst_n,
  output logic        rx_reset_request
);

  localparam logic [31:0] ID_VALUE = 32'h4357_0001;
  localparam int COUNTERS = 7;
  localparam logic [2:0] UPLINK_TARGET = 3'd4;

  // the frame-stored and overflow events come late from the ingress row count, so those counters stay ungated
  localparam logic [COUNTERS-1:0] GATED_COUNTERS = 7'b1101101;

  typedef enum logic [1:0] {
    IDLE,
    CONFIG_WAIT,
    RESPOND
  } access_state_t;

  // channel state
  access_state_t state;
  logic        accept_enable;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        irq_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] aw_address;
  logic [15:2] ar_address;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        prefer_read;

  // registers
  logic        ctrl_rx_reset;
  logic        ctrl_tx_reset;
  logic [7:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [31:0] counter [COUNTERS];

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        choose_write;
  logic        choose_read;
  logic [15:2] address;
  logic        top_target;
  logic        uplink_target;
  logic        group_target;
  logic        config_target;
  logic        config_busy;
  logic        start;
  logic        start_write;
  logic        start_read;
  logic        top_write;
  logic [31:0] top_rdata;
  logic [7:0]  irq_level;
  logic [COUNTERS-1:0] counter_event;
  logic        irq_clear;
  logic        read_data_load;
  logic        config_start;
  logic        control_write;
  logic        irq_enable_write;

  // gated clocks
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        read_data_clk;
  logic        request_control_clk;
  logic        request_data_clk;
  logic        control_clk;
  logic        irq_enable_clk;

  // axi_clk is held stopped while the core is in reset, so the outputs that a master acts on are
  // forced low by the asynchronously asserted reset until the first axi_clk edges clear the flops
  assign s_axi_awready = awready_q && axi_rst_n;
  assign s_axi_wready = wready_q && axi_rst_n;
  assign s_axi_arready = arready_q && axi_rst_n;
  assign s_axi_bvalid = bvalid_q && axi_rst_n;
  assign s_axi_rvalid = rvalid_q && axi_rst_n;
  assign irq = irq_q && axi_rst_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // access selection, writes and reads take turns when both wait
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign choose_write = aw_held && w_held && (!ar_held || !prefer_read);
  assign choose_read = ar_held && !choose_write;
  assign address = choose_write ? aw_address : ar_address;
  assign top_target = address[15:8] == 8'h00;
  assign group_target = address[15:12] >= 4'd1 && address[15:12] <= 4'd4;
  assign config_busy = request_toggle != response_toggle;

  // LOCAL_MAC_LO to ETHERTYPE are held at the east end beside their users and reached through cfg_master like a group
  assign uplink_target = top_target && address[7:2] >= 6'h05 && address[7:2] <= 6'h09;
  assign config_target = group_target || uplink_target;
  assign start = state == IDLE && (choose_write || choose_read) && !(config_target && config_busy);
  assign start_write = start && choose_write;
  assign start_read = start && choose_read;
  assign top_write = start_write && top_target;

  assign aw_held_next = (aw_held || aw_fire) && !start_write;
  assign w_held_next = (w_held || w_fire) && !start_write;
  assign ar_held_next = (ar_held || ar_fire) && !start_read;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || !s_axi_aresetn) begin
      state <= IDLE;
      accept_enable <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      accept_enable <= &partition_run;
      awready_q <= accept_enable && !aw_held_next;
      wready_q <= accept_enable && !w_held_next;
      arready_q <= accept_enable && !ar_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;

      case (state)
        IDLE: begin
          if (start) begin
            prefer_read <= choose_write;
            if (config_target) begin
              state <= CONFIG_WAIT;
            end else begin
              state <= RESPOND;
              bvalid_q <= choose_write;
              rvalid_q <= choose_read;
            end
          end
        end
        CONFIG_WAIT: begin
          if (!config_busy) begin
            state <= RESPOND;
            bvalid_q <= request_write;
            rvalid_q <= !request_write;
          end
        end
        default: begin
          if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
            state <= IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // address and data capture, once per transfer
  clock_gate u_write_address_gate (
    .clk         (axi_clk),
    .enable      (s_axi_aresetn && aw_fire),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    aw_address <= s_axi_awaddr[15:2];
  end

  clock_gate u_write_data_gate (
    .clk         (axi_clk),
    .enable      (s_axi_aresetn && w_fire),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  clock_gate u_read_address_gate (
    .clk         (axi_clk),
    .enable      (s_axi_aresetn && ar_fire),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    ar_address <= s_axi_araddr[15:2];
  end

  // read data, taken when a response is prepared
  assign read_data_load = (start && !config_target) || (state == CONFIG_WAIT && !config_busy);

  clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (axi_rst_n && s_axi_aresetn && read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (state == CONFIG_WAIT) begin
      s_axi_rdata <= response_rdata;
    end else begin
      s_axi_rdata <= top_target ? top_rdata : 32'd0;
    end
  end

  // configuration request, kept through s_axi_aresetn
  assign config_start = start && config_target;

  clock_gate u_request_control_gate (
    .clk         (axi_clk),
    .enable      (!axi_rst_n || config_start),
    .test_enable (scan_en),
    .gated_clk   (request_control_clk)
  );

  always_ff @(posedge request_control_clk) begin
    if (!axi_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_target <= 3'd0;
    end else begin
      request_toggle <= !request_toggle;
      request_write <= choose_write;
      request_target <= uplink_target ? UPLINK_TARGET : 3'(address[15:12] - 4'd1);
    end
  end

  clock_gate u_request_data_gate (
    .clk         (axi_clk),
    .enable      (axi_rst_n && config_start),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    request_address <= address[11:2];
    request_strobe <= w_strb;
    request_wdata <= w_data;
  end

  // registers on axi_clk
  assign control_write = top_write && aw_address[7:2] == 6'h01 && w_strb[0];
  assign irq_enable_write = top_write && aw_address[7:2] == 6'h04 && w_strb[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_level & irq_enable);
    end
  end

  clock_gate u_control_gate (
    .clk         (axi_clk),
    .enable      (!axi_rst_n || control_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!axi_rst_n) begin
      ctrl_rx_reset <= 1'b0;
      ctrl_tx_reset <= 1'b0;
      tx_enable <= 1'b1;
      rx_enable <= 1'b1;
    end else begin
      ctrl_rx_reset <= w_data[0];
      ctrl_tx_reset <= w_data[1];
      tx_enable <= w_data[2];
      rx_enable <= w_data[3];
    end
  end

  clock_gate u_irq_enable_gate (
    .clk         (axi_clk),
    .enable      (!axi_rst_n || irq_enable_write),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!axi_rst_n) begin
      irq_enable <= 8'h00;
    end else begin
      irq_enable <= {w_data[7:4], 1'b0, w_data[2:0]};
    end
  end

  // register read
  assign irq_level = {group_irq, 1'b0, irq_status};

  always_comb begin
    top_rdata = 32'd0;
    case (address[7:2])
      6'h00: top_rdata = ID_VALUE;
      6'h01: top_rdata = {28'd0, rx_enable, tx_enable, ctrl_tx_reset, ctrl_rx_reset};
      6'h02: top_rdata = {24'd0, partition_run, 1'b0, rx_block_lock, rx_clock_stopped, rx_reset_ack};
      6'h03: top_rdata = {24'd0, irq_level};
      6'h04: top_rdata = {24'd0, irq_enable};
      6'h10: top_rdata = counter[0];
      6'h11: top_rdata = counter[1];
      6'h12: top_rdata = counter[2];
      6'h13: top_rdata = counter[3];
      6'h14: top_rdata = counter[4];
      6'h15: top_rdata = counter[5];
      6'h16: top_rdata = counter[6];
      default: top_rdata = 32'd0;
    endcase
  end

  // core side: datapath resets, interrupt events and counters
  assign counter_event = {tx_discard, rx_drop_length, rx_drop_overflow, rx_drop_address, rx_fcs_error, rx_good, tx_frame};

  // axi_clk writes reach core registers on the shared edge only, to act once
  assign irq_clear = axi_edge && top_write && aw_address[7:2] == 6'h03 && w_strb[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_rst_n <= 1'b0;
      rx_reset_request <= 1'b0;
      irq_status <= 3'b000;
    end else begin
      tx_rst_n <= !ctrl_tx_reset;
      rx_reset_request <= ctrl_rx_reset;
      irq_status <= (irq_clear ? irq_status & ~w_data[2:0] : irq_status)
                  | {block_lock_lost, rx_drop_address || rx_drop_overflow || rx_drop_length, rx_fcs_error};
    end
  end

  // event counters, saturating
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] count;

    if (GATED_COUNTERS[index]) begin : g_gated
      logic counter_clk;

      clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (!rst_n || counter_event[index]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      // a saturated counter takes its own value again, which keeps the compare out of the enable
      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else begin
          count <= count + {31'd0, count != 32'hFFFF_FFFF};
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else if (counter_event[index] && count != 32'hFFFF_FFFF) begin
          count <= count + 32'd1;
        end
      end
    end

    assign counter[index] = count;
  end

endmodule
