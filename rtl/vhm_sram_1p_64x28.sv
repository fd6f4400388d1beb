// Single-port 64x28 RAM
module vhm_sram_1p_64x28 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wr_data,
  output logic [27:0] rd_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
