// Top ring node: identification, status, flush command and the blocks-out count
//
// The clk side keeps the flush busy flag, the ready flag and the blocks-out counter, and a
// continuous bundle crossing copies them into ring_clk shadows. A FLUSH write crosses to clk as
// a command and becomes one flush_req pulse. Because the shadow lags the command, we hold a
// ring-side pending flag until two shadow copies have landed after the command's acknowledge,
// so a STATUS read right after a FLUSH write already shows busy.
module vhm_top_ring
  import vhm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  output logic             flush_req,
  input  logic [BANKS-1:0] flush_done,
  input  logic             merge_empty,
  input  logic             clk_ready,
  input  logic             packet_sent
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_VERSION     = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_FLUSH       = 8'h03;
  localparam logic [7:0] ADDR_BLOCKS_LOW  = 8'h04;
  localparam logic [7:0] ADDR_BLOCKS_HIGH = 8'h05;

  localparam logic [7:0] NODE_ID  = NODE_TOP;
  localparam logic [7:0] BLOCK_ID = 8'h56;
  localparam logic [3:0] REVISION = 4'd1;

  // clk side
  logic             flush_pulse;
  logic             flush_req_q;
  logic             flush_busy_q;
  logic [BANKS-1:0] done_q;
  logic             sent_q;
  logic [15:0]      blocks_q;
  logic [17:0]      shadow_source;

  // ring side
  logic [7:0]       reg_addr;
  logic             reg_wr;
  logic             reg_rd;
  logic [7:0]       reg_wdata;
  logic [7:0]       reg_rdata;
  logic [17:0]      shadow;
  logic             shadow_load;
  logic             landed_q;
  logic [3:0]       age_q;
  logic             fresh;
  logic             shadow_busy;
  logic             shadow_ready;
  logic [15:0]      shadow_blocks;
  logic [7:0]       blocks_high_q;
  logic             command_start;
  logic             command_busy;
  logic             pending_q;
  logic             acked_q;
  logic [1:0]       loads_q;
  logic             status_busy;
  logic             unused_wdata;

  // Flush busy: from an accepted flush until every BANK is done and the merge has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req_q  <= 1'b0;
      flush_busy_q <= 1'b0;
      done_q       <= '0;
    end else begin
      flush_req_q <= flush_pulse && !flush_busy_q;
      if (flush_pulse && !flush_busy_q) begin
        flush_busy_q <= 1'b1;
        done_q       <= '0;
      end else begin
        done_q <= done_q | flush_done;
        if (done_q == '1 && merge_empty) begin
          flush_busy_q <= 1'b0;
        end
      end
    end
  end

  assign flush_req = flush_req_q;

  // Packets completed on blk_, counted a cycle late to keep blk_tready off the carry chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q   <= 1'b0;
      blocks_q <= 16'd0;
    end else begin
      sent_q <= packet_sent;
      if (sent_q) begin
        blocks_q <= blocks_q + 16'd1;
      end
    end
  end

  // Shadows into the ring domain
  assign shadow_source = {flush_busy_q, clk_ready, blocks_q};

  vhm_cdc_bundle #(
    .WIDTH (18)
  ) u_shadow (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_data  (shadow_source),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_data  (shadow),
    .dst_load  (shadow_load)
  );

  // A copy lands every eight ring cycles or sooner while clk runs out of reset. When none has
  // landed for fifteen cycles the clk side is taken as held in reset, so STATUS shows neither
  // busy nor ready instead of the last copy.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      landed_q <= 1'b0;
      age_q    <= 4'd15;
    end else if (shadow_load) begin
      landed_q <= 1'b1;
      age_q    <= 4'd0;
    end else if (age_q != 4'd15) begin
      age_q <= age_q + 4'd1;
    end
  end

  assign fresh         = age_q != 4'd15;
  assign shadow_busy   = fresh && shadow[17];
  assign shadow_ready  = fresh && shadow[16];
  assign shadow_blocks = landed_q ? shadow[15:0] : 16'd0;

  // Flush command
  vhm_cdc_command u_flush (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_start (command_start),
    .src_busy  (command_busy),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_pulse (flush_pulse)
  );

  assign status_busy   = shadow_busy || pending_q;
  assign command_start = reg_wr && reg_addr == ADDR_FLUSH && !status_busy && !command_busy;

  // Pending: the command is in flight (acked_q low), then two shadow copies land
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      acked_q   <= 1'b0;
      loads_q   <= 2'd0;
    end else if (command_start) begin
      pending_q <= 1'b1;
      acked_q   <= 1'b0;
      loads_q   <= 2'd0;
    end else if (pending_q) begin
      if (!acked_q) begin
        acked_q <= !command_busy;
      end else if (shadow_load) begin
        loads_q <= loads_q + 2'd1;
        if (loads_q == 2'd1) begin
          pending_q <= 1'b0;
        end
      end
    end
  end

  // Registers
  vhm_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (NODE_ID),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid),
    .reg_addr   (reg_addr),
    .reg_wr     (reg_wr),
    .reg_rd     (reg_rd),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Any write to FLUSH starts a flush, whatever its data
  assign unused_wdata = ^reg_wdata;

  always_comb begin
    case (reg_addr)
      ADDR_ID:          reg_rdata = BLOCK_ID;
      ADDR_VERSION:     reg_rdata = {4'(LANES), REVISION};
      ADDR_STATUS:      reg_rdata = {6'd0, shadow_ready, status_busy};
      ADDR_BLOCKS_LOW:  reg_rdata = shadow_blocks[7:0];
      ADDR_BLOCKS_HIGH: reg_rdata = blocks_high_q;
      default:          reg_rdata = 8'd0;
    endcase
  end

  // Reading the low byte captures the high byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      blocks_high_q <= 8'd0;
    end else if (reg_rd && reg_addr == ADDR_BLOCKS_LOW) begin
      blocks_high_q <= shadow_blocks[15:8];
    end
  end

endmodule
