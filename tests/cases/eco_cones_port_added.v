// Patched netlist of the cone comparison's bad case: a new port, which an
// ECO of the partition may not add
module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_L g3 (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_L g2 (.A(q), .Y(y));
endmodule
