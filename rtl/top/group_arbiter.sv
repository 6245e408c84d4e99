module group_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] up_data [4],
  input  logic [3:0]  up_last,
  input  logic [3:0]  up_valid,
  output logic [3:0]  up_ready,
  output logic [31:0] m_data,
  output logic        m_last,
  output logic        m_first,
  output logic        m_valid,
  input  logic        m_ready
);

  logic       locked;
  logic [1:0] grant;
  logic [1:0] previous;
  logic [1:0] candidate;
  logic       candidate_valid;
  logic [1:0] select;
  logic       load;
  logic       take;
  logic       word_clk;

  // next requesting group after the previous grant
  always_comb begin
    candidate = previous;
    candidate_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (up_valid[2'(previous + 2'(offset))]) begin
        candidate = 2'(previous + 2'(offset));
        candidate_valid = 1'b1;
      end
    end
  end

  assign select = locked ? grant : candidate;
  assign load = m_ready || !m_valid;
  assign take = load && (locked ? up_valid[grant] : candidate_valid);

  always_comb begin
    up_ready = 4'b0000;
    up_ready[select] = take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      grant <= 2'd0;
      previous <= 2'd3;
      m_valid <= 1'b0;
    end else begin
      if (load) begin
        m_valid <= take;
      end

      if (take) begin
        locked <= !up_last[select];
        grant <= select;
        if (!locked) begin
          previous <= select;
        end
      end
    end
  end

  // output word, the header word carries the group in its top bits
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst_n && take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    m_data <= locked ? up_data[select] : {select, up_data[select][29:0]};
    m_last <= up_last[select];
    m_first <= !locked;
  end

endmodule
