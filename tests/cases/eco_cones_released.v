// Released netlist of the cone comparison's bad case
module eco_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_L g2 (.A(q), .Y(y));
endmodule
