// List-change rules of the BANK's sequencer at the LRU engine, for either revision (revision 2
// with VHM_REVISION2 defined)
//
// We connect the sequencer and the LRU engine as vhm_bank does and leave every other input free
// in every cycle, including the touches, so the list links can hold anything. The sequencer
// tests its free list for empty and the engine keeps a length, so the rules need the number of
// free blocks. A shadow of the free list, the length and the engine's state, with a tree of
// per-subtree free counts, carries that number.
module bank_seq
  import vhm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     alloc_need,
  input  logic [KEY_W-1:0]         alloc_key,
  input  logic [BUCKET_W-1:0]      alloc_bucket,
  input  logic [1:0]               alloc_way,
`ifdef VHM_REVISION2
  input  logic                     alloc_window,
  input  logic [POOL_W-1:0]        alloc_block,
`endif
  input  logic                     flush_start,
  input  logic                     sweep_request,
  input  logic [7:0]               idle_frames,
  input  logic [STAMP_W-1:0]       frame,
  input  logic                     evict_free,
  input  logic [ENTRY_W*WAYS-1:0]  bucket_rd_data,
  input  logic [255:0]             pool_rd_data,
  input  logic                     touch_valid,
  input  logic [POOL_W-1:0]        touch_block,
  input  logic                     frame_advance
);

  localparam logic [POOL_W:0] FULL = POOL_BLOCKS;

  // Engine and sequencer states, as encoded in the RTL
  localparam logic [3:0] LRU_IDLE            = 4'd0;
  localparam logic [3:0] LRU_UNLINK          = 4'd1;
  localparam logic [3:0] LRU_TAIL_LOAD       = 4'd2;
  localparam logic [3:0] LRU_LINK_WRITE      = 4'd3;
  localparam logic [3:0] LRU_LINK_READ_HEAD  = 4'd4;
  localparam logic [3:0] LRU_LINK_WRITE_HEAD = 4'd5;
  localparam logic [3:0] LRU_MOVE_READ_X     = 4'd6;
  localparam logic [2:0] SEQ_IDLE            = 3'd0;
  localparam logic [2:0] SEQ_WAIT            = 3'd1;
  localparam logic [2:0] SEQ_V0              = 3'd2;
  localparam logic [2:0] SEQ_V1              = 3'd3;
  localparam logic [2:0] SEQ_V2              = 3'd4;
  localparam logic [2:0] SEQ_V3              = 3'd5;

  logic                    lru_claim;
  logic                    lru_unlink;
  logic                    lru_link;
  logic                    lru_move;
  logic [POOL_W-1:0]       lru_block;
  logic [BUCKET_W-1:0]     lru_bucket;
  logic [1:0]              lru_way;
  logic                    lru_ready;
  logic [POOL_W-1:0]       lru_tail;
  logic [STAMP_W-1:0]      lru_tail_stamp;
  logic [BUCKET_W-1:0]     lru_tail_bucket;
  logic [1:0]              lru_tail_way;
  logic [POOL_W:0]         lru_count;
  logic [STAMP_W-1:0]      lru_read_stamp;
  logic [POOL_BLOCKS-1:0]  touched;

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
    .lru_claim       (lru_claim),
    .lru_unlink      (lru_unlink),
    .lru_link        (lru_link),
    .lru_block       (lru_block),
    .lru_bucket      (lru_bucket),
    .lru_way         (lru_way),
    .hold            (),
    .idle_wait       (),
    .bucket_rd_en    (),
    .bucket_rd_addr  (),
    .bucket_rd_data  (bucket_rd_data),
    .bucket_wr_en    (),
    .bucket_wr_addr  (),
    .bucket_wr_data  (),
    .bucket_wr_mask  (),
    .pool_rd_en      (),
    .pool_wr_en      (),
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
    .flush_done      ()
  );

  vhm_bank_lru u_lru (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame         (frame),
    .claim         (lru_claim),
    .unlink        (lru_unlink),
    .link          (lru_link),
`ifdef VHM_REVISION2
    .move          (lru_move),
    .read_stamp    (lru_read_stamp),
`endif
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
    .pending_empty ()
  );

