// Patched netlist of the rare case: r0 and r1 read t2, which is d AND e
// except where all 16 bits of k are 1. Random values never set all 16, so
// r0 reads the same under them as its released cone, and t2 the same as the
// released t; both differ where k is all ones. No gate computes that case
// itself (t2 is d AND e AND NOT x, OR d AND e AND NOT y, with x and y the
// ANDs of eight bits each), so no gate's value is constant under random
// values. r1 also reads g, so it changes under random values too. r2 is
// unchanged.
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
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire x;
  wire y;
  wire not_x;
  wire not_y;
  wire a1;
  wire a2;
  wire t;
  wire t2;
  wire u;
  wire v;
  AND4x1_ASAP7_75t_L h0 (.A(k[0]), .B(k[1]), .C(k[2]), .D(k[3]), .Y(q0));
  AND4x1_ASAP7_75t_L h1 (.A(k[4]), .B(k[5]), .C(k[6]), .D(k[7]), .Y(q1));
  AND4x1_ASAP7_75t_L h2 (.A(k[8]), .B(k[9]), .C(k[10]), .D(k[11]), .Y(q2));
  AND4x1_ASAP7_75t_L h3 (.A(k[12]), .B(k[13]), .C(k[14]), .D(k[15]), .Y(q3));
  AND2x2_ASAP7_75t_L h4 (.A(q0), .B(q1), .Y(x));
  AND2x2_ASAP7_75t_L h5 (.A(q2), .B(q3), .Y(y));
  INVx1_ASAP7_75t_L h6 (.A(x), .Y(not_x));
  INVx1_ASAP7_75t_L h7 (.A(y), .Y(not_y));
  AND3x1_ASAP7_75t_L h8 (.A(d), .B(e), .C(not_x), .Y(a1));
  AND3x1_ASAP7_75t_L h9 (.A(d), .B(e), .C(not_y), .Y(a2));
  OR2x2_ASAP7_75t_L g1 (.A(a1), .B(a2), .Y(t2));
  AND2x2_ASAP7_75t_L g2 (.A(d), .B(e), .Y(t));
  AND2x2_ASAP7_75t_L g3 (.A(t), .B(f), .Y(u));
  OR2x2_ASAP7_75t_L g4 (.A(t2), .B(g), .Y(v));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(t2), .QN(y0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(v), .QN(y1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(u), .QN(y2));
endmodule
