// Properties of the BANK's LRU engine, bound into vhm_bank_lru, for either revision (revision 2
// with VHM_REVISION2 defined)
//
// The engine is the top of the proof, so every port is free in every cycle. Only the list-change
// ports carry assumptions, and touches and frame advances stay free, which admits more than the
// probe pipeline does.
module bank_lru
  import vhm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    claim,
  input  logic                    unlink,
  input  logic                    link,
  input  logic                    move,
  input  logic [POOL_W-1:0]       block,
  input  logic                    ready,
  input  logic                    touch_valid,
  input  logic [POOL_W-1:0]       touch_block,
  input  logic                    frame_advance,
  input  logic [POOL_W:0]         count,
  input  logic [POOL_BLOCKS-1:0]  touched,
  input  logic [POOL_BLOCKS-1:0]  pending,
  input  logic                    pending_empty,
  input  logic                    ram_we,
  input  logic                    move_state,
  input  logic                    move_first,
  input  logic                    move_last,
  input  logic                    move_done,
  input  logic [POOL_W-1:0]       move_block,
  input  logic                    unlinking
);

  localparam logic [POOL_W:0] FULL = POOL_BLOCKS;

  // Reset in the first cycle, later resets free
  logic first_q;

  formal_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first_q)
  );

  always_comb begin
    // Sequencer: an operation starts only on lru_ready, and it allocates, evicts or both
    if (claim) begin
      claim_ready: assume (ready);
      claim_kind: assume (link || unlink);
    end

    // Sequencer: a victim is the tail of a non-empty list (a full pool, or a flush or idle
    // eviction with lru_count not 0) or a resident window slot
    if (claim && unlink) begin
      unlink_nonempty: assume (count != '0);
    end

    // Sequencer: a block linked without a victim comes from the free list, which holds the
    // blocks that are not on the list
    if (claim && link && !unlink) begin
      link_free: assume (count < FULL);
    end
  end

  // Last cycle, for the pending and touched checks
  logic                    past_q = 1'b0;
  logic [POOL_BLOCKS-1:0]  pending_before_q;
  logic [POOL_BLOCKS-1:0]  clear_allowed_q;
  logic [POOL_BLOCKS-1:0]  set_allowed_q;
  logic                    advance_alone_q;
  logic                    touched_before_q;

  always_ff @(posedge clk) begin
    past_q           <= rst_n && !first_q;
    pending_before_q <= pending;
    clear_allowed_q  <= (move_done ? POOL_BLOCKS'(1) << move_block : '0)
                        | (claim ? POOL_BLOCKS'(1) << block : '0);
    set_allowed_q    <= touch_valid ? POOL_BLOCKS'(1) << touch_block : '0;
    advance_alone_q  <= frame_advance && !touch_valid && !claim;
    touched_before_q <= touched != '0;
  end

  // Move that has written (a claimed move counts from its claim), and the claimed move's age
  logic                    written_q;
  logic                    claimed_q;
  logic [3:0]              claimed_age_q;
  logic [POOL_W-1:0]       claimed_block_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q     <= 1'b0;
      claimed_q     <= 1'b0;
      claimed_age_q <= '0;
    end else if (claim) begin
      written_q       <= move;
      claimed_q       <= move;
      claimed_age_q   <= 4'd1;
      claimed_block_q <= block;
    end else begin
      if (move_done) begin
        written_q <= 1'b0;
        claimed_q <= 1'b0;
      end else if (move_state && ram_we) begin
        written_q <= 1'b1;
      end
      if (claimed_q && claimed_age_q != '1) begin
        claimed_age_q <= claimed_age_q + 4'd1;
      end
    end
  end

  // List length, pending bits, ready and the macro port
  always_comb begin
    if (rst_n && !first_q) begin
      count_limit: assert (count <= FULL);
      unlink_count: assert (!unlinking || count != '0);
      ready_written: assert (!(written_q && ready));
      claim_no_write: assert (!(claim && ram_we));
`ifdef VHM_REVISION2
      pending_empty_exact: assert (pending_empty == (pending == '0 && !claimed_q));
      // A claim waits for ready, which ready_written holds low until the move ends, so no claim
      // can meet a claimed move
      claimed_done: assert (!claimed_q || claimed_age_q <= 4'd8);
      claimed_block: assert (!(claimed_q && move_done) || move_block == claimed_block_q);
`else
      pending_empty_exact: assert (pending_empty == (pending == '0));
`endif
    end
    if (past_q && rst_n) begin
      pending_clear: assert ((pending_before_q & ~pending & ~clear_allowed_q) == '0);
      pending_set: assert ((~pending_before_q & pending & ~set_allowed_q) == '0);
    end
    if (past_q && advance_alone_q) begin
      touched_clear: assert (touched == '0);
    end
  end

  // Reachability
  always_comb begin
    if (rst_n && !first_q) begin
      reach_move: cover (move_done && move_last && !claimed_q);
      reach_unlink: cover (unlinking && count > 1);
      reach_claim_write: cover (claim && move_first);
      reach_touched_clear: cover (past_q && advance_alone_q && touched_before_q);
`ifdef VHM_REVISION2
      reach_claimed: cover (claimed_q && move_done && move_last);
`endif
    end
  end

endmodule

bind vhm_bank_lru bank_lru u_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .claim         (claim),
  .unlink        (unlink),
  .link          (link),
`ifdef VHM_REVISION2
  .move          (move),
`else
  .move          (1'b0),
`endif
  .block         (block),
  .ready         (ready),
  .touch_valid   (touch_valid),
  .touch_block   (touch_block),
  .frame_advance (frame_advance),
  .count         (count_q),
  .touched       (touched_q),
  .pending       (pending_q),
  .pending_empty (pending_empty),
  .ram_we        (ram_we),
  .move_state    (move_state),
  .move_first    (state_q == LRU_MOVE_WRITE_PREV),
  .move_last     (state_q == LRU_MOVE_WRITE_X),
  .move_done     (move_done),
  .move_block    (move_q),
  .unlinking     (state_q == LRU_UNLINK)
);
