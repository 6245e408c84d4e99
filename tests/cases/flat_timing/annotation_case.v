module annotation_part (data_in, data_out, spare);
  input data_in;
  output data_out;
  output spare;
  wire inverted;

  INVx1_ASAP7_75t_R u_invert (.A(data_in), .Y(inverted));
  BUFx2_ASAP7_75t_R u_drive (.A(inverted), .Y(data_out));
  BUFx2_ASAP7_75t_R u_spare (.A(inverted), .Y(spare));
endmodule

module annotation_case (a, b, y);
  input a;
  input b;
  output y;
  wire part_out;
  wire gated;
  wire dummy;

  annotation_part u_part (.data_in(a), .data_out(part_out), .spare());
  NAND2xp33_ASAP7_75t_R u_gate (.A(part_out), .B(b), .Y(gated));
  BUFx2_ASAP7_75t_R u_out (.A(gated), .Y(y));
  BUFx2_ASAP7_75t_R u_dummy_load (.A(gated), .Y(dummy));
  BUFx2_ASAP7_75t_R u_unused (.A(gated), .Y());
endmodule
