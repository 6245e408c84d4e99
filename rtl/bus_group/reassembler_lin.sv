module reassembler_lin (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // claim at the fragment's decision
  input  logic             claim_valid,
  input  logic             claim_bus,
  input  logic [3:0]       claim_length,
  output logic [1:0]       held,

  // rows of the fragment
  input  logic             fields_load,
  input  logic             data_load,
  input  logic             commit,
  input  logic             row_bus,
  input  logic [63:0]      row,

  output logic [1:0]       tx_request,
  output logic [1:0][5:0]  tx_id,
  output logic [1:0]       tx_enhanced,
  output logic [1:0][3:0]  tx_length,
  output logic [1:0][63:0] tx_data,
  input  logic [1:0]       tx_done,
  output logic [1:0]       sent
);

  logic [1:0] send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      send <= '0;
      tx_id <= '0;
      tx_enhanced <= '0;
      tx_length <= '0;
      sent <= '0;
    end else begin
      sent <= send & tx_done;
      for (int b = 0; b < 2; b++) begin
        if (send[b] && tx_done[b]) begin
          held[b] <= 1'b0;
          send[b] <= 1'b0;
        end
        if (claim_valid && claim_bus == 1'(b)) begin
          held[b] <= 1'b1;
          tx_length[b] <= claim_length;
        end
        if (fields_load && row_bus == 1'(b)) begin
          tx_id[b] <= row[5:0];
          tx_enhanced[b] <= row[29];
        end
        if (commit && row_bus == 1'(b)) begin
          send[b] <= 1'b1;
        end
      end
    end
  end

  // data of each bus, cleared at the claim and loaded from the data row
  for (genvar b = 0; b < 2; b++) begin : g_data
    logic        claim_here;
    logic        data_here;
    logic        data_clk;
    logic [63:0] data_value;

    assign claim_here = claim_valid && claim_bus == 1'(b);
    assign data_here = data_load && row_bus == 1'(b);

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (!rst_n || claim_here || data_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // bytes past a short frame are cleared
    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_value <= '0;
      end else if (data_here) begin
        data_value <= {tx_length[b] > 4'd4 ? row[63:32] : 32'd0, row[31:0]};
      end else begin
        data_value <= '0;
      end
    end

    assign tx_data[b] = data_value;
  end

  assign tx_request = send;

endmodule
