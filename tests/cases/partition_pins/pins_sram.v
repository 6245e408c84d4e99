module bus_group (clk, scan_en, rst_n, can_rx, scan_in, scan_out);
  input clk;
  input scan_en;
  input rst_n;
  input [1:0] can_rx;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable;
  wire sample;
  wire write;
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));
  AND2x2_ASAP7_75t_L reset_gate (.A(can_rx[0]), .B(rst_n), .Y(sample));
  BUFx2_ASAP7_75t_L write_buffer (.A(can_rx[1]), .Y(write));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(sample), .SE(enable), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(sample), .SE(enable), .SI(scan_in[1]), .QN(scan_out[1]));
  fakeram_256x64 frame_buffer (.clk(clk), .ce_in(write), .we_in(write), .addr_in(), .wd_in(), .rd_out());
endmodule