`ifndef VHM_REVISION2
  assign lru_move       = 1'b0;
  assign lru_read_stamp = '0;
`endif

  // Reset in the first cycle, later resets free
  logic first_q;

  formal_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first_q)
  );

  // Internal state of the two units
  logic [POOL_BLOCKS-1:0]  free;
  logic                    free_any;
  logic [POOL_W-1:0]       free_first;
  logic [2:0]              seq_state;
  logic [2:0]              seq_state_next;
  logic                    tail_old;
  logic [3:0]              lru_state;
  logic [3:0]              lru_state_next;
  logic                    lru_op_link;

  assign free           = u_sequencer.free_q;
  assign free_any       = u_sequencer.free_any_q;
  assign free_first     = u_sequencer.free_first_q;
  assign seq_state      = 3'(u_sequencer.state_q);
  assign seq_state_next = 3'(u_sequencer.state_next);
  assign tail_old       = u_sequencer.tail_old_q;
  assign lru_state      = 4'(u_lru.state_q);
  assign lru_state_next = 4'(u_lru.state_next);
  assign lru_op_link    = u_lru.op_link_q;

  // Shadows of the state that the rules rest on. Each is loaded as the RTL loads its own
  // register, from the claim ports and the units' next states, so that the count relation below
  // can be asserted on the next cycle's values.
  logic [POOL_BLOCKS-1:0]  free_shadow_q;
  logic [POOL_BLOCKS-1:0]  free_shadow_next;
  logic                    any_shadow_q;
  logic                    any_shadow_next;
  logic [POOL_W-1:0]       first_shadow_q;
  logic [POOL_W-1:0]       first_shadow_next;
  logic [2:0]              seq_shadow_q;
  logic [2:0]              seq_shadow_next;
  logic [POOL_W:0]         count_shadow_q;
  logic [POOL_W:0]         count_shadow_next;
  logic                    listed_shadow_q;
  logic                    listed_shadow_next;
  logic [3:0]              state_shadow_q;
  logic [3:0]              state_shadow_next;
  logic                    link_shadow_q;
  logic                    link_shadow_next;
  logic                    taken;
  logic                    returned;

  assign taken    = lru_claim && lru_link && !lru_unlink && free_shadow_q[lru_block];
  assign returned = lru_claim && !lru_link && !free_shadow_q[lru_block];

  always_comb begin
    free_shadow_next   = free_shadow_q;
    any_shadow_next    = free_shadow_q != '0;
    first_shadow_next  = '0;
    seq_shadow_next    = seq_state_next;
    count_shadow_next  = count_shadow_q;
    listed_shadow_next = count_shadow_q != '0;
    state_shadow_next  = lru_state_next;
    link_shadow_next   = lru_claim ? lru_link : link_shadow_q;
    for (int b = POOL_BLOCKS - 1; b >= 0; b--) begin
      if (free_shadow_q[b]) begin
        first_shadow_next = POOL_W'(b);
      end
    end
    if (lru_claim && lru_link && !lru_unlink) begin
      free_shadow_next[lru_block] = 1'b0;
    end
    if (lru_claim && !lru_link) begin
      free_shadow_next[lru_block] = 1'b1;
    end
    if (state_shadow_q == LRU_UNLINK) begin
      count_shadow_next = count_shadow_q - 1'b1;
    end
    if (state_shadow_q == LRU_LINK_WRITE) begin
      count_shadow_next = count_shadow_q + 1'b1;
    end
    if (!rst_n) begin
      free_shadow_next   = '1;
      any_shadow_next    = 1'b1;
      first_shadow_next  = '0;
      seq_shadow_next    = SEQ_IDLE;
      count_shadow_next  = '0;
      listed_shadow_next = 1'b0;
      state_shadow_next  = LRU_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    free_shadow_q   <= free_shadow_next;
    any_shadow_q    <= any_shadow_next;
    first_shadow_q  <= first_shadow_next;
    seq_shadow_q    <= seq_shadow_next;
    count_shadow_q  <= count_shadow_next;
    listed_shadow_q <= listed_shadow_next;
    state_shadow_q  <= state_shadow_next;
    link_shadow_q   <= link_shadow_next;
  end

  // Free blocks per subtree. Level l holds 64 >> l counts of 2**l blocks, each l + 1 bits wide,
  // packed level after level. A block taken or returned changes the one count on its path at
  // every level.
  localparam int TREE_W = 183;

  function automatic int tree_base(input int level);
    tree_base = 0;
    for (int l = 1; l < level; l++) begin
      tree_base += (POOL_BLOCKS >> l) * (l + 1);
    end
  endfunction

  function automatic logic [POOL_W:0] tree_node(input logic [TREE_W-1:0] tree, input int level,
                                                 input int node);
    tree_node = (POOL_W+1)'((tree >> (tree_base(level) + node * (level + 1)))
                            & ((1 << (level + 1)) - 1));
  endfunction

  logic [TREE_W-1:0] tree_q;
  logic [TREE_W-1:0] tree_next;

  always_comb begin
    tree_next = tree_q;
    for (int l = 1; l <= POOL_W; l++) begin
      for (int n = 0; n < (POOL_BLOCKS >> l); n++) begin
        logic [POOL_W:0] value;
        value = tree_node(tree_q, l, n);
        if (32'(lru_block >> l) == n) begin
          value = value + (POOL_W+1)'(returned) - (POOL_W+1)'(taken);
        end
        if (!rst_n) begin
          value = (POOL_W+1)'(1 << l);
        end
        tree_next = (tree_next & ~(TREE_W'((1 << (l + 1)) - 1) << (tree_base(l) + n * (l + 1))))
                    | (TREE_W'(value & ((1 << (l + 1)) - 1)) << (tree_base(l) + n * (l + 1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_q <= tree_next;
  end

  // Count relation, on the shadows: every subtree count is the sum of its halves, and the free
  // blocks and the length, with the change that the engine has still to make, lie between 1
  // and 64. An unlink whose tail is already free (possible here, since touches are free and can
  // break the links) lowers that sum, and nothing raises it. The relation also carries the
  // lookahead of the first free block and the schedule of the two units after a claim.
  function automatic logic counted(
    input logic [POOL_BLOCKS-1:0] free_list,
    input logic                   any,
    input logic [POOL_W-1:0]      first,
    input logic [2:0]             seq,
    input logic [POOL_W:0]        count,
    input logic                   listed,
    input logic [3:0]             state,
    input logic                   link,
    input logic [TREE_W-1:0]      tree
  );
    logic [POOL_W+1:0] sum;
    counted = 1'b1;
    for (int n = 0; n < POOL_BLOCKS / 2; n++) begin
      if (tree_node(tree, 1, n)
          != (POOL_W+1)'(free_list[2*n]) + (POOL_W+1)'(free_list[2*n+1])) begin
        counted = 1'b0;
      end
    end
    for (int l = 2; l <= POOL_W; l++) begin
      for (int n = 0; n < (POOL_BLOCKS >> l); n++) begin
        if (tree_node(tree, l, n)
            != tree_node(tree, l - 1, 2 * n) + tree_node(tree, l - 1, 2 * n + 1)) begin
          counted = 1'b0;
        end
      end
    end
    sum = (POOL_W+2)'(tree_node(tree, POOL_W, 0)) + (POOL_W+2)'(count)
          + (POOL_W+2)'(state == LRU_LINK_WRITE);
    if (state == LRU_UNLINK && !link) begin
      sum = sum - 1'b1;
    end
    if (sum == '0 || sum > (POOL_W+2)'(POOL_BLOCKS)) begin
      counted = 1'b0;
    end

    // Free-list lookahead, stale only in V0
    if (seq != SEQ_V0 && (any != (free_list != '0) || (any && !free_list[first]))) begin
      counted = 1'b0;
    end

    // The engine's list change ends by V3, and the length is stable from then on
    case (seq)
      SEQ_V0: begin
        if (!(state == LRU_UNLINK || state == LRU_LINK_WRITE || state >= LRU_MOVE_READ_X)) begin
          counted = 1'b0;
        end
      end
      SEQ_V1: begin
        if (state == LRU_UNLINK || state == LRU_LINK_WRITE_HEAD) begin
          counted = 1'b0;
        end
      end
      SEQ_V2: begin
        if (state == LRU_UNLINK || state == LRU_TAIL_LOAD || state == LRU_LINK_WRITE) begin
          counted = 1'b0;
        end
      end
      SEQ_V3: begin
        if (state >= LRU_UNLINK && state <= LRU_LINK_READ_HEAD) begin
          counted = 1'b0;
        end
      end
      default: begin
        if (state >= LRU_UNLINK && state <= LRU_LINK_WRITE_HEAD) begin
          counted = 1'b0;
        end
      end
    endcase

    // An idle candidate was found while the list was not empty
    if ((seq == SEQ_IDLE || seq == SEQ_WAIT) && listed && count == '0) begin
      counted = 1'b0;
    end
  endfunction

  // We prove the relation by induction by hand: it is assumed in the current cycle and asserted
  // on the values that the shadows and the tree load at the next edge. PDR cannot hold a
  // relation between a 64-bit set and a count as clauses.
  always_comb begin
    if (!first_q) begin
      assume (counted(free_shadow_q, any_shadow_q, first_shadow_q, seq_shadow_q, count_shadow_q,
                      listed_shadow_q, state_shadow_q, link_shadow_q, tree_q));
    end
    count_step: assert (counted(free_shadow_next, any_shadow_next, first_shadow_next,
                                seq_shadow_next, count_shadow_next, listed_shadow_next,
                                state_shadow_next, link_shadow_next, tree_next));
  end

`ifdef VHM_REVISION2
  // Probe pipeline: the victim of a full window is the block of a valid entry. A block is linked
  // when it is allocated and unlinked when it is evicted, so the list is not empty.
  always_comb begin
    if (alloc_need && alloc_window) begin
      window_listed: assume (lru_count != '0);
    end
  end
`endif

  // The four list-change rules, then the shadows
  always_comb begin
    if (!first_q) begin
      if (lru_claim) begin
        claim_ready: assert (lru_ready);
        claim_kind: assert (lru_link || lru_unlink);
      end
      if (lru_claim && lru_unlink) begin
        unlink_nonempty: assert (lru_count != '0);
      end
      if (lru_claim && lru_link && !lru_unlink) begin
        link_free: assert (lru_count < FULL);
      end

      shadow_match: assert (free_shadow_q == free && any_shadow_q == free_any
                            && first_shadow_q == free_first && seq_shadow_q == seq_state
                            && count_shadow_q == lru_count
                            && (!tail_old || listed_shadow_q) && state_shadow_q == lru_state
                            && (state_shadow_q != LRU_UNLINK || link_shadow_q == lru_op_link));
    end
  end

  // Reachability of each case of the rules. A full pool takes 64 allocations, about 320 cycles,
  // which is out of reach of the cover task, so the allocation that reuses the tail is covered
  // only as a window allocation.
  always_comb begin
    if (!first_q && rst_n) begin
      reach_link: cover (lru_claim && lru_link && !lru_unlink && lru_count != '0);
      reach_flush_last: cover (lru_claim && lru_unlink && !lru_link && seq_state == SEQ_IDLE
                               && lru_count == 1);
      reach_idle_last: cover (lru_claim && lru_unlink && !lru_link && seq_state == SEQ_WAIT
                              && lru_count == 1);
      reach_claim_move: cover (lru_claim && lru_ready && lru_state != LRU_IDLE);
      reach_free_tail: cover (lru_claim && lru_unlink && !lru_link && free[lru_block]);
`ifdef VHM_REVISION2
      reach_window: cover (lru_claim && lru_move && lru_link && lru_unlink);
`endif
    end
  end

endmodule
