module tunnel_encap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] local_mac,
  input  logic [47:0] peer_mac,
  input  logic [15:0] ethertype,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic        in_first,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic [1:0]  out_bytes,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        discard_event
);

  logic       running;
  logic       prepend;
  logic       body;
  logic [1:0] word_index;
  logic [1:0] last_bytes;
  logic       load;
  logic       start;
  logic       seek;
  logic [31:0] ethernet_word [4];
  logic       word_load;
  logic       word_clk;

  // ethernet header and version in line order
  assign ethernet_word[0] = peer_mac[31:0];
  assign ethernet_word[1] = {local_mac[15:0], peer_mac[47:32]};
  assign ethernet_word[2] = local_mac[47:16];
  assign ethernet_word[3] = {8'h00, 8'h01, ethertype[7:0], ethertype[15:8]};

  assign load = out_ready || !out_valid;
  assign start = running && !prepend && !body && in_valid && in_first && load;

  // after a reset the tail of a cut fragment is dropped up to the next header
  assign seek = running && !prepend && !body && in_valid && !in_first;

  assign in_ready = seek || (body && load);
  assign word_load = start || ((prepend || body) && load);
  assign discard_event = seek && in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      prepend <= 1'b0;
      body <= 1'b0;
      word_index <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      running <= 1'b1;

      if (start) begin
        out_valid <= 1'b1;
        word_index <= 2'd1;
        prepend <= 1'b1;
        last_bytes <= in_data[1:0] - 2'd1;
      end else if (prepend && load) begin
        out_valid <= 1'b1;
        word_index <= word_index + 2'd1;
        if (word_index == 2'd3) begin
          prepend <= 1'b0;
          body <= 1'b1;
        end
      end else if (body && load) begin
        out_valid <= in_valid;
        if (in_valid && in_last) begin
          body <= 1'b0;
        end
      end else if (load) begin
        out_valid <= 1'b0;
      end
    end
  end

  // output word, loaded only within a frame
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst_n && word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start) begin
      out_data <= ethernet_word[0];
      out_last <= 1'b0;
      out_bytes <= 2'd3;
    end else if (prepend) begin
      out_data <= ethernet_word[word_index];
      out_last <= 1'b0;
      out_bytes <= 2'd3;
    end else begin
      out_data <= in_data;
      out_last <= in_last;
      out_bytes <= in_last ? last_bytes : 2'd3;
    end
  end

endmodule
