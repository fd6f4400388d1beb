// Per-lane frame and flush marker counts, frame counter and age-sweep timer
//
// Each lane's markers are counted as they leave stage 3 of the probe pipeline. A frame (or a
// flush) is complete when every lane has at least one marker counted, and then one marker
// of every lane is taken off. A lane may run ahead by up to 15 markers.
module vhm_bank_markers
  import vhm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 marker_valid,
  input  logic                 marker_flush,
  input  logic [LANE_ID_W-1:0] marker_lane,
  input  logic [7:0]           age_frames,
  output logic                 frame_last,
  output logic                 flush_last,
  output logic [STAMP_W-1:0]   frame,
  output logic                 sweep_request
);

  logic [3:0]         frame_count_q [LANES];
  logic [3:0]         flush_count_q [LANES];
  logic [STAMP_W-1:0] frame_q;
  logic [7:0]         age_count_q;
  logic               sweep_due;
  logic               frame_advance;
  logic               flush_advance;
  logic [LANES-1:0]   frame_have;
  logic [LANES-1:0]   flush_have;

  // A lane counts as present if it has a marker counted or this marker is its own
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      frame_have[l] = frame_count_q[l] != 4'd0 || (marker_lane == LANE_ID_W'(l) && !marker_flush);
      flush_have[l] = flush_count_q[l] != 4'd0 || (marker_lane == LANE_ID_W'(l) && marker_flush);
    end
  end

  assign frame_last    = !marker_flush && (&frame_have);
  assign flush_last    = marker_flush && (&flush_have);
  assign frame_advance = marker_valid && frame_last;
  assign flush_advance = marker_valid && flush_last;

  // Lane counters
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        frame_count_q[l] <= 4'd0;
        flush_count_q[l] <= 4'd0;
      end else begin
        if (frame_advance) begin
          if (marker_lane != LANE_ID_W'(l)) begin
            frame_count_q[l] <= frame_count_q[l] - 4'd1;
          end
        end else if (marker_valid && !marker_flush && marker_lane == LANE_ID_W'(l)
                     && frame_count_q[l] != 4'hF) begin
          frame_count_q[l] <= frame_count_q[l] + 4'd1;
        end
        if (flush_advance) begin
          if (marker_lane != LANE_ID_W'(l)) begin
            flush_count_q[l] <= flush_count_q[l] - 4'd1;
          end
        end else if (marker_valid && marker_flush && marker_lane == LANE_ID_W'(l)
                     && flush_count_q[l] != 4'hF) begin
          flush_count_q[l] <= flush_count_q[l] + 4'd1;
        end
      end
    end
  end

  // Frame counter and age sweep timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q     <= '0;
      age_count_q <= 8'd0;
    end else begin
      if (frame_advance) begin
        frame_q <= frame_q + STAMP_W'(1);
        if (sweep_due) begin
          age_count_q <= 8'd0;
        end else begin
          age_count_q <= age_count_q + 8'd1;
        end
      end
    end
  end

  assign frame         = frame_q;
  // The sweep is requested with the advance, so it runs before any touch of the new frame
  assign sweep_due     = age_frames != 8'd0 && age_count_q + 8'd1 >= age_frames;
  assign sweep_request = frame_advance && sweep_due;

endmodule
