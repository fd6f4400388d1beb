--- rtl/vhm_bank.sv
+++ rtl/vhm_bank.sv
@@ -99,7 +99,8 @@
   logic [KEY_W-1:0]     alloc_key;
   logic [BUCKET_W-1:0]  alloc_bucket;
   logic [1:0]           alloc_way;
-  logic                 drop;
+  logic                 alloc_window;
+  logic [POOL_W-1:0]    alloc_block;
   logic                 marker_valid;
   logic                 marker_flush;
   logic [LANE_ID_W-1:0] marker_lane;
@@ -113,6 +114,7 @@
   // Sequencer
   logic                    seq_hold;
   logic                    seq_idle_wait;
+  logic                    drop;
   logic [WAYS-1:0]         seq_bucket_rd_en;
   logic [BUCKET_W-1:0]     seq_bucket_rd_addr;
   logic [WAYS-1:0]         seq_bucket_wr_en;
@@ -135,6 +137,7 @@
   logic                   lru_claim;
   logic                   lru_unlink;
   logic                   lru_link;
+  logic                   lru_move;
   logic [POOL_W-1:0]      lru_block;
   logic [BUCKET_W-1:0]    lru_bucket;
   logic [1:0]             lru_way;
@@ -144,6 +147,7 @@
   logic [BUCKET_W-1:0]    lru_tail_bucket;
   logic [1:0]             lru_tail_way;
   logic [POOL_W:0]        lru_count;
+  logic [STAMP_W-1:0]     lru_read_stamp;
   logic [POOL_BLOCKS-1:0] touched;
   logic                   pending_empty;
 
@@ -244,7 +248,8 @@
     .alloc_key      (alloc_key),
     .alloc_bucket   (alloc_bucket),
     .alloc_way      (alloc_way),
-    .drop           (drop),
+    .alloc_window   (alloc_window),
+    .alloc_block    (alloc_block),
     .marker_valid   (marker_valid),
     .marker_flush   (marker_flush),
     .marker_lane    (marker_lane),
@@ -274,6 +279,8 @@
     .alloc_key      (alloc_key),
     .alloc_bucket   (alloc_bucket),
     .alloc_way      (alloc_way),
+    .alloc_window   (alloc_window),
+    .alloc_block    (alloc_block),
     .flush_start    (flush_start),
     .sweep_request  (sweep_request),
     .idle_frames    (idle_frames),
@@ -285,14 +292,17 @@
     .lru_tail_bucket (lru_tail_bucket),
     .lru_tail_way    (lru_tail_way),
     .lru_count      (lru_count),
+    .lru_read_stamp (lru_read_stamp),
     .lru_claim      (lru_claim),
     .lru_unlink     (lru_unlink),
     .lru_link       (lru_link),
+    .lru_move       (lru_move),
     .lru_block      (lru_block),
     .lru_bucket     (lru_bucket),
     .lru_way        (lru_way),
     .hold           (seq_hold),
     .idle_wait      (seq_idle_wait),
+    .drop           (drop),
     .bucket_rd_en   (seq_bucket_rd_en),
     .bucket_rd_addr (seq_bucket_rd_addr),
     .bucket_rd_data (bucket_rd_data),
@@ -323,6 +333,7 @@
     .claim         (lru_claim),
     .unlink        (lru_unlink),
     .link          (lru_link),
+    .move          (lru_move),
     .block         (lru_block),
     .bucket        (lru_bucket),
     .way           (lru_way),
@@ -335,6 +346,7 @@
     .tail_bucket   (lru_tail_bucket),
     .tail_way      (lru_tail_way),
     .count         (lru_count),
+    .read_stamp    (lru_read_stamp),
     .touched       (touched),
     .pending_empty (pending_empty)
   );
--- rtl/vhm_bank_lru.sv
+++ rtl/vhm_bank_lru.sv
@@ -6,7 +6,11 @@
 // the head one at a time (lowest block first). A move reads all four words it changes before
 // its first write, so a list change claimed by the sequencer can drop it until then, and it
 // restarts later from the pending vector. A move that has written finishes first, which
