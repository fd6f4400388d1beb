// Squared range r2 = dx*dx + dy*dy + dz*dz in three stages
//
// Each 21-bit square is split by the multiplier bits 7:0, 15:8 and the signed bits 20:16, so a
// stage holds three narrow partial-product trees per axis. The next stage adds the shifted parts
// of each axis and the last adds the three axes.
module vhm_ray_square (
  input  logic        clk,
  input  logic [62:0] diff,
  input  logic [59:0] point,
  output logic [41:0] range_sq,
  output logic [62:0] diff_out,
  output logic [59:0] point_out
);

  // Partial products
  logic signed [28:0] low_q  [3];
  logic signed [28:0] mid_q  [3];
  logic signed [25:0] high_q [3];
  logic [62:0]        diff_a_q;
  logic [59:0]        point_a_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic signed [20:0] value;
      value = diff[21*a +: 21];
      low_q[a]  <= value * $signed({1'b0, value[7:0]});
      mid_q[a]  <= value * $signed({1'b0, value[15:8]});
      high_q[a] <= value * $signed(value[20:16]);
    end
    diff_a_q  <= diff;
    point_a_q <= point;
  end

  // Square of each axis
  logic [40:0] axis_q [3];
  logic [62:0] diff_b_q;
  logic [59:0] point_b_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic signed [40:0] sum;
      sum = 41'(low_q[a]) + (41'(mid_q[a]) <<< 8) + (41'(high_q[a]) <<< 16);
      axis_q[a] <= sum;
    end
    diff_b_q  <= diff_a_q;
    point_b_q <= point_a_q;
  end

  // Sum of the axes
  logic [41:0] range_q;
  logic [62:0] diff_c_q;
  logic [59:0] point_c_q;

  always_ff @(posedge clk) begin
    range_q   <= {1'b0, axis_q[0]} + {1'b0, axis_q[1]} + {1'b0, axis_q[2]};
    diff_c_q  <= diff_b_q;
    point_c_q <= point_b_q;
  end

  assign range_sq  = range_q;
  assign diff_out  = diff_c_q;
  assign point_out = point_c_q;

endmodule
