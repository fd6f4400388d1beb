// Point minus frame origin, per axis
module vhm_ray_diff (
  input  logic        clk,
  input  logic [59:0] point,
  input  logic [59:0] origin,
  output logic [62:0] diff,
  output logic [59:0] point_out
);

  logic [62:0] diff_q;
  logic [59:0] point_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      diff_q[21*a +: 21] <= {point[20*a+19], point[20*a +: 20]} - {origin[20*a+19], origin[20*a +: 20]};
    end
    point_q <= point;
  end

  assign diff      = diff_q;
  assign point_out = point_q;

endmodule
