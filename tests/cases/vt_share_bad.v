// Four of ten logic cells are SLVT, above the cap. The tap cell is not counted.
module vt_share_bad (a, b, y);
  input a;
  input b;
  output y;
  wire [8:0] n;

  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2xp33_ASAP7_75t_SL u0 (.A(a), .B(b), .Y(n[0]));
  NAND2xp33_ASAP7_75t_SL u1 (.A(n[0]), .B(b), .Y(n[1]));
  INVx1_ASAP7_75t_SL u2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_R u8 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_R u9 (.A(n[8]), .Y(y));
endmodule
