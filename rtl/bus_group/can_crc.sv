module can_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        shift,
  input  logic        shift_destuffed,
  input  logic        value,
  output logic [14:0] crc15,
  output logic [16:0] crc17,
  output logic [20:0] crc21,
  output logic [12:0] pcrc,
  output logic [31:0] fcrc
);

  localparam logic [14:0] POLY15 = 15'h4599;
  localparam logic [16:0] POLY17 = 17'h1685B;
  localparam logic [20:0] POLY21 = 21'h102899;
  localparam logic [12:0] POLY_PCRC = 13'h1E7F;
  localparam logic [31:0] POLY_FCRC = 32'hF1922815;

  // start of frame takes the initial values as the register it updates
  logic [14:0] base15;
  logic [16:0] base17;
  logic [20:0] base21;
  logic [12:0] base_pcrc;
  logic [31:0] base_fcrc;

  assign base15 = start ? 15'h0000 : crc15;
  assign base17 = start ? 17'h10000 : crc17;
  assign base21 = start ? 21'h100000 : crc21;
  assign base_pcrc = start ? 13'h1FFF : pcrc;
  assign base_fcrc = start ? 32'hFFFFFFFF : fcrc;

  logic feedback15;
  logic feedback17;
  logic feedback21;
  logic feedback_pcrc;
  logic feedback_fcrc;

  assign feedback15 = value ^ base15[14];
  assign feedback17 = value ^ base17[16];
  assign feedback21 = value ^ base21[20];
  assign feedback_pcrc = value ^ base_pcrc[12];
  assign feedback_fcrc = value ^ base_fcrc[31];

  // each register moves once a bit
  logic destuffed_clk;
  logic stuffed_clk;

  clock_gate u_destuffed_gate (
    .clk         (clk),
    .enable      (!rst_n || shift_destuffed),
    .test_enable (scan_en),
    .gated_clk   (destuffed_clk)
  );

  clock_gate u_stuffed_gate (
    .clk         (clk),
    .enable      (!rst_n || shift),
    .test_enable (scan_en),
    .gated_clk   (stuffed_clk)
  );

  always_ff @(posedge destuffed_clk) begin
    if (!rst_n) begin
      crc15 <= '0;
    end else begin
      crc15 <= {base15[13:0], 1'b0} ^ (feedback15 ? POLY15 : 15'h0000);
    end
  end

  always_ff @(posedge stuffed_clk) begin
    if (!rst_n) begin
      crc17 <= '0;
      crc21 <= '0;
      pcrc <= '0;
      fcrc <= '0;
    end else begin
      crc17 <= {base17[15:0], 1'b0} ^ (feedback17 ? POLY17 : 17'h00000);
      crc21 <= {base21[19:0], 1'b0} ^ (feedback21 ? POLY21 : 21'h000000);
      pcrc <= {base_pcrc[11:0], 1'b0} ^ (feedback_pcrc ? POLY_PCRC : 13'h0000);
      fcrc <= {base_fcrc[30:0], 1'b0} ^ (feedback_fcrc ? POLY_FCRC : 32'h00000000);
    end
  end

endmodule
