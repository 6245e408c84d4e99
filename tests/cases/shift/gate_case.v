module chromite_gw (scan_clk, scan_en, scan_in, d, load, q);
  input scan_clk;
  input scan_en;
  input scan_in;
  input d;
  input load;
  output q;
  wire enable;
  wire gate_test;
  wire bank_clk;
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));
  AND2x2_ASAP7_75t_L gate_test_and (.A(scan_en), .B(load), .Y(gate_test));
  ICGx1_ASAP7_75t_R bank_gate (.CLK(scan_clk), .ENA(load), .SE(gate_test), .GCLK(bank_clk));
  SDFHx1_ASAP7_75t_L flop (.CLK(bank_clk), .D(d), .SE(enable), .SI(scan_in), .QN(q));
endmodule
