// Credited crossbar from the RAY lanes to the four BANK ports
//
// Each lane writes its updates into one four-entry queue per bank. Per bank, a round-robin
// arbiter takes one non-empty queue a cycle while it holds a BANK credit, tags the word with the
// lane number, and the send and spine registers carry it down the bank column, so lane output
// to BANK port register is four cycles. BANK credits start at zero and come back as upd_credit
// pulses, and the lane credits go out as pulses right after reset and then one per pop.
module vhm_xbar
  import vhm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           lane_valid,
  input  logic [2*LANES-1:0]         lane_bank,
  input  logic [UPD_W*LANES-1:0]     lane_data,
  output logic [BANKS*LANES-1:0]     lane_credit,

  output logic [BANKS-1:0]           upd_valid,
  output logic [BANK_IN_W*BANKS-1:0] upd_data,
  input  logic [BANKS-1:0]           upd_credit,

  output logic                       ready
);

  logic [BANKS-1:0][LANES-1:0]            push;
  logic [BANKS-1:0][LANES-1:0]            pop;
  logic [BANKS-1:0][LANES-1:0]            request;
  logic [BANKS-1:0][LANES-1:0][UPD_W-1:0] head;
  logic [BANKS-1:0]                       credit_return_q;
  logic [BANKS-1:0]                       send_valid_q;
  logic [BANKS-1:0][BANK_IN_W-1:0]        send_data_q;
  logic [BANKS-1:0]                       spine_valid_q;
  logic [BANKS-1:0][BANK_IN_W-1:0]        spine_data_q;

  logic [BANKS*LANES-1:0]                 lane_credit_next;
  logic [BANKS*LANES-1:0]                 lane_credit_q;
  logic [2:0]                             init_count_q;
  logic                                   init_active;
  logic [BANKS-1:0]                       granted_q;
  logic                                   ready_q;

  // Queues
  // Lane 0 alone carries sample 0, the hit, so every other lane's sign is 0. Its queues leave the
  // sign out and put a 0 back at the head.
  logic [LANES-1:1] unused_sign;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    update_t word;

    assign word = lane_data[UPD_W*lane +: UPD_W];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign push[bank][lane] = lane_valid[lane] && lane_bank[2*lane +: 2] == 2'(bank);

      if (lane == 0) begin : g_hit
        vhm_xbar_queue u_queue (
          .clk       (clk),
          .rst_n     (rst_n),
          .scan_en   (scan_en),
          .push      (push[bank][lane]),
          .push_data (word),
          .pop       (pop[bank][lane]),
          .nonempty  (request[bank][lane]),
          .head_data (head[bank][lane])
        );
      end else begin : g_free
        logic [UPD_W-2:0] stored;

        vhm_xbar_queue #(
          .WIDTH (UPD_W - 1)
        ) u_queue (
          .clk       (clk),
          .rst_n     (rst_n),
          .scan_en   (scan_en),
          .push      (push[bank][lane]),
          .push_data ({word.kind, word.key, word.offset}),
          .pop       (pop[bank][lane]),
          .nonempty  (request[bank][lane]),
          .head_data (stored)
        );

        assign head[bank][lane] = {stored[UPD_W-2 -: 2], 1'b0, stored[UPD_W-4:0]};
      end

      assign lane_credit_next[BANKS*lane + bank] = pop[bank][lane] || init_active;
    end

    if (lane != 0) begin : g_unused
      assign unused_sign[lane] = word.sign;
    end
  end

  // Arbiters, send registers and BANK credits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    logic [LANES-1:0]     requests;
    logic [LANES-1:0]     upper;
    logic [LANES-1:0]     pick;
    logic                 send;
    logic [BANK_IN_W-1:0] selected;
    logic [LANES-1:0]     above_last_q;
    logic [3:0]           credit_q;
    logic                 credit_ok_q;

    // Lowest requesting lane above the last grant, else the lowest requesting lane
    assign requests = request[bank];
    assign upper    = requests & above_last_q;
    assign pick     = (upper != '0) ? (upper & (~upper + LANES'(1))) : (requests & (~requests + LANES'(1)));

    assign send      = credit_ok_q && requests != '0;
    assign pop[bank] = pick & {LANES{credit_ok_q}};

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected = selected | ({LANE_ID_W'(lane), head[bank][lane]} & {BANK_IN_W{pick[lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last_q <= '0;
      end else if (send) begin
        above_last_q <= ~(pick | (pick - LANES'(1)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_valid_q[bank] <= 1'b0;
      end else begin
        send_valid_q[bank] <= send;
      end
    end

    always_ff @(posedge clk) begin
      send_data_q[bank] <= selected;
    end

    // Credits start at zero and come back from the BANK one pulse each
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q    <= 4'd0;
        credit_ok_q <= 1'b0;
      end else begin
        credit_q    <= credit_q + {3'd0, credit_return_q[bank]} - {3'd0, send};
        credit_ok_q <= credit_return_q[bank] || credit_q > 4'd1 || (credit_q == 4'd1 && !send);
      end
    end
  end

  // Spine stage, forward and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q   <= '0;
      credit_return_q <= '0;
    end else begin
      spine_valid_q   <= send_valid_q;
      credit_return_q <= upd_credit;
    end
  end

  always_ff @(posedge clk) begin
    spine_data_q <= send_data_q;
  end

  assign upd_valid = spine_valid_q;
  assign upd_data  = spine_data_q;

  // Lane credits: the initial grant, then one per pop
  assign init_active = init_count_q != 3'(LANE_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= 3'd0;
    end else if (init_active) begin
      init_count_q <= init_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit_q <= '0;
    end else begin
      lane_credit_q <= lane_credit_next;
    end
  end

  assign lane_credit = lane_credit_q;

  // Ready once the lanes hold their credits and every BANK has granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= '0;
      ready_q   <= 1'b0;
    end else begin
      granted_q <= granted_q | credit_return_q;
      ready_q   <= !init_active && granted_q == '1;
    end
  end

  assign ready = ready_q;

endmodule
