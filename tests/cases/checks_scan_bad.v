// Stitched netlist with three broken chains, for the scan shift check
// Chain 0 has its middle flop on ring_clk, so it stops while clk shifts. Chain 1 has an inverter
// between its second and third flops, so its output has the wrong polarity. Chain 2 skips its
// second flop, so the pattern comes out one shift early.
module scan_case (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a0, a1;
 wire b0, b1, b1n, b2;
 wire c0, c1;
 wire d0, gated;

 SDFHx1_ASAP7_75t_L chain0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L chain0_1 (.CLK(ring_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L chain0_2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
 INVx1_ASAP7_75t_R chain1_inverter (.A(b1), .Y(b1n));
 SDFHx1_ASAP7_75t_R chain1_2 (.CLK(clk), .D(b1), .SE(scan_en), .SI(b1n), .QN(b2));
 SDFHx1_ASAP7_75t_R chain1_3 (.CLK(clk), .D(b2), .SE(scan_en), .SI(b2), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_L chain2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_L chain2_1 (.CLK(clk), .D(c0), .SE(scan_en), .SI(scan_in[2]), .QN(c1));
 SDFHx1_ASAP7_75t_L chain2_2 (.CLK(clk), .D(c1), .SE(scan_en), .SI(c0), .QN(scan_out[2]));

 ICGx1_ASAP7_75t_L ring_gate (.CLK(ring_clk), .ENA(ring_rst_n), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_SL chain3_0 (.CLK(gated), .D(ring_rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(d0));
 SDFHx1_ASAP7_75t_SL chain3_1 (.CLK(gated), .D(d0), .SE(scan_en), .SI(d0), .QN(scan_out[3]));
endmodule
