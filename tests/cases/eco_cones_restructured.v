// Patched netlist of the cone comparison's case: the same function as the
// released netlist, restructured, and one new register on the old input
module eco_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire na;
  wire nb;
  wire n1;
  wire q;
  wire q2;
  INVx1_ASAP7_75t_L g4 (.A(a), .Y(na));
  INVx1_ASAP7_75t_L g5 (.A(b), .Y(nb));
  NOR2x1_ASAP7_75t_L g1 (.A(na), .B(nb), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(q));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(q), .QN(q2));
  INVx1_ASAP7_75t_L g2 (.A(q), .Y(y));
endmodule