-// takes three more port cycles, and the engine reports not ready meanwhile.
+// takes three more port cycles, and the engine reports not ready meanwhile. A claimed move
+// (the victim of a full probe window, which keeps its place in the pool) runs the same
+// schedule at once and cannot be dropped. It is committed from the claim, so until its last
+// write the engine reports not ready and pending_empty stays low, which holds the last frame
+// marker of a frame as a pending bit would.
 module vhm_bank_lru
   import vhm_pkg::*;
 (
@@ -18,6 +22,7 @@
   input  logic                    claim,
   input  logic                    unlink,
   input  logic                    link,
+  input  logic                    move,
   input  logic [POOL_W-1:0]       block,
   input  logic [BUCKET_W-1:0]     bucket,
   input  logic [1:0]              way,
@@ -33,6 +38,7 @@
   output logic [BUCKET_W-1:0]     tail_bucket,
   output logic [1:0]              tail_way,
   output logic [POOL_W:0]         count,
+  output logic [STAMP_W-1:0]      read_stamp,
   output logic [POOL_BLOCKS-1:0]  touched,
   output logic                    pending_empty
 );
@@ -252,7 +258,9 @@
       ram_we     = 1'b0;
       move_write = 1'b0;
       move_done  = 1'b0;
-      if (unlink) begin
+      if (move) begin
+        state_next = LRU_MOVE_READ_X;
+      end else if (unlink) begin
         state_next = LRU_UNLINK;
       end else begin
         state_next = LRU_LINK_WRITE;
@@ -274,7 +282,7 @@
       load_tail_q <= 1'b0;
 
       if (claim || move_done) begin
-        committed_q <= 1'b0;
+        committed_q <= claim && move;
       end else if (move_write) begin
         committed_q <= 1'b1;
       end
@@ -332,6 +340,9 @@
     if (state_q == LRU_IDLE) begin
       move_q <= pending_first;
     end
+    if (claim && move) begin
+      move_q <= block;
+    end
     if (state_q == LRU_MOVE_READ_PREV) begin
       move_word_q <= ram_rd_data[18:0];
     end
@@ -380,7 +391,8 @@
   assign tail_bucket   = tail_word_q[10:6];
   assign tail_way      = tail_word_q[12:11];
   assign count         = count_q;
+  assign read_stamp    = ram_rd_data[27:19];
   assign touched       = touched_q;
-  assign pending_empty = pending_q == '0;
+  assign pending_empty = pending_q == '0 && !committed_q;
 
 endmodule
--- rtl/vhm_bank_probe.sv
+++ rtl/vhm_bank_probe.sv
@@ -7,7 +7,9 @@
 // stage 2 and takes the stage-1 read slot, so the stage-2 entry moves ahead of it. A younger
 // marker or update of the same key that moves ahead this way re-probes behind the older one.
 // Stage 4 forwards from stages 5 and 6, which hold the two older voxel writes that had not
-// landed when its pool read was issued.
+// landed when its pool read was issued. Stage 2 also ranks the four ways by age class, and a
+// bucket-0 miss carries its oldest slot into the bucket-1 pass, so that a full window can
+// name its victim.
 module vhm_bank_probe
   import vhm_pkg::*;
 (
@@ -55,7 +57,8 @@
   output logic [KEY_W-1:0]         alloc_key,
   output logic [BUCKET_W-1:0]      alloc_bucket,
   output logic [1:0]               alloc_way,
-  output logic                     drop,
+  output logic                     alloc_window,
+  output logic [POOL_W-1:0]        alloc_block,
 
   // Markers
   output logic                     marker_valid,
@@ -64,7 +67,11 @@
   input  logic                     frame_last
 );
 
