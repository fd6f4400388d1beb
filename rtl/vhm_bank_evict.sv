// Eviction buffer: one block packet, sent as a header and four data beats over credits
module vhm_bank_evict
  import vhm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          bank_id,

  input  logic                header_load,
  input  logic [KEY_W-1:0]    header_key,
  input  logic [STAMP_W-1:0]  header_stamp,
  input  logic [1:0]          header_reason,
  input  logic [AGE_W-1:0]    header_age,
  input  logic                low_load,
  input  logic                high_load,
  input  logic [255:0]        data_word,
  output logic                free,

  input  logic                credit,
  output logic [127:0]        tdata,
  output logic                tlast,
  output logic                tvalid,
  output logic                packet_sent
);

  localparam int HEADER_W = KEY_W + 2 + STAMP_W + 2 + AGE_W;

  logic [HEADER_W-1:0] header_q;
  logic [255:0]        low_q;
  logic [255:0]        high_q;
  logic [127:0]        out_q;
  logic                busy_q;
  logic                full_q;
  logic [2:0]          beat_q;
  logic [2:0]          credits_q;
  logic                tvalid_q;
  logic                tlast_q;
  logic                send;
  logic                last_beat;
  logic [127:0]        beat_data;
  logic                header_clk;
  logic                low_clk;
  logic                high_clk;
  logic                out_clk;

  assign send      = full_q && credits_q != 3'd0;
  assign last_beat = beat_q == 3'(EVICT_BEATS - 1);

  // Packet state and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      full_q    <= 1'b0;
      beat_q    <= 3'd0;
      credits_q <= 3'd0;
      tvalid_q  <= 1'b0;
      tlast_q   <= 1'b0;
    end else begin
      if (header_load) begin
        busy_q <= 1'b1;
      end
      if (high_load) begin
        full_q <= 1'b1;
      end
      if (send) begin
        beat_q <= last_beat ? 3'd0 : beat_q + 3'd1;
        if (last_beat) begin
          busy_q <= 1'b0;
          full_q <= 1'b0;
        end
      end
      if (credit && !send) begin
        credits_q <= credits_q + 3'd1;
      end else if (!credit && send) begin
        credits_q <= credits_q - 3'd1;
      end
      tvalid_q <= send;
      tlast_q  <= send && last_beat;
    end
  end

  // Packet storage
  vhm_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= {header_age, header_reason, header_stamp, bank_id, header_key};
  end

  vhm_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (low_load),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= data_word;
  end

  vhm_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_load),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_q <= data_word;
  end

  // Output beat
  always_comb begin
    case (beat_q)
      3'd0:    beat_data = {{(128 - HEADER_W){1'b0}}, header_q};
      3'd1:    beat_data = low_q[127:0];
      3'd2:    beat_data = low_q[255:128];
      3'd3:    beat_data = high_q[127:0];
      default: beat_data = high_q[255:128];
    endcase
  end

  vhm_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (send),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= beat_data;
  end

  assign free        = !busy_q;
  assign tdata       = out_q;
  assign tlast       = tlast_q;
  assign tvalid      = tvalid_q;
  assign packet_sent = tlast_q;

endmodule
