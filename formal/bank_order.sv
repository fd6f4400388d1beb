// Order and flush properties of the BANK's probe pipeline and sequencer, for either revision
// (revision 2 with VHM_REVISION2 defined)
//
// We connect the two units as vhm_bank does and leave every other input free in every cycle, which
// admits every behaviour of the LRU engine, the eviction buffer and the marker counters, and more.
// A small model keeps the kinds of the popped entries that have not left stage 3 (at most two) in
// FIFO order, so that the order checks can tell an older entry from a younger one.
module bank_order
  import vhm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic                     head_valid,
  input  logic [BANK_IN_W-1:0]     head_data,
  input  logic [7:0]               hit_delta,
  input  logic [7:0]               miss_delta,
  input  logic [7:0]               clamp_max,
  input  logic [7:0]               clamp_min,
  input  logic [ENTRY_W*WAYS-1:0]  bucket_rd_data,
  input  logic [255:0]             pool_rd_data,
  input  logic [POOL_BLOCKS-1:0]   touched,
  input  logic                     pending_empty,
  input  logic                     frame_last,
  input  logic                     flush_last,
  input  logic                     sweep_request,
  input  logic [7:0]               idle_frames,
  input  logic [STAMP_W-1:0]       frame,
  input  logic                     lru_ready,
  input  logic [POOL_W-1:0]        lru_tail,
  input  logic [STAMP_W-1:0]       lru_tail_stamp,
  input  logic [BUCKET_W-1:0]      lru_tail_bucket,
  input  logic [1:0]               lru_tail_way,
  input  logic [POOL_W:0]          lru_count,
`ifdef VHM_REVISION2
  input  logic [STAMP_W-1:0]       lru_read_stamp,
`endif
  input  logic                     evict_free
);

  logic                 pop;
  logic                 alloc_need;
  logic [KEY_W-1:0]     alloc_key;
  logic [BUCKET_W-1:0]  alloc_bucket;
  logic [1:0]           alloc_way;
`ifdef VHM_REVISION2
  logic                 alloc_window;
  logic [POOL_W-1:0]    alloc_block;
`endif
  logic                 probe_drop;
  logic                 marker_valid;
  logic                 marker_flush;
  logic [LANE_ID_W-1:0] marker_lane;
  logic                 seq_hold;
  logic                 seq_idle_wait;
  logic [3:0]           probe_pool_rd_en;
  logic [3:0]           probe_pool_wr_en;
  logic                 seq_pool_rd_en;
  logic                 seq_pool_wr_en;
  logic                 lru_move;
  logic                 flush_start;
  logic                 flush_done;

  vhm_bank_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop),
    .hit_delta      (hit_delta),
    .miss_delta     (miss_delta),
    .clamp_max      (clamp_max),
    .clamp_min      (clamp_min),
    .bucket_rd_en   (),
    .bucket_rd_addr (),
    .bucket_rd_data (bucket_rd_data),
    .age_clear_en   (),
    .age_clear_addr (),
    .pool_rd_en     (probe_pool_rd_en),
    .pool_rd_addr   (),
    .pool_rd_data   (pool_rd_data),
    .pool_wr_en     (probe_pool_wr_en),
    .pool_wr_addr   (),
    .pool_wr_data   (),
    .pool_wr_mask   (),
    .touched        (touched),
    .pending_empty  (pending_empty),
    .touch_valid    (),
    .touch_block    (),
    .seq_hold       (seq_hold),
    .seq_idle_wait  (seq_idle_wait),
    .alloc_need     (alloc_need),
    .alloc_key      (alloc_key),
    .alloc_bucket   (alloc_bucket),
    .alloc_way      (alloc_way),
`ifdef VHM_REVISION2
    .alloc_window   (alloc_window),
    .alloc_block    (alloc_block),
`else
    .drop           (probe_drop),
`endif
    .marker_valid   (marker_valid),
    .marker_flush   (marker_flush),
    .marker_lane    (marker_lane),
    .frame_last     (frame_last)
  );

  // As in vhm_bank, with the marker counters' last-flush flag free
  assign flush_start = marker_valid && marker_flush && flush_last;

  vhm_bank_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .alloc_need      (alloc_need),
    .alloc_key       (alloc_key),
    .alloc_bucket    (alloc_bucket),
    .alloc_way       (alloc_way),
`ifdef VHM_REVISION2
    .alloc_window    (alloc_window),
    .alloc_block     (alloc_block),
`endif
    .flush_start     (flush_start),
    .sweep_request   (sweep_request),
    .idle_frames     (idle_frames),
    .frame           (frame),
    .touched         (touched),
    .lru_ready       (lru_ready),
    .lru_tail        (lru_tail),
    .lru_tail_stamp  (lru_tail_stamp),
    .lru_tail_bucket (lru_tail_bucket),
    .lru_tail_way    (lru_tail_way),
    .lru_count       (lru_count),
`ifdef VHM_REVISION2
    .lru_read_stamp  (lru_read_stamp),
    .lru_move        (lru_move),
    .drop            (),