+  // The revision 2 fields lead, so that every base field keeps its bits and its register names
   typedef struct packed {
+    logic [AGE_W-1:0]     oldest_age;
+    logic [1:0]           oldest_way;
+    logic [POOL_W-1:0]    oldest_block;
     logic [1:0]           kind;
     logic                 sign;
     logic [LANE_ID_W-1:0] lane;
@@ -106,6 +113,8 @@
   logic [WAYS-1:0]      s3_hit_q;
   logic [WAYS-1:0]      s3_free_q;
   logic [POOL_W-1:0]    s3_index_q [WAYS];
+  logic [AGE_W-1:0]     s3_oldest_age_q;
+  logic [1:0]           s3_oldest_way_q;
   logic                 s4_valid_q;
   modify_t              s4_q;
   logic                 s5_valid_q;
@@ -116,6 +125,9 @@
   logic [WAYS-1:0]      s2_hit;
   logic [WAYS-1:0]      s2_free;
   logic [POOL_W-1:0]    s2_index [WAYS];
+  logic [AGE_W-1:0]     s2_age [WAYS];
+  logic [AGE_W-1:0]     s2_oldest_age;
+  logic [1:0]           s2_oldest_way;
   logic                 s2_marker;
   logic                 s3_update;
   logic                 s3_marker;
@@ -123,8 +135,9 @@
   logic                 s3_rotate;
   logic                 s3_commit;
   logic                 s3_window_miss;
-  logic                 s3_drop;
   logic                 s3_free_any;
+  logic [POOL_W-1:0]    s3_oldest_block;
+  logic                 oldest_in_bucket1;
   logic                 marker_wait;
   logic                 freeze;
   logic                 issue;
@@ -157,6 +170,9 @@
     head.bucket1 = hash1(head.key);
     head.phase   = 1'b0;
     head.free0   = '0;
+    head.oldest_age   = '0;
+    head.oldest_way   = '0;
+    head.oldest_block = '0;
   end
 
   assign head_update = head.kind == KIND_UPDATE;
@@ -168,9 +184,26 @@
                     && bucket_rd_data[w*ENTRY_W +: KEY_W] == s2_q.key;
       s2_free[w]  = !bucket_rd_data[w*ENTRY_W+42];
       s2_index[w] = bucket_rd_data[w*ENTRY_W+36 +: POOL_W];
+      s2_age[w]   = bucket_rd_data[w*ENTRY_W+43 +: AGE_W];
     end
   end
 
+  // Oldest way, the lower way on equal classes
+  always_comb begin
+    logic             upper01;
+    logic             upper23;
+    logic             upper;
+    logic [AGE_W-1:0] age01;
+    logic [AGE_W-1:0] age23;
+    upper01       = s2_age[1] > s2_age[0];
+    upper23       = s2_age[3] > s2_age[2];
+    age01         = upper01 ? s2_age[1] : s2_age[0];
+    age23         = upper23 ? s2_age[3] : s2_age[2];
+    upper         = age23 > age01;
+    s2_oldest_way = upper ? {1'b1, upper23} : {1'b0, upper01};
+    s2_oldest_age = upper ? age23 : age01;
+  end
+
   assign s2_marker = s2_q.kind != KIND_UPDATE;
 
   // Stage 3: resolve
@@ -182,8 +215,7 @@
                           || (s3_update && !s3_q.phase && !s3_any_hit);
   assign s3_commit      = s3_update && !s3_redo_q && s3_any_hit;
   assign s3_window_miss = s3_update && !s3_redo_q && s3_q.phase && !s3_any_hit;
-  assign s3_drop        = s3_window_miss && !s3_free_any;
-  assign alloc_need     = s3_window_miss && s3_free_any;
+  assign alloc_need     = s3_window_miss;
 
   // The last frame marker of a frame waits for the pending moves, so that no stamp is written
   // with the next frame's number.
@@ -223,6 +255,9 @@
     s2_next       = s3_q;
     s2_next.phase = !s3_redo_q;
     s2_next.free0 = s3_redo_q ? '0 : s3_free_q;
+    s2_next.oldest_age   = s3_oldest_age_q;
+    s2_next.oldest_way   = s3_oldest_way_q;
+    s2_next.oldest_block = s3_oldest_block;
     s3_next       = s2_q;
   end
 
@@ -262,6 +297,8 @@
       s3_q      <= s3_next;
       s3_hit_q  <= s2_hit;
       s3_free_q <= s2_free;
+      s3_oldest_age_q <= s2_oldest_age;
+      s3_oldest_way_q <= s2_oldest_way;
       for (int w = 0; w < WAYS; w++) begin
         s3_index_q[w] <= s2_index[w];
       end
@@ -377,9 +414,15 @@
   assign pool_wr_data = {8{s5_q.value}};
   assign pool_wr_mask = 64'hFF << {s5_q.offset[2:0], 3'b000};
 
