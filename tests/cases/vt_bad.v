// Flat netlist with 3 SLVT cells of 6 (50.0%).
module vt_bad (clk, a, b, y, q);
  input clk, a, b;
  output y, q;
  wire n1, n2, n3;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_out (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  TIEHIx1_ASAP7_75t_R u_tie (.H());
endmodule
