// Released netlist of the rare case: r0 takes d AND e, r1 takes g, and r2
// reads the AND of d and e with f
module eco_case (clk, d, e, f, g, k, y0, y1, y2);
  input clk;
  input d;
  input e;
  input f;
  input g;
  input [15:0] k;
  output y0;
  output y1;
  output y2;
  wire t;
  wire u;
  AND2x2_ASAP7_75t_L g1 (.A(d), .B(e), .Y(t));
  AND2x2_ASAP7_75t_L g2 (.A(t), .B(f), .Y(u));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(t), .QN(y0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(g), .QN(y1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(u), .QN(y2));
endmodule