-  // Sequencer and marker outputs
-  assign alloc_key    = s3_q.key;
-  assign alloc_bucket = (|s3_q.free0) ? s3_q.bucket0 : s3_q.bucket1;
+  // Sequencer and marker outputs. With no free way the older of the two oldest slots is the
+  // victim, bucket 0 on equal classes.
+  assign s3_oldest_block   = s3_index_q[s3_oldest_way_q];
+  assign oldest_in_bucket1 = s3_oldest_age_q > s3_q.oldest_age;
+  assign alloc_window      = !s3_free_any;
+  assign alloc_block       = oldest_in_bucket1 ? s3_oldest_block : s3_q.oldest_block;
+  assign alloc_key         = s3_q.key;
+  assign alloc_bucket      = (|s3_q.free0) || (alloc_window && !oldest_in_bucket1)
+                             ? s3_q.bucket0 : s3_q.bucket1;
 
   always_comb begin
     logic [WAYS-1:0] ways;
@@ -390,9 +433,11 @@
         alloc_way = 2'(w);
       end
     end
+    if (alloc_window) begin
+      alloc_way = oldest_in_bucket1 ? s3_oldest_way_q : s3_q.oldest_way;
+    end
   end
 
-  assign drop         = !freeze && s3_drop;
   assign marker_valid = !freeze && s3_marker && s3_q.kind != 2'd3;
   assign marker_flush = s3_q.kind == KIND_FLUSH;
   assign marker_lane  = s3_q.lane;
--- rtl/vhm_bank_sequencer.sv
+++ rtl/vhm_bank_sequencer.sv
@@ -1,11 +1,12 @@
 // Allocation and eviction sequencer, free list and age sweep
 //
 // Every change to the bucket and pool tables outside the probe pipeline's own byte writes
