// Eviction merge: four BANK packet streams onto blk_
//
// Each BANK streams beats into its own five-beat buffer and gets one evict_credit pulse back
// for every beat that leaves (plus five right after reset). Among the buffers that hold a whole
// packet we pick one round robin and drain it beat by beat into the blk_ register slice, and
// the next owner is chosen in the cycle of the last beat, so packets go out back to back and
// never interleave.
module vhm_merge
  import vhm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BANKS-1:0]     evict_valid,
  input  logic [BANKS-1:0]     evict_last,
  input  logic [128*BANKS-1:0] evict_data,
  output logic [BANKS-1:0]     evict_credit,

  output logic [127:0]         blk_tdata,
  output logic                 blk_tlast,
  output logic                 blk_tvalid,
  input  logic                 blk_tready,

  output logic                 empty
);

  logic [BANKS-1:0]            pop;
  logic [BANKS-1:0]            head_last;
  logic [BANKS-1:0][127:0]     head_data;
  logic [BANKS-1:0]            complete;
  logic [BANKS-1:0]            buffer_empty;

  logic                        active_q;
  logic [BANKS-1:0]            owner_q;
  logic [BANKS-1:0]            above_last_q;
  logic                        slice_ready;
  logic                        slice_busy;
  logic                        take;
  logic                        finish;
  logic                        choose;
  logic [BANKS-1:0]            candidates;
  logic [BANKS-1:0]            upper;
  logic [BANKS-1:0]            pick;
  logic                        merged_last;
  logic [127:0]                merged_data;

  logic [BANKS-1:0]            evict_credit_q;
  logic [2:0]                  init_count_q;
  logic                        init_active;

  // Buffers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vhm_merge_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (evict_valid[bank]),
      .in_last   (evict_last[bank]),
      .in_data   (evict_data[128*bank +: 128]),
      .pop       (pop[bank]),
      .head_last (head_last[bank]),
      .head_data (head_data[bank]),
      .complete  (complete[bank]),
      .empty     (buffer_empty[bank])
    );
  end

  // Owner's head beat
  always_comb begin
    merged_last = 1'b0;
    merged_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_last = merged_last | (head_last[bank] && owner_q[bank]);
      merged_data = merged_data | (head_data[bank] & {128{owner_q[bank]}});
    end
  end

  assign take   = active_q && slice_ready;
  assign pop    = owner_q & {BANKS{take}};
  assign finish = take && merged_last;
  assign choose = !active_q || finish;

  // Round robin among whole packets, leaving out the one that is just finishing
  assign candidates = complete & ~(owner_q & {BANKS{finish}});
  assign upper      = candidates & above_last_q;
  assign pick       = (upper != '0) ? (upper & (~upper + BANKS'(1))) : (candidates & (~candidates + BANKS'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      owner_q      <= '0;
      above_last_q <= '0;
    end else if (choose) begin
      active_q <= candidates != '0;
      if (candidates != '0) begin
        owner_q      <= pick;
        above_last_q <= ~(pick | (pick - BANKS'(1)));
      end
    end
  end

  vhm_merge_slice u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (active_q),
    .in_last   (merged_last),
    .in_data   (merged_data),
    .in_ready  (slice_ready),
    .out_valid (blk_tvalid),
    .out_last  (blk_tlast),
    .out_data  (blk_tdata),
    .out_ready (blk_tready),
    .busy      (slice_busy)
  );

  // Eviction credits: five after reset, then one per beat taken
  assign init_active = init_count_q != 3'(EVICT_BEATS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= 3'd0;
    end else if (init_active) begin
      init_count_q <= init_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_credit_q <= '0;
    end else begin
      evict_credit_q <= pop | {BANKS{init_active}};
    end
  end

  assign evict_credit = evict_credit_q;
  assign empty        = buffer_empty == '1 && !slice_busy;

endmodule
