// Clock gate on the kit's integrated cell
module vhm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