-// runs here while the pipeline is held: allocation (from the free list, or reusing the LRU
-// tail), idle and flush evictions of the tail, and the age sweep. An operation takes the
-// four steps V0 to V3: read and invalidate the victim's entry, copy its first word while
-// zeroing the new block's first word and writing the new entry, then the second words, then
-// capture the last data. The pipeline is released in V3 and re-probes every held update.
+// runs here while the pipeline is held: allocation (from the free list, reusing the LRU tail,
+// or reusing the oldest slot of a full probe window), idle and flush evictions of the tail,
+// and the age sweep. An operation takes the four steps V0 to V3: read and invalidate the
+// victim's entry, copy its first word while zeroing the new block's first word and writing the
+// new entry, then the second words, then capture the last data. The pipeline is released in V3
+// and re-probes every held update.
 module vhm_bank_sequencer
   import vhm_pkg::*;
 (
@@ -17,6 +18,8 @@
   input  logic [KEY_W-1:0]          alloc_key,
   input  logic [BUCKET_W-1:0]       alloc_bucket,
   input  logic [1:0]                alloc_way,
+  input  logic                      alloc_window,
+  input  logic [POOL_W-1:0]         alloc_block,
   input  logic                      flush_start,
   input  logic                      sweep_request,
   input  logic [7:0]                idle_frames,
@@ -30,9 +33,11 @@
   input  logic [BUCKET_W-1:0]       lru_tail_bucket,
   input  logic [1:0]                lru_tail_way,
   input  logic [POOL_W:0]           lru_count,
+  input  logic [STAMP_W-1:0]        lru_read_stamp,
   output logic                      lru_claim,
   output logic                      lru_unlink,
   output logic                      lru_link,
+  output logic                      lru_move,
   output logic [POOL_W-1:0]         lru_block,
   output logic [BUCKET_W-1:0]       lru_bucket,
   output logic [1:0]                lru_way,
@@ -40,6 +45,7 @@
   // Probe pipeline
   output logic                      hold,
   output logic                      idle_wait,
+  output logic                      drop,
 
   // Bucket macros
   output logic [WAYS-1:0]           bucket_rd_en,
@@ -92,10 +98,12 @@
   // Latched operation
   logic                    op_victim_q;
   logic                    op_alloc_q;
+  logic                    op_window_q;
   logic [1:0]              op_reason_q;
   logic [BUCKET_W-1:0]     victim_bucket_q;
   logic [1:0]              victim_way_q;
   logic [STAMP_W-1:0]      victim_stamp_q;
+  logic                    victim_touched_q;
   logic [POOL_W-1:0]       block_q;
   logic [KEY_W-1:0]        key_q;
   logic [BUCKET_W-1:0]     bucket_q;
@@ -114,8 +122,10 @@
   logic                    start;
   logic                    start_alloc;
   logic                    start_victim;
+  logic                    start_window;
   logic [1:0]              start_reason;
   logic                    finish_flush;
+  logic [POOL_W-1:0]       victim_block;
   logic [POOL_W-1:0]       start_block;
   logic [WAYS-1:0]         entry_valid;
   logic [AGE_W-1:0]        entry_age [WAYS];
@@ -176,10 +186,10 @@
         if (sweep_pending_q) begin
           state_next = SEQ_WAIT;
         end else if (alloc_need) begin
-          if (free_any ? lru_ready : victim_ready) begin
+          if (free_any && !alloc_window ? lru_ready : victim_ready) begin
             start        = 1'b1;
             start_alloc  = 1'b1;
-            start_victim = !free_any;
+            start_victim = !free_any || alloc_window;
           end else begin
             idle_wait = 1'b1;
           end
@@ -234,7 +244,11 @@
     end
   end
 
-  assign start_block = start_victim ? lru_tail : free_first;
+  // A full window's victim keeps its block, bucket and way, so it is evicted and allocated in
+  // place, and the LRU engine moves it to the head as if it had been touched.
+  assign start_window = start_alloc && alloc_window;
+  assign victim_block = start_window ? alloc_block : lru_tail;
+  assign start_block  = start_victim ? victim_block : free_first;
 
   // State, free list, flush and sweep flags
   always_ff @(posedge clk) begin
@@ -278,16 +292,18 @@
 
   always_ff @(posedge clk) begin
     if (start) begin
-      op_victim_q     <= start_victim;
-      op_alloc_q      <= start_alloc;
-      op_reason_q     <= start_reason;
-      victim_bucket_q <= lru_tail_bucket;
-      victim_way_q    <= lru_tail_way;
-      victim_stamp_q  <= lru_tail_stamp;
-      block_q         <= start_block;
-      key_q           <= alloc_key;
-      bucket_q        <= alloc_bucket;
-      way_q           <= alloc_way;
+      op_victim_q      <= start_victim;
+      op_alloc_q       <= start_alloc;
+      op_window_q      <= start_window;
+      op_reason_q      <= start_reason;
+      victim_bucket_q  <= start_window ? alloc_bucket : lru_tail_bucket;
+      victim_way_q     <= start_window ? alloc_way : lru_tail_way;
+      victim_stamp_q   <= lru_tail_stamp;
+      victim_touched_q <= touched[victim_block];
+      block_q          <= start_block;
+      key_q            <= alloc_key;
+      bucket_q         <= alloc_bucket;
+      way_q            <= alloc_way;
     end
   end
 
@@ -295,6 +311,7 @@
   assign lru_claim  = start;
   assign lru_unlink = start_victim;
   assign lru_link   = start_alloc;
+  assign lru_move   = start_window;
   assign lru_block  = start_block;
   assign lru_bucket = alloc_bucket;
   assign lru_way    = alloc_way;
@@ -357,16 +374,19 @@
   assign pool_wr_en = op_alloc_q && (state_q == SEQ_V1 || state_q == SEQ_V2);
   assign pool_addr  = {block_q, state_q == SEQ_V2};
 
-  // Eviction buffer
+  // Eviction buffer. A touched victim takes the current frame as its stamp, since its move to
+  // the head may not have written yet. Another window victim takes the stamp of its own LRU
+  // word, which the engine reads in V0 and shows in V1.
   assign header_load   = op_victim_q && state_q == SEQ_V1;
   assign header_key    = victim_key;
   assign header_age    = victim_age;
-  assign header_stamp  = victim_stamp_q;
+  assign header_stamp  = victim_touched_q ? frame : op_window_q ? lru_read_stamp : victim_stamp_q;
   assign header_reason = op_reason_q;
   assign low_load      = op_victim_q && state_q == SEQ_V2;
   assign high_load     = op_victim_q && state_q == SEQ_V3;
   assign data_word     = pool_rd_data;
 
   assign flush_done = flush_done_q;
+  assign drop       = start_window;
 
 endmodule
--- rtl/vhm_ray.sv
+++ rtl/vhm_ray.sv
@@ -50,9 +50,11 @@
 
   // Ring node and configuration
   logic [7:0]  step_copy;
+  logic [7:0]  range_max_copy;
   logic        step_load;
   logic [15:0] points_in_q;
   logic [15:0] points_discarded_q;
+  logic [15:0] points_dropped_q;
 
   vhm_ray_ring u_ring (
     .ring_clk         (ring_clk),
@@ -64,9 +66,11 @@
     .ring_out_data    (ring_out_data),
     .ring_out_valid   (ring_out_valid),
     .step             (step_copy),
+    .range_max        (range_max_copy),
     .step_load        (step_load),
     .points_in        (points_in_q),
-    .points_discarded (points_discarded_q)
+    .points_discarded (points_discarded_q),
+    .points_dropped   (points_dropped_q)
   );
 
   // STEP changes only while no point is between the buffer and the lanes
@@ -233,6 +237,10 @@
   logic [71:0] stride_16;
   logic [15:0] mask_16;
   logic [59:0] point_16;
+  logic        frame_token_4;
+
+  // Icarus gives an unknown for a package constant compared inside a port connection
+  assign frame_token_4 = stage_valid_q[4] && stage_kind_q[4] == KIND_FRAME;
 
   vhm_ray_diff u_diff (
     .clk       (geo_clk),
@@ -255,6 +263,8 @@
     .clk          (clk),
     .geo_clk      (geo_clk),
     .step         (step_q),
+    .range_max    (range_max_copy),
+    .frame_token  (frame_token_4),
     .range_sq     (range_4),
     .diff         (diff_4),
     .point        (point_4),
@@ -302,6 +312,15 @@
     end
   end
 
+  // Points dropped by the range limit, counted as the lanes take them
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      points_dropped_q <= 16'd0;
+    end else if (take && stage_kind_q[STAGES] == KIND_UPDATE && !mask_16[0]) begin
+      points_dropped_q <= points_dropped_q + 16'd1;
+    end
+  end
+
   // Lanes
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     // Icarus fails to elaborate a genvar compare on a port, so it goes through a constant
--- rtl/vhm_ray_range.sv
+++ rtl/vhm_ray_range.sv
@@ -2,12 +2,16 @@
 //
 // Sample k (1 to 15) stays on the sensor side of the point when 16 * (k * STEP)^2 < r2. The
 // fifteen thresholds depend on STEP alone, so we keep them in flops and recompute them in two
-// cycles whenever STEP changes, which only happens while the pipeline is empty. The registered
-// r2 stays here, beside the ring node, for a later range limit.
+// cycles whenever STEP changes, which only happens while the pipeline is empty. A point whose
+// r2 is beyond RANGE_MAX leaves with its whole mask clear, so the lanes send nothing for it.
+// The stage takes RANGE_MAX from the clk-side copy as each frame token leaves it, so every
+// point of a frame is checked against one value.
 module vhm_ray_range (
   input  logic        clk,
   input  logic        geo_clk,
   input  logic [7:0]  step,
+  input  logic [7:0]  range_max,
+  input  logic        frame_token,
   input  logic [41:0] range_sq,
   input  logic [62:0] diff,
   input  logic [59:0] point,
@@ -29,6 +33,18 @@
     end
   end
 
+  // Range limit, in steps of 2^24 of r2
+  logic [7:0] range_max_q;
+  logic       far;
+
+  always_ff @(posedge geo_clk) begin
+    if (frame_token) begin
+      range_max_q <= range_max;
+    end
+  end
+
+  assign far = range_max_q != 8'd0 && (range_sq[41:32] != 10'd0 || range_sq[31:24] > range_max_q);
+
   // Truncation and leading pair
   logic [15:0] mask;
   logic [20:0] pair_nonzero;
@@ -36,9 +52,9 @@
   logic [20:0] pair;
 
   always_comb begin
-    mask[0] = 1'b1;
+    mask[0] = !far;
     for (int k = 1; k < 16; k++) begin
-      mask[k] = range_sq[41:28] != 14'd0 || range_sq[27:0] > {threshold_q[k], 4'd0};
+      mask[k] = !far && (range_sq[41:28] != 14'd0 || range_sq[27:0] > {threshold_q[k], 4'd0});
     end
   end
 
