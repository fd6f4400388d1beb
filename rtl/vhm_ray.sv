// RAY partition: points in, LANES streams of voxel updates out
//
// Points pass a registered ingress buffer into the point buffer, which hands closed windows in
// bit-reversed order to a 16-stage geometry pipeline (difference, squared range, truncation,
// reciprocal square root, step). The whole pipeline advances together and holds while the lanes
// are still busy with the previous point. Each lane then steps its share of the 16 samples and
// sends them to the banks over per-bank credits. Frame and flush tokens ride the same pipeline.
module vhm_ray (
  input  logic                                           clk,
  input  logic                                           ring_clk,
  input  logic                                           rst_n,
  input  logic                                           ring_rst_n,
  input  logic [63:0]                                    pts_tdata,
  input  logic                                           pts_tuser,
  input  logic                                           pts_tlast,
  input  logic                                           pts_tvalid,
  output logic                                           pts_tready,
  input  logic                                           flush_req,
  output logic [vhm_pkg::LANES-1:0]                      lane_valid,
  output logic [2*vhm_pkg::LANES-1:0]                    lane_bank,
  output logic [vhm_pkg::UPD_W*vhm_pkg::LANES-1:0]       lane_data,
  input  logic [vhm_pkg::BANKS*vhm_pkg::LANES-1:0]       lane_credit,
  input  logic [7:0]                                     ring_in_data,
  input  logic                                           ring_in_valid,
  output logic [7:0]                                     ring_out_data,
  output logic                                           ring_out_valid,
  input  logic                                           scan_en,
  input  logic [3:0]                                     scan_in,
  output logic [3:0]                                     scan_out
);

  import vhm_pkg::*;

  localparam int STAGES  = 16;
  localparam int SAMPLES = (16 + LANES - 1) / LANES;

  // Reset ports
  logic rst_q;
  logic ring_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  assign scan_out = 4'd0;

  // Ring node and configuration
  logic [7:0]  step_copy;
  logic        step_load;
  logic [15:0] points_in_q;
  logic [15:0] points_discarded_q;

  vhm_ray_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_q),
    .clk              (clk),
    .rst_n            (rst_q),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .step             (step_copy),
    .step_load        (step_load),
    .points_in        (points_in_q),
    .points_discarded (points_discarded_q)
  );

  // STEP changes only while no point is between the buffer and the lanes
  logic       landed_q;
  logic [7:0] step_q;
  logic       datapath_idle;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      landed_q <= 1'b0;
    end else if (step_load) begin
      landed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_q <= 8'd8;
    end else if (step_load && (!landed_q || datapath_idle)) begin
      step_q <= step_copy;
    end
  end

  // Flush requests, each behind every beat accepted up to its cycle
  logic [1:0] flush_count_q;
  logic       flush_pending;
  logic       flush_taken;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flush_count_q <= 2'd0;
    end else if (flush_req && !flush_taken && flush_count_q != 2'd3) begin
      flush_count_q <= flush_count_q + 2'd1;
    end else if (!flush_req && flush_taken) begin
      flush_count_q <= flush_count_q - 2'd1;
    end
  end

  assign flush_pending = flush_count_q != 2'd0;

  // Ingress
  logic        accept_enable;
  logic [61:0] head_data;
  logic        head_valid;
  logic        head_pop;
  logic        point_accepted;

  assign accept_enable  = landed_q && !flush_req && !flush_pending;
  assign point_accepted = pts_tvalid && pts_tready && !pts_tuser;

  vhm_ray_skid u_skid (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .in_data       ({pts_tuser, pts_tlast, pts_tdata[59:0]}),
    .in_valid      (pts_tvalid),
    .in_ready      (pts_tready),
    .out_data      (head_data),
    .out_valid     (head_valid),
    .out_pop       (head_pop)
  );

  // Point buffer
  logic        landing_valid;
  logic [1:0]  landing_kind;
  logic [59:0] landing_point;
  logic [59:0] landing_origin;
  logic        landing_take;
  logic        reader_busy;
  logic        count_in;
  logic        count_discarded;

  vhm_ray_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .head_data       (head_data),
    .head_valid      (head_valid),
    .head_pop        (head_pop),
    .point_accepted  (point_accepted),
    .flush_pending   (flush_pending),
    .flush_taken     (flush_taken),
    .landing_valid   (landing_valid),
    .landing_kind    (landing_kind),
    .landing_point   (landing_point),
    .landing_origin  (landing_origin),
    .landing_take    (landing_take),
    .reader_busy     (reader_busy),
    .count_in        (count_in),
    .count_discarded (count_discarded)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      points_in_q        <= 16'd0;
      points_discarded_q <= 16'd0;
    end else begin
      if (count_in) begin
        points_in_q <= points_in_q + 16'd1;
      end
      if (count_discarded) begin
        points_discarded_q <= points_discarded_q + 16'd1;
      end
    end
  end

  // Pipeline control
  logic              advance;
  logic              take;
  logic [LANES-1:0]  lane_finishing;
  logic [LANES-1:0]  lane_busy;
  logic [STAGES:1]   stage_valid_q;
  logic [1:0]        stage_kind_q [1:STAGES];
  logic              geo_clk;

  assign take         = stage_valid_q[STAGES] && &lane_finishing;
  assign advance      = !stage_valid_q[STAGES] || take;
  assign landing_take = advance && landing_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_valid_q <= '0;
    end else if (advance) begin
      stage_valid_q <= {stage_valid_q[STAGES-1:1], landing_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_kind_q[1] <= landing_kind;
      for (int s = 2; s <= STAGES; s++) begin
        stage_kind_q[s] <= stage_kind_q[s-1];
      end
    end
  end

  assign datapath_idle = !reader_busy && stage_valid_q == '0 && lane_busy == '0;

  vhm_clock_gate u_geo_gate (
    .clk     (clk),
    .enable  (advance),
    .test_en (scan_en),
    .gclk    (geo_clk)
  );

  // Geometry
  logic [62:0] diff_1;
  logic [59:0] point_1;
  logic [41:0] range_4;
  logic [62:0] diff_4;
  logic [59:0] point_4;
  logic [41:0] range_5;
  logic [20:0] pair_5;
  logic [15:0] mask_5;
  logic [62:0] diff_5;
  logic [59:0] point_5;
  logic [16:0] root_11;
  logic [4:0]  pair_11;
  logic [15:0] mask_11;
  logic [62:0] diff_11;
  logic [59:0] point_11;
  logic [72*LANES-1:0] offset_16;
  logic [71:0] stride_16;
  logic [15:0] mask_16;
  logic [59:0] point_16;

  vhm_ray_diff u_diff (
    .clk       (geo_clk),
    .point     (landing_point),
    .origin    (landing_origin),
    .diff      (diff_1),
    .point_out (point_1)
  );

  vhm_ray_square u_square (
    .clk       (geo_clk),
    .diff      (diff_1),
    .point     (point_1),
    .range_sq  (range_4),
    .diff_out  (diff_4),
    .point_out (point_4)
  );

  vhm_ray_range u_range (
    .clk          (clk),
    .geo_clk      (geo_clk),
    .step         (step_q),
    .range_sq     (range_4),
    .diff         (diff_4),
    .point        (point_4),
    .range_out    (range_5),
    .leading_pair (pair_5),
    .emit_mask    (mask_5),
    .diff_out     (diff_5),
    .point_out    (point_5)
  );

  vhm_ray_rsqrt u_rsqrt (
    .clk           (geo_clk),
    .range_sq      (range_5),
    .leading_pair  (pair_5),
    .emit_mask     (mask_5),
    .diff          (diff_5),
    .point         (point_5),
    .inverse_root  (root_11),
    .pair_index    (pair_11),
    .emit_mask_out (mask_11),
    .diff_out      (diff_11),
    .point_out     (point_11)
  );

  vhm_ray_step u_step (
    .clk           (geo_clk),
    .step          (step_q),
    .inverse_root  (root_11),
    .pair_index    (pair_11),
    .emit_mask     (mask_11),
    .diff          (diff_11),
    .point         (point_11),
    .lane_offset   (offset_16),
    .lane_stride   (stride_16),
    .emit_mask_out (mask_16),
    .point_out     (point_16)
  );

  // The stride stays with the lanes until their next take
  logic [71:0] stride_q;

  always_ff @(posedge clk) begin
    if (take) begin
      stride_q <= stride_16;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Icarus fails to elaborate a genvar compare on a port, so it goes through a constant
    localparam logic HIT_LANE = lane == 0;

    logic [SAMPLES-1:0] mask;

    for (genvar j = 0; j < SAMPLES; j++) begin : g_mask
      if (lane + LANES * j < 16) begin : g_used
        assign mask[j] = mask_16[lane + LANES * j];
      end else begin : g_unused
        assign mask[j] = 1'b0;
      end
    end

    vhm_ray_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_q),
      .hit_lane    (HIT_LANE),
      .take        (take),
      .take_kind   (stage_kind_q[STAGES]),
      .take_point  (point_16),
      .take_offset (offset_16[72*lane +: 72]),
      .stride      (stride_q),
      .take_mask   (mask),
      .credit      (lane_credit[BANKS*lane +: BANKS]),
      .finishing   (lane_finishing[lane]),
      .busy        (lane_busy[lane]),
      .out_valid   (lane_valid[lane]),
      .out_bank    (lane_bank[2*lane +: 2]),
      .out_data    (lane_data[UPD_W*lane +: UPD_W])
    );
  end

endmodule
