// BANK partition: 64 resident blocks of log-odds behind a two-bucket, four-way hash
//
// Updates arrive through an eight-entry credited FIFO and run down the probe pipeline, which
// commits one first-bucket hit per cycle. Misses, evictions and the age sweep go through one
// sequencer that holds the pipeline, the LRU engine keeps the list in the single-port macro,
// and evicted blocks stream out as five-beat packets. This level holds the port registers,
// the macros and the arbitration of their ports.
module vhm_bank
  import vhm_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic [1:0]           bank_id,
  input  logic                 upd_valid,
  input  logic [BANK_IN_W-1:0] upd_data,
  output logic                 upd_credit,
  output logic [127:0]         evict_tdata,
  output logic                 evict_tlast,
  output logic                 evict_tvalid,
  input  logic                 evict_credit,
  output logic                 flush_done,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  localparam logic [ENTRY_W-1:0] VALID_MASK = ENTRY_W'(1) << 42;
  localparam logic [ENTRY_W-1:0] AGE_MASK   = {AGE_W{1'b1}} << 43;

  // Port registers
  logic                 rst_q;
  logic                 ring_rst_q;
  logic [1:0]           bank_id_q;
  logic [1:0]           bank_id_ring_q;
  logic                 upd_valid_q;
  logic [BANK_IN_W-1:0] upd_data_q;
  logic                 evict_credit_q;

  always_ff @(posedge clk) begin
    rst_q      <= rst_n;
    bank_id_q  <= bank_id;
    upd_data_q <= upd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      upd_valid_q    <= 1'b0;
      evict_credit_q <= 1'b0;
    end else begin
      upd_valid_q    <= upd_valid;
      evict_credit_q <= evict_credit;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q     <= ring_rst_n;
    bank_id_ring_q <= bank_id;
  end

  // Configuration and counters
  logic [7:0] hit_delta;
  logic [7:0] miss_delta;
  logic [7:0] clamp_max;
  logic [7:0] clamp_min;
  logic [7:0] idle_frames;
  logic [7:0] age_frames;
  logic       config_landed;

  // Start-up
  logic                startup_done;
  logic                clear_en;
  logic [BUCKET_W-1:0] clear_addr;

  // Input FIFO
  logic                 head_valid;
  logic [BANK_IN_W-1:0] head_data;
  logic                 pop;

  // Probe pipeline
  logic                 probe_bucket_rd_en;
  logic [BUCKET_W-1:0]  probe_bucket_rd_addr;
  logic [WAYS-1:0]      age_clear_en;
  logic [BUCKET_W-1:0]  age_clear_addr;
  logic [3:0]           probe_pool_rd_en;
  logic [6:0]           probe_pool_rd_addr;
  logic [3:0]           probe_pool_wr_en;
  logic [6:0]           probe_pool_wr_addr;
  logic [63:0]          probe_pool_wr_data;
  logic [63:0]          probe_pool_wr_mask;
  logic                 touch_valid;
  logic [POOL_W-1:0]    touch_block;
  logic                 alloc_need;
  logic [KEY_W-1:0]     alloc_key;
  logic [BUCKET_W-1:0]  alloc_bucket;
  logic [1:0]           alloc_way;
  logic                 drop;
  logic                 marker_valid;
  logic                 marker_flush;
  logic [LANE_ID_W-1:0] marker_lane;
  logic                 frame_last;
  logic                 flush_last;
  logic [STAMP_W-1:0]   frame;
  logic                 sweep_request;
  logic                 frame_advance;
  logic                 flush_start;

  // Sequencer
  logic                    seq_hold;
  logic                    seq_idle_wait;
  logic [WAYS-1:0]         seq_bucket_rd_en;
  logic [BUCKET_W-1:0]     seq_bucket_rd_addr;
  logic [WAYS-1:0]         seq_bucket_wr_en;
  logic [BUCKET_W-1:0]     seq_bucket_wr_addr;
  logic [ENTRY_W*WAYS-1:0] seq_bucket_wr_data;
  logic [ENTRY_W*WAYS-1:0] seq_bucket_wr_mask;
  logic                    seq_pool_rd_en;
  logic                    seq_pool_wr_en;
  logic [6:0]              seq_pool_addr;
  logic                    header_load;
  logic [KEY_W-1:0]        header_key;
  logic [STAMP_W-1:0]      header_stamp;
  logic [1:0]              header_reason;
  logic [AGE_W-1:0]        header_age;
  logic                    low_load;
  logic                    high_load;
  logic [255:0]            data_word;

  // LRU engine
  logic                   lru_claim;
  logic                   lru_unlink;
  logic                   lru_link;
  logic [POOL_W-1:0]      lru_block;
  logic [BUCKET_W-1:0]    lru_bucket;
  logic [1:0]             lru_way;
  logic                   lru_ready;
  logic [POOL_W-1:0]      lru_tail;
  logic [STAMP_W-1:0]     lru_tail_stamp;
  logic [BUCKET_W-1:0]    lru_tail_bucket;
  logic [1:0]             lru_tail_way;
  logic [POOL_W:0]        lru_count;
  logic [POOL_BLOCKS-1:0] touched;
  logic                   pending_empty;

  // Eviction buffer
  logic evict_free;
  logic packet_sent;

  // Macro ports
  logic [WAYS-1:0]         bucket_rd_en;
  logic [BUCKET_W-1:0]     bucket_rd_addr;
  logic [ENTRY_W*WAYS-1:0] bucket_rd_data;
  logic [WAYS-1:0]         bucket_wr_en;
  logic [BUCKET_W-1:0]     bucket_wr_addr;
  logic [ENTRY_W*WAYS-1:0] bucket_wr_data;
  logic [ENTRY_W*WAYS-1:0] bucket_wr_mask;
  logic [3:0]              pool_rd_en;
  logic [6:0]              pool_rd_addr;
  logic [255:0]            pool_rd_data;
  logic [3:0]              pool_wr_en;
  logic [6:0]              pool_wr_addr;
  logic [63:0]             pool_wr_data;
  logic [63:0]             pool_wr_mask;

  vhm_bank_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .bank_id        (bank_id_ring_q),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (rst_q),
    .drop           (drop),
    .packet_sent    (packet_sent),
    .resident       (lru_count),
    .frame          (frame[7:0]),
    .hit_delta      (hit_delta),
    .miss_delta     (miss_delta),
    .clamp_max      (clamp_max),
    .clamp_min      (clamp_min),
    .idle_frames    (idle_frames),
    .age_frames     (age_frames),
    .config_landed  (config_landed)
  );

  vhm_bank_startup u_startup (
    .clk        (clk),
    .rst_n      (rst_q),
    .clear_en   (clear_en),
    .clear_addr (clear_addr),
    .done       (startup_done)
  );

  vhm_bank_input u_input (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .grant_enable (startup_done && config_landed),
    .in_valid     (upd_valid_q),
    .in_data      (upd_data_q),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .credit       (upd_credit)
  );

  vhm_bank_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_q),
    .enable         (startup_done),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop),
    .hit_delta      (hit_delta),
    .miss_delta     (miss_delta),
    .clamp_max      (clamp_max),
    .clamp_min      (clamp_min),
    .bucket_rd_en   (probe_bucket_rd_en),
    .bucket_rd_addr (probe_bucket_rd_addr),
    .bucket_rd_data (bucket_rd_data),
    .age_clear_en   (age_clear_en),
    .age_clear_addr (age_clear_addr),
    .pool_rd_en     (probe_pool_rd_en),
    .pool_rd_addr   (probe_pool_rd_addr),
    .pool_rd_data   (pool_rd_data),
    .pool_wr_en     (probe_pool_wr_en),
    .pool_wr_addr   (probe_pool_wr_addr),
    .pool_wr_data   (probe_pool_wr_data),
    .pool_wr_mask   (probe_pool_wr_mask),
    .touched        (touched),
    .pending_empty  (pending_empty),
    .touch_valid    (touch_valid),
    .touch_block    (touch_block),
    .seq_hold       (seq_hold),
    .seq_idle_wait  (seq_idle_wait),
    .alloc_need     (alloc_need),
    .alloc_key      (alloc_key),
    .alloc_bucket   (alloc_bucket),
    .alloc_way      (alloc_way),
    .drop           (drop),
    .marker_valid   (marker_valid),
    .marker_flush   (marker_flush),
    .marker_lane    (marker_lane),
    .frame_last     (frame_last)
  );

  vhm_bank_markers u_markers (
    .clk           (clk),
    .rst_n         (rst_q),
    .marker_valid  (marker_valid),
    .marker_flush  (marker_flush),
    .marker_lane   (marker_lane),
    .age_frames    (age_frames),
    .frame_last    (frame_last),
    .flush_last    (flush_last),
    .frame         (frame),
    .sweep_request (sweep_request)
  );

  assign frame_advance = marker_valid && !marker_flush && frame_last;
  assign flush_start   = marker_valid && marker_flush && flush_last;

  vhm_bank_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_q),
    .alloc_need     (alloc_need),
    .alloc_key      (alloc_key),
    .alloc_bucket   (alloc_bucket),
    .alloc_way      (alloc_way),
    .flush_start    (flush_start),
    .sweep_request  (sweep_request),
    .idle_frames    (idle_frames),
    .frame          (frame),
    .touched        (touched),
    .lru_ready      (lru_ready),
    .lru_tail       (lru_tail),
    .lru_tail_stamp  (lru_tail_stamp),
    .lru_tail_bucket (lru_tail_bucket),
    .lru_tail_way    (lru_tail_way),
    .lru_count      (lru_count),
    .lru_claim      (lru_claim),
    .lru_unlink     (lru_unlink),
    .lru_link       (lru_link),
    .lru_block      (lru_block),
    .lru_bucket     (lru_bucket),
    .lru_way        (lru_way),
    .hold           (seq_hold),
    .idle_wait      (seq_idle_wait),
    .bucket_rd_en   (seq_bucket_rd_en),
    .bucket_rd_addr (seq_bucket_rd_addr),
    .bucket_rd_data (bucket_rd_data),
    .bucket_wr_en   (seq_bucket_wr_en),
    .bucket_wr_addr (seq_bucket_wr_addr),
    .bucket_wr_data (seq_bucket_wr_data),
    .bucket_wr_mask (seq_bucket_wr_mask),
    .pool_rd_en     (seq_pool_rd_en),
    .pool_wr_en     (seq_pool_wr_en),
    .pool_addr      (seq_pool_addr),
    .pool_rd_data   (pool_rd_data),
    .evict_free     (evict_free),
    .header_load    (header_load),
    .header_key     (header_key),
    .header_stamp   (header_stamp),
    .header_reason  (header_reason),
    .header_age     (header_age),
    .low_load       (low_load),
    .high_load      (high_load),
    .data_word      (data_word),
    .flush_done     (flush_done)
  );

  vhm_bank_lru u_lru (
    .clk           (clk),
    .rst_n         (rst_q),
    .frame         (frame),
    .claim         (lru_claim),
    .unlink        (lru_unlink),
    .link          (lru_link),
    .block         (lru_block),
    .bucket        (lru_bucket),
    .way           (lru_way),
    .ready         (lru_ready),
    .touch_valid   (touch_valid),
    .touch_block   (touch_block),
    .frame_advance (frame_advance),
    .tail          (lru_tail),
    .tail_stamp    (lru_tail_stamp),
    .tail_bucket   (lru_tail_bucket),
    .tail_way      (lru_tail_way),
    .count         (lru_count),
    .touched       (touched),
    .pending_empty (pending_empty)
  );

  vhm_bank_evict u_evict (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .bank_id       (bank_id_q),
    .header_load   (header_load),
    .header_key    (header_key),
    .header_stamp  (header_stamp),
    .header_reason (header_reason),
    .header_age    (header_age),
    .low_load      (low_load),
    .high_load     (high_load),
    .data_word     (data_word),
    .free          (evict_free),
    .credit        (evict_credit_q),
    .tdata         (evict_tdata),
    .tlast         (evict_tlast),
    .tvalid        (evict_tvalid),
    .packet_sent   (packet_sent)
  );

  // Bucket port arbitration: the start-up clear, the sequencer and the pipeline never
  // overlap, because the sequencer only works while the pipeline is held.
  always_comb begin
    bucket_rd_addr = (|seq_bucket_rd_en) ? seq_bucket_rd_addr : probe_bucket_rd_addr;
    bucket_wr_addr = age_clear_addr;
    if (clear_en) begin
      bucket_wr_addr = clear_addr;
    end else if (|seq_bucket_wr_en) begin
      bucket_wr_addr = seq_bucket_wr_addr;
    end
    for (int w = 0; w < WAYS; w++) begin
      bucket_rd_en[w] = probe_bucket_rd_en || seq_bucket_rd_en[w];
      bucket_wr_en[w] = clear_en || seq_bucket_wr_en[w] || age_clear_en[w];
      bucket_wr_data[w*ENTRY_W +: ENTRY_W] = '0;
      bucket_wr_mask[w*ENTRY_W +: ENTRY_W] = AGE_MASK;
      if (clear_en) begin
        bucket_wr_mask[w*ENTRY_W +: ENTRY_W] = VALID_MASK;
      end else if (|seq_bucket_wr_en) begin
        bucket_wr_data[w*ENTRY_W +: ENTRY_W] = seq_bucket_wr_data[w*ENTRY_W +: ENTRY_W];
        bucket_wr_mask[w*ENTRY_W +: ENTRY_W] = seq_bucket_wr_mask[w*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // Pool port arbitration
  always_comb begin
    pool_rd_addr = seq_pool_rd_en ? seq_pool_addr : probe_pool_rd_addr;
    pool_wr_addr = seq_pool_wr_en ? seq_pool_addr : probe_pool_wr_addr;
    pool_wr_data = seq_pool_wr_en ? 64'd0 : probe_pool_wr_data;
    pool_wr_mask = seq_pool_wr_en ? '1 : probe_pool_wr_mask;
    for (int m = 0; m < 4; m++) begin
      pool_rd_en[m] = probe_pool_rd_en[m] || seq_pool_rd_en;
      pool_wr_en[m] = probe_pool_wr_en[m] || seq_pool_wr_en;
    end
  end

  // Macros
  for (genvar w = 0; w < WAYS; w++) begin : g_bucket
    vhm_sram_2p_32x46 u_bucket (
      .clk     (clk),
      .rd_en   (bucket_rd_en[w]),
      .rd_addr (bucket_rd_addr),
      .rd_data (bucket_rd_data[w*ENTRY_W +: ENTRY_W]),
      .wr_en   (bucket_wr_en[w]),
      .wr_addr (bucket_wr_addr),
      .wr_data (bucket_wr_data[w*ENTRY_W +: ENTRY_W]),
      .wr_mask (bucket_wr_mask[w*ENTRY_W +: ENTRY_W])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_pool
    vhm_sram_2p_128x64 u_pool (
      .clk     (clk),
      .rd_en   (pool_rd_en[m]),
      .rd_addr (pool_rd_addr),
      .rd_data (pool_rd_data[m*64 +: 64]),
      .wr_en   (pool_wr_en[m]),
      .wr_addr (pool_wr_addr),
      .wr_data (pool_wr_data),
      .wr_mask (pool_wr_mask)
    );
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