--- rtl/vhm_ray_ring.sv
+++ rtl/vhm_ray_ring.sv
@@ -1,8 +1,8 @@
 // RAY ring node, its registers and the crossings to and from clk
 //
-// STEP lives in ring_clk flops and is copied to clk continuously. The two point counters are
-// copied the other way into a shadow, and reading a counter's low byte captures its high byte,
-// so a 16-bit value read in two packets never tears.
+// STEP and RANGE_MAX live in ring_clk flops and are copied to clk continuously in one bundle.
+// The three point counters are copied the other way into a shadow, and reading a counter's low
+// byte captures its high byte, so a 16-bit value read in two packets never tears.
 module vhm_ray_ring (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -13,9 +13,11 @@
   output logic [7:0]  ring_out_data,
   output logic        ring_out_valid,
   output logic [7:0]  step,
+  output logic [7:0]  range_max,
   output logic        step_load,
   input  logic [15:0] points_in,
-  input  logic [15:0] points_discarded
+  input  logic [15:0] points_discarded,
+  input  logic [15:0] points_dropped
 );
 
   import vhm_pkg::*;
@@ -24,10 +26,13 @@
   localparam logic [7:0] NODE_ID = NODE_RAY;
 
   localparam logic [7:0] ADDR_STEP           = 8'h00;
