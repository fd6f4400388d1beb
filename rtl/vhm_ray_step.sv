// Step vector S = -((d * STEP * y1) >> (12 + q/2)) per axis, as the lane multiples of S
//
// g = STEP * y1 is formed once per point into one register per axis. Each axis then multiplies d
// by the bytes of its own copy of g in one stage, sums the shifted parts in the next, shifts by
// 5 + the leading pair of r2, and negates.
// The last register holds L * S for each lane L and the common stride LANES * S, and feeds the
// lanes directly.
module vhm_ray_step (
  input  logic        clk,
  input  logic [7:0]  step,
  input  logic [16:0] inverse_root,
  input  logic [4:0]  pair_index,
  input  logic [15:0] emit_mask,
  input  logic [62:0] diff,
  input  logic [59:0] point,
  output logic [72*vhm_pkg::LANES-1:0] lane_offset,
  output logic [71:0] lane_stride,
  output logic [15:0] emit_mask_out,
  output logic [59:0] point_out
);

  import vhm_pkg::*;

  // g = STEP * y1, one copy per axis
  logic [24:0] gain;
  logic [74:0] gain_a_q;
  logic [4:0]  pair_a_q;
  logic [15:0] mask_a_q;
  logic [62:0] diff_a_q;
  logic [59:0] point_a_q;

  assign gain = step * inverse_root;

  // Each copy drives only its own axis' partial products, which keeps every bit of g at 21 loads.
  // Synthesis merges equal registers, so the copies are marked keep.
  for (genvar a = 0; a < 3; a++) begin : g_gain
    (* keep *)
    always_ff @(posedge clk) begin
      gain_a_q[25*a +: 25] <= gain;
    end
  end

  always_ff @(posedge clk) begin
    pair_a_q  <= pair_index;
    mask_a_q  <= emit_mask;
    diff_a_q  <= diff;
    point_a_q <= point;
  end

  // d * g, split by the bytes of g
  logic signed [28:0] part_b_q [3][3];
  logic signed [20:0] top_b_q  [3];
  logic [4:0]         pair_b_q;
  logic [15:0]        mask_b_q;
  logic [59:0]        point_b_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      for (int j = 0; j < 3; j++) begin
        part_b_q[a][j] <= $signed(diff_a_q[21*a +: 21]) * $signed({1'b0, gain_a_q[25*a + 8*j +: 8]});
      end
      top_b_q[a] <= $signed(diff_a_q[21*a +: 21]) & {21{gain_a_q[25*a + 24]}};
    end
    pair_b_q  <= pair_a_q;
    mask_b_q  <= mask_a_q;
    point_b_q <= point_a_q;
  end

  // Full product
  logic signed [45:0] product_c_q [3];
  logic [4:0]         pair_c_q;
  logic [15:0]        mask_c_q;
  logic [59:0]        point_c_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      product_c_q[a] <= 46'(part_b_q[a][0])
                      + (46'(part_b_q[a][1]) <<< 8)
                      + (46'(part_b_q[a][2]) <<< 16)
                      + (46'(top_b_q[a]) <<< 24);
    end
    pair_c_q  <= pair_b_q;
    mask_c_q  <= mask_b_q;
    point_c_q <= point_b_q;
  end

  // Floor shift by 12 + q/2, which is 5 + the leading pair
  logic signed [21:0] shifted_d_q [3];
  logic [15:0]        mask_d_q;
  logic [59:0]        point_d_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic signed [40:0] coarse;
      coarse = 41'(product_c_q[a] >>> 5);
      shifted_d_q[a] <= 22'(coarse >>> pair_c_q);
    end
    mask_d_q  <= mask_c_q;
    point_d_q <= point_c_q;
  end

  // Lane L starts at L * S and moves by LANES * S
  logic signed [23:0] offset_e_q [LANES][3];
  logic signed [23:0] stride_e_q [3];
  logic [15:0]        mask_e_q;
  logic [59:0]        point_e_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset_e_q[lane][a] <= 24'(-(24'(shifted_d_q[a]) * 24'(lane)));
      end
      stride_e_q[a] <= 24'(-(24'(shifted_d_q[a]) * 24'(LANES)));
    end
    mask_e_q  <= mask_d_q;
    point_e_q <= point_d_q;
  end

  for (genvar a = 0; a < 3; a++) begin : g_out
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_offset[72*lane + 24*a +: 24] = offset_e_q[lane][a];
    end
    assign lane_stride[24*a +: 24] = stride_e_q[a];
  end

  assign emit_mask_out = mask_e_q;
  assign point_out     = point_e_q;

endmodule
