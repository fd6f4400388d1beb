// Reset in the first cycle of a proof, free later
module formal_reset (
  input  logic clk,
  input  logic rst_n,
  output logic first
);

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
  end

  assign first = first_q;

endmodule
