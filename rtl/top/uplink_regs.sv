module uplink_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration beats
  input  logic        cfg_req_valid,
  input  logic        cfg_req_first,
  input  logic [15:0] cfg_req_data,
  output logic        cfg_req_ready,
  output logic        cfg_rsp_valid,
  output logic [15:0] cfg_rsp_data,

  // header fields
  output logic [47:0] local_mac,
  output logic [47:0] peer_mac,
  output logic [15:0] ethertype
);

  localparam logic [9:0] LOCAL_MAC_LO_WORD = 10'h005;
  localparam logic [9:0] LOCAL_MAC_HI_WORD = 10'h006;
  localparam logic [9:0] PEER_MAC_LO_WORD  = 10'h007;
  localparam logic [9:0] PEER_MAC_HI_WORD  = 10'h008;
  localparam logic [9:0] ETHERTYPE_WORD    = 10'h009;
  localparam logic [15:0] ETHERTYPE_RESET  = 16'h88B5;

  localparam logic [1:0] EXPECT_FIRST = 2'd0;
  localparam logic [1:0] EXPECT_LOW   = 2'd1;
  localparam logic [1:0] EXPECT_HIGH  = 2'd2;

  logic        beat;
  logic        write_beat;
  logic [1:0]  expect_beat;
  logic [9:0]  address;
  logic [3:0]  strobe;
  logic [15:0] low_half;
  logic [31:0] write_data;
  logic        read_pending;
  logic [31:0] read_data;
  logic        high_pending;
  logic [15:0] high_half;
  logic        first_beat;
  logic        low_beat;
  logic        high_load;

  // gated clocks
  logic        request_clk;
  logic        low_half_clk;
  logic        high_half_clk;

  assign beat = cfg_req_valid && cfg_req_ready;
  assign write_beat = beat && !cfg_req_first && expect_beat == EXPECT_HIGH;
  assign write_data = {cfg_req_data, low_half};
  assign first_beat = beat && cfg_req_first;
  assign low_beat = beat && !cfg_req_first && expect_beat == EXPECT_LOW;
  assign high_load = read_pending && !high_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= 1'b1;
    end
  end

  // request beats, byte strobes in bits [13:10] of the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_beat <= EXPECT_FIRST;
      read_pending <= 1'b0;
    end else begin
      read_pending <= first_beat && !cfg_req_data[15];

      if (first_beat) begin
        expect_beat <= cfg_req_data[15] ? EXPECT_LOW : EXPECT_FIRST;
      end else if (low_beat) begin
        expect_beat <= EXPECT_HIGH;
      end else if (write_beat) begin
        expect_beat <= EXPECT_FIRST;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rst_n && first_beat),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address <= cfg_req_data[9:0];
    strobe <= cfg_req_data[13:10];
  end

  clock_gate u_low_half_gate (
    .clk         (clk),
    .enable      (rst_n && low_beat),
    .test_enable (scan_en),
    .gated_clk   (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= cfg_req_data;
  end

  // registers, one clock gate per byte lane
  for (genvar lane = 0; lane < 6; lane++) begin : g_local_mac
    logic       lane_clk;
    logic       lane_write;
    logic [7:0] lane_value;

    assign lane_write = write_beat
                     && address == (lane < 4 ? LOCAL_MAC_LO_WORD : LOCAL_MAC_HI_WORD)
                     && strobe[lane % 4];

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (!rst_n || lane_write),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_value <= 8'h00;
      end else begin
        lane_value <= write_data[8*(lane % 4) +: 8];
      end
    end

    assign local_mac[8*lane +: 8] = lane_value;
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_peer_mac
    logic       lane_clk;
    logic       lane_write;
    logic [7:0] lane_value;

    assign lane_write = write_beat
                     && address == (lane < 4 ? PEER_MAC_LO_WORD : PEER_MAC_HI_WORD)
                     && strobe[lane % 4];

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (!rst_n || lane_write),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_value <= 8'h00;
      end else begin
        lane_value <= write_data[8*(lane % 4) +: 8];
      end
    end

    assign peer_mac[8*lane +: 8] = lane_value;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_ethertype
    logic       lane_clk;
    logic       lane_write;
    logic [7:0] lane_value;

    assign lane_write = write_beat && address == ETHERTYPE_WORD && strobe[lane];

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (!rst_n || lane_write),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_value <= ETHERTYPE_RESET[8*lane +: 8];
      end else begin
        lane_value <= write_data[8*lane +: 8];
      end
    end

    assign ethertype[8*lane +: 8] = lane_value;
  end

  // register read
  always_comb begin
    case (address)
      LOCAL_MAC_LO_WORD: read_data = local_mac[31:0];
      LOCAL_MAC_HI_WORD: read_data = {16'd0, local_mac[47:32]};
      PEER_MAC_LO_WORD: read_data = peer_mac[31:0];
      PEER_MAC_HI_WORD: read_data = {16'd0, peer_mac[47:32]};
      ETHERTYPE_WORD: read_data = {16'd0, ethertype};
      default: read_data = 32'd0;
    endcase
  end

  // Reads answer from the registered address one cycle after the beat, because the beat arrives late from the
  // west end of the spine. The data is 0 between beats, since the response chain ORs it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data <= 16'd0;
      high_pending <= 1'b0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data <= 16'd0;
      high_pending <= 1'b0;
      if (high_pending) begin
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_data <= high_half;
      end else if (read_pending) begin
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_data <= read_data[15:0];
        high_pending <= 1'b1;
      end else if (write_beat) begin
        cfg_rsp_valid <= 1'b1;
      end
    end
  end

  clock_gate u_high_half_gate (
    .clk         (clk),
    .enable      (rst_n && high_load),
    .test_enable (scan_en),
    .gated_clk   (high_half_clk)
  );

  always_ff @(posedge high_half_clk) begin
    high_half <= read_data[31:16];
  end

endmodule
