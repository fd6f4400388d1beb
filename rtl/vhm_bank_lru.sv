// LRU engine: owner of the single-port LRU macro and of the touched and pending vectors
//
// The list is doubly linked through the macro (prev, next, bucket, way, stamp per block),
// with head, tail, the tail's whole word and the length in flops, so the ends need no null
// pointer. A first touch in a frame marks a block pending, and pending blocks are moved to
// the head one at a time (lowest block first). A move reads all four words it changes before
// its first write, so a list change claimed by the sequencer can drop it until then, and it
// restarts later from the pending vector. A move that has written finishes first, which
// takes three more port cycles, and the engine reports not ready meanwhile.
module vhm_bank_lru
  import vhm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [STAMP_W-1:0]      frame,

  // List changes from the sequencer
  input  logic                    claim,
  input  logic                    unlink,
  input  logic                    link,
  input  logic [POOL_W-1:0]       block,
  input  logic [BUCKET_W-1:0]     bucket,
  input  logic [1:0]              way,
  output logic                    ready,

  // Touches from the probe pipeline
  input  logic                    touch_valid,
  input  logic [POOL_W-1:0]       touch_block,
  input  logic                    frame_advance,

  output logic [POOL_W-1:0]       tail,
  output logic [STAMP_W-1:0]      tail_stamp,
  output logic [BUCKET_W-1:0]     tail_bucket,
  output logic [1:0]              tail_way,
  output logic [POOL_W:0]         count,
  output logic [POOL_BLOCKS-1:0]  touched,
  output logic                    pending_empty
);

  typedef enum logic [3:0] {
    LRU_IDLE,
    LRU_UNLINK,
    LRU_TAIL_LOAD,
    LRU_LINK_WRITE,
    LRU_LINK_READ_HEAD,
    LRU_LINK_WRITE_HEAD,
    LRU_MOVE_READ_X,
    LRU_MOVE_READ_PREV,
    LRU_MOVE_READ_NEXT,
    LRU_MOVE_READ_HEAD,
    LRU_MOVE_WRITE_PREV,
    LRU_MOVE_WRITE_NEXT,
    LRU_MOVE_WRITE_HEAD,
    LRU_MOVE_WRITE_X
  } lru_state_e;

  localparam logic [POOL_W:0] ONE = 1;

  lru_state_e              state_q;
  lru_state_e              state_next;
  logic [POOL_W-1:0]       head_q;
  logic [POOL_W-1:0]       tail_q;
  logic [21:0]             tail_word_q;
  logic [POOL_W:0]         count_q;
  logic [POOL_BLOCKS-1:0]  touched_q;
  logic [POOL_BLOCKS-1:0]  pending_q;

  logic                    op_link_q;
  logic [POOL_W-1:0]       op_block_q;
  logic [BUCKET_W-1:0]     op_bucket_q;
  logic [1:0]              op_way_q;
  logic                    load_tail_q;

  logic [POOL_W-1:0]       move_q;
  logic [18:0]             move_word_q;
  logic [21:0]             prev_word_q;
  logic [21:0]             next_word_q;
  logic [21:0]             head_word_q;
  logic                    committed_q;

  logic                    ram_en;
  logic                    ram_we;
  logic [POOL_W-1:0]       ram_addr;
  logic [27:0]             ram_wr_data;
  logic [27:0]             ram_rd_data;

  logic [POOL_W-1:0]       pending_first;
  logic                    move_at_head;
  logic                    move_at_tail;
  logic                    prev_at_head;
  logic [POOL_W-1:0]       move_prev;
  logic [POOL_W-1:0]       move_next;
  logic                    move_state;
  logic [27:0]             prev_written;
  logic                    move_write;
  logic                    move_done;

  vhm_sram_1p_64x28 u_links (
    .clk     (clk),
    .en      (ram_en),
    .we      (ram_we),
    .addr    (ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  always_comb begin
    pending_first = '0;
    for (int b = POOL_BLOCKS - 1; b >= 0; b--) begin
      if (pending_q[b]) begin
        pending_first = POOL_W'(b);
      end
    end
  end

  assign move_at_head = move_q == head_q;
  assign move_at_tail = move_q == tail_q;
  assign move_prev    = move_word_q[5:0];
  assign move_next    = move_word_q[11:6];
  assign prev_at_head = move_prev == head_q;
  assign prev_written = {prev_word_q[21:6], move_next, prev_word_q[5:0]};

  assign move_state = state_q == LRU_MOVE_READ_X || state_q == LRU_MOVE_READ_PREV
                      || state_q == LRU_MOVE_READ_NEXT || state_q == LRU_MOVE_READ_HEAD
                      || state_q == LRU_MOVE_WRITE_PREV || state_q == LRU_MOVE_WRITE_NEXT
                      || state_q == LRU_MOVE_WRITE_HEAD || state_q == LRU_MOVE_WRITE_X;

  // A move may be dropped until its first write
  assign ready = state_q == LRU_IDLE || (move_state && !committed_q);

  // Port schedule
  always_comb begin
    state_next  = state_q;
    ram_en      = 1'b0;
    ram_we      = 1'b0;
    ram_addr    = move_q;
    ram_wr_data = '0;
    move_write  = 1'b0;
    move_done   = 1'b0;
    case (state_q)
      LRU_IDLE: begin
        if (!pending_empty) begin
          state_next = LRU_MOVE_READ_X;
        end
      end

      // Sequencer list changes
      LRU_UNLINK: begin
        if (count_q > ONE) begin
          ram_en   = 1'b1;
          ram_addr = tail_word_q[5:0];
        end
        if (op_link_q) begin
          state_next = LRU_LINK_WRITE;
        end else begin
          state_next = LRU_TAIL_LOAD;
        end
      end
      LRU_TAIL_LOAD: begin
        state_next = LRU_IDLE;
      end
      LRU_LINK_WRITE: begin
        ram_en      = 1'b1;
        ram_we      = 1'b1;
        ram_addr    = op_block_q;
        ram_wr_data = {frame, op_way_q, op_bucket_q, head_q, 6'd0};
        if (count_q == '0) begin
          state_next = LRU_IDLE;
        end else begin
          state_next = LRU_LINK_READ_HEAD;
        end
      end
      LRU_LINK_READ_HEAD: begin
        ram_en     = 1'b1;
        ram_addr   = head_q;
        state_next = LRU_LINK_WRITE_HEAD;
      end
      LRU_LINK_WRITE_HEAD: begin
        ram_en      = 1'b1;
        ram_we      = 1'b1;
        ram_addr    = head_q;
        ram_wr_data = {ram_rd_data[27:6], op_block_q};
        state_next  = LRU_IDLE;
      end

      // Move to head: read B, P, N and H, then write P, N, H and B
      LRU_MOVE_READ_X: begin
        ram_en     = 1'b1;
        ram_addr   = move_q;
        state_next = LRU_MOVE_READ_PREV;
      end
      LRU_MOVE_READ_PREV: begin
        ram_en = 1'b1;
        if (move_at_head) begin
          ram_we      = 1'b1;
          ram_wr_data = {frame, ram_rd_data[18:0]};
          move_write  = 1'b1;
          move_done   = 1'b1;
          state_next  = LRU_IDLE;
        end else begin
          ram_addr   = ram_rd_data[5:0];
          state_next = LRU_MOVE_READ_NEXT;
        end
      end
      LRU_MOVE_READ_NEXT: begin
        ram_en     = !move_at_tail;
        ram_addr   = move_next;
        state_next = LRU_MOVE_READ_HEAD;
      end
      LRU_MOVE_READ_HEAD: begin
        ram_en     = 1'b1;
        ram_addr   = head_q;
        state_next = LRU_MOVE_WRITE_PREV;
      end
      LRU_MOVE_WRITE_PREV: begin
        ram_en      = 1'b1;
        ram_we      = 1'b1;
        ram_addr    = move_prev;
        ram_wr_data = prev_written;
        move_write  = 1'b1;
        state_next  = LRU_MOVE_WRITE_NEXT;
      end
      LRU_MOVE_WRITE_NEXT: begin
        ram_en      = !move_at_tail;
        ram_we      = !move_at_tail;
        ram_addr    = move_next;
        ram_wr_data = {next_word_q, move_prev};
        state_next  = LRU_MOVE_WRITE_HEAD;
      end
      LRU_MOVE_WRITE_HEAD: begin
        ram_en      = 1'b1;
        ram_we      = 1'b1;
        ram_addr    = head_q;
        ram_wr_data = {head_word_q[21:6], prev_at_head ? move_next : head_word_q[5:0], move_q};
        state_next  = LRU_MOVE_WRITE_X;
      end
      LRU_MOVE_WRITE_X: begin
        ram_en      = 1'b1;
        ram_we      = 1'b1;
        ram_addr    = move_q;
        ram_wr_data = {frame, move_word_q[18:12], head_q, 6'd0};
        move_done   = 1'b1;
        state_next  = LRU_IDLE;
      end
      default: begin
        state_next = LRU_IDLE;
      end
    endcase

    // A claimed list change replaces whatever the engine was about to do
    if (claim) begin
      ram_we     = 1'b0;
      move_write = 1'b0;
      move_done  = 1'b0;
      if (unlink) begin
        state_next = LRU_UNLINK;
      end else begin
        state_next = LRU_LINK_WRITE;
      end
    end
  end

  // List state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= LRU_IDLE;
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
      committed_q <= 1'b0;
      load_tail_q <= 1'b0;
    end else begin
      state_q     <= state_next;
      load_tail_q <= 1'b0;

      if (claim || move_done) begin
        committed_q <= 1'b0;
      end else if (move_write) begin
        committed_q <= 1'b1;
      end

      // Unlink the tail
      if (state_q == LRU_UNLINK) begin
        count_q <= count_q - ONE;
        if (count_q > ONE) begin
          tail_q      <= tail_word_q[5:0];
          load_tail_q <= 1'b1;
        end
      end

      // Link a new block
      if (state_q == LRU_LINK_WRITE) begin
        count_q <= count_q + ONE;
        if (count_q == '0) begin
          head_q <= op_block_q;
          tail_q <= op_block_q;
        end
      end
      if (state_q == LRU_LINK_WRITE_HEAD) begin
        head_q <= op_block_q;
      end

      // Move to head
      if (state_q == LRU_MOVE_WRITE_NEXT && move_at_tail) begin
        tail_q <= move_prev;
      end
      if (state_q == LRU_MOVE_WRITE_X && !claim) begin
        head_q <= move_q;
      end
    end
  end

  // Tail word copy: loaded on a new tail, and kept equal to the macro on every write to the tail
  // The tail's next field is always none, so the copy leaves it out like the move registers.
  always_ff @(posedge clk) begin
    if (load_tail_q) begin
      tail_word_q <= {ram_rd_data[27:12], ram_rd_data[5:0]};
    end
    if (state_q == LRU_LINK_WRITE && count_q == '0) begin
      tail_word_q <= {ram_wr_data[27:12], ram_wr_data[5:0]};
    end
    if (ram_we && ram_addr == tail_q && count_q != '0 && state_q != LRU_LINK_WRITE) begin
      tail_word_q <= {ram_wr_data[27:12], ram_wr_data[5:0]};
    end
    if (state_q == LRU_MOVE_WRITE_NEXT && move_at_tail) begin
      tail_word_q <= {prev_written[27:12], prev_written[5:0]};
    end
  end

  // Move registers
  always_ff @(posedge clk) begin
    if (state_q == LRU_IDLE) begin
      move_q <= pending_first;
    end
    if (state_q == LRU_MOVE_READ_PREV) begin
      move_word_q <= ram_rd_data[18:0];
    end
    if (state_q == LRU_MOVE_READ_NEXT) begin
      prev_word_q <= {ram_rd_data[27:12], ram_rd_data[5:0]};
    end
    if (state_q == LRU_MOVE_READ_HEAD) begin
      next_word_q <= ram_rd_data[27:6];
    end
    if (state_q == LRU_MOVE_WRITE_PREV) begin
      head_word_q <= {ram_rd_data[27:12], ram_rd_data[11:6]};
    end
    if (claim) begin
      op_link_q   <= link;
      op_block_q  <= block;
      op_bucket_q <= bucket;
      op_way_q    <= way;
    end
  end

  // Touched and pending vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched_q <= '0;
      pending_q <= '0;
    end else begin
      if (frame_advance) begin
        touched_q <= '0;
      end
      if (move_done) begin
        pending_q[move_q] <= 1'b0;
      end
      if (claim) begin
        touched_q[block] <= link;
        pending_q[block] <= 1'b0;
      end
      if (touch_valid) begin
        touched_q[touch_block] <= 1'b1;
        pending_q[touch_block] <= 1'b1;
      end
    end
  end

  assign tail          = tail_q;
  assign tail_stamp    = tail_word_q[21:13];
  assign tail_bucket   = tail_word_q[10:6];
  assign tail_way      = tail_word_q[12:11];
  assign count         = count_q;
  assign touched       = touched_q;
  assign pending_empty = pending_q == '0;

endmodule
