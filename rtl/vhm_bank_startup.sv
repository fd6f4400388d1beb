// Start-up clear of the bucket valid bits after a clk reset
module vhm_bank_startup
  import vhm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                clear_en,
  output logic [BUCKET_W-1:0] clear_addr,
  output logic                done
);

  logic [BUCKET_W-1:0] addr_q;
  logic                done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
      done_q <= 1'b0;
    end else if (!done_q) begin
      addr_q <= addr_q + BUCKET_W'(1);
      if (addr_q == BUCKET_W'(BUCKETS - 1)) begin
        done_q <= 1'b1;
      end
    end
  end

  assign clear_en   = !done_q;
  assign clear_addr = addr_q;
  assign done       = done_q;

endmodule
