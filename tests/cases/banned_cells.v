module banned_cells (clk, a, b, c, y, s, co);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output s;
  output co;
  wire n1;
  wire n2;
  wire q;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .SN(s), .CON(co));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n1), .QN(q));
  INVx2_ASAP7_75t_SL u_inv (.A(q), .Y(n2));
  AND2x2_ASAP7_75t_R u_and (.A(n2), .B(c), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