+  localparam logic [7:0] ADDR_RANGE_MAX      = 8'h02;
   localparam logic [7:0] ADDR_IN_LOW         = 8'h04;
   localparam logic [7:0] ADDR_IN_HIGH        = 8'h05;
   localparam logic [7:0] ADDR_DISCARDED_LOW  = 8'h06;
   localparam logic [7:0] ADDR_DISCARDED_HIGH = 8'h07;
+  localparam logic [7:0] ADDR_DROPPED_LOW    = 8'h08;
+  localparam logic [7:0] ADDR_DROPPED_HIGH   = 8'h09;
 
   logic [7:0] reg_addr;
   logic       reg_wr;
@@ -50,8 +55,10 @@
     .reg_rdata  (reg_rdata)
   );
 
-  // STEP
-  logic [7:0] step_q;
+  // STEP and RANGE_MAX
+  logic [7:0]  step_q;
+  logic [7:0]  range_max_q;
+  logic [15:0] config_copy;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -61,32 +68,44 @@
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      range_max_q <= 8'd0;
+    end else if (reg_wr && reg_addr == ADDR_RANGE_MAX) begin
+      range_max_q <= reg_wdata;
+    end
+  end
+
   vhm_cdc_bundle #(
-    .WIDTH (8)
+    .WIDTH (16)
   ) u_step_cdc (
     .src_clk   (ring_clk),
     .src_rst_n (ring_rst_n),
-    .src_data  (step_q),
+    .src_data  ({range_max_q, step_q}),
     .dst_clk   (clk),
     .dst_rst_n (rst_n),
-    .dst_data  (step),
+    .dst_data  (config_copy),
     .dst_load  (step_load)
   );
 
