// Two-entry point ingress buffer with a registered tready
module vhm_ray_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept_enable,
  input  logic [61:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [61:0] out_data,
  output logic        out_valid,
  input  logic        out_pop
);

  logic [61:0] entry [2];
  logic [1:0]  count_q;
  logic        write_ptr_q;
  logic        read_ptr_q;
  logic        ready_q;
  logic        push;
  logic [1:0]  count_next;
  logic [1:0]  load;
  logic [1:0]  entry_clk;

  assign push = in_valid && ready_q;

  always_comb begin
    count_next = count_q;
    if (push && !out_pop) begin
      count_next = count_q + 2'd1;
    end else if (!push && out_pop) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= 2'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= accept_enable && count_next != 2'd2;
      if (push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (out_pop) begin
        read_ptr_q <= !read_ptr_q;
      end
    end
  end

  // Entry storage
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign load[e] = push && write_ptr_q == e[0];

    vhm_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [61:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= in_data;
    end

    assign entry[e] = entry_q;
  end

  assign in_ready  = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_data  = entry[read_ptr_q];

endmodule
