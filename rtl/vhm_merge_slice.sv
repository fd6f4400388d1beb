// Register slice on blk_: two entries, registered outputs and a registered ready
module vhm_merge_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic         out_ready,
  output logic         busy
);

  logic         out_valid_q;
  logic         skid_valid_q;
  logic         take;
  logic         out_load;
  logic         out_enable;
  logic         skid_enable;
  logic         out_clk;
  logic         skid_clk;
  logic         out_last_q;
  logic [127:0] out_q;
  logic [128:0] skid_q;

  assign in_ready    = !skid_valid_q;
  assign take        = in_valid && !skid_valid_q;
  assign out_load    = !out_valid_q || out_ready;
  assign out_enable  = out_load && (skid_valid_q || take);
  assign skid_enable = take && !out_load;

  // tlast is kept apart from the data and reset, so it is never unknown on the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_enable) begin
        out_last_q <= skid_valid_q ? skid_q[128] : in_last;
      end
      if (out_load) begin
        out_valid_q <= skid_valid_q || take;
      end
      if (skid_valid_q) begin
        skid_valid_q <= !out_load;
      end else begin
        skid_valid_q <= skid_enable;
      end
    end
  end

  // Data registers on gated clocks; out_ready only reaches the gate enables
  vhm_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  vhm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_enable),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q[127:0] : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= {in_last, in_data};
  end

  assign out_valid = out_valid_q;
  assign out_last  = out_last_q;
  assign out_data  = out_q;
  assign busy      = out_valid_q || skid_valid_q;

endmodule
