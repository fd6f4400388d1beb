// Allocation and eviction sequencer, free list and age sweep
//
// Every change to the bucket and pool tables outside the probe pipeline's own byte writes
// runs here while the pipeline is held: allocation (from the free list, or reusing the LRU
// tail), idle and flush evictions of the tail, and the age sweep. An operation takes the
// four steps V0 to V3: read and invalidate the victim's entry, copy its first word while
// zeroing the new block's first word and writing the new entry, then the second words, then
// capture the last data. The pipeline is released in V3 and re-probes every held update.
module vhm_bank_sequencer
  import vhm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Requests
  input  logic                      alloc_need,
  input  logic [KEY_W-1:0]          alloc_key,
  input  logic [BUCKET_W-1:0]       alloc_bucket,
  input  logic [1:0]                alloc_way,
  input  logic                      flush_start,
  input  logic                      sweep_request,
  input  logic [7:0]                idle_frames,
  input  logic [STAMP_W-1:0]        frame,
  input  logic [POOL_BLOCKS-1:0]    touched,

  // LRU engine
  input  logic                      lru_ready,
  input  logic [POOL_W-1:0]         lru_tail,
  input  logic [STAMP_W-1:0]        lru_tail_stamp,
  input  logic [BUCKET_W-1:0]       lru_tail_bucket,
  input  logic [1:0]                lru_tail_way,
  input  logic [POOL_W:0]           lru_count,
  output logic                      lru_claim,
  output logic                      lru_unlink,
  output logic                      lru_link,
  output logic [POOL_W-1:0]         lru_block,
  output logic [BUCKET_W-1:0]       lru_bucket,
  output logic [1:0]                lru_way,

  // Probe pipeline
  output logic                      hold,
  output logic                      idle_wait,

  // Bucket macros
  output logic [WAYS-1:0]           bucket_rd_en,
  output logic [BUCKET_W-1:0]       bucket_rd_addr,
  input  logic [ENTRY_W*WAYS-1:0]   bucket_rd_data,
  output logic [WAYS-1:0]           bucket_wr_en,
  output logic [BUCKET_W-1:0]       bucket_wr_addr,
  output logic [ENTRY_W*WAYS-1:0]   bucket_wr_data,
  output logic [ENTRY_W*WAYS-1:0]   bucket_wr_mask,

  // Pool macros
  output logic                      pool_rd_en,
  output logic                      pool_wr_en,
  output logic [6:0]                pool_addr,
  input  logic [255:0]              pool_rd_data,

  // Eviction buffer
  input  logic                      evict_free,
  output logic                      header_load,
  output logic [KEY_W-1:0]          header_key,
  output logic [STAMP_W-1:0]        header_stamp,
  output logic [1:0]                header_reason,
  output logic [AGE_W-1:0]          header_age,
  output logic                      low_load,
  output logic                      high_load,
  output logic [255:0]              data_word,

  output logic                      flush_done
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_V0,
    SEQ_V1,
    SEQ_V2,
    SEQ_V3,
    SEQ_SWEEP
  } seq_state_e;

  seq_state_e              state_q;
  seq_state_e              state_next;
  logic                    wait_sweep_q;
  logic                    flush_active_q;
  logic                    sweep_pending_q;
  logic                    flush_done_q;
  logic [POOL_BLOCKS-1:0]  free_q;
  logic [5:0]              sweep_q;

  // Latched operation
  logic                    op_victim_q;
  logic                    op_alloc_q;
  logic [1:0]              op_reason_q;
  logic [BUCKET_W-1:0]     victim_bucket_q;
  logic [1:0]              victim_way_q;
  logic [STAMP_W-1:0]      victim_stamp_q;
  logic [POOL_W-1:0]       block_q;
  logic [KEY_W-1:0]        key_q;
  logic [BUCKET_W-1:0]     bucket_q;
  logic [1:0]              way_q;

  logic                    free_any;
  logic                    free_any_q;
  logic [POOL_W-1:0]       free_next;
  logic [POOL_W-1:0]       free_first_q;
  logic [POOL_W-1:0]       free_first;
  logic [STAMP_W-1:0]      tail_age;
  logic                    tail_old_q;
  logic [POOL_W-1:0]       tail_seen_q;
  logic                    idle_candidate;
  logic                    victim_ready;
  logic                    start;
  logic                    start_alloc;
  logic                    start_victim;
  logic [1:0]              start_reason;
  logic                    finish_flush;
  logic [POOL_W-1:0]       start_block;
  logic [WAYS-1:0]         entry_valid;
  logic [AGE_W-1:0]        entry_age [WAYS];
  logic [KEY_W-1:0]        victim_key;
  logic [AGE_W-1:0]        victim_age;

  // Free list. The first free block is looked up a cycle ahead, which is safe because the
  // list only changes when an operation starts and operations are at least four cycles apart.
  always_comb begin
    free_next = '0;
    for (int b = POOL_BLOCKS - 1; b >= 0; b--) begin
      if (free_q[b]) begin
        free_next = POOL_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_any_q   <= 1'b1;
      free_first_q <= '0;
    end else begin
      free_any_q   <= |free_q;
      free_first_q <= free_next;
    end
  end

  assign free_any   = free_any_q;
  assign free_first = free_first_q;

  // Idle tail. The age compare is registered together with the tail it was made for, so a
  // changed tail waits one cycle rather than inherit the old tail's result.
  assign tail_age = frame - lru_tail_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_old_q <= 1'b0;
    end else begin
      tail_old_q <= idle_frames != 8'd0 && lru_count != '0 && tail_age > {1'b0, idle_frames};
    end
    tail_seen_q <= lru_tail;
  end

  assign idle_candidate = tail_old_q && tail_seen_q == lru_tail && !touched[lru_tail];
  assign victim_ready   = lru_ready && evict_free;

  // Start decision
  always_comb begin
    state_next   = state_q;
    start        = 1'b0;
    start_alloc  = 1'b0;
    start_victim = 1'b0;
    start_reason = REASON_ALLOCATE;
    finish_flush = 1'b0;
    idle_wait    = 1'b0;
    case (state_q)
      SEQ_IDLE: begin
        if (sweep_pending_q) begin
          state_next = SEQ_WAIT;
        end else if (alloc_need) begin
          if (free_any ? lru_ready : victim_ready) begin
            start        = 1'b1;
            start_alloc  = 1'b1;
            start_victim = !free_any;
          end else begin
            idle_wait = 1'b1;
          end
        end else if (flush_active_q) begin
          if (lru_count != '0) begin
            if (victim_ready) begin
              start        = 1'b1;
              start_victim = 1'b1;
              start_reason = REASON_FLUSH;
            end
          end else if (evict_free) begin
            finish_flush = 1'b1;
          end
        end else if (idle_candidate) begin
          state_next = SEQ_WAIT;
        end
      end
      SEQ_WAIT: begin
        if (wait_sweep_q) begin
          state_next = SEQ_SWEEP;
        end else if (!idle_candidate) begin
          state_next = SEQ_IDLE;
        end else if (victim_ready) begin
          start        = 1'b1;
          start_victim = 1'b1;
          start_reason = REASON_IDLE;
        end
      end
      SEQ_V0: begin
        state_next = SEQ_V1;
      end
      SEQ_V1: begin
        state_next = SEQ_V2;
      end
      SEQ_V2: begin
        state_next = SEQ_V3;
      end
      SEQ_V3: begin
        state_next = SEQ_IDLE;
      end
      SEQ_SWEEP: begin
        if (sweep_q == 6'd32) begin
          state_next = SEQ_IDLE;
        end
      end
      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
    if (start) begin
      state_next = SEQ_V0;
    end
  end

  assign start_block = start_victim ? lru_tail : free_first;

  // State, free list, flush and sweep flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= SEQ_IDLE;
      wait_sweep_q    <= 1'b0;
      flush_active_q  <= 1'b0;
      sweep_pending_q <= 1'b0;
      flush_done_q    <= 1'b0;
      free_q          <= '1;
      sweep_q         <= 6'd0;
    end else begin
      state_q      <= state_next;
      flush_done_q <= finish_flush;
      if (state_q == SEQ_IDLE && state_next == SEQ_WAIT) begin
        wait_sweep_q <= sweep_pending_q;
      end
      if (flush_start) begin
        flush_active_q <= 1'b1;
      end else if (finish_flush) begin
        flush_active_q <= 1'b0;
      end
      if (sweep_request) begin
        sweep_pending_q <= 1'b1;
      end else if (state_q == SEQ_WAIT && wait_sweep_q) begin
        sweep_pending_q <= 1'b0;
      end
      if (state_q == SEQ_SWEEP) begin
        sweep_q <= sweep_q + 6'd1;
      end else begin
        sweep_q <= 6'd0;
      end
      if (start && start_alloc && !start_victim) begin
        free_q[free_first] <= 1'b0;
      end
      if (start && !start_alloc) begin
        free_q[lru_tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_victim_q     <= start_victim;
      op_alloc_q      <= start_alloc;
      op_reason_q     <= start_reason;
      victim_bucket_q <= lru_tail_bucket;
      victim_way_q    <= lru_tail_way;
      victim_stamp_q  <= lru_tail_stamp;
      block_q         <= start_block;
      key_q           <= alloc_key;
      bucket_q        <= alloc_bucket;
      way_q           <= alloc_way;
    end
  end

  // LRU list change, taken at the start so that no move can begin writing in between
  assign lru_claim  = start;
  assign lru_unlink = start_victim;
  assign lru_link   = start_alloc;
  assign lru_block  = start_block;
  assign lru_bucket = alloc_bucket;
  assign lru_way    = alloc_way;

  // Pipeline hold
  assign hold = flush_active_q || sweep_pending_q || (state_q != SEQ_IDLE && state_q != SEQ_V3);

  // Bucket macros. Each way is compared with the latched way and written through a fixed
  // slice. A slice at a variable offset on the left side comes out of the synthesis front end
  // as a shift by a negative amount, which Verilator does not simulate correctly.
  always_comb begin
    victim_key = '0;
    victim_age = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry_valid[w] = bucket_rd_data[w*ENTRY_W+42];
      entry_age[w]   = bucket_rd_data[w*ENTRY_W+43 +: AGE_W];
      if (victim_way_q == 2'(w)) begin
        victim_key = bucket_rd_data[w*ENTRY_W +: KEY_W];
        victim_age = entry_age[w];
      end
    end
  end

  always_comb begin
    bucket_rd_en   = '0;
    bucket_rd_addr = victim_bucket_q;
    bucket_wr_en   = '0;
    bucket_wr_addr = victim_bucket_q;
    bucket_wr_data = '0;
    bucket_wr_mask = '0;
    if (state_q == SEQ_V1 && op_alloc_q) begin
      bucket_wr_addr = bucket_q;
    end
    for (int w = 0; w < WAYS; w++) begin
      if (state_q == SEQ_V0 && op_victim_q && victim_way_q == 2'(w)) begin
        bucket_rd_en[w] = 1'b1;
        bucket_wr_en[w] = 1'b1;
        bucket_wr_mask[w*ENTRY_W+42] = 1'b1;
      end
      if (state_q == SEQ_V1 && op_alloc_q && way_q == 2'(w)) begin
        bucket_wr_en[w] = 1'b1;
        bucket_wr_data[w*ENTRY_W +: ENTRY_W] = {AGE_W'(0), 1'b1, block_q, key_q};
        bucket_wr_mask[w*ENTRY_W +: ENTRY_W] = '1;
      end
    end
    if (state_q == SEQ_SWEEP) begin
      bucket_rd_addr = sweep_q[4:0];
      bucket_wr_addr = 5'(sweep_q - 6'd1);
      for (int w = 0; w < WAYS; w++) begin
        bucket_rd_en[w] = sweep_q != 6'd32;
        bucket_wr_en[w] = sweep_q != 6'd0 && entry_valid[w] && entry_age[w] != 3'd7;
        bucket_wr_data[w*ENTRY_W+43 +: AGE_W] = entry_age[w] + 3'd1;
        bucket_wr_mask[w*ENTRY_W+43 +: AGE_W] = '1;
      end
    end
  end

  // Pool macros: the victim copy reads the old words on the same edges that zero them
  assign pool_rd_en = op_victim_q && (state_q == SEQ_V1 || state_q == SEQ_V2);
  assign pool_wr_en = op_alloc_q && (state_q == SEQ_V1 || state_q == SEQ_V2);
  assign pool_addr  = {block_q, state_q == SEQ_V2};

  // Eviction buffer
  assign header_load   = op_victim_q && state_q == SEQ_V1;
  assign header_key    = victim_key;
  assign header_age    = victim_age;
  assign header_stamp  = victim_stamp_q;
  assign header_reason = op_reason_q;
  assign low_load      = op_victim_q && state_q == SEQ_V2;
  assign high_load     = op_victim_q && state_q == SEQ_V3;
  assign data_word     = pool_rd_data;

  assign flush_done = flush_done_q;

endmodule
