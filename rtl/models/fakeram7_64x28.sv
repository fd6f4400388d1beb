// Behavioural model of the fakeram7_64x28 single-port RAM
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [64];

  // Read output is undefined in a cycle after no read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
