// Two lanes of three cells under one top. Taps are SLVT but left out,
// so the share is 2 of 8 cells (25.0%).
module lane (a, b, y);
  input a, b;
  output y;
  wire n1, n2;
  NAND2xp33_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  (* keep *)
  INVx2_ASAP7_75t_SL u_drive (.A(n2), .Y(y));
endmodule

module vt_clean (clk, a, b, y0, y1, q);
  input clk, a, b;
  output y0, y1, q;
  wire n0;
  lane u_lane0 (.a(a), .b(b), .y(y0));
  lane u_lane1 (.a(b), .b(a), .y(y1));
  BUFx2_ASAP7_75t_R \u_buf[0]  (.A(a), .Y(n0));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n0), .QN(q));
  TAPCELL_ASAP7_75t_SL tap_0 ();
  TAPCELL_ASAP7_75t_SL tap_1 ();
endmodule
