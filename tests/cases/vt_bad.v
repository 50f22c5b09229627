module vt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n0;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n0));
  INVx2_ASAP7_75t_SL g1 (.A(n0), .Y(n1));
  INVx2_ASAP7_75t_L g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(n2), .Y(y));
endmodule
