// Probe pipeline: hash, bucket compare, hit select, pool read-modify-write
//
// Stage 1 hashes the FIFO head and reads bucket 0 of the four way macros, stage 2 compares
// the four keys, stage 3 selects the hit and reads the pool, stage 4 adds and clamps, and
// stage 5 writes the voxel byte. An entry that needs its bucket read again (a bucket-0 miss,
// or any entry that sat still while the tables could change) rotates from stage 3 back to
// stage 2 and takes the stage-1 read slot, so the stage-2 entry moves ahead of it. A younger
// marker or update of the same key that moves ahead this way re-probes behind the older one.
// Stage 4 forwards from stages 5 and 6, which hold the two older voxel writes that had not
// landed when its pool read was issued.
module vhm_bank_probe
  import vhm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,

  // Input FIFO
  input  logic                     head_valid,
  input  logic [BANK_IN_W-1:0]     head_data,
  output logic                     pop,

  // Configuration
  input  logic [7:0]               hit_delta,
  input  logic [7:0]               miss_delta,
  input  logic [7:0]               clamp_max,
  input  logic [7:0]               clamp_min,

  // Bucket macros
  output logic                     bucket_rd_en,
  output logic [BUCKET_W-1:0]      bucket_rd_addr,
  input  logic [ENTRY_W*WAYS-1:0]  bucket_rd_data,
  output logic [WAYS-1:0]          age_clear_en,
  output logic [BUCKET_W-1:0]      age_clear_addr,

  // Pool macros
  output logic [3:0]               pool_rd_en,
  output logic [6:0]               pool_rd_addr,
  input  logic [255:0]             pool_rd_data,
  output logic [3:0]               pool_wr_en,
  output logic [6:0]               pool_wr_addr,
  output logic [63:0]              pool_wr_data,
  output logic [63:0]              pool_wr_mask,

  // LRU engine
  input  logic [POOL_BLOCKS-1:0]   touched,
  input  logic                     pending_empty,
  output logic                     touch_valid,
  output logic [POOL_W-1:0]        touch_block,

  // Sequencer
  input  logic                     seq_hold,
  input  logic                     seq_idle_wait,
  output logic                     alloc_need,
  output logic [KEY_W-1:0]         alloc_key,
  output logic [BUCKET_W-1:0]      alloc_bucket,
  output logic [1:0]               alloc_way,
  output logic                     drop,

  // Markers
  output logic                     marker_valid,
  output logic                     marker_flush,
  output logic [LANE_ID_W-1:0]     marker_lane,
  input  logic                     frame_last
);

  typedef struct packed {
    logic [1:0]           kind;
    logic                 sign;
    logic [LANE_ID_W-1:0] lane;
    logic [KEY_W-1:0]     key;
    logic [OFFSET_W-1:0]  offset;
    logic [BUCKET_W-1:0]  bucket0;
    logic [BUCKET_W-1:0]  bucket1;
    logic                 phase;
    logic [WAYS-1:0]      free0;
  } probe_t;

  typedef struct packed {
    logic [POOL_W-1:0]   block;
    logic [OFFSET_W-1:0] offset;
    logic [7:0]          delta;
    logic                forward5;
    logic                forward6;
    logic [9:0]          over_limit;
    logic [9:0]          under_limit;
  } modify_t;

  typedef struct packed {
    logic [POOL_W-1:0]   block;
    logic [OFFSET_W-1:0] offset;
    logic [7:0]          value;
  } write_t;

  probe_t               head;
  probe_t               s2_q;
  probe_t               s3_q;
  probe_t               s2_next;
  probe_t               s3_next;
  logic                 s2_valid_q;
  logic                 s2_stale_q;
  logic                 s3_valid_q;
  logic                 s3_redo_q;
  logic                 s3_younger_q;
  logic                 same_key_q;
  logic [WAYS-1:0]      s3_hit_q;
  logic [WAYS-1:0]      s3_free_q;
  logic [POOL_W-1:0]    s3_index_q [WAYS];
  logic                 s4_valid_q;
  modify_t              s4_q;
  logic                 s5_valid_q;
  write_t               s5_q;
  logic [7:0]           s6_value_q;

  logic                 head_update;
  logic [WAYS-1:0]      s2_hit;
  logic [WAYS-1:0]      s2_free;
  logic [POOL_W-1:0]    s2_index [WAYS];
  logic                 s2_marker;
  logic                 s3_update;
  logic                 s3_marker;
  logic                 s3_any_hit;
  logic                 s3_rotate;
  logic                 s3_commit;
  logic                 s3_window_miss;
  logic                 s3_drop;
  logic                 s3_free_any;
  logic                 marker_wait;
  logic                 freeze;
  logic                 issue;
  logic                 mark_redo;
  logic                 pass_redo;
  logic [POOL_W-1:0]    s3_block;
  logic [BUCKET_W-1:0]  s3_bucket;
  logic                 first_touch;
  logic [7:0]           delta;
  logic [9:0]           delta_wide;
  logic [9:0]           max_wide;
  logic [9:0]           min_wide;
  logic                 min_above_max;
  logic [7:0]           pool_byte;
  logic [7:0]           old_value;
  logic [9:0]           old_wide;
  logic [7:0]           sum;
  logic                 over;
  logic                 under;
  logic [7:0]           new_value;

  // Stage 1: head decode and hash
  always_comb begin
    head.lane    = head_data[BANK_IN_W-1 -: LANE_ID_W];
    head.kind    = head_data[UPD_W-1 -: 2];
    head.sign    = head_data[KEY_W+OFFSET_W];
    head.key     = head_data[KEY_W+OFFSET_W-1:OFFSET_W];
    head.offset  = head_data[OFFSET_W-1:0];
    head.bucket0 = hash0(head.key);
    head.bucket1 = hash1(head.key);
    head.phase   = 1'b0;
    head.free0   = '0;
  end

  assign head_update = head.kind == KIND_UPDATE;

  // Stage 2: four key compares
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s2_hit[w]   = bucket_rd_data[w*ENTRY_W+42]
                    && bucket_rd_data[w*ENTRY_W +: KEY_W] == s2_q.key;
      s2_free[w]  = !bucket_rd_data[w*ENTRY_W+42];
      s2_index[w] = bucket_rd_data[w*ENTRY_W+36 +: POOL_W];
    end
  end

  assign s2_marker = s2_q.kind != KIND_UPDATE;

  // Stage 3: resolve
  assign s3_update      = s3_valid_q && s3_q.kind == KIND_UPDATE;
  assign s3_marker      = s3_valid_q && s3_q.kind != KIND_UPDATE && !s3_redo_q;
  assign s3_any_hit     = |s3_hit_q;
  assign s3_free_any    = (|s3_q.free0) || (|s3_free_q);
  assign s3_rotate      = (s3_valid_q && s3_redo_q)
                          || (s3_update && !s3_q.phase && !s3_any_hit);
  assign s3_commit      = s3_update && !s3_redo_q && s3_any_hit;
  assign s3_window_miss = s3_update && !s3_redo_q && s3_q.phase && !s3_any_hit;
  assign s3_drop        = s3_window_miss && !s3_free_any;
  assign alloc_need     = s3_window_miss && s3_free_any;

  // The last frame marker of a frame waits for the pending moves, so that no stamp is written
  // with the next frame's number.
  assign marker_wait = s3_marker && s3_q.kind == KIND_FRAME && frame_last && !pending_empty;

  assign freeze    = seq_hold || alloc_need || marker_wait || !enable;

  // A stale stage-2 entry must re-read before anything behind it, or a younger update of the
  // same voxel could pass it.
  assign issue = !freeze && !s3_rotate && !(s2_valid_q && s2_stale_q) && head_valid;
  assign pop   = issue;

  // An entry held while the sequencer runs restarts from bucket 0. An entry only waiting for
  // the sequencer to become ready keeps its request.
  assign mark_redo = s3_update && !(alloc_need && seq_idle_wait);

  // Bucket read slot
  always_comb begin
    bucket_rd_en   = 1'b0;
    bucket_rd_addr = head.bucket0;
    if (!freeze && s3_rotate) begin
      bucket_rd_en   = s3_update;
      bucket_rd_addr = s3_redo_q ? s3_q.bucket0 : s3_q.bucket1;
    end else if (issue) begin
      bucket_rd_en = head_update;
    end
  end

  // A younger marker or update of the same key that passes a re-probing update re-probes
  // behind it, so that it cannot commit first. An older entry passes freely, since making both
  // re-probe would let two updates of one key swap places forever.
  assign pass_redo = s2_valid_q && s3_rotate && s3_update && !s3_younger_q
                     && (s2_marker || same_key_q);

  // Next stage-2 and stage-3 entries
  always_comb begin
    s2_next       = s3_q;
    s2_next.phase = !s3_redo_q;
    s2_next.free0 = s3_redo_q ? '0 : s3_free_q;
    s3_next       = s2_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q   <= 1'b0;
      s2_stale_q   <= 1'b0;
      s3_valid_q   <= 1'b0;
      s3_redo_q    <= 1'b0;
      s3_younger_q <= 1'b0;
    end else if (freeze) begin
      s2_stale_q <= s2_stale_q || (s2_valid_q && !s2_marker);
      if (mark_redo) begin
        s3_redo_q <= 1'b1;
      end
    end else begin
      s2_valid_q   <= s3_rotate || issue;
      s2_stale_q   <= 1'b0;
      s3_valid_q   <= s2_valid_q;
      s3_redo_q    <= s2_stale_q || pass_redo;
      s3_younger_q <= s3_rotate && s2_valid_q && !s3_younger_q;
    end
  end

  // Key match of the stage-2 and stage-3 entries, registered as they enter. A rotation swaps
  // the two entries and keeps the match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_key_q <= 1'b0;
    end else if (!freeze && !s3_rotate) begin
      same_key_q <= head.key == s2_q.key;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      s3_q      <= s3_next;
      s3_hit_q  <= s2_hit;
      s3_free_q <= s2_free;
      for (int w = 0; w < WAYS; w++) begin
        s3_index_q[w] <= s2_index[w];
      end
      if (s3_rotate) begin
        s2_q <= s2_next;
      end else if (issue) begin
        s2_q <= head;
      end
    end else if (mark_redo) begin
      s3_q.phase <= 1'b0;
    end
  end

  // Stage 3: hit select, first touch, pool read
  always_comb begin
    s3_block = '0;
    for (int w = 0; w < WAYS; w++) begin
      s3_block = s3_block | (s3_hit_q[w] ? s3_index_q[w] : '0);
    end
  end

  assign s3_bucket   = s3_q.phase ? s3_q.bucket1 : s3_q.bucket0;
  assign first_touch = !touched[s3_block];
  assign touch_valid = !freeze && s3_commit && first_touch;
  assign touch_block = s3_block;

  // The first touch in a frame clears the age class
  assign age_clear_en   = touch_valid ? s3_hit_q : '0;
  assign age_clear_addr = s3_bucket;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pool_rd_en[m] = !freeze && s3_commit && s3_q.offset[4:3] == 2'(m);
    end
  end

  assign pool_rd_addr = {s3_block, s3_q.offset[5]};

  // Clamp limits moved to the old value's side, so the compares run beside the add
  assign delta         = s3_q.sign ? hit_delta : miss_delta;
  assign delta_wide    = {{2{delta[7]}}, delta};
  assign max_wide      = {{2{clamp_max[7]}}, clamp_max};
  assign min_wide      = {{2{clamp_min[7]}}, clamp_min};
  assign min_above_max = $signed(clamp_min) > $signed(clamp_max);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= !freeze && s3_commit;
    end
  end

  always_ff @(posedge clk) begin
    s4_q.block       <= s3_block;
    s4_q.offset      <= s3_q.offset;
    s4_q.delta       <= delta;
    s4_q.forward5    <= s4_valid_q && s4_q.block == s3_block && s4_q.offset == s3_q.offset;
    s4_q.forward6    <= s5_valid_q && s5_q.block == s3_block && s5_q.offset == s3_q.offset;
    s4_q.over_limit  <= max_wide - delta_wide;
    s4_q.under_limit <= min_wide - delta_wide;
  end

  // Stage 4: byte select, forward, saturating add
  assign pool_byte = pool_rd_data[{s4_q.offset[4:3], s4_q.offset[2:0], 3'b000} +: 8];

  always_comb begin
    old_value = pool_byte;
    if (s4_q.forward5) begin
      old_value = s5_q.value;
    end else if (s4_q.forward6) begin
      old_value = s6_value_q;
    end
  end

  assign old_wide = {{2{old_value[7]}}, old_value};
  assign sum      = old_value + s4_q.delta;
  assign over     = $signed(old_wide) > $signed(s4_q.over_limit);
  assign under    = $signed(old_wide) < $signed(s4_q.under_limit);

  always_comb begin
    new_value = sum;
    if (under) begin
      new_value = min_above_max ? clamp_max : clamp_min;
    end else if (over) begin
      new_value = clamp_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_q.block  <= s4_q.block;
    s5_q.offset <= s4_q.offset;
    s5_q.value  <= new_value;
    s6_value_q  <= s5_q.value;
  end

  // Stage 5: voxel write
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pool_wr_en[m] = s5_valid_q && s5_q.offset[4:3] == 2'(m);
    end
  end

  assign pool_wr_addr = {s5_q.block, s5_q.offset[5]};
  assign pool_wr_data = {8{s5_q.value}};
  assign pool_wr_mask = 64'hFF << {s5_q.offset[2:0], 3'b000};

  // Sequencer and marker outputs
  assign alloc_key    = s3_q.key;
  assign alloc_bucket = (|s3_q.free0) ? s3_q.bucket0 : s3_q.bucket1;

  always_comb begin
    logic [WAYS-1:0] ways;
    ways = (|s3_q.free0) ? s3_q.free0 : s3_free_q;
    alloc_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        alloc_way = 2'(w);
      end
    end
  end

  assign drop         = !freeze && s3_drop;
  assign marker_valid = !freeze && s3_marker && s3_q.kind != 2'd3;
  assign marker_flush = s3_q.kind == KIND_FLUSH;
  assign marker_lane  = s3_q.lane;

endmodule
