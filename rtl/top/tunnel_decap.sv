module tunnel_decap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        receive_rst_n,
  input  logic        scan_en,
  input  logic [47:0] local_mac,
  input  logic [15:0] ethertype,
  input  logic [31:0] m_data,
  input  logic        m_valid,
  input  logic        m_last,
  input  logic [1:0]  m_bytes,
  input  logic        m_fcs_ok,
  input  logic        m_error,
  output logic [31:0] store_data,
  output logic        store_valid,
  output logic        frame_end,
  output logic        frame_good,
  output logic        drop_fcs,
  output logic        drop_address,
  output logic        drop_length,
  input  logic [31:0] release_data,
  input  logic        release_last,
  input  logic        release_valid,
  output logic        release_ready,
  output logic [31:0] dn_data,
  output logic        dn_last,
  output logic [3:0]  dn_valid,
  input  logic [3:0]  dn_ready
);

  localparam logic [10:0] BYTE_LIMIT = 11'h7FF;

  logic [2:0]  word_index;
  logic        address_ok;
  logic        header_seen;
  logic        length_ok;
  logic [8:0]  required_bytes;
  logic [7:0]  keep_left;
  logic [10:0] byte_count;

  logic        address_match;
  logic        address_now;
  logic        header_now;
  logic [8:0]  header_required;
  logic [7:0]  header_keep;
  logic        header_length_ok;
  logic [10:0] byte_total;
  logic        length_now;
  logic        keep_word;
  logic        fcs_bad;
  logic        header_word;
  logic        keep_count;

  // gated clocks
  logic        header_clk;
  logic        keep_clk;

  // ethernet header check
  assign header_now = word_index == 3'd4;

  always_comb begin
    case (word_index)
      3'd0: address_match = m_data == local_mac[31:0];
      3'd1: address_match = m_data[15:0] == local_mac[47:32];
      3'd3: address_match = m_data == {8'h00, 8'h01, ethertype[7:0], ethertype[15:8]};
      default: address_match = 1'b1;
    endcase
  end

  assign address_now = address_ok && address_match;

  // fragment length from the tunnel header
  assign header_required = 9'd20 + (m_data[18:16] == 3'd0 ? 9'd8 : 9'd0) + m_data[8:0];
  assign header_keep = (m_data[18:16] == 3'd0 ? 8'd2 : 8'd0) + 8'((10'(m_data[8:0]) + 10'd3) >> 2);
  assign header_length_ok = m_data[8:0] <= 9'd256;

  assign byte_total = byte_count + (m_last ? 11'(m_bytes) + 11'd1 : 11'd4);
  assign length_now = (header_now || header_seen)
                   && (header_now ? header_length_ok : length_ok)
                   && byte_total >= 11'(header_now ? header_required : required_bytes);
  assign keep_word = address_now && (header_now || (header_seen && keep_left != 8'd0));
  assign fcs_bad = !m_fcs_ok || m_error;
  assign header_word = receive_rst_n && m_valid && !m_last && header_now;
  assign keep_count = receive_rst_n && m_valid && !m_last && (header_now || (header_seen && keep_left != 8'd0));

  always_ff @(posedge clk) begin
    if (!receive_rst_n) begin
      word_index <= 3'd0;
      address_ok <= 1'b1;
      header_seen <= 1'b0;
      byte_count <= 11'd0;
      store_valid <= 1'b0;
      frame_end <= 1'b0;
      frame_good <= 1'b0;
      drop_fcs <= 1'b0;
      drop_address <= 1'b0;
      drop_length <= 1'b0;
    end else begin
      store_valid <= m_valid && keep_word;
      store_data <= m_data;
      frame_end <= m_valid && m_last;
      frame_good <= m_valid && m_last && !fcs_bad && address_now && length_now;
      drop_fcs <= m_valid && m_last && fcs_bad;
      drop_address <= m_valid && m_last && !fcs_bad && !address_now;
      drop_length <= m_valid && m_last && !fcs_bad && address_now && !length_now;

      if (m_valid) begin
        if (m_last) begin
          word_index <= 3'd0;
          address_ok <= 1'b1;
          header_seen <= 1'b0;
          byte_count <= 11'd0;
        end else begin
          if (word_index != 3'd5) begin
            word_index <= word_index + 3'd1;
          end
          address_ok <= address_now;
          byte_count <= byte_total > BYTE_LIMIT - 11'd4 ? BYTE_LIMIT : byte_total;
          if (header_now) begin
            header_seen <= 1'b1;
          end
        end
      end
    end
  end

  // fragment length, once a frame
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_word),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    length_ok <= header_length_ok;
    required_bytes <= header_required;
  end

  // payload words still to keep
  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_count),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    keep_left <= header_now ? header_keep : keep_left - 8'd1;
  end

  // down-link routing by the group in the header
  logic       in_fragment;
  logic [1:0] group;
  logic [1:0] route;

  assign route = in_fragment ? group : release_data[31:30];
  assign dn_data = release_data;
  assign dn_last = release_last;
  assign release_ready = dn_ready[route];

  always_comb begin
    dn_valid = 4'b0000;
    dn_valid[route] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fragment <= 1'b0;
      group <= 2'd0;
    end else if (release_valid && release_ready) begin
      in_fragment <= !release_last;
      if (!in_fragment) begin
        group <= release_data[31:30];
      end
    end
  end

endmodule
