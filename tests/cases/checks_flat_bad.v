// Bad input of the flat timing check: a block instance whose register-to-register path
// cannot meet the 20 ps clock of tests/cases/checks_flat_bad.func.sdc
module flat_case_block (input clk, input d, output q);
  wire q1, n1, n2;
  DFFHQNx1_ASAP7_75t_SL r1 (.CLK(clk), .D(d), .QN(q1));
  INVx1_ASAP7_75t_SL i1 (.A(q1), .Y(n1));
  INVx1_ASAP7_75t_SL i2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL r2 (.CLK(clk), .D(n2), .QN(q));
endmodule

module flat_case (input clk, input d, output q);
  flat_case_block u_block (.clk(clk), .d(d), .q(q));
endmodule
