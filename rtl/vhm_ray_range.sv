// Range stage: truncation mask from r2, and the leading pair of r2 for the normalization
//
// Sample k (1 to 15) stays on the sensor side of the point when 16 * (k * STEP)^2 < r2. The
// fifteen thresholds depend on STEP alone, so we keep them in flops and recompute them in two
// cycles whenever STEP changes, which only happens while the pipeline is empty. The registered
// r2 stays here, beside the ring node, for a later range limit.
module vhm_ray_range (
  input  logic        clk,
  input  logic        geo_clk,
  input  logic [7:0]  step,
  input  logic [41:0] range_sq,
  input  logic [62:0] diff,
  input  logic [59:0] point,
  output logic [41:0] range_out,
  output logic [20:0] leading_pair,
  output logic [15:0] emit_mask,
  output logic [62:0] diff_out,
  output logic [59:0] point_out
);

  // Thresholds, k * k * STEP * STEP, scaled by 16 at the compare
  logic [15:0] step_sq_q;
  logic [23:0] threshold_q [1:15];

  always_ff @(posedge clk) begin
    step_sq_q <= step * step;
    for (int k = 1; k < 16; k++) begin
      threshold_q[k] <= 24'(k * k) * {8'd0, step_sq_q};
    end
  end

  // Truncation and leading pair
  logic [15:0] mask;
  logic [20:0] pair_nonzero;
  logic [20:0] pair_higher;
  logic [20:0] pair;

  always_comb begin
    mask[0] = 1'b1;
    for (int k = 1; k < 16; k++) begin
      mask[k] = range_sq[41:28] != 14'd0 || range_sq[27:0] > {threshold_q[k], 4'd0};
    end
  end

  for (genvar g = 0; g < 21; g++) begin : g_pair
    assign pair_nonzero[g] = range_sq[2*g] || range_sq[2*g+1];
    if (g == 20) begin : g_top
      assign pair_higher[g] = 1'b0;
    end else begin : g_below
      assign pair_higher[g] = |pair_nonzero[20:g+1];
    end
  end

  assign pair = pair_nonzero & ~pair_higher;

  logic [41:0] range_q;
  logic [20:0] pair_q;
  logic [15:0] mask_q;
  logic [62:0] diff_q;
  logic [59:0] point_q;

  always_ff @(posedge geo_clk) begin
    range_q <= range_sq;
    pair_q  <= pair;
    mask_q  <= mask;
    diff_q  <= diff;
    point_q <= point;
  end

  assign range_out    = range_q;
  assign leading_pair = pair_q;
  assign emit_mask    = mask_q;
  assign diff_out     = diff_q;
  assign point_out    = point_q;

endmodule
