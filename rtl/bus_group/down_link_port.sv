module down_link_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // down-link from the top
  input  logic [31:0] dn_data,
  input  logic        dn_last,
  input  logic        dn_valid,
  output logic        dn_ready,

  // to the reassembler
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
);

  // full-rate slice with a skid entry, so dn_ready comes from a register
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        accept;
  logic        main_free;

  assign accept    = dn_valid && dn_ready;
  assign main_free = !out_valid || out_ready;

  logic skid_load;

  assign skid_load = !main_free && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
      dn_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          out_valid  <= 1'b1;
          out_data   <= skid_data;
          out_last   <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          out_valid <= accept;
          out_data  <= dn_data;
          out_last  <= dn_last;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
      end

      dn_ready <= main_free ? 1'b1 : !(skid_valid || accept);
    end
  end

  // skid entry
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!rst_n || skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= dn_data;
      skid_last <= dn_last;
    end
  end

endmodule
