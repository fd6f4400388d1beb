// Properties of the BANK's frame and flush marker counts and its age sweep timer, bound into
// vhm_bank_markers, for either revision
//
// The block is the top of the proof, so every port is free in every cycle, and AGE_FRAMES may
// change in any cycle, as after a ring write or a ring reset alone. The checker counts the
// markers that each lane has ahead of the last complete set, and the advances since the last
// sweep, from the ports.
module bank_markers
  import vhm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 marker_valid,
  input  logic                 marker_flush,
  input  logic [LANE_ID_W-1:0] marker_lane,
  input  logic [7:0]           age_frames,
  input  logic                 frame_last,
  input  logic                 flush_last,
  input  logic [STAMP_W-1:0]   frame,
  input  logic                 sweep_request
);

  localparam logic [3:0] AHEAD_LIMIT = 4'd15;

  // Reset in the first cycle, later resets free
  logic first_q;

  formal_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first_q)
  );

  // Markers of each lane not yet in a complete set
  logic [3:0]         frame_ahead_q [LANES];
  logic [3:0]         flush_ahead_q [LANES];
  logic [LANES-1:0]   frame_present;
  logic [LANES-1:0]   flush_present;
  logic               frame_set;
  logic               flush_set;
  logic               frame_taken;
  logic               flush_taken;
  logic               advance;
  logic               flush_advance;
  logic [3:0]         lane_frame_ahead;
  logic [3:0]         lane_flush_ahead;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      frame_present[l] = frame_ahead_q[l] != 4'd0 || marker_lane == LANE_ID_W'(l);
      flush_present[l] = flush_ahead_q[l] != 4'd0 || marker_lane == LANE_ID_W'(l);
    end
    lane_frame_ahead = 4'd0;
    lane_flush_ahead = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      if (marker_lane == LANE_ID_W'(l)) begin
        lane_frame_ahead = frame_ahead_q[l];
        lane_flush_ahead = flush_ahead_q[l];
      end
    end
  end

  assign frame_set     = &frame_present;
  assign flush_set     = &flush_present;
  assign frame_taken   = marker_valid && !marker_flush;
  assign flush_taken   = marker_valid && marker_flush;
  assign advance       = frame_taken && frame_set;
  assign flush_advance = flush_taken && flush_set;

  // Frame, and advances since the last sweep
  logic [STAMP_W-1:0] frame_q;
  logic [7:0]         since_sweep_q;
  logic [7:0]         since_sweep_next;
  logic               sweep_due;

  assign since_sweep_next = since_sweep_q + 8'd1;
  assign sweep_due        = age_frames != 8'd0 && since_sweep_next >= age_frames;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        frame_ahead_q[l] <= 4'd0;
        flush_ahead_q[l] <= 4'd0;
      end
      frame_q       <= '0;
      since_sweep_q <= 8'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (advance && marker_lane != LANE_ID_W'(l)) begin
          frame_ahead_q[l] <= frame_ahead_q[l] - 4'd1;
        end else if (frame_taken && !advance && marker_lane == LANE_ID_W'(l)) begin
          frame_ahead_q[l] <= frame_ahead_q[l] + 4'd1;
        end
        if (flush_advance && marker_lane != LANE_ID_W'(l)) begin
          flush_ahead_q[l] <= flush_ahead_q[l] - 4'd1;
        end else if (flush_taken && !flush_advance && marker_lane == LANE_ID_W'(l)) begin
          flush_ahead_q[l] <= flush_ahead_q[l] + 4'd1;
        end
      end
      if (advance) begin
        frame_q       <= frame_q + STAMP_W'(1);
        since_sweep_q <= sweep_due ? 8'd0 : since_sweep_next;
      end
    end
  end

  always_comb begin
    if (marker_valid) begin
      // RAY and crossbar: the lanes take every point and token together and each BANK's
      // arbiter serves the lanes round robin, so a lane is only a few markers ahead of another,
      // below the 15 that a lane's counter holds
      frame_ahead: assume (marker_flush || lane_frame_ahead != AHEAD_LIMIT);
      flush_ahead: assume (!marker_flush || lane_flush_ahead != AHEAD_LIMIT);
    end
  end

  // Example of the AGE_FRAMES rule: 10 from reset, 3 from advance 16, sweeps at 10, 16, 19, 22
  logic [4:0] example_advance_q;
  logic       example_q;
  logic [4:0] example_number;
  logic [7:0] example_age;
  logic       example_sweep;

  assign example_number = example_advance_q + 5'd1;
  assign example_age    = example_number <= 5'd15 ? 8'd10 : 8'd3;
  assign example_sweep  = example_number == 5'd10 || example_number == 5'd16
                          || example_number == 5'd19 || example_number == 5'd22;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      example_advance_q <= 5'd0;
      example_q         <= 1'b1;
    end else if (advance && example_q) begin
      example_advance_q <= example_number;
      example_q         <= example_number != 5'd22 && age_frames == example_age;
    end
  end

  // Frame, last-marker flags and sweep requests
  always_comb begin
    if (!first_q) begin
      frame_exact: assert (frame == frame_q);
      frame_last_exact: assert (frame_last == (!marker_flush && frame_set));
      flush_last_exact: assert (flush_last == (marker_flush && flush_set));
      sweep_exact: assert (sweep_request == (advance && sweep_due));
      if (advance && example_q && age_frames == example_age) begin
        sweep_example: assert (sweep_request == example_sweep);
      end
    end
  end

  // Reachability
  logic [LANES-1:0] lane_ahead;
  logic             sweep_carried;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ahead[l] = frame_ahead_q[l] > 4'd1;
    end
  end

  assign sweep_carried = since_sweep_next > age_frames;

  always_comb begin
    if (!first_q && rst_n) begin
      reach_advance: cover (advance && marker_lane == LANE_ID_W'(LANES - 1));
      reach_ahead: cover (advance && lane_ahead != '0);
      reach_far_ahead: cover (frame_taken && lane_frame_ahead == 4'd3);
      reach_flush: cover (flush_advance && frame_ahead_q[0] != 4'd0);
      reach_sweep: cover (sweep_request && !sweep_carried);
      reach_sweep_lowered: cover (sweep_request && sweep_carried);
      reach_count_stopped: cover (advance && age_frames == 8'd0 && since_sweep_q != 8'd0);
    end
  end

endmodule

bind vhm_bank_markers bank_markers u_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .marker_valid  (marker_valid),
  .marker_flush  (marker_flush),
  .marker_lane   (marker_lane),
  .age_frames    (age_frames),
  .frame_last    (frame_last),
  .flush_last    (flush_last),
  .frame         (frame),
  .sweep_request (sweep_request)
);
