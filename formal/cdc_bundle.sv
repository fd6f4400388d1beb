// Properties of the four-phase bundle crossing, bound into vhm_cdc_bundle, for either revision
//
// Both clocks are free, so either may run any number of edges between two edges of the other,
// and the two may rise together. A reset of either side may start at any time. It may end only
// once the crossing is idle again, as the specification's minimum reset lengths ensure: the
// synchronizers hold the levels that they copy, and the other side has reacted. The checker
// keeps, on each clock, the values that its flops saw at the last edge.
module cdc_bundle #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             req_q,
  input  logic             ack_q,
  input  logic             req_sync,
  input  logic             ack_sync,
  input  logic [WIDTH-1:0] hold_q,
  input  logic [WIDTH-1:0] data_q,
  input  logic             load_q
);

  // Source side at its last edge
  // Each side counts the changes of its handshake flop, and the other side keeps the counts that
  // its last two edges saw, so the checker knows when a level has been seen twice since it last
  // changed.
  logic [1:0]       src_edges_q = '0;
  logic             src_rst_seen_q = 1'b0;
  logic             src_req_seen_q;
  logic             src_ack_seen_q;
  logic [WIDTH-1:0] src_hold_seen_q;
  logic [2:0]       req_changes_q = '0;
  logic [2:0]       req_changes;
  logic [2:0]       ack_changes;
  logic [2:0]       ack_seen_q [2];

  assign req_changes = req_changes_q + 3'(req_q != src_req_seen_q);

  always_ff @(posedge src_clk) begin
    if (src_edges_q != 2'd3) begin
      src_edges_q <= src_edges_q + 2'd1;
    end
    src_rst_seen_q  <= src_rst_n;
    src_req_seen_q  <= req_q;
    src_ack_seen_q  <= ack_sync;
    src_hold_seen_q <= hold_q;
    req_changes_q   <= req_changes;
    ack_seen_q[0]   <= ack_changes;
    ack_seen_q[1]   <= ack_seen_q[0];
  end

  // Destination side at its last two edges
  logic [1:0]       dst_edges_q = '0;
  logic             dst_rst_seen_q = 1'b0;
  logic             dst_req_seen_q;
  logic             dst_ack_seen_q;
  logic [WIDTH-1:0] dst_hold_seen_q;
  logic [WIDTH-1:0] dst_hold_before_q;
  logic [2:0]       ack_changes_q = '0;
  logic [2:0]       req_seen_q [2];

  assign ack_changes = ack_changes_q + 3'(ack_q != dst_ack_seen_q);

  always_ff @(posedge dst_clk) begin
    if (dst_edges_q != 2'd3) begin
      dst_edges_q <= dst_edges_q + 2'd1;
    end
    dst_rst_seen_q    <= dst_rst_n;
    dst_req_seen_q    <= req_sync;
    dst_ack_seen_q    <= ack_q;
    dst_hold_seen_q   <= hold_q;
    dst_hold_before_q <= dst_hold_seen_q;
    ack_changes_q     <= ack_changes;
    req_seen_q[0]     <= req_changes;
    req_seen_q[1]     <= req_seen_q[0];
  end

  // Idle crossing
  // Each level has been seen at both synchronizer stages since its last change, and after a
  // destination reset the source has raised req again.
  logic warm;
  logic req_settled;
  logic ack_settled;
  logic src_idle;
  logic dst_idle;

  assign warm        = src_edges_q >= 2'd2 && dst_edges_q >= 2'd2;
  assign req_settled = req_seen_q[0] == req_changes && req_seen_q[1] == req_changes;
  assign ack_settled = ack_seen_q[0] == ack_changes && ack_seen_q[1] == ack_changes;
  assign src_idle    = warm && req_settled && ack_settled && !req_q && !ack_q;
  assign dst_idle    = warm && req_settled && ack_settled && !ack_q && (req_q || !src_rst_n);

  // Resets start together and end only on an idle crossing
  always_comb begin
    if (src_rst_n && !src_rst_seen_q) begin
      src_release: assume (src_idle);
    end
    if (dst_rst_n && !dst_rst_seen_q) begin
      dst_release: assume (dst_idle);
    end
  end

  // Handshake rules
  // The hold register changes only at a source edge that saw req and the synchronized ack low,
  // and the destination loads only at an edge that saw the synchronized req high and ack low.
  always_comb begin
    if (src_edges_q != 2'd0) begin
      hold_still: assert (hold_q == src_hold_seen_q || (!src_req_seen_q && !src_ack_seen_q));
    end
    if (dst_edges_q != 2'd0 && load_q) begin
      load_rule: assert (dst_rst_seen_q && dst_req_seen_q && !dst_ack_seen_q);
    end
  end

  // Every load takes a still word
  // The word loaded is the one that the hold register held at the destination edge before, and
  // it holds it until the next destination edge, so no load samples a changing register.
  always_comb begin
    if (dst_edges_q >= 2'd2 && load_q) begin
      load_stable: assert (data_q == dst_hold_before_q && data_q == hold_q);
    end
  end

  // Reached
  logic [1:0] loads_q = '0;
  logic       src_reset_alone_q = 1'b0;
  logic       src_back_q = 1'b0;
  logic       dst_reset_alone_q = 1'b0;
  logic       dst_back_q = 1'b0;
  logic [WIDTH-1:0] first_word_q;

  always_ff @(posedge dst_clk) begin
    if (dst_edges_q != 2'd0 && load_q && loads_q != 2'd3) begin
      loads_q <= loads_q + 2'd1;
    end
    if (dst_edges_q != 2'd0 && load_q && loads_q == 2'd0) begin
      first_word_q <= data_q;
    end
    if (!dst_rst_n && src_rst_n && loads_q != 2'd0) begin
      dst_reset_alone_q <= 1'b1;
    end
    if (dst_rst_n && dst_reset_alone_q) begin
      dst_back_q <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n && dst_rst_n && loads_q != 2'd0) begin
      src_reset_alone_q <= 1'b1;
    end
    if (src_rst_n && src_reset_alone_q) begin
      src_back_q <= 1'b1;
    end
  end

  always_comb begin
    if (warm) begin
      reach_load: cover (load_q);
      reach_new_word: cover (load_q && loads_q == 2'd1 && data_q != first_word_q);
      reach_src_reset: cover (load_q && src_back_q);
      reach_dst_reset: cover (load_q && dst_back_q);
    end
  end

endmodule

bind vhm_cdc_bundle cdc_bundle #(
  .WIDTH (WIDTH)
) u_check (
  .src_clk   (src_clk),
  .src_rst_n (src_rst_n),
  .dst_clk   (dst_clk),
  .dst_rst_n (dst_rst_n),
  .req_q     (req_q),
  .ack_q     (ack_q),
  .req_sync  (req_sync),
  .ack_sync  (ack_sync),
  .hold_q    (hold_q),
  .data_q    (data_q),
  .load_q    (load_q)
);
