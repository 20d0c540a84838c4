// Deliberate test bug: 4 of 10 counted cells are SLVT (40%); the tap and the macro are not counted
module slvt_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;

  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_2 (.A(n1), .B(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u_3 (.A(n1), .B(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_4 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u_5 (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_L u_6 (.A(n6), .B(n2), .Y(n7));
  INVx2_ASAP7_75t_SL u_7 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u_8 (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_R u_9 (.L());
  fakeregfile_64x64 u_macro ();
endmodule
