// Continuous four-phase copy of a word from one clock domain to another
//
// The source captures src_data into a hold register as it raises req. The destination loads
// the hold register when its synchronized req is high and its ack is low, then raises ack.
// The source drops req on seeing ack, and starts the next copy as soon as ack has dropped
// again, so dst_data is refreshed every few cycles of the slower clock for as long as both
// sides are out of reset. Both handshake flops are levels, so a reset of either side alone
// simply lets the cycle resume. The source reset must be held until any req already on its
// way has been taken, because the hold register reloads as soon as the source leaves reset.
module vhm_cdc_bundle #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load
);

  logic             req_q;
  logic             ack_q;
  logic             req_sync;
  logic             ack_sync;
  logic             capture;
  logic             take;
  logic [WIDTH-1:0] hold_q;
  logic [WIDTH-1:0] data_q;
  logic             load_q;

  // Source side
  vhm_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign capture = src_rst_n && !req_q && !ack_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req_q <= 1'b0;
    end else if (capture) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (capture) begin
      hold_q <= src_data;
    end
  end

  // Destination side
  vhm_sync u_req_sync (
    .clk (dst_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign take = dst_rst_n && req_sync && !ack_q;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack_q  <= 1'b0;
      load_q <= 1'b0;
    end else begin
      ack_q  <= req_sync;
      load_q <= take;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (take) begin
      data_q <= hold_q;
    end
  end

  assign dst_data = data_q;
  assign dst_load = load_q;

endmodule
