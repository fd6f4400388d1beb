// RAY ring node, its registers and the crossings to and from clk
//
// STEP lives in ring_clk flops and is copied to clk continuously. The two point counters are
// copied the other way into a shadow, and reading a counter's low byte captures its high byte,
// so a 16-bit value read in two packets never tears.
module vhm_ray_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [7:0]  step,
  output logic        step_load,
  input  logic [15:0] points_in,
  input  logic [15:0] points_discarded
);

  import vhm_pkg::*;

  // Icarus connects a package constant on a port as one bit, so it goes through a local copy
  localparam logic [7:0] NODE_ID = NODE_RAY;

  localparam logic [7:0] ADDR_STEP           = 8'h00;
  localparam logic [7:0] ADDR_IN_LOW         = 8'h04;
  localparam logic [7:0] ADDR_IN_HIGH        = 8'h05;
  localparam logic [7:0] ADDR_DISCARDED_LOW  = 8'h06;
  localparam logic [7:0] ADDR_DISCARDED_HIGH = 8'h07;

  logic [7:0] reg_addr;
  logic       reg_wr;
  logic       reg_rd;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  vhm_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (NODE_ID),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid),
    .reg_addr   (reg_addr),
    .reg_wr     (reg_wr),
    .reg_rd     (reg_rd),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // STEP
  logic [7:0] step_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      step_q <= 8'd8;
    end else if (reg_wr && reg_addr == ADDR_STEP) begin
      step_q <= reg_wdata;
    end
  end

  vhm_cdc_bundle #(
    .WIDTH (8)
  ) u_step_cdc (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_data  (step_q),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_data  (step),
    .dst_load  (step_load)
  );

  // Counter shadows
  logic [31:0] shadow;
  logic        shadow_load;
  logic        shadow_valid_q;
  logic [7:0]  in_high_q;
  logic [7:0]  discarded_high_q;
  logic [31:0] counts;

  vhm_cdc_bundle #(
    .WIDTH (32)
  ) u_count_cdc (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_data  ({points_discarded, points_in}),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_data  (shadow),
    .dst_load  (shadow_load)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_valid_q <= 1'b0;
    end else if (shadow_load) begin
      shadow_valid_q <= 1'b1;
    end
  end

  assign counts = shadow_valid_q ? shadow : 32'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_high_q        <= 8'd0;
      discarded_high_q <= 8'd0;
    end else if (reg_rd && reg_addr == ADDR_IN_LOW) begin
      in_high_q <= counts[15:8];
    end else if (reg_rd && reg_addr == ADDR_DISCARDED_LOW) begin
      discarded_high_q <= counts[31:24];
    end
  end

  // Read data, RANGE_MAX and unknown addresses read 0
  always_comb begin
    case (reg_addr)
      ADDR_STEP:           reg_rdata = step_q;
      ADDR_IN_LOW:         reg_rdata = counts[7:0];
      ADDR_IN_HIGH:        reg_rdata = in_high_q;
      ADDR_DISCARDED_LOW:  reg_rdata = counts[23:16];
      ADDR_DISCARDED_HIGH: reg_rdata = discarded_high_q;
      default:             reg_rdata = 8'd0;
    endcase
  end

endmodule
