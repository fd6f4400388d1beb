// Stepping lane: emits samples k = L, L + LANES, ... of each point, with a credit count per bank
//
// On a take the lane loads Q = (p << 10) + L * S and then adds LANES * S after every sample it
// sends. The bank of the next sample is kept in a flop beside Q, so the send decision only reads
// that bank's credit flag. A frame or flush token sends one marker to each bank, in whichever
// order the credits allow. The lane reports that it finishes in this cycle, so the next point
// can be taken without a bubble.
module vhm_ray_lane
  import vhm_pkg::*;
#(
  localparam int SAMPLES = (16 + LANES - 1) / LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hit_lane,
  input  logic                       take,
  input  logic [1:0]                 take_kind,
  input  logic [59:0]                take_point,
  input  logic [71:0]                take_offset,
  input  logic [71:0]                stride,
  input  logic [SAMPLES-1:0]         take_mask,
  input  logic [BANKS-1:0]         credit,
  output logic                       finishing,
  output logic                       busy,
  output logic                       out_valid,
  output logic [1:0]                 out_bank,
  output logic [UPD_W-1:0]         out_data
);

  // Credits
  logic [BANKS-1:0] credit_q;
  logic [2:0]       count_q [BANKS];
  logic [BANKS-1:0] ready_q;
  logic [BANKS-1:0] spend;

  // Sample state
  logic               busy_q;
  logic               marker_q;
  logic [1:0]         marker_kind_q;
  logic [BANKS-1:0]   pending_q;
  logic               first_q;
  logic [SAMPLES-1:0] mask_q;
  logic [29:0]        position_q [3];
  logic [1:0]         bank_q;

  // Send decision
  logic [BANKS-1:0] marker_choice;
  logic [1:0]       marker_bank;
  logic             send;
  logic             last;
  logic             point_send;
  logic             marker_send;

  always_comb begin
    marker_choice = '0;
    marker_bank   = 2'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (pending_q[b] && ready_q[b]) begin
        marker_choice = '0;
        marker_choice[b] = 1'b1;
        marker_bank = 2'(b);
      end
    end
  end

  assign point_send  = busy_q && !marker_q && ready_q[bank_q];
  assign marker_send = busy_q && marker_q && marker_choice != '0;
  assign send        = point_send || marker_send;

  always_comb begin
    if (marker_q) begin
      last = (pending_q & ~marker_choice) == '0;
    end else begin
      last = !mask_q[1];
    end
  end

  assign finishing = !busy_q || (send && last);

  // Position and bank of a load and of a step
  // take settles late in the cycle, since it waits for every lane's finishing flag, so both sums
  // are formed ahead of it and take only picks one.
  logic [29:0] load_position [3];
  logic [29:0] step_position [3];
  logic [1:0]  load_bank;
  logic [1:0]  step_bank;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      load_position[a] = {take_point[20*a +: 20], 10'd0} + 30'($signed(take_offset[24*a +: 24]));
      step_position[a] = position_q[a] + 30'($signed(stride[24*a +: 24]));
    end
    load_bank = load_position[0][19:18] + load_position[1][19:18] + load_position[2][19:18];
    step_bank = step_position[0][19:18] + step_position[1][19:18] + step_position[2][19:18];
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int a = 0; a < 3; a++) begin
        position_q[a] <= load_position[a];
      end
      bank_q <= load_bank;
    end else if (point_send) begin
      for (int a = 0; a < 3; a++) begin
        position_q[a] <= step_position[a];
      end
      bank_q <= step_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      marker_q  <= 1'b0;
      pending_q <= '0;
      first_q   <= 1'b0;
    end else if (take) begin
      marker_q  <= take_kind != KIND_UPDATE;
      busy_q    <= take_kind != KIND_UPDATE || take_mask[0];
      pending_q <= '1;
      first_q   <= 1'b1;
    end else if (send) begin
      if (last) begin
        busy_q <= 1'b0;
      end
      if (marker_send) begin
        pending_q <= pending_q & ~marker_choice;
      end
      first_q <= 1'b0;
    end
  end

  // Emit flags of the samples still to come, the current one in bit 0
  always_ff @(posedge clk) begin
    if (take) begin
      marker_kind_q <= take_kind;
      mask_q        <= take_mask;
    end else if (point_send) begin
      mask_q <= mask_q >> 1;
    end
  end

  // Credit counters, from zero after reset
  always_comb begin
    spend = '0;
    if (send) begin
      spend[marker_send ? marker_bank : bank_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      ready_q  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        count_q[b] <= 3'd0;
      end
    end else begin
      credit_q <= credit;
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] count_next;
        count_next = count_q[b] + {2'd0, credit_q[b]} - {2'd0, spend[b]};
        count_q[b] <= count_next;
        ready_q[b] <= count_next != 3'd0;
      end
    end
  end

  // Output register
  update_t update;

  always_comb begin
    update        = '0;
    update.kind   = KIND_UPDATE;
    update.sign   = hit_lane && first_q;
    update.key    = {position_q[2][29:18], position_q[1][29:18], position_q[0][29:18]};
    update.offset = {position_q[2][17:16], position_q[1][17:16], position_q[0][17:16]};
    if (marker_q) begin
      update      = '0;
      update.kind = marker_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_bank <= marker_send ? marker_bank : bank_q;
      out_data <= update;
    end
  end

  assign busy = busy_q;

endmodule
