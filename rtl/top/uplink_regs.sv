module uplink_regs (
  input  logic        clk,
  input  logic        rst_n,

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

  assign beat = cfg_req_valid && cfg_req_ready;
  assign write_beat = beat && !cfg_req_first && expect_beat == EXPECT_HIGH;
  assign write_data = {cfg_req_data, low_half};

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
      read_pending <= beat && cfg_req_first && !cfg_req_data[15];

      if (beat && cfg_req_first) begin
        address <= cfg_req_data[9:0];
        strobe <= cfg_req_data[13:10];
        expect_beat <= cfg_req_data[15] ? EXPECT_LOW : EXPECT_FIRST;
      end else if (beat && expect_beat == EXPECT_LOW) begin
        low_half <= cfg_req_data;
        expect_beat <= EXPECT_HIGH;
      end else if (write_beat) begin
        expect_beat <= EXPECT_FIRST;
      end
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_mac <= 48'd0;
      peer_mac <= 48'd0;
      ethertype <= 16'h88B5;
    end else if (write_beat) begin
      case (address)
        LOCAL_MAC_LO_WORD: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (strobe[lane]) begin
              local_mac[8*lane +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        LOCAL_MAC_HI_WORD: begin
          for (int lane = 0; lane < 2; lane++) begin
            if (strobe[lane]) begin
              local_mac[32 + 8*lane +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        PEER_MAC_LO_WORD: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (strobe[lane]) begin
              peer_mac[8*lane +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        PEER_MAC_HI_WORD: begin
          for (int lane = 0; lane < 2; lane++) begin
            if (strobe[lane]) begin
              peer_mac[32 + 8*lane +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        ETHERTYPE_WORD: begin
          for (int lane = 0; lane < 2; lane++) begin
            if (strobe[lane]) begin
              ethertype[8*lane +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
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
        high_half <= read_data[31:16];
        high_pending <= 1'b1;
      end else if (write_beat) begin
        cfg_rsp_valid <= 1'b1;
      end
    end
  end

endmodule
