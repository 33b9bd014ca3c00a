// Released netlist of the loop case: the redrive case's select, and a
// fifth register that reads the select's AND with c (both)
module eco_case (clk, a, b, c, d0, d1, e0, e1, y0, y1, y2, y3, y4);
  input clk;
  input a;
  input b;
  input c;
  input d0;
  input d1;
  input e0;
  input e1;
  output y0;
  output y1;
  output y2;
  output y3;
  output y4;
  wire select;
  wire select_buffered;
  wire m0;
  wire m1;
  wire m2;
  wire m3;
  wire both;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(select));
  BUFx2_ASAP7_75t_L g2 (.A(select), .Y(select_buffered));
  AO22x1_ASAP7_75t_L g3 (.A1(select_buffered), .A2(d0), .B1(c), .B2(e0), .Y(m0));
  AO22x1_ASAP7_75t_L g4 (.A1(select_buffered), .A2(d1), .B1(c), .B2(e1), .Y(m1));
  AO22x1_ASAP7_75t_L g5 (.A1(select_buffered), .A2(e0), .B1(c), .B2(d0), .Y(m2));
  AO22x1_ASAP7_75t_L g6 (.A1(select_buffered), .A2(e1), .B1(c), .B2(d1), .Y(m3));
  AND2x2_ASAP7_75t_L g7 (.A(select_buffered), .B(c), .Y(both));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(m0), .QN(y0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(m1), .QN(y1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(m2), .QN(y2));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(clk), .D(m3), .QN(y3));
  DFFHQNx1_ASAP7_75t_L r4 (.CLK(clk), .D(both), .QN(y4));
endmodule
