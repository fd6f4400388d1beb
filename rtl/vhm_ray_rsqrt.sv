// Reciprocal square root of r2: seed table and one Newton step, y1 ~ 2^24 / sqrt(m)
//
// r2 is normalized by an even shift q to m in [2^14, 2^16). The seed y0 and its square come
// from 48-entry tables built by constant functions. The Newton step y1 = y0 * (3 - m * y0^2) / 2
// is split into two products of two partial products each, with the subtraction from 3 * 2^32
// folded into the sum that follows the first product.
module vhm_ray_rsqrt (
  input  logic        clk,
  input  logic [41:0] range_sq,
  input  logic [20:0] leading_pair,
  input  logic [15:0] emit_mask,
  input  logic [62:0] diff,
  input  logic [59:0] point,
  output logic [16:0] inverse_root,
  output logic [4:0]  pair_index,
  output logic [15:0] emit_mask_out,
  output logic [62:0] diff_out,
  output logic [59:0] point_out
);

  // floor(2^24 / sqrt(n)) equals the integer square root of floor(2^48 / n)
  function automatic logic [16:0] seed_of(input longint index);
    longint unsigned target;
    longint unsigned root;
    longint unsigned bit_value;
    target    = (64'd1 << 48) / longint'((index + 64'd16) * 64'd1024 + 64'd512);
    root      = 0;
    bit_value = 64'd1 << 24;
    while (bit_value != 0) begin
      if ((root + bit_value) * (root + bit_value) <= target) begin
        root = root + bit_value;
      end
      bit_value = bit_value >> 1;
    end
    return 17'(root);
  endfunction

  function automatic logic [64*17-1:0] seed_table();
    logic [64*17-1:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 48; i++) begin
      table_bits[(i + 16) * 17 +: 17] = seed_of(longint'(i));
    end
    return table_bits;
  endfunction

  function automatic logic [64*34-1:0] square_table();
    logic [64*34-1:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 48; i++) begin
      table_bits[(i + 16) * 34 +: 34] = 34'(seed_of(longint'(i))) * 34'(seed_of(longint'(i)));
    end
    return table_bits;
  endfunction

  localparam logic [64*17-1:0] SEED   = seed_table();
  localparam logic [64*34-1:0] SQUARE = square_table();

  // 3 * 2^48 + 2^16 - 1, so that (K - m * a) >> 16 equals 3 * 2^32 - ((m * a) >> 16)
  localparam logic [50:0] NEWTON_BIAS = (51'd3 << 48) + (51'd1 << 16) - 51'd1;

  // Normalization to m
  logic [55:0] padded;
  logic [15:0] window;
  logic [4:0]  pair_code;

  assign padded = {range_sq, 14'd0};

  always_comb begin
    window    = '0;
    pair_code = '0;
    for (int g = 0; g < 21; g++) begin
      window    = window | (padded[2*g +: 16] & {16{leading_pair[g]}});
      pair_code = pair_code | (5'(g) & {5{leading_pair[g]}});
    end
  end

  logic [15:0] norm_a_q;
  logic [4:0]  pair_a_q;
  logic [15:0] mask_a_q;
  logic [62:0] diff_a_q;
  logic [59:0] point_a_q;

  always_ff @(posedge clk) begin
    norm_a_q  <= window;
    pair_a_q  <= pair_code;
    mask_a_q  <= emit_mask;
    diff_a_q  <= diff;
    point_a_q <= point;
  end

  // Seed lookup
  logic [16:0] seed_b_q;
  logic [33:0] square_b_q;
  logic [15:0] norm_b_q;
  logic [4:0]  pair_b_q;
  logic [15:0] mask_b_q;
  logic [62:0] diff_b_q;
  logic [59:0] point_b_q;

  logic [16:0] seed;
  logic [33:0] square;

  always_comb begin
    seed   = '0;
    square = '0;
    for (int i = 16; i < 64; i++) begin
      if (norm_a_q[15:10] == 6'(i)) begin
        seed   = SEED[i * 17 +: 17];
        square = SQUARE[i * 34 +: 34];
      end
    end
  end

  always_ff @(posedge clk) begin
    seed_b_q   <= seed;
    square_b_q <= square;
    norm_b_q   <= norm_a_q;
    pair_b_q   <= pair_a_q;
    mask_b_q   <= mask_a_q;
    diff_b_q   <= diff_a_q;
    point_b_q  <= point_a_q;
  end

  // m * a, split by the bytes of m
  logic [41:0] ma_low_c_q;
  logic [41:0] ma_high_c_q;
  logic [16:0] seed_c_q;
  logic [4:0]  pair_c_q;
  logic [15:0] mask_c_q;
  logic [62:0] diff_c_q;
  logic [59:0] point_c_q;

  always_ff @(posedge clk) begin
    ma_low_c_q  <= square_b_q * norm_b_q[7:0];
    ma_high_c_q <= square_b_q * norm_b_q[15:8];
    seed_c_q    <= seed_b_q;
    pair_c_q    <= pair_b_q;
    mask_c_q    <= mask_b_q;
    diff_c_q    <= diff_b_q;
    point_c_q   <= point_b_q;
  end

  // c = 3 * 2^32 - b
  logic [33:0] factor_d_q;
  logic [16:0] seed_d_q;
  logic [4:0]  pair_d_q;
  logic [15:0] mask_d_q;
  logic [62:0] diff_d_q;
  logic [59:0] point_d_q;

  always_ff @(posedge clk) begin
    factor_d_q <= 34'((NEWTON_BIAS - {9'd0, ma_low_c_q} - {1'b0, ma_high_c_q, 8'd0}) >> 16);
    seed_d_q   <= seed_c_q;
    pair_d_q   <= pair_c_q;
    mask_d_q   <= mask_c_q;
    diff_d_q   <= diff_c_q;
    point_d_q  <= point_c_q;
  end

  // y0 * c, split by the bytes of y0
  logic [41:0] yc_low_e_q;
  logic [41:0] yc_mid_e_q;
  logic [33:0] yc_high_e_q;
  logic [4:0]  pair_e_q;
  logic [15:0] mask_e_q;
  logic [62:0] diff_e_q;
  logic [59:0] point_e_q;

  always_ff @(posedge clk) begin
    yc_low_e_q  <= factor_d_q * seed_d_q[7:0];
    yc_mid_e_q  <= factor_d_q * seed_d_q[15:8];
    yc_high_e_q <= factor_d_q & {34{seed_d_q[16]}};
    pair_e_q    <= pair_d_q;
    mask_e_q    <= mask_d_q;
    diff_e_q    <= diff_d_q;
    point_e_q   <= point_d_q;
  end

  // y1 = (y0 * c) >> 33
  logic [16:0] root_f_q;
  logic [4:0]  pair_f_q;
  logic [15:0] mask_f_q;
  logic [62:0] diff_f_q;
  logic [59:0] point_f_q;

  always_ff @(posedge clk) begin
    root_f_q  <= 17'(({9'd0, yc_low_e_q} + {1'b0, yc_mid_e_q, 8'd0} + {1'b0, yc_high_e_q, 16'd0}) >> 33);
    pair_f_q  <= pair_e_q;
    mask_f_q  <= mask_e_q;
    diff_f_q  <= diff_e_q;
    point_f_q <= point_e_q;
  end

  assign inverse_root  = root_f_q;
  assign pair_index    = pair_f_q;
  assign emit_mask_out = mask_f_q;
  assign diff_out      = diff_f_q;
  assign point_out     = point_f_q;

endmodule
