// Grasse-VHM top level
//
// RAY and the four BANKs are hardened blocks. The top holds the lane-to-bank crossbar, the
// eviction merge onto blk_, ring node 0, and the reset synchronizers. Each reset pin is
// synchronized once and then registered once more per partition, and the top's own logic takes
// one further register to match the partitions' input register, so every level leaves reset
// in the same cycle.
module vhm_top
  import vhm_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,

  input  logic [63:0]                pts_tdata,
  input  logic                       pts_tuser,
  input  logic                       pts_tlast,
  input  logic                       pts_tvalid,
  output logic                       pts_tready,

  output logic [127:0]               blk_tdata,
  output logic                       blk_tlast,
  output logic                       blk_tvalid,
  input  logic                       blk_tready,

  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic             rst_sync;
  logic             ring_rst_sync;
  logic             rst_ray_q;
  logic [BANKS-1:0] rst_bank_q;
  logic             rst_dist_q;
  logic             rst_top_q;
  logic             ring_rst_ray_q;
  logic [BANKS-1:0] ring_rst_bank_q;
  logic             ring_rst_dist_q;
  logic             ring_rst_top_q;

  // Lanes and BANK ports
  logic                       flush_req;
  logic [LANES-1:0]           lane_valid;
  logic [2*LANES-1:0]         lane_bank;
  logic [UPD_W*LANES-1:0]     lane_data;
  logic [BANKS*LANES-1:0]     lane_credit;
  logic [BANKS-1:0]           upd_valid;
  logic [BANK_IN_W*BANKS-1:0] upd_data;
  logic [BANKS-1:0]           upd_credit;
  logic [128*BANKS-1:0]       evict_tdata;
  logic [BANKS-1:0]           evict_tlast;
  logic [BANKS-1:0]           evict_tvalid;
  logic [BANKS-1:0]           evict_credit;
  logic [BANKS-1:0]           flush_done;
  logic                       xbar_ready;
  logic                       merge_empty;
  logic                       packet_sent;

  // Ring chain: node 0, RAY, BANK0 to BANK3
  logic [BANKS+1:0][7:0]      ring_data;
  logic [BANKS+1:0]           ring_valid;

  logic [3:0]                 unused_scan_in;

  vhm_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  vhm_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync)
  );

  // One register per partition, then one more for the top's own logic
  always_ff @(posedge clk) begin
    rst_ray_q  <= rst_sync;
    rst_bank_q <= {BANKS{rst_sync}};
    rst_dist_q <= rst_sync;
    rst_top_q  <= rst_dist_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_ray_q  <= ring_rst_sync;
    ring_rst_bank_q <= {BANKS{ring_rst_sync}};
    ring_rst_dist_q <= ring_rst_sync;
    ring_rst_top_q  <= ring_rst_dist_q;
  end

  // Partitions
  vhm_ray u_ray (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_ray_q),
    .ring_rst_n     (ring_rst_ray_q),
    .pts_tdata      (pts_tdata),
    .pts_tuser      (pts_tuser),
    .pts_tlast      (pts_tlast),
    .pts_tvalid     (pts_tvalid),
    .pts_tready     (pts_tready),
    .flush_req      (flush_req),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  vhm_bank u_bank0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_bank_q[0]),
    .ring_rst_n     (ring_rst_bank_q[0]),
    .bank_id        (2'd0),
    .upd_valid      (upd_valid[0]),
    .upd_data       (upd_data[0*BANK_IN_W +: BANK_IN_W]),
    .upd_credit     (upd_credit[0]),
    .evict_tdata    (evict_tdata[0*128 +: 128]),
    .evict_tlast    (evict_tlast[0]),
    .evict_tvalid   (evict_tvalid[0]),
    .evict_credit   (evict_credit[0]),
    .flush_done     (flush_done[0]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  vhm_bank u_bank1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_bank_q[1]),
    .ring_rst_n     (ring_rst_bank_q[1]),
    .bank_id        (2'd1),
    .upd_valid      (upd_valid[1]),
    .upd_data       (upd_data[1*BANK_IN_W +: BANK_IN_W]),
    .upd_credit     (upd_credit[1]),
    .evict_tdata    (evict_tdata[1*128 +: 128]),
    .evict_tlast    (evict_tlast[1]),
    .evict_tvalid   (evict_tvalid[1]),
    .evict_credit   (evict_credit[1]),
    .flush_done     (flush_done[1]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  vhm_bank u_bank2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_bank_q[2]),
    .ring_rst_n     (ring_rst_bank_q[2]),
    .bank_id        (2'd2),
    .upd_valid      (upd_valid[2]),
    .upd_data       (upd_data[2*BANK_IN_W +: BANK_IN_W]),
    .upd_credit     (upd_credit[2]),
    .evict_tdata    (evict_tdata[2*128 +: 128]),
    .evict_tlast    (evict_tlast[2]),
    .evict_tvalid   (evict_tvalid[2]),
    .evict_credit   (evict_credit[2]),
    .flush_done     (flush_done[2]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  vhm_bank u_bank3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_bank_q[3]),
    .ring_rst_n     (ring_rst_bank_q[3]),
    .bank_id        (2'd3),
    .upd_valid      (upd_valid[3]),
    .upd_data       (upd_data[3*BANK_IN_W +: BANK_IN_W]),
    .upd_credit     (upd_credit[3]),
    .evict_tdata    (evict_tdata[3*128 +: 128]),
    .evict_tlast    (evict_tlast[3]),
    .evict_tvalid   (evict_tvalid[3]),
    .evict_credit   (evict_credit[3]),
    .flush_done     (flush_done[3]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  assign ring_out_data  = ring_data[BANKS+1];
  assign ring_out_valid = ring_valid[BANKS+1];

  // Crossbar
  vhm_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_top_q),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_bank   (lane_bank),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .upd_valid   (upd_valid),
    .upd_data    (upd_data),
    .upd_credit  (upd_credit),
    .ready       (xbar_ready)
  );

  // Eviction merge
  vhm_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_top_q),
    .scan_en      (scan_en),
    .evict_valid  (evict_tvalid),
    .evict_last   (evict_tlast),
    .evict_data   (evict_tdata),
    .evict_credit (evict_credit),
    .blk_tdata    (blk_tdata),
    .blk_tlast    (blk_tlast),
    .blk_tvalid   (blk_tvalid),
    .blk_tready   (blk_tready),
    .empty        (merge_empty)
  );

  assign packet_sent = blk_tvalid && blk_tready && blk_tlast;

  // Ring node 0
  vhm_top_ring u_top_ring (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_top_q),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .merge_empty    (merge_empty),
    .clk_ready      (xbar_ready),
    .packet_sent    (packet_sent)
  );

  // The top's own chains are stitched by the flow after placement
  assign scan_out[3:0]  = 4'd0;
  assign unused_scan_in = scan_in[3:0];

endmodule
