// Properties of the BANK's eviction buffer, bound into vhm_bank_evict, for either revision
//
// The buffer is the top of the proof, so every port is free in every cycle. The load strobes
// follow the sequencer's order and the credits follow the merge's loop, and the checker keeps
// its own copy of the packet, its beat count and the credits held, all from the ports.
module bank_evict
  import vhm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          bank_id,
  input  logic                header_load,
  input  logic [KEY_W-1:0]    header_key,
  input  logic [STAMP_W-1:0]  header_stamp,
  input  logic [1:0]          header_reason,
  input  logic [AGE_W-1:0]    header_age,
  input  logic                low_load,
  input  logic                high_load,
  input  logic [255:0]        data_word,
  input  logic                free,
  input  logic                credit,
  input  logic [127:0]        tdata,
  input  logic                tlast,
  input  logic                tvalid,
  input  logic                packet_sent,
  input  logic [2:0]          credits
);

  localparam logic [2:0] LOOP_CREDITS = 3'd5;
  localparam logic [2:0] LAST_BEAT = 3'(EVICT_BEATS - 1);

  // Reset in the first cycle, later resets free
  logic first_q;

  formal_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first_q)
  );

  // Packet as loaded, in beat order
  logic [127:0] header_q;
  logic [255:0] low_q;
  logic [255:0] high_q;
  logic [127:0] beat_word;
  logic [1:0]   load_phase_q;
  logic         loaded_q;
  logic         complete_q;
  logic [2:0]   beat_index_q;
  logic [2:0]   held_q;
  logic         beat_due_q;
  logic [127:0] header_word;

  always_comb begin
    header_word = '0;
    header_word[35:0]  = header_key;
    header_word[37:36] = bank_id;
    header_word[46:38] = header_stamp;
    header_word[48:47] = header_reason;
    header_word[51:49] = header_age;
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_q <= header_word;
    end
    if (low_load) begin
      low_q <= data_word;
    end
    if (high_load) begin
      high_q <= data_word;
    end
  end

  always_comb begin
    case (beat_index_q)
      3'd0:    beat_word = header_q;
      3'd1:    beat_word = low_q[127:0];
      3'd2:    beat_word = low_q[255:128];
      3'd3:    beat_word = high_q[127:0];
      default: beat_word = high_q[255:128];
    endcase
  end

  // Load order, packet state, beats shown and credits held (every credit before this cycle,
  // less every beat shown before it)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_phase_q <= 2'd0;
      loaded_q     <= 1'b0;
      complete_q   <= 1'b0;
      beat_index_q <= 3'd0;
      held_q       <= 3'd0;
      beat_due_q   <= 1'b0;
    end else begin
      if (header_load) begin
        load_phase_q <= 2'd1;
      end else if (low_load) begin
        load_phase_q <= 2'd2;
      end else if (high_load) begin
        load_phase_q <= 2'd0;
      end
      if (header_load) begin
        loaded_q   <= 1'b1;
        complete_q <= 1'b0;
      end else if (tlast) begin
        loaded_q   <= 1'b0;
        complete_q <= 1'b0;
      end else if (high_load) begin
        complete_q <= 1'b1;
      end
      if (tvalid) begin
        beat_index_q <= beat_index_q == LAST_BEAT ? 3'd0 : beat_index_q + 3'd1;
      end
      held_q     <= held_q + 3'(credit) - 3'(tvalid);
      beat_due_q <= complete_q && !tlast && held_q != 3'(tvalid);
    end
  end

  always_comb begin
    // Functional mode: in scan shift every flop takes the chain, so no packet is defined
    functional: assume (!scan_en);

    if (rst_n) begin
      // Sequencer: an operation with a victim starts only while evict_free is high and loads
      // the header in V1, the low words in V2 and the high words in V3
      load_header: assume (!header_load || (load_phase_q == 2'd0 && free));
      load_low: assume (!low_load || load_phase_q == 2'd1);
      load_high: assume (!high_load || load_phase_q == 2'd2);

      // Merge: a credit returns only for a beat that it holds, on top of the five that it
      // grants after reset, so the credits held and the beats not yet credited stay at five
      credit_loop: assume (!credit || held_q != LOOP_CREDITS);
    end
  end

  // Beats, credits and evict_free
  always_comb begin
    if (!first_q) begin
      beat_due: assert (tvalid == beat_due_q);
      beat_credit: assert (!tvalid || held_q != 3'd0);
      beat_data: assert (!tvalid || tdata == beat_word);
      beat_last: assert (tlast == (tvalid && beat_index_q == LAST_BEAT));
      beat_sent: assert (packet_sent == tlast);
      credit_count: assert (credits == held_q - 3'(tvalid));
      credit_limit: assert (credits <= LOOP_CREDITS);
      free_exact: assert (free == !(loaded_q && !tlast));
    end
  end

  // Reachability
  logic [2:0] run_q;
  logic       stalled_q;
  logic       reset_cut_q;
  logic       after_cut_q;
  logic       sent_q;

  always_ff @(posedge clk) begin
    run_q <= tvalid && !tlast ? (run_q == 3'd7 ? run_q : run_q + 3'd1) : 3'd0;
    if (!rst_n || tlast) begin
      stalled_q <= 1'b0;
    end else if (complete_q && held_q == 3'(tvalid) && !tvalid && beat_index_q != 3'd0) begin
      stalled_q <= 1'b1;
    end
    reset_cut_q <= !rst_n && !first_q && loaded_q && beat_index_q != 3'd0;
    if (first_q) begin
      after_cut_q <= 1'b0;
    end else if (reset_cut_q) begin
      after_cut_q <= 1'b1;
    end
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else if (tlast) begin
      sent_q <= 1'b1;
    end
  end

  always_comb begin
    if (!first_q && rst_n) begin
      reach_packet: cover (tlast);
      reach_full_rate: cover (tlast && run_q == 3'd4);
      reach_stalled: cover (tlast && stalled_q);
      reach_reload: cover (tlast && header_load);
      reach_credits: cover (credits == LOOP_CREDITS && loaded_q);
      reach_after_cut: cover (tlast && after_cut_q);
      // The merge still holds all five beats of the last packet, and the buffer takes the next
      reach_merge_full: cover (header_load && sent_q && held_q == 3'(tvalid));
    end
  end

endmodule

// Kit clock gate: enable latched while CLK is low. The script turns every flop behind it into
// a flop on clk with this enable (formalff -declockgate), which needs the bitwise AND.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

bind vhm_bank_evict bank_evict u_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .bank_id       (bank_id),
  .header_load   (header_load),
  .header_key    (header_key),
  .header_stamp  (header_stamp),
  .header_reason (header_reason),
  .header_age    (header_age),
  .low_load      (low_load),
  .high_load     (high_load),
  .data_word     (data_word),
  .free          (free),
  .credit        (credit),
  .tdata         (tdata),
  .tlast         (tlast),
  .tvalid        (tvalid),
  .packet_sent   (packet_sent),
  .credits       (credits_q)
);
