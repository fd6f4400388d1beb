// Command crossing by request and acknowledge
//
// A start pulse raises req, which stays high until the synchronized ack comes back, and the
// source is busy until that ack has dropped again. The destination fires one pulse on a rising
// synchronized req and acknowledges by echoing it. The edge detector resets to "seen high", so
// a req that is already high when the destination leaves reset is acknowledged without firing,
// and a req that falls because of a source reset is never taken as a command.
module vhm_cdc_command (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_start,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic req_q;
  logic ack_q;
  logic req_sync;
  logic ack_sync;
  logic seen_q;
  logic pulse_q;

  // Source side
  vhm_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req_q <= 1'b0;
    end else if (src_start && !src_busy) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  assign src_busy = req_q || ack_sync;

  // Destination side
  vhm_sync u_req_sync (
    .clk (dst_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack_q   <= 1'b0;
      seen_q  <= 1'b1;
      pulse_q <= 1'b0;
    end else begin
      ack_q   <= req_sync;
      seen_q  <= req_sync;
      pulse_q <= req_sync && !seen_q;
    end
  end

  assign dst_pulse = pulse_q;

endmodule
