// BANK register node: configuration, counters and their clock-domain crossings
//
// Configuration lives in ring_clk flops and is copied to clk continuously. The clk side keeps
// a landed flag, cleared by its own reset and set by the first copy, and the BANK grants no
// credits until it is set. Counters live in clk and are copied the other way into a ring-side
// shadow. Reading the low byte of a 16-bit counter captures its high byte for the next read.
module vhm_bank_ring
  import vhm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  bank_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        drop,
  input  logic        packet_sent,
  input  logic [6:0]  resident,
  input  logic [7:0]  frame,
  output logic [7:0]  hit_delta,
  output logic [7:0]  miss_delta,
  output logic [7:0]  clamp_max,
  output logic [7:0]  clamp_min,
  output logic [7:0]  idle_frames,
  output logic [7:0]  age_frames,
  output logic        config_landed
);

  localparam logic [7:0] ADDR_HIT_DELTA   = 8'h00;
  localparam logic [7:0] ADDR_MISS_DELTA  = 8'h01;
  localparam logic [7:0] ADDR_CLAMP_MAX   = 8'h02;
  localparam logic [7:0] ADDR_CLAMP_MIN   = 8'h03;
  localparam logic [7:0] ADDR_IDLE_FRAMES = 8'h04;
  localparam logic [7:0] ADDR_AGE_FRAMES  = 8'h05;
  localparam logic [7:0] ADDR_DROPS       = 8'h08;
  localparam logic [7:0] ADDR_DROPS_HIGH  = 8'h09;
  localparam logic [7:0] ADDR_EVICTIONS   = 8'h0A;
  localparam logic [7:0] ADDR_EVICT_HIGH  = 8'h0B;
  localparam logic [7:0] ADDR_RESIDENT    = 8'h0C;
  localparam logic [7:0] ADDR_FRAME       = 8'h0D;

  logic [7:0]  node_id;
  logic [7:0]  reg_addr;
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;

  logic [7:0]  hit_delta_q;
  logic [7:0]  miss_delta_q;
  logic [7:0]  clamp_max_q;
  logic [7:0]  clamp_min_q;
  logic [7:0]  idle_frames_q;
  logic [7:0]  age_frames_q;
  logic [7:0]  drops_high_q;
  logic [7:0]  evict_high_q;
  logic        shadow_landed_q;

  logic [47:0] config_ring;
  logic [47:0] config_clk;
  logic        config_load;
  logic        config_landed_q;

  logic [15:0] drops_q;
  logic [15:0] evictions_q;
  logic [47:0] status_clk;
  logic [47:0] status_ring;
  logic        status_load;
  logic [47:0] shadow;

  // Node
  assign node_id = NODE_BANK + {6'd0, bank_id};

  vhm_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (node_id),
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

  // Configuration registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hit_delta_q   <= 8'h06;
      miss_delta_q  <= 8'hFD;
      clamp_max_q   <= 8'd100;
      clamp_min_q   <= 8'h9C;
      idle_frames_q <= 8'd0;
      age_frames_q  <= 8'd4;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_HIT_DELTA:   hit_delta_q   <= reg_wdata;
        ADDR_MISS_DELTA:  miss_delta_q  <= reg_wdata;
        ADDR_CLAMP_MAX:   clamp_max_q   <= reg_wdata;
        ADDR_CLAMP_MIN:   clamp_min_q   <= reg_wdata;
        ADDR_IDLE_FRAMES: idle_frames_q <= reg_wdata;
        ADDR_AGE_FRAMES:  age_frames_q  <= reg_wdata;
        default: begin
        end
      endcase
    end
  end

  // Counter reads, with the high byte captured on the low-byte read
  assign shadow = shadow_landed_q ? status_ring : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      drops_high_q    <= 8'd0;
      evict_high_q    <= 8'd0;
      shadow_landed_q <= 1'b0;
    end else begin
      if (status_load) begin
        shadow_landed_q <= 1'b1;
      end
      if (reg_rd && reg_addr == ADDR_DROPS) begin
        drops_high_q <= shadow[15:8];
      end
      if (reg_rd && reg_addr == ADDR_EVICTIONS) begin
        evict_high_q <= shadow[31:24];
      end
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_HIT_DELTA:   reg_rdata = hit_delta_q;
      ADDR_MISS_DELTA:  reg_rdata = miss_delta_q;
      ADDR_CLAMP_MAX:   reg_rdata = clamp_max_q;
      ADDR_CLAMP_MIN:   reg_rdata = clamp_min_q;
      ADDR_IDLE_FRAMES: reg_rdata = idle_frames_q;
      ADDR_AGE_FRAMES:  reg_rdata = age_frames_q;
      ADDR_DROPS:       reg_rdata = shadow[7:0];
      ADDR_DROPS_HIGH:  reg_rdata = drops_high_q;
      ADDR_EVICTIONS:   reg_rdata = shadow[23:16];
      ADDR_EVICT_HIGH:  reg_rdata = evict_high_q;
      ADDR_RESIDENT:    reg_rdata = shadow[39:32];
      ADDR_FRAME:       reg_rdata = shadow[47:40];
      default:          reg_rdata = 8'd0;
    endcase
  end

  // Configuration copy to clk
  assign config_ring = {age_frames_q, idle_frames_q, clamp_min_q, clamp_max_q, miss_delta_q,
                        hit_delta_q};

  vhm_cdc_bundle #(
    .WIDTH (48)
  ) u_config_cdc (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_data  (config_ring),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_data  (config_clk),
    .dst_load  (config_load)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_landed_q <= 1'b0;
    end else if (config_load) begin
      config_landed_q <= 1'b1;
    end
  end

  assign hit_delta     = config_clk[7:0];
  assign miss_delta    = config_clk[15:8];
  assign clamp_max     = config_clk[23:16];
  assign clamp_min     = config_clk[31:24];
  assign idle_frames   = config_clk[39:32];
  assign age_frames    = config_clk[47:40];
  assign config_landed = config_landed_q;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_q     <= 16'd0;
      evictions_q <= 16'd0;
    end else begin
      if (drop) begin
        drops_q <= drops_q + 16'd1;
      end
      if (packet_sent) begin
        evictions_q <= evictions_q + 16'd1;
      end
    end
  end

  // Counter copy to ring_clk
  assign status_clk = {frame, 1'b0, resident, evictions_q, drops_q};

  vhm_cdc_bundle #(
    .WIDTH (48)
  ) u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_data  (status_clk),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_data  (status_ring),
    .dst_load  (status_load)
  );

endmodule
