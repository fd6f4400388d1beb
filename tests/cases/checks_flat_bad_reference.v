// Bad input of the flat timing check: a block clocked about 85 ps after the top's own register,
// with an input port into it. Counted from the top's register, as sign-off counts, the port misses hold.
module flat_reference_block (input clk, input d, output q);
  wire [5:0] tap;
  wire [5:0] n;
  wire q1, q2;
  BUFx2_ASAP7_75t_SL b0 (.A(clk), .Y(tap[0]));
  BUFx2_ASAP7_75t_SL b1 (.A(tap[0]), .Y(tap[1]));
  BUFx2_ASAP7_75t_SL b2 (.A(tap[1]), .Y(tap[2]));
  BUFx2_ASAP7_75t_SL b3 (.A(tap[2]), .Y(tap[3]));
  BUFx2_ASAP7_75t_SL b4 (.A(tap[3]), .Y(tap[4]));
  BUFx2_ASAP7_75t_SL b5 (.A(tap[4]), .Y(tap[5]));
  INVx1_ASAP7_75t_SL i0 (.A(d), .Y(n[0]));
  INVx1_ASAP7_75t_SL i1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL i2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL i3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL i4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL i5 (.A(n[4]), .Y(n[5]));
  DFFHQNx1_ASAP7_75t_SL r1 (.CLK(tap[5]), .D(n[5]), .QN(q1));
  DFFHQNx1_ASAP7_75t_SL r2 (.CLK(tap[5]), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_SL r3 (.CLK(tap[5]), .D(q2), .QN(q));
endmodule

module flat_reference (input clk, input d, output q);
  wire n1, n2, p;
  INVx1_ASAP7_75t_SL i1 (.A(p), .Y(n1));
  INVx1_ASAP7_75t_SL i2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL r0 (.CLK(clk), .D(n2), .QN(p));
  flat_reference_block u_block (.clk(clk), .d(d), .q(q));
endmodule
