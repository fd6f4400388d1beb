// Register ring node: one byte stage that reads or writes its owner's registers in flight
//
// A packet is four bytes on consecutive valid cycles (node, operation, address, data). We count
// bytes from the first valid after a valid-low cycle, and on the data byte of a packet for this
// node we pulse reg_wr or reg_rd. A read replaces the data byte with reg_rdata on its way out.
// After reset the node stays disarmed until it has seen valid low, so a burst that was already
// running when reset ended passes through untouched.
module vhm_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] node_id,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic [7:0] reg_addr,
  output logic       reg_wr,
  output logic       reg_rd,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [7:0] OP_READ  = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;

  logic       armed_q;
  logic [2:0] count_q;
  logic       match_q;
  logic [7:0] op_q;
  logic [7:0] addr_q;
  logic [7:0] data_q;
  logic       valid_q;
  logic       data_byte;

  // Byte position within a burst, saturating past the data byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed_q <= 1'b0;
      count_q <= 3'd0;
    end else if (!in_valid) begin
      armed_q <= 1'b1;
      count_q <= 3'd0;
    end else if (count_q != 3'd4) begin
      count_q <= count_q + 3'd1;
    end
  end

  // Header bytes
  always_ff @(posedge ring_clk) begin
    if (in_valid && count_q == 3'd0) begin
      match_q <= (in_data == node_id);
    end
    if (in_valid && count_q == 3'd1) begin
      op_q <= in_data;
    end
    if (in_valid && count_q == 3'd2) begin
      addr_q <= in_data;
    end
  end

  // Register access on the data byte
  assign data_byte = armed_q && in_valid && count_q == 3'd3 && match_q;
  assign reg_rd    = data_byte && op_q == OP_READ;
  assign reg_wr    = data_byte && op_q == OP_WRITE;
  assign reg_addr  = addr_q;
  assign reg_wdata = in_data;

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      valid_q <= 1'b0;
      data_q  <= 8'd0;
    end else begin
      valid_q <= in_valid;
      data_q  <= reg_rd ? reg_rdata : in_data;
    end
  end

  assign out_data  = data_q;
  assign out_valid = valid_q;

endmodule