+  assign step      = config_copy[7:0];
+  assign range_max = config_copy[15:8];
+
   // Counter shadows
-  logic [31:0] shadow;
+  logic [47:0] shadow;
   logic        shadow_load;
   logic        shadow_valid_q;
   logic [7:0]  in_high_q;
   logic [7:0]  discarded_high_q;
-  logic [31:0] counts;
+  logic [7:0]  dropped_high_q;
+  logic [47:0] counts;
 
   vhm_cdc_bundle #(
-    .WIDTH (32)
+    .WIDTH (48)
   ) u_count_cdc (
     .src_clk   (clk),
     .src_rst_n (rst_n),
-    .src_data  ({points_discarded, points_in}),
+    .src_data  ({points_dropped, points_discarded, points_in}),
     .dst_clk   (ring_clk),
     .dst_rst_n (ring_rst_n),
     .dst_data  (shadow),
@@ -101,27 +120,33 @@
     end
   end
 
-  assign counts = shadow_valid_q ? shadow : 32'd0;
+  assign counts = shadow_valid_q ? shadow : 48'd0;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       in_high_q        <= 8'd0;
       discarded_high_q <= 8'd0;
+      dropped_high_q   <= 8'd0;
     end else if (reg_rd && reg_addr == ADDR_IN_LOW) begin
       in_high_q <= counts[15:8];
     end else if (reg_rd && reg_addr == ADDR_DISCARDED_LOW) begin
       discarded_high_q <= counts[31:24];
+    end else if (reg_rd && reg_addr == ADDR_DROPPED_LOW) begin
+      dropped_high_q <= counts[47:40];
     end
   end
 
-  // Read data, RANGE_MAX and unknown addresses read 0
+  // Read data, unknown addresses read 0
   always_comb begin
     case (reg_addr)
       ADDR_STEP:           reg_rdata = step_q;
+      ADDR_RANGE_MAX:      reg_rdata = range_max_q;
       ADDR_IN_LOW:         reg_rdata = counts[7:0];
       ADDR_IN_HIGH:        reg_rdata = in_high_q;
       ADDR_DISCARDED_LOW:  reg_rdata = counts[23:16];
       ADDR_DISCARDED_HIGH: reg_rdata = discarded_high_q;
+      ADDR_DROPPED_LOW:    reg_rdata = counts[39:32];
+      ADDR_DROPPED_HIGH:   reg_rdata = dropped_high_q;
       default:             reg_rdata = 8'd0;
     endcase
   end
--- rtl/vhm_top_ring.sv
+++ rtl/vhm_top_ring.sv
@@ -34,7 +34,7 @@
 
   localparam logic [7:0] NODE_ID  = NODE_TOP;
   localparam logic [7:0] BLOCK_ID = 8'h56;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // clk side
   logic             flush_pulse;