`endif
    .lru_claim       (),
    .lru_unlink      (),
    .lru_link        (),
    .lru_block       (),
    .lru_bucket      (),
    .lru_way         (),
    .hold            (seq_hold),
    .idle_wait       (seq_idle_wait),
    .bucket_rd_en    (),
    .bucket_rd_addr  (),
    .bucket_rd_data  (bucket_rd_data),
    .bucket_wr_en    (),
    .bucket_wr_addr  (),
    .bucket_wr_data  (),
    .bucket_wr_mask  (),
    .pool_rd_en      (seq_pool_rd_en),
    .pool_wr_en      (seq_pool_wr_en),
    .pool_addr       (),
    .pool_rd_data    (pool_rd_data),
    .evict_free      (evict_free),
    .header_load     (),
    .header_key      (),
    .header_stamp    (),
    .header_reason   (),
    .header_age      (),
    .low_load        (),
    .high_load       (),
    .data_word       (),
    .flush_done      (flush_done)
  );

  // Reset in the first cycle, later resets free. Kind 3 is no defined word, and the BANK's input
  // never carries it.
  logic first_q;

  formal_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first_q)
  );

  always_comb begin
    if (head_valid) begin
      assume (head_data[UPD_W-1 -: 2] != 2'd3);
    end
  end

  // Entries in stages 2 and 3: count, and kind by age (1 for a marker). An update leaves when it
  // reads the pool or, in revision 1, when a full window drops it.
  logic [1:0] count_q;
  logic [1:0] marker_q;
  logic       update_leaves;
  logic       marker_leaves;
  logic       head_marker;
  logic [1:0] count_left;
  logic [1:0] marker_left;
  logic       flush_pending_q;
  logic       flush_read_q;

`ifdef VHM_REVISION2
  assign probe_drop    = 1'b0;
`else
  assign lru_move      = 1'b0;
`endif
  assign update_leaves = |probe_pool_rd_en || probe_drop;
  assign marker_leaves = marker_valid;
  assign head_marker   = head_data[UPD_W-1 -: 2] != KIND_UPDATE;

  // The entry that leaves is the oldest of its kind
  always_comb begin
    count_left  = count_q;
    marker_left = marker_q;
    if (update_leaves || marker_leaves) begin
      count_left = count_q - 2'd1;
      if (count_q == 2'd2 && marker_q[0] != marker_leaves) begin
        marker_left = {1'b0, marker_q[0]};
      end else begin
        marker_left = {1'b0, marker_q[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q         <= 2'd0;
      marker_q        <= 2'd0;
      flush_pending_q <= 1'b0;
      flush_read_q    <= 1'b0;
    end else begin
      count_q  <= count_left + 2'(pop);
      marker_q <= marker_left;
      if (pop) begin
        marker_q[count_left[0]] <= head_marker;
      end
      if (flush_start) begin
        flush_pending_q <= 1'b1;
      end else if (flush_done) begin
        flush_pending_q <= 1'b0;
      end
      if (flush_done) begin
        flush_read_q <= 1'b0;
      end else if (flush_pending_q && seq_pool_rd_en) begin
        flush_read_q <= 1'b1;
      end
    end
  end

  // Entry model, order, flush and pool access
  always_comb begin
    if (rst_n && !first_q) begin
      model_count: assert (count_q != 2'd3);
      model_single: assert (!(update_leaves && marker_leaves));
      model_update: assert (!update_leaves || (count_q != 2'd0 && !(&marker_q[1:0] && count_q == 2'd2)
                                              && !(marker_q[0] && count_q == 2'd1)));
      model_marker: assert (!marker_leaves || (count_q != 2'd0 && (marker_q[0] || (marker_q[1] && count_q == 2'd2))));
      order_marker: assert (!marker_leaves || marker_q[0]);
      order_update: assert (!update_leaves || !marker_q[0]);
      order_alloc: assert (!alloc_need || (count_q != 2'd0 && !marker_q[0]));
`ifdef VHM_REVISION2
      flush_window: assert (!(lru_move && flush_pending_q));
`endif
      flush_alloc: assert (!(alloc_need && flush_pending_q));
      flush_held: assert (!(flush_pending_q && !flush_done && (pop || update_leaves || marker_leaves)));
      flush_drained: assert (!(flush_read_q && (|probe_pool_rd_en || |probe_pool_wr_en)));
      pool_apart: assert (!((|probe_pool_rd_en || |probe_pool_wr_en) && (seq_pool_rd_en || seq_pool_wr_en)));
    end
  end

  // Reachability of the cases that the properties are about
  always_comb begin
    if (rst_n && !first_q) begin
`ifdef VHM_REVISION2
      reach_window: cover (lru_move);
`else
      reach_drop: cover (probe_drop);
`endif
      reach_flush: cover (flush_done);
      reach_flush_read: cover (flush_read_q);
      reach_behind: cover (marker_leaves && count_q == 2'd2 && !marker_q[1]);
      reach_alloc_behind: cover (alloc_need && count_q == 2'd2 && marker_q[1]);
      reach_flush_behind: cover (flush_start && count_q == 2'd2 && !marker_q[1]);
    end
  end

endmodule
