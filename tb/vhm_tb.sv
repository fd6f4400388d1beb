// Self-checking top-level testbench of vhm_top
`timescale 1ns/1ps
module vhm_tb;
  import vhm_tb_model::*;

  vhm_tb_scoreboard sb = new();

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CLK_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam real RING_PERIOD = 10.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real clk_period = 1.25;

  // The run ends by stopping both clocks rather than by $finish, so that Verilator prints no
  // $finish line after the verdict
  bit clocks_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    while (!clocks_stopped) begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    while (!clocks_stopped) begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Ports
  logic [63:0]  pts_tdata = '0;
  logic         pts_tuser = 1'b0;
  logic         pts_tlast = 1'b0;
  logic         pts_tvalid = 1'b0;
  logic         pts_tready;
  logic [127:0] blk_tdata;
  logic         blk_tlast;
  logic         blk_tvalid;
  logic         blk_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  vhm_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tuser      (pts_tuser),
    .pts_tlast      (pts_tlast),
    .pts_tvalid     (pts_tvalid),
    .pts_tready     (pts_tready),
    .blk_tdata      (blk_tdata),
    .blk_tlast      (blk_tlast),
    .blk_tvalid     (blk_tvalid),
    .blk_tready     (blk_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Revision of the design under test, 1 unless the build defines VHM_REVISION or +revision= says
`ifndef VHM_REVISION
`define VHM_REVISION 1
`endif
  int     revision = `VHM_REVISION;

  // Run state
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 150000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sb.cycle = cycle + 1;
  end
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Reset windows seen by the checks; the synchronizer and distribution depth is four cycles
  bit     clk_reset_active = 1'b1;
  longint clk_reset_fall = 0;
  longint clk_reset_rise = -1;
  bit     ring_reset_active = 1'b1;
  longint ring_reset_fall = 0;
  longint ring_reset_rise = -1;

  function automatic bit clk_in_hard_reset();
    if (!rst_n) return cycle >= clk_reset_fall + 6;
    return clk_reset_rise >= 0 && cycle <= clk_reset_rise + 3;
  endfunction

  function automatic bit ring_in_hard_reset();
    if (!ring_rst_n) return ring_cycle >= ring_reset_fall + 6;
    return ring_reset_rise >= 0 && ring_cycle <= ring_reset_rise + 3;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!ring_reset_active) ring_reset_fall = ring_cycle;
      ring_reset_active = 1'b1;
      ring_reset_rise = -1;
    end else if (ring_reset_active) begin
      if (ring_reset_rise < 0) ring_reset_rise = ring_cycle;
      else if (ring_cycle >= ring_reset_rise + 6) ring_reset_active = 1'b0;
    end
    if (ring_in_hard_reset() && ring_out_valid === 1'b1) sb.error("ring_out_valid high while the ring domain is in reset");
  end

  // Point source: tvalid stays high whenever a beat is queued. Normally the source is reset with
  // rst_n, so a beat on the bus when rst_n falls is dropped and the next one is presented in the
  // first cycle after rst_n rises. With source_holds set it ignores rst_n and keeps presenting.
  beat_t  beat_queue[$];
  beat_t  bus_beat;
  bit     source_enable = 1'b1;
  bit     source_holds = 1'b0;
  bit     bus_full;
  longint first_accept_after_reset = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!clk_reset_active) clk_reset_fall = cycle;
      clk_reset_active = 1'b1;
      clk_reset_rise = -1;
    end else if (clk_reset_active) begin
      if (clk_reset_rise < 0) begin
        clk_reset_rise = cycle;
        sb.clear_epoch();
      end else if (cycle >= clk_reset_rise + 6) begin
        clk_reset_active = 1'b0;
      end
    end

    // Outputs held low in reset
    if (clk_in_hard_reset() && (blk_tvalid === 1'b1 || pts_tready === 1'b1))
      sb.error($sformatf("blk_tvalid %b pts_tready %b while the clk domain is in reset (rst_n %b, %0d cycles after it fell, %0d after it rose)",
                         blk_tvalid, pts_tready, rst_n, cycle - clk_reset_fall, clk_reset_rise < 0 ? -1 : cycle - clk_reset_rise));

    bus_full = pts_tvalid;
    if (pts_tvalid && pts_tready) begin
      if (clk_in_hard_reset()) sb.error("pts_ accepted a beat while the clk domain is in reset");
      if (rst_n && clk_reset_rise >= 0) sb.model_accept(bus_beat);
      if (rst_n && first_accept_after_reset < 0) first_accept_after_reset = cycle;
      bus_full = 1'b0;
    end
    if (!rst_n) first_accept_after_reset = -1;
    if (!rst_n && !source_holds) begin
      bus_full = 1'b0;
      pts_tvalid <= 1'b0;
    end else if (!bus_full) begin
      if (beat_queue.size() > 0 && source_enable) begin
        bus_beat = beat_queue.pop_front();
        pts_tvalid <= 1'b1;
        pts_tdata <= bus_beat.data;
        pts_tuser <= bus_beat.user;
        pts_tlast <= bus_beat.last;
      end else begin
        pts_tvalid <= 1'b0;
      end
    end
  end

  function automatic void send_origin(bit [59:0] position);
    beat_queue.push_back('{{4'h0, position}, 1'b1, 1'b0});
  endfunction

  function automatic void send_point(bit [59:0] position, bit last = 1'b0);
    beat_queue.push_back('{{4'h0, position}, 1'b0, last});
  endfunction

  task automatic wait_source_empty();
    @(posedge clk);
    while (beat_queue.size() > 0 || pts_tvalid) @(posedge clk);
  endtask

  // Block stream monitor and protocol assertions
  int        beat_index = 0;
  packet_t   current_packet;
  logic      last_valid = 1'b0;
  logic      last_ready = 1'b0;
  logic [127:0] last_data;
  logic      last_tlast;
  longint    blk_busy_cycles = 0;
  longint    blk_last_beat_cycle = 0;
  bit [1:0]  ready_mode = 2'd0;
  int        stall_left = 0;


  always @(posedge clk) begin
    if (clk_reset_active) begin
      beat_index = 0;
      last_valid = 1'b0;
    end else begin
      // tvalid held until tready, payload stable while stalled
      if (last_valid && !last_ready) begin
        if (!blk_tvalid) sb.error("blk_tvalid dropped before tready");
        else if (blk_tdata !== last_data || blk_tlast !== last_tlast)
          sb.error("blk_ payload changed while stalled");
      end
      if ($isunknown(blk_tvalid)) sb.error("blk_tvalid unknown after reset");
      if (blk_tvalid && blk_tready) begin
        blk_busy_cycles++;
        blk_last_beat_cycle = cycle;
        if ($isunknown(blk_tdata) || $isunknown(blk_tlast)) sb.error("blk_ beat carries unknown bits");
        if (blk_tlast !== (beat_index == 4)) sb.error($sformatf("blk_tlast %0d on beat %0d", blk_tlast, beat_index));
        if (beat_index == 0) begin
          current_packet.key = blk_tdata[35:0];
          current_packet.bank = blk_tdata[37:36];
          current_packet.stamp = blk_tdata[46:38];
          current_packet.reason = blk_tdata[48:47];
          current_packet.age = blk_tdata[51:49];
          current_packet.cycle = cycle;
          if (blk_tdata[127:52] != '0) sb.error("header bits 127:52 not zero");
          if (blk_tdata[37:36] != bank_of(blk_tdata[35:0])) sb.error($sformatf("header bank %0d for key %h", blk_tdata[37:36], blk_tdata[35:0]));
          if (blk_tdata[48:47] == 2'd3) sb.error("header reason 3");
        end else begin
          for (int i = 0; i < 16; i++) begin
            current_packet.value[16 * (beat_index - 1) + i] = int'(signed'(blk_tdata[8*i +: 8]));
          end
        end
        if (beat_index == 4) begin
          sb.packet_done(current_packet);
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      last_valid = blk_tvalid;
      last_ready = blk_tready;
      last_data = blk_tdata;
      last_tlast = blk_tlast;
    end
  end

  // blk_tready: always high, long random stalls, held low, or short random stalls
  always @(posedge clk) begin
    if (ready_mode == 2'd0) begin
      blk_tready <= 1'b1;
    end else if (ready_mode == 2'd2) begin
      blk_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
    end else if (blk_tready) begin
      blk_tready <= 1'b0;
      stall_left = ready_mode == 2'd3 ? $urandom_range(0, 40) : 100 + $urandom_range(0, 1900);
    end else begin
      blk_tready <= 1'b1;
      stall_left = ready_mode == 2'd3 ? $urandom_range(0, 20) : 20 + $urandom_range(0, 400);
    end
  end

  // Ring monitor: bursts at ring_out, each with the ring cycle of its first byte. Ring inputs
  // change on the falling edge, so tasks can drive them without racing the design. The flops
  // start in a random state, so ring_out is not read until the power-on reset has reached the
  // ring logic.
  typedef bit [7:0] burst_t[$];

  typedef struct {
    longint start;
    burst_t bytes;
  } ring_reply_t;

  bit          ring_monitor_armed = 1'b0;
  burst_t      ring_burst;
  longint      ring_burst_start;
  ring_reply_t ring_bursts[$];

  always @(posedge ring_clk) begin
    if (!ring_monitor_armed) begin
      if (ring_in_hard_reset()) ring_monitor_armed = 1'b1;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_burst.size() == 0) ring_burst_start = ring_cycle;
      ring_burst.push_back(ring_out_data);
    end else if (ring_burst.size() > 0) begin
      ring_bursts.push_back('{ring_burst_start, ring_burst});
      ring_burst = {};
    end
  end

  // One ring packet; returns the data byte that came back, or -1 when the packet was lost. Around a
  // ring reset a packet may come back cut, which is then taken as lost.
  bit ring_tolerant = 1'b0;

  typedef struct {
    bit [7:0] node;
    bit [7:0] operation;
    bit [7:0] address;
    bit [7:0] data;
    int       extra;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int            ring_results[$];

  // clk cycle in which each byte of the latest packet was driven onto ring_in
  longint        ring_byte_cycle[6];
  int            ring_packets_started = 0;

  // Ring master: one packet at a time, from the request queue
  initial begin
    ring_request_t request;
    bit [7:0] bytes[6];
    burst_t burst;
    ring_reply_t reply;
    longint sent_cycle;
    int waited;
    int result;
    forever begin
      wait (ring_requests.size() > 0);
      request = ring_requests.pop_front();
      bytes = '{request.node, request.operation, request.address, request.data, 8'ha5, 8'h01};
      @(negedge ring_clk);

      // Only a burst that starts after the first byte went in can be this packet's reply
      ring_bursts = {};
      sent_cycle = ring_cycle;
      for (int i = 0; i < 4 + request.extra; i++) begin
        ring_byte_cycle[i] = cycle;
        if (i == 0) ring_packets_started++;
        ring_in_valid = 1'b1;
        ring_in_data = bytes[i];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      waited = 0;
      forever begin
        while (ring_bursts.size() > 0 && ring_bursts[0].start <= sent_cycle) void'(ring_bursts.pop_front());
        if (ring_bursts.size() > 0 || waited >= 40) break;
        @(posedge ring_clk);
        waited++;
      end
      if (ring_bursts.size() == 0) begin
        result = -1;
      end else begin
        reply = ring_bursts.pop_front();
        burst = reply.bytes;
        if (burst.size() != 4 + request.extra || burst[0] != request.node || burst[1] != request.operation || burst[2] != request.address
            || request.extra > 0 && burst[4] != 8'ha5 || request.extra > 1 && burst[5] != 8'h01) begin
          if (!ring_tolerant) sb.error($sformatf("ring packet %h %h %h %h came back as %p", request.node, request.operation, request.address, request.data, burst));
          result = -1;
        end else begin
          if (request.operation == 8'h01 && burst[3] != request.data) sb.error("ring write data changed in flight");
          result = burst[3];
        end
      end
      ring_results.push_back(result);
    end
  end

  task automatic ring_packet(input bit [7:0] node, input bit [7:0] operation, input bit [7:0] address,
                             input bit [7:0] data, output int result, input int extra = 0);
    ring_requests.push_back('{node, operation, address, data, extra});
    wait (ring_results.size() > 0);
    result = ring_results.pop_front();
  endtask

  task automatic ring_read(input bit [7:0] node, input bit [7:0] address, output int value);
    ring_packet(node, 8'h00, address, 8'h00, value);
    if (value < 0) sb.error($sformatf("ring read of node %0d address %h lost", node, address));
  endtask

  task automatic ring_write(input bit [7:0] node, input bit [7:0] address, input bit [7:0] data);
    int value;
    ring_packet(node, 8'h01, address, data, value);
    if (value < 0) sb.error($sformatf("ring write of node %0d address %h lost", node, address));
  endtask

  task automatic ring_read16(input bit [7:0] node, input bit [7:0] address, output int value);
    int low;
    int high;
    ring_read(node, address, low);
    ring_read(node, address + 8'd1, high);
    value = (high & 8'hff) * 256 + (low & 8'hff);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // No point waits at the port and none has been taken for long enough that every frame marker
  // has reached the BANKs
  function automatic bit traffic_quiet();
    return beat_queue.size() == 0 && !pts_tvalid && cycle - sb.last_accept_cycle > 600;
  endfunction

  // clk cycles that cover a number of ring_clk cycles
  function automatic longint ring_in_clk(int count);
    return longint'($ceil(count * RING_PERIOD / clk_period)) + 2;
  endfunction

  // Configuration writes, taken by the model once they have had time to cross
  task automatic set_step(int value);
    ring_write(8'd1, 8'h00, 8'(value));
    wait_ring(40);
    sb.model_step = value;
  endtask

  // RANGE_MAX written while RAY is idle, so the next frame uses it
  task automatic set_range(int value);
    ring_write(8'd1, 8'h02, 8'(value));
    wait_ring(40);
    sb.range_change(value, cycle);
  endtask

  task automatic set_bank(int bank, bit [7:0] address, int value);
    ring_write(8'(2 + bank), address, 8'(value));
    case (address)
      8'h00: sb.model_hit[bank] = value;
      8'h01: sb.model_miss[bank] = value;
      8'h02: sb.model_clamp_max[bank] = value;
      8'h03: sb.model_clamp_min[bank] = value;
      8'h04: sb.model_idle[bank] = value;
      8'h05: begin
        if (sb.revision >= 2) begin
          sb.age_write(bank, value, traffic_quiet());
        end else begin
          if (sb.frames > 0 && sb.model_age[bank] != value) sb.age_unknown[bank] = 1'b1;
          sb.model_age[bank] = value;
        end
      end
      default: ;
    endcase
  endtask

  task automatic set_all_banks(bit [7:0] address, int value);
    for (int b = 0; b < 4; b++) set_bank(b, address, value);
    wait_ring(40);
  endtask

  // Reset pulses of exactly the given length, asserted and released off the clock edge because
  // both pins are asynchronous
  task automatic pulse_clk_reset(int length = CLK_RESET_CYCLES);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int length = RING_RESET_CYCLES, bit quiet = 1'b0);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    if (sb.revision >= 2) sb.model_defaults(quiet);
    else sb.model_defaults();
    repeat (length) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b1;
    // RANGE_MAX is back to 0, and the default lands within 7 ring_clk cycles
    if (sb.revision >= 2) sb.range_change(0, cycle + ring_in_clk(7));
  endtask

  task automatic wait_ready();
    int status;
    int tries;
    status = 0;
    tries = 0;
    while ((status & 2) == 0 && tries < 200) begin
      ring_read(8'd0, 8'h02, status);
      if (status < 0) status = 0;
      tries++;
    end
    if ((status & 2) == 0) sb.error("STATUS never showed the clk domain ready");
  endtask

  // Power-on: both resets from time 0, each at its minimum length
  task automatic start_up();
    sb.model_defaults();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD * 0.3);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring(8);
    wait_ready();
  endtask

  // Flush and wait for STATUS flush busy to clear and blk_ to go quiet
  longint flush_packets_at_clear = 0;

  task automatic flush_and_wait(input bit expect_busy, output longint done_cycle);
    int status;
    int tries;
    sb.note_flush();
    ring_write(8'd0, 8'h03, 8'h01);
    ring_read(8'd0, 8'h02, status);
    if (expect_busy) sb.named_check("flush-busy", status >= 0 && (status & 1) == 1, $sformatf("STATUS %h after FLUSH", status));
    tries = 0;
    while (status < 0 || (status & 1) == 1) begin
      wait_ring(10);
      ring_read(8'd0, 8'h02, status);
      tries++;
      if (tries > 3000) begin
        sb.error("STATUS flush busy never cleared");
        break;
      end
    end
    done_cycle = cycle;
    flush_packets_at_clear = sb.reason_count[2];
    while (cycle < blk_last_beat_cycle + 200 || blk_tvalid) @(posedge clk);
    check_flush_complete("flush");
  endtask

  // Once STATUS shows the flush done, every flush packet has left on blk_
  function automatic void check_flush_complete(string tag);
    if (sb.reason_count[2] != flush_packets_at_clear)
      sb.error($sformatf("%s: %0d flush packets left on blk_ after STATUS flush busy read 0", tag, sb.reason_count[2] - flush_packets_at_clear));
  endfunction

  task automatic flush_quiet();
    longint done;
    flush_and_wait(1'b0, done);
  endtask

  // Map comparison: exact wherever no clamp can be reached
  int   drops_read = 0;

  task automatic read_drops();
    int value;
    drops_read = 0;
    for (int b = 0; b < 4; b++) begin
      ring_read16(8'(2 + b), 8'h08, value);
      drops_read += value;
      if (sb.revision >= 2) sb.drops_bank[b] = value;
    end
  endtask

  task automatic check_map(string tag);
    wait_ring(30);
    read_drops();
    sb.compare_map(tag, drops_read);
  endtask

  // Counters over the ring against the model, after a flush
  task automatic check_counters(string tag);
    int value;
    wait_ring(30);
    for (int b = 0; b < 4; b++) begin
      ring_read16(8'(2 + b), 8'h0A, value);
      if (value != (sb.packets_bank[b] & 16'hffff)) sb.error($sformatf("%s: BANK%0d EVICTIONS %0d, %0d packets seen", tag, b, value, sb.packets_bank[b]));
      ring_read(8'(2 + b), 8'h0C, value);
      if (value != 0) sb.error($sformatf("%s: BANK%0d RESIDENT %0d after flush", tag, b, value));
      ring_read(8'(2 + b), 8'h0D, value);
      if (value != (sb.frames & 8'hff)) sb.error($sformatf("%s: BANK%0d FRAME %0d, %0d frames sent", tag, b, value, sb.frames));
    end
    ring_read16(8'd0, 8'h04, value);
    if (value != (sb.packets_total & 16'hffff)) sb.error($sformatf("%s: BLOCKS_OUT %0d, %0d packets seen", tag, value, sb.packets_total));
    ring_read16(8'd1, 8'h04, value);
    if (value != (sb.points_in & 16'hffff)) sb.error($sformatf("%s: POINTS_IN %0d, %0d accepted", tag, value, sb.points_in));
    // POINTS_DROPPED follows POINTS_DISCARDED in revision 2
    for (int counter = 0; counter < (sb.revision >= 2 ? 2 : 1); counter++) begin
      longint expected;
      expected = counter == 0 ? sb.points_discarded : sb.points_dropped;
      ring_read16(8'd1, counter == 0 ? 8'h06 : 8'h08, value);
      if (value != (expected & 16'hffff))
        sb.error($sformatf("%s: %s %0d, %0d expected", tag, counter == 0 ? "POINTS_DISCARDED" : "POINTS_DROPPED", value, expected));
    end
  endtask

  task automatic finish_epoch(string tag);
    flush_quiet();
    check_map(tag);
    check_counters(tag);
  endtask

  // Key helpers
  int key_counter = 0;
  bit key_used[bit [35:0]];

  function automatic bit [35:0] fresh_key(int bank);
    bit [35:0] key;
    do begin
      key = make_key(1000 + key_counter % 97, 200 + (key_counter / 97) % 89, 300 + key_counter / 8633);
      key_counter++;
    end while (bank_of(key) != 2'(bank) || key_used.exists(key));
    key_used[key] = 1'b1;
    return key;
  endfunction

  function automatic bit [59:0] far_origin();
    return pack_point(-64 * 4000, -64 * 4000, -64 * 4000);
  endfunction

  // A point with STEP 0 puts all sixteen updates on its own voxel
  function automatic void touch(bit [35:0] key, bit [5:0] offset = 6'd0, bit last = 1'b1);
    send_point(point_in(key, offset), last);
  endfunction

  // Random cloud of points in a cube, seen from an origin one metre away
  function automatic void random_frame(int count, int base_x, int base_y, int base_z, int size);
    longint x;
    longint y;
    longint z;
    sb.drops_tolerated = 1'b1;
    send_origin(pack_point(64 * (base_x - 50), 64 * (base_y + size / 2), 64 * (base_z + size / 2)));
    for (int i = 0; i < count; i++) begin
      x = 64 * base_x + $urandom_range(0, 64 * size - 1);
      y = 64 * base_y + $urandom_range(0, 64 * size - 1);
      z = 64 * base_z + $urandom_range(0, 64 * size - 1);
      send_point(pack_point(x, y, z), i == count - 1);
    end
  endfunction


  //--------------------------------------------------------------------------
  // Workload: handheld scan of a synthetic room by a time-of-flight camera
  //--------------------------------------------------------------------------
  localparam int  CAMERA_WIDTH = 224;
  localparam int  CAMERA_HEIGHT = 172;
  localparam real FOV_H_DEG = 60.0;
  localparam real VOXEL_M = 0.02;
  localparam real RANGE_MIN_M = 0.1;
  localparam real RANGE_MAX_M = 4.0;
  localparam real FRAME_S = 1.0 / 30.0;
  localparam real PI = 3.14159265358979;

  int  subsample = 1;
  int  workload_frames = 2;

  typedef struct {
    real low[3];
    real high[3];
  } box_t;

  box_t room;
  box_t furniture[4];

  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int i = 0; i < 12; i++) total += $urandom_range(0, 1000000) / 1000000.0;
    return total - 6.0;
  endfunction

  // Distance along a ray to the first surface: the room's inside walls or a piece of furniture
  function automatic real cast(real start[3], real direction[3]);
    real best;
    real t_near;
    real t_far;
    real t1;
    real t2;
    real swap;
    best = 1.0e9;
    for (int axis = 0; axis < 3; axis++) begin
      if (direction[axis] > 1.0e-9) t1 = (room.high[axis] - start[axis]) / direction[axis];
      else if (direction[axis] < -1.0e-9) t1 = (room.low[axis] - start[axis]) / direction[axis];
      else t1 = 1.0e9;
      if (t1 < best) best = t1;
    end
    for (int f = 0; f < 4; f++) begin
      t_near = -1.0e9;
      t_far = 1.0e9;
      for (int axis = 0; axis < 3; axis++) begin
        if (direction[axis] > -1.0e-9 && direction[axis] < 1.0e-9) begin
          if (start[axis] < furniture[f].low[axis] || start[axis] > furniture[f].high[axis]) t_far = -1.0;
        end else begin
          t1 = (furniture[f].low[axis] - start[axis]) / direction[axis];
          t2 = (furniture[f].high[axis] - start[axis]) / direction[axis];
          if (t1 > t2) begin
            swap = t1;
            t1 = t2;
            t2 = swap;
          end
          if (t1 > t_near) t_near = t1;
          if (t2 < t_far) t_far = t2;
        end
      end
      if (t_near <= t_far && t_near > 0.0 && t_near < best) best = t_near;
    end
    return best;
  endfunction

  function automatic longint to_fixed(real metres);
    return longint'($rtoi(metres / VOXEL_M * 64.0 + (metres >= 0.0 ? 0.5 : -0.5)));
  endfunction

  function automatic void camera_frame(int index);
    real time_s;
    real position[3];
    real yaw;
    real pitch;
    real forward[3];
    real right[3];
    real up[3];
    real direction[3];
    real norm;
    real u;
    real v;
    real range;
    real hit[3];
    int  last_row;
    int  last_column;
    bit  sent_any;

    time_s = index * FRAME_S;
    position[0] = 2.0 + 0.3 * $sin(2.0 * PI * time_s / 6.0) + 0.002 * gaussian();
    position[1] = 2.4 + 0.3 * time_s + 0.002 * gaussian();
    position[2] = 1.4 + 0.05 * $sin(2.0 * PI * time_s / 2.5) + 0.002 * gaussian();
    yaw = (90.0 + 35.0 * $sin(2.0 * PI * time_s / 4.0)) * PI / 180.0;
    pitch = (-10.0 + 5.0 * $sin(2.0 * PI * time_s / 3.0)) * PI / 180.0;
    forward = '{$cos(pitch) * $cos(yaw), $cos(pitch) * $sin(yaw), $sin(pitch)};
    right = '{$sin(yaw), -$cos(yaw), 0.0};
    up = '{right[1] * forward[2] - right[2] * forward[1],
           right[2] * forward[0] - right[0] * forward[2],
           right[0] * forward[1] - right[1] * forward[0]};

    send_origin(pack_point(to_fixed(position[0]), to_fixed(position[1]), to_fixed(position[2])));
    last_row = ((CAMERA_HEIGHT - 1) / subsample) * subsample;
    last_column = ((CAMERA_WIDTH - 1) / subsample) * subsample;
    for (int row = 0; row < CAMERA_HEIGHT; row += subsample) begin
      for (int column = 0; column < CAMERA_WIDTH; column += subsample) begin
        u = $tan(FOV_H_DEG * PI / 360.0) * (2.0 * (column + 0.5) / CAMERA_WIDTH - 1.0);
        v = $tan(FOV_H_DEG * PI / 360.0) * (1.0 - 2.0 * (row + 0.5) / CAMERA_HEIGHT) * CAMERA_HEIGHT / CAMERA_WIDTH;
        for (int axis = 0; axis < 3; axis++) direction[axis] = forward[axis] + u * right[axis] + v * up[axis];
        norm = $sqrt(direction[0] * direction[0] + direction[1] * direction[1] + direction[2] * direction[2]);
        for (int axis = 0; axis < 3; axis++) direction[axis] = direction[axis] / norm;
        range = cast(position, direction);
        range = range * (1.0 + 0.01 * gaussian());
        if (range < RANGE_MIN_M || range > RANGE_MAX_M) continue;
        for (int axis = 0; axis < 3; axis++) hit[axis] = position[axis] + range * direction[axis];
        send_point(pack_point(to_fixed(hit[0]), to_fixed(hit[1]), to_fixed(hit[2])),
                   row == last_row && column == last_column);
      end
    end
  endfunction

  // The same scan with every fourth pixel of every fourth row. Blocks are reused far less, so
  // this is not the specification's workload and its rate goes under another name.
  task automatic test_workload(bit sparse = 1'b0);
    int version;
    int lanes;
    longint start_cycle;
    longint start_updates;
    longint end_cycle;
    longint end_updates;
    real rate;

    room = '{'{0.0, 0.0, 0.0}, '{4.0, 5.0, 2.6}};
    furniture[0] = '{'{1.0, 2.0, 0.0}, '{2.2, 2.8, 0.75}};
    furniture[1] = '{'{3.4, 0.5, 0.0}, '{4.0, 1.7, 1.9}};
    furniture[2] = '{'{0.0, 3.2, 0.0}, '{0.9, 4.8, 0.8}};
    furniture[3] = '{'{1.6, 4.4, 0.0}, '{2.6, 5.0, 1.2}};
    if (sparse) begin
      subsample = 4;
      workload_frames = 8;
    end
    void'($value$plusargs("subsample=%d", subsample));
    void'($value$plusargs("frames=%d", workload_frames));
    watchdog_cycles = 100000 + 300000 * workload_frames / (subsample * subsample);

    ring_read(8'd0, 8'h01, version);
    lanes = (version >> 4) & 15;
    set_all_banks(8'h00, 3);
    set_all_banks(8'h01, -1);
    set_all_banks(8'h02, 127);
    set_all_banks(8'h03, -128);
    sb.drops_tolerated = 1'b1;

    for (int f = 0; f < workload_frames; f++) begin
      while (beat_queue.size() > 600) @(posedge clk);
      camera_frame(f);
    end
    wait_source_empty();
    end_cycle = sb.last_accept_cycle;
    end_updates = sb.updates_accepted;
    start_cycle = sb.pools_full_cycle;
    start_updates = sb.pools_full_updates;
    if (start_cycle < 0 || end_cycle - start_cycle < 1000) begin
      sb.error("the pools never filled in every bank before the scan ended");
      rate = 0.0;
    end else begin
      rate = 1000.0 * (end_updates - start_updates) / (end_cycle - start_cycle) / (lanes > 0 ? lanes : 1);
    end
    $display("workload: %0d frames, 1 pixel in %0d x %0d, %0d points, %0d updates, %0d packets, steady window %0d cycles from cycle %0d",
             workload_frames, subsample, subsample, sb.points_in, sb.updates_accepted, sb.packets_total,
             end_cycle - start_cycle, start_cycle);
    if (sparse) begin
      $display("FIGURE sparse_lane_updates_per_kcycle %0d", int'(rate));
      sb.named_check("DR-4 sparse", rate >= 600.0, $sformatf("%0.1f updates per kcycle per lane with 1 pixel in %0d x %0d (target 600)", rate, subsample, subsample));
    end else begin
      $display("FIGURE lane_updates_per_kcycle %0d", int'(rate));
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE cycles %0d", cycle);
      sb.named_check("DR-4", rate >= 600.0, $sformatf("%0.1f updates per kcycle per lane in the steady window (target 600)", rate));
      sb.named_check("DR-10", lanes >= 3 && lanes <= 5 && lanes == vhm_pkg::LANES, $sformatf("VERSION reports %0d lanes", lanes));
    end
    finish_epoch("workload");
  endtask

  //--------------------------------------------------------------------------
  // Resets in mid-traffic, alone and together, with an access right after each
  //--------------------------------------------------------------------------
  task automatic traffic_burst(int points);
    random_frame(points, 40 + $urandom_range(0, 60), 40 + $urandom_range(0, 60), 40, 48);
  endtask

  task automatic test_resets();
    bit [35:0] discard_keys[8];
    bit [35:0] keep;
    int value;
    int result;
    int skew;
    int errors_before;
    int discarded_packets;
    longint rise_cycle;
    packet_t found[$];

    // Non-default configuration, so a clk-only reset must bring it back across the crossing
    set_step(5);
    set_all_banks(8'h00, 4);
    traffic_burst(300);
    wait_source_empty();
    finish_epoch("before resets");

    // rst_n alone in mid-traffic. The source keeps presenting point beats through the reset
    // and after it, and a STATUS read starts in the cycle the reset ends.
    errors_before = sb.errors;
    traffic_burst(2000);
    wait_clk($urandom_range(300, 2500));
    source_holds = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    beat_queue = {};
    foreach (discard_keys[i]) begin
      discard_keys[i] = fresh_key(i % 4);
      send_point(point_in(discard_keys[i], 6'd5));
    end
    keep = fresh_key(1);
    send_origin(far_origin());
    touch(keep, 6'd0, 1'b0);
    traffic_burst(200);
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    rise_cycle = cycle;
    ring_packet(8'd0, 8'h00, 8'h02, 8'h00, result);
    sb.named_check("ring-after-rst_n", result >= 0, $sformatf("STATUS read started as rst_n rose returned %0d", result));
    wait (first_accept_after_reset >= 0);
    sb.named_check("pts-ready-after-rst_n", first_accept_after_reset - rise_cycle <= 81,
                   $sformatf("first beat taken %0d clk cycles after rst_n rose (limit 80)", first_accept_after_reset - rise_cycle));
    wait_source_empty();
    source_holds = 1'b0;
    flush_quiet();
    check_map("after rst_n alone");
    discarded_packets = 0;
    foreach (discard_keys[i]) discarded_packets += sb.packets_of(discard_keys[i], found);
    ring_read16(8'd1, 8'h06, value);
    sb.named_check("R2-3 (DR-14)", value == sb.points_discarded && sb.points_discarded >= 4 && discarded_packets == 0,
                   $sformatf("POINTS_DISCARDED %0d, %0d point beats taken before the first origin, %0d packets of their blocks",
                             value, sb.points_discarded, discarded_packets));
    check_counters("after rst_n alone");
    sb.named_check("DR-6 clk side", sb.errors == errors_before, "points after a clk-only reset used the ring's STEP 5 and HIT_DELTA 4");

    // ring_rst_n alone, in mid-traffic and mid-packet; defaults first so the map stays exact
    errors_before = sb.errors;
    set_step(8);
    set_all_banks(8'h00, 6);
    traffic_burst(1500);
    wait_clk($urandom_range(200, 1500));
    ring_tolerant = 1'b1;
    fork
      begin
        ring_packet(8'd2, 8'h00, 8'h00, 8'h00, result);
      end
      begin
        wait_ring($urandom_range(1, 5));
        pulse_ring_reset();
      end
    join
    if (result >= 0 && result != 6) sb.error($sformatf("ring read cut by reset returned %0d", result));
    ring_bursts = {};
    ring_packet(8'd2, 8'h00, 8'h02, 8'h00, result);
    if (result >= 0 && result != 100) sb.error($sformatf("CLAMP_MAX read right after ring reset returned %0d", result));
    wait_ring(4);
    ring_bursts = {};
    ring_tolerant = 1'b0;
    ring_read(8'd1, 8'h00, value);
    sb.named_check("ring-reset-defaults", value == 8, $sformatf("STEP %0d after ring reset", value));
    wait_source_empty();
    finish_epoch("after ring_rst_n alone");
    sb.named_check("ring-reset-keeps-map", sb.errors == errors_before, "a ring reset alone in mid-traffic kept the map and the counters");

    // Configuration written, then the ring reset: the clk side must take the defaults again
    errors_before = sb.errors;
    set_step(3);
    set_all_banks(8'h00, 2);
    pulse_ring_reset();
    wait_ring(60);
    ring_bursts = {};
    traffic_burst(300);
    wait_source_empty();
    finish_epoch("defaults after ring reset");
    sb.named_check("DR-6 ring side", sb.errors == errors_before, "points after a ring reset used STEP 8 and HIT_DELTA 6");

    // Both together at their minimum lengths, from a random point of the traffic and with a
    // random skew of up to 8 clk cycles either way
    errors_before = sb.errors;
    set_step(6);
    set_all_banks(8'h01, -2);
    traffic_burst(2000);
    wait_clk($urandom_range(100, 3000));
    skew = $urandom_range(0, 16) - 8;
    fork
      begin
        if (skew > 0) wait_clk(skew);
        pulse_clk_reset();
      end
      begin
        if (skew < 0) wait_clk(-skew);
        pulse_ring_reset();
      end
      begin
        beat_queue = {};
        send_point(point_in(fresh_key(2), 6'd1));
        traffic_burst(300);
      end
    join
    wait_ring(2);
    ring_bursts = {};
    wait_source_empty();
    finish_epoch("after both resets");
    sb.named_check("both-resets", sb.errors == errors_before, $sformatf("both resets with skew %0d clk cycles gave the power-on defaults and an exact map", skew));
    sb.named_check("DR-2", sb.errors == 0, "after every clk reset no earlier key reached blk_ and every new block started at zero");
  endtask

  //--------------------------------------------------------------------------
  // Resets in each cycle of a ring packet and of every transfer between the clocks
  //--------------------------------------------------------------------------
  task automatic test_crossings();
    int shadow_reads;
    int value;
    int result;
    int status;
    int step;
    int errors_before;
    bit [35:0] key;
    longint rise_cycle;

    // Ring reset asserted in each cycle of a write packet
    errors_before = sb.errors;
    for (int k = 0; k < 6; k++) begin
      ring_tolerant = 1'b1;
      fork
        ring_packet(8'd2, 8'h01, 8'h02, 8'h33, result);
        begin
          wait_ring(1 + k);
          pulse_ring_reset();
        end
      join
      wait_ring(4);
      ring_bursts = {};
      ring_tolerant = 1'b0;
      ring_read(8'd2, 8'h02, value);
      if (value != 100) sb.error($sformatf("CLAMP_MAX %0d after a ring reset in packet cycle %0d", value, k));
      ring_read(8'd2, 8'h00, value);
      if (value != 6) sb.error($sformatf("HIT_DELTA %0d after a ring reset in packet cycle %0d", value, k));
      ring_read(8'd0, 8'h02, status);
      if ((status & 1) != 0) sb.error("flush busy after a ring reset cut a packet");
    end

    // Ring reset ending in each cycle of a packet; the packet is either lost or taken whole
    for (int j = 0; j < 9; j++) begin
      ring_bursts = {};
      pulse_ring_reset();
      wait_ring(j);
      ring_tolerant = 1'b1;
      ring_packet(8'd3, 8'h01, 8'h02, 8'h02 + 8'(j), result);
      wait_ring(4);
      ring_bursts = {};
      ring_tolerant = 1'b0;
      ring_read(8'd3, 8'h02, value);
      if (!(value == 100 || value == 2 + j && result >= 0))
        sb.error($sformatf("CLAMP_MAX %0d after a write %0d cycles after ring reset (packet %0s)", value, j, result < 0 ? "lost" : "returned"));
      if (j == 0) $display("ring write in the first cycle after ring reset: %0s", result < 0 ? "lost" : "taken");
      ring_read(8'd1, 8'h00, value);
      if (value != 8) sb.error($sformatf("STEP %0d after a write framed across a ring reset", value));
      ring_write(8'd3, 8'h02, 8'd100);
    end
    sb.named_check("DR-7", sb.errors == errors_before, "ring resets in each cycle of a packet left every next packet framed");

    // Ring reset in each cycle of the configuration transfer, checked by the map
    errors_before = sb.errors;
    for (int k = 0; k < 10; k++) begin
      ring_write(8'd1, 8'h00, 8'd2);
      wait_ring(k);
      pulse_ring_reset();
      wait_ring(50);
      ring_bursts = {};
      send_origin(far_origin());
      key = fresh_key(k % 4);
      send_point(point_in(key, 6'(k)), 1'b1);
      traffic_burst(40);
      wait_source_empty();
    end
    finish_epoch("ring reset during configuration transfers");

    // Ring reset in each cycle of the shadow transfers: the counters read back whole
    for (int k = 0; k < 10; k++) begin
      ring_read(8'd0, 8'h02, status);
      wait_ring(k);
      pulse_ring_reset();
      wait_ring(20);
      ring_bursts = {};
      ring_read16(8'd1, 8'h04, value);
      if (value != (sb.points_in & 16'hffff)) sb.error($sformatf("POINTS_IN %0d after a ring reset %0d cycles into the shadows, %0d expected", value, k, sb.points_in));
      ring_read16(8'd0, 8'h04, value);
      if (value != (sb.packets_total & 16'hffff)) sb.error($sformatf("BLOCKS_OUT %0d after a ring reset %0d cycles into the shadows, %0d expected", value, k, sb.packets_total));
    end
    sb.named_check("ring-reset-transfers", sb.errors == errors_before, "ring resets in each cycle of the configuration and shadow transfers");

    // Ring reset during a flush command on its way to the clk domain: at most one flush
    errors_before = sb.errors;
    for (int k = 0; k < 6; k++) begin
      traffic_burst(100);
      wait_source_empty();
      wait_clk(400);
      ring_tolerant = 1'b1;
      fork
        ring_packet(8'd0, 8'h01, 8'h03, 8'h01, result);
        begin
          wait_ring(4 + k);
          pulse_ring_reset();
        end
      join
      wait_ring(300);
      ring_bursts = {};
      ring_tolerant = 1'b0;
      traffic_burst(30);
      wait_source_empty();
      wait_clk(600);
      foreach (sb.packet_log[i]) begin
        if (sb.packet_log[i].cycle > cycle - 500 && sb.packet_log[i].reason == 2'd2)
          sb.error($sformatf("a flush packet long after a flush was cut by ring reset (offset %0d)", k));
      end
    end
    finish_epoch("ring reset during flush");
    sb.named_check("DR-6 command", sb.errors == errors_before, "a flush cut by a ring reset flushed at most once");

    // rst_n in each clk cycle of a configuration and shadow transfer period. STEP changes each
    // time, and the point waiting at the port must be traced with the new value.
    errors_before = sb.errors;
    source_holds = 1'b1;
    for (int k = 0; k < 80; k++) begin
      step = 1 + k % 7;
      ring_write(8'd1, 8'h00, 8'(step));
      sb.model_step = step;
      wait_clk(k);
      key = fresh_key(k % 4);
      fork
        pulse_clk_reset();
        begin
          wait_clk(8);
          beat_queue = {};
          send_origin(far_origin());
          send_point(point_in(key, 6'(k % 64)), 1'b1);
        end
      join
      rise_cycle = cycle;
      wait (first_accept_after_reset >= 0);
      if (first_accept_after_reset - rise_cycle > 81)
        sb.error($sformatf("first beat taken %0d clk cycles after rst_n rose", first_accept_after_reset - rise_cycle));
      wait_source_empty();
      flush_quiet();
      sb.compare_map($sformatf("rst_n %0d clk cycles into a transfer", k), 0);
      ring_read16(8'd1, 8'h04, value);
      if (value != 1) sb.error($sformatf("POINTS_IN %0d after rst_n %0d cycles into a transfer", value, k));
    end
    source_holds = 1'b0;
    set_step(8);
    sb.named_check("rst_n-transfers", sb.errors == errors_before, "rst_n in each clk cycle of a transfer period: fresh configuration, counters and map");

    // rst_n in each clk cycle of a flush command's crossing: the command is dropped or the
    // flush abandoned, and no flush follows the reset
    errors_before = sb.errors;
    for (int k = 16; k < 80; k++) begin
      send_origin(far_origin());
      for (int i = 0; i < 4; i++) touch(fresh_key(i), 6'(i), i == 3);
      wait_source_empty();
      wait_clk(100);
      fork
        ring_packet(8'd0, 8'h01, 8'h03, 8'h01, result);
        begin
          wait_clk(k);
          pulse_clk_reset();
        end
      join
      send_origin(far_origin());
      for (int i = 0; i < 4; i++) touch(fresh_key(i), 6'(i), i == 3);
      rise_cycle = cycle;
      wait_source_empty();
      wait_clk(300);
      foreach (sb.packet_log[i]) begin
        if (sb.packet_log[i].reason == 2'd2)
          sb.error($sformatf("a flush packet after rst_n %0d clk cycles into a FLUSH command", k));
      end
      ring_read(8'd0, 8'h02, status);
      if ((status & 1) != 0) sb.error($sformatf("STATUS flush busy %0d after rst_n %0d clk cycles into a FLUSH command", status, k));
    end
    finish_epoch("rst_n during flush commands");
    sb.named_check("rst_n-flush-command", sb.errors == errors_before, "rst_n in each clk cycle of a FLUSH command's crossing started no flush after the reset");

    // rst_n inside a long ring_rst_n. The clk domain's counters were zero for more than 13
    // ring_clk cycles before the ring domain left reset, so the first read of each, as early as
    // the ring takes it, returns 0 or is cut.
    errors_before = sb.errors;
    shadow_reads = 0;
    for (int k = 0; k < 42; k++) begin
      int nodes[7] = '{2, 3, 4, 5, 1, 0, 2};
      int addresses[7] = '{8'h0C, 8'h0C, 8'h0C, 8'h0C, 8'h04, 8'h04, 8'h0D};
      int node;
      int address;
      int delay;
      node = nodes[k % 7];
      address = addresses[k % 7];
      delay = 1 + k / 7;
      if (node == 0) begin
        send_origin(far_origin());
        for (int b = 0; b < 4; b++) touch(fresh_key(b), 6'(b), b == 3);
        wait_source_empty();
        flush_quiet();
      end
      send_origin(far_origin());
      for (int b = 0; b < 4; b++) touch(fresh_key(b), 6'(b), b == 3);
      wait_source_empty();
      wait_clk(300);
      @(posedge ring_clk);
      #(RING_PERIOD * 0.3);
      ring_rst_n = 1'b0;
      sb.model_defaults();
      wait_ring(8);
      pulse_clk_reset();
      wait_ring(24);
      @(posedge ring_clk);
      #(RING_PERIOD * 0.3);
      ring_rst_n = 1'b1;
      wait_ring(delay);
      ring_tolerant = 1'b1;
      ring_packet(8'(node), 8'h00, 8'(address), 8'h00, result);
      if (result >= 0) shadow_reads++;
      if (result > 0)
        sb.error($sformatf("node %0d address %h read %0d in ring cycle %0d after a ring reset that spanned a clk reset", node, address, result, delay));
      wait_ring(20);
      ring_tolerant = 1'b0;
    end
    finish_epoch("rst_n inside ring_rst_n");
    sb.named_check("shadow-after-both-resets", sb.errors == errors_before, $sformatf("%0d of 42 early counter reads after a ring reset came back, none with a value from before the clk reset inside it", shadow_reads));
  endtask

  //--------------------------------------------------------------------------
  // Full probe windows in every bank. Nine keys share both buckets, and a tenth key has
  // bucket 0 of four keys and bucket 1 of four others, each group filling its own bucket 0.
  // The keys are drawn over all 36 bits, so a key bit lost from either hash, or a change in
  // how the two hashes relate, leaves a window with a free way.
  //--------------------------------------------------------------------------
  function automatic bit [35:0] random_key();
    bit [35:0] key;
    do key = {4'($urandom), 32'($urandom)};
    while (key_used.exists(key));
    return key;
  endfunction

  // A random unused key of a bank whose bucket 0 is the given one
  function automatic bit [35:0] key_in_bucket(int bank, bit [4:0] bucket);
    bit [35:0] key;
    do key = random_key();
    while (bank_of(key) != 2'(bank) || hash0(key) != bucket);
    key_used[key] = 1'b1;
    return key;
  endfunction

  task automatic test_window();
    bit [35:0] keys[4][$];
    bit [35:0] crossing[4][$];
    bit [35:0] candidate;
    int value;
    int tries;
    packet_t found[$];

    for (int b = 0; b < 4; b++) begin
      do keys[b][0] = random_key();
      while (bank_of(keys[b][0]) != 2'(b));
      key_used[keys[b][0]] = 1'b1;
      tries = 0;
      while (keys[b].size() < 9 && tries < 1000000) begin
        candidate = random_key();
        tries++;
        if (bank_of(candidate) == 2'(b) && hash0(candidate) == hash0(keys[b][0]) && hash1(candidate) == hash1(keys[b][0])) begin
          keys[b].push_back(candidate);
          key_used[candidate] = 1'b1;
        end
      end
      if (keys[b].size() < 9) sb.error($sformatf("no nine keys of bank %0d share both buckets", b));

      // Cross window, clear of the first window's buckets: crossing[b][8] is the tenth key
      do candidate = random_key();
      while (bank_of(candidate) != 2'(b) || hash0(candidate) == hash0(keys[b][0]) || hash0(candidate) == hash1(keys[b][0])
             || hash1(candidate) == hash0(keys[b][0]) || hash1(candidate) == hash1(keys[b][0]));
      key_used[candidate] = 1'b1;
      for (int i = 0; i < 4; i++) crossing[b].push_back(key_in_bucket(b, hash0(candidate)));
      for (int i = 0; i < 4; i++) crossing[b].push_back(key_in_bucket(b, hash1(candidate)));
      crossing[b].push_back(candidate);
    end

    set_step(0);
    send_origin(far_origin());
    for (int i = 0; i < 9; i++) for (int b = 0; b < 4; b++) touch(keys[b][i], 6'(i));
    for (int i = 0; i < 9; i++) for (int b = 0; b < 4; b++) touch(crossing[b][i], 6'(i));
    wait_source_empty();
    wait_ring(100);
    for (int b = 0; b < 4; b++) begin
      ring_read16(8'(2 + b), 8'h08, value);
      if (sb.revision >= 2)
        sb.named_check($sformatf("full-window-evictions BANK%0d", b), value == 2, $sformatf("DROPS %0d after two new keys met full windows", value));
      else
        sb.named_check($sformatf("full-window-drops BANK%0d", b), value == 32, $sformatf("DROPS %0d after 16 updates to each of two keys with full windows", value));
      ring_read(8'(2 + b), 8'h0C, value);
      sb.named_check($sformatf("full-window-resident BANK%0d", b), value == 16, $sformatf("RESIDENT %0d", value));
    end
    flush_quiet();

    // Revision 2: each new key evicts one bucket-0 slot of its window (all classes are 0) and
    // takes it, so every key leaves once and nothing is dropped
    if (sb.revision >= 2) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 2; w++) begin
          int victims;
          victims = 0;
          for (int i = 0; i < 9; i++) begin
            if (sb.packets_of(w == 0 ? keys[b][i] : crossing[b][i], found) != 1) begin
              sb.error($sformatf("key %0d of the BANK%0d %s window left in %0d packets", i, b, w == 0 ? "shared" : "cross", found.size()));
            end else if (found[0].reason == 2'd0) begin
              victims++;
              if (i >= 4 || found[0].age != 3'd0)
                sb.error($sformatf("BANK%0d %s window: victim is key %0d with age class %0d, a bucket-0 key of class 0 expected",
                                   b, w == 0 ? "shared" : "cross", i, found[0].age));
            end
          end
          if (victims != 1) sb.error($sformatf("BANK%0d %s window: %0d victims for one new key", b, w == 0 ? "shared" : "cross", victims));
        end
      end
      sb.expected_drops = 8;
      check_map("full window");
      check_counters("full window");
      return;
    end

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (sb.packets_of(keys[b][i], found) != 1) sb.error($sformatf("key %0d of the BANK%0d window left in %0d packets", i, b, found.size()));
        if (sb.packets_of(crossing[b][i], found) != 1) sb.error($sformatf("key %0d of the BANK%0d cross window left in %0d packets", i, b, found.size()));
      end
      if (sb.packets_of(keys[b][8], found) != 0) sb.error($sformatf("the dropped key of BANK%0d reached blk_", b));
      if (sb.packets_of(crossing[b][8], found) != 0) sb.error($sformatf("the dropped cross key of BANK%0d reached blk_", b));

      // The dropped updates are taken out of the expected map
      for (int v = 0; v < 64; v++) begin
        for (int d = 0; d < 2; d++) begin
          bit [41:0] voxel;
          voxel = {d == 0 ? keys[b][8] : crossing[b][8], 6'(v)};
          if (sb.expected_sum.exists(voxel)) begin
            sb.expected_sum.delete(voxel);
            sb.expected_pos.delete(voxel);
            sb.expected_neg.delete(voxel);
            sb.expected_count.delete(voxel);
          end
        end
      end
    end
    sb.expected_drops = 128;
    check_map("full window");
    check_counters("full window");
  endtask

  //--------------------------------------------------------------------------
  // Commit rate with hits in both buckets
  //--------------------------------------------------------------------------
  // With STEP 128 the samples of a point 130 voxels out along x are two blocks apart, so the
  // even samples fall in one BANK and the odd ones in the BANK two on. Lanes 0 and 2 then bring
  // the first BANK eight updates a point in turn, and the blocks of lane 2 sit in bucket 1
  // behind blockers that fill their bucket 0. A bucket-0 hit takes one cycle and a bucket-1 hit
  // two, and an update of another key that passes a re-probing one needs no re-probe of its own,
  // so that BANK takes 12 cycles a point, three times RAY's 4.
  task automatic test_bucket_rate(int bank);
    sample_t samples[16];
    bit [35:0] keys[8];
    bit [35:0] blocker;
    bit [59:0] origin;
    bit [59:0] point;
    int occupancy[32];
    int bx;
    int by;
    int bz;
    int base;
    bit placed;
    real cycles;

    // A line whose lane-2 blocks can each be pushed into bucket 1 without filling a bucket 1
    placed = 1'b0;
    bx = 2000;
    by = 2100 + ((bank - (2000 + 2100 + 2200)) & 3);
    for (bz = 2200; bz < 2400 && !placed; bz += 4) begin
      point = pack_point(64 * (4 * bx + 1) + 32, 64 * (4 * by + 1) + 32, 64 * (4 * bz + 1) + 32);
      origin = pack_point(64 * (4 * bx + 1 - 130) + 32, 64 * (4 * by + 1) + 32, 64 * (4 * bz + 1) + 32);
      ray_samples(point, origin, 128, samples);
      placed = 1'b1;
      foreach (samples[k]) begin
        if (!samples[k].emit || bank_of(samples[k].key) != 2'(k % 2 == 0 ? bank : (bank + 2) % 4)) placed = 1'b0;
        if (k % 2 == 0) keys[k / 2] = samples[k].key;
      end
      foreach (occupancy[i]) occupancy[i] = 0;
      for (int j = 0; j < 8; j += 2) occupancy[hash0(keys[j])]++;
      for (int j = 1; j < 8; j += 2) occupancy[hash0(keys[j])] = 4;
      for (int j = 1; j < 8; j += 2) begin
        if (occupancy[hash1(keys[j])] >= 4) placed = 1'b0;
        occupancy[hash1(keys[j])]++;
      end
    end
    if (!placed) begin
      sb.error($sformatf("bucket rate BANK%0d: no line of blocks fits the buckets", bank));
      return;
    end

    // Lane-0 blocks in bucket 0, then each lane-2 block behind a full bucket 0
    set_step(0);
    foreach (occupancy[i]) occupancy[i] = 0;
    send_origin(far_origin());
    for (int j = 0; j < 8; j += 2) begin
      touch(keys[j]);
      occupancy[hash0(keys[j])]++;
    end
    for (int j = 1; j < 8; j += 2) begin
      while (occupancy[hash0(keys[j])] < 4) begin
        blocker = key_in_bucket(bank, hash0(keys[j]));
        touch(blocker);
        occupancy[hash0(keys[j])]++;
      end
      touch(keys[j]);
      occupancy[hash1(keys[j])]++;
    end
    wait_source_empty();
    wait_clk(500);

    // Ten windows of the same point. Once the point buffer and RAY's pipeline are full, points
    // are taken as fast as the BANK commits, so the spacing of late acceptances gives its rate.
    set_step(128);
    sb.keep_accepted_log = 1'b1;
    base = sb.accepted_log.size();
    send_origin(origin);
    for (int i = 0; i < 10 * 64; i++) send_point(point, i == 10 * 64 - 1);
    wait_source_empty();
    cycles = real'(sb.accepted_log[base + 10 * 64 - 1].cycle - sb.accepted_log[base + 6 * 64 - 1].cycle) / 256.0;
    sb.keep_accepted_log = 1'b0;
    sb.accepted_log.delete();
    wait_clk(1000);
    flush_quiet();
    check_map($sformatf("bucket rate BANK%0d", bank));
    sb.named_check($sformatf("bucket-1 hit rate BANK%0d", bank), cycles <= 12.5,
                   $sformatf("%0.2f cycles a point of 8 updates, half of them bucket-1 hits (12 expected)", cycles));
    sb.clear_map();
    set_step(8);
  endtask

  //--------------------------------------------------------------------------
  // Pool full: evictions in LRU order with reason 0, and the allocation rate
  //--------------------------------------------------------------------------
  task automatic pick_pool_keys(int bank, int count, int occupancy[32], output bit [35:0] keys[$]);
    bit [35:0] key;
    keys = {};
    while (keys.size() < count) begin
      key = fresh_key(bank);
      if (occupancy[hash0(key)] < 4) begin
        occupancy[hash0(key)]++;
        keys.push_back(key);
      end
    end
  endtask

  task automatic test_pool();
    int occupancy[32];
    bit [35:0] resident[$];
    bit [35:0] fresh[$];
    bit [35:0] order[$];
    bit [35:0] group[$];
    int value;
    int position;
    longint first_cycle;
    longint last_cycle;
    int intervals;
    real mean;

    foreach (occupancy[i]) occupancy[i] = 0;
    pick_pool_keys(0, 64, occupancy, resident);
    pick_pool_keys(0, 64, occupancy, fresh);
    set_step(0);

    // Frame 1: allocate 64 blocks in order
    send_origin(far_origin());
    foreach (resident[i]) touch(resident[i], 6'(i));
    wait_source_empty();
    wait_ring(60);
    ring_read(8'd2, 8'h0C, value);
    sb.named_check("pool-resident", value == 64, $sformatf("RESIDENT %0d after 64 allocations", value));
    if (sb.reason_count[0] != 0) sb.error("an eviction before the pool was full");

    // Frames 2 to 5: touch four groups of eight, one group a frame; the rest stay untouched
    for (int g = 0; g < 4; g++) begin
      send_origin(far_origin());
      for (int i = 0; i < 8; i++) touch(resident[8 * (3 - g) + i], 6'(i + 1));
      // keep other banks' sb.frames moving with a point of their own
      wait_source_empty();
      wait_clk(300);
    end

    // Expected tail order: untouched blocks in allocation order, then the groups in frame order
    for (int i = 32; i < 64; i++) order.push_back(resident[i]);
    for (int g = 0; g < 4; g++) for (int i = 0; i < 8; i++) order.push_back(resident[8 * (3 - g) + i]);

    // Frame 6: 64 new keys, each evicting the tail
    send_origin(far_origin());
    foreach (fresh[i]) touch(fresh[i], 6'(i));
    wait_source_empty();
    wait_clk(2000);

    position = 0;
    first_cycle = -1;
    intervals = 0;
    foreach (sb.packet_log[i]) begin
      if (sb.packet_log[i].reason != 2'd0) begin
        sb.error($sformatf("reason %0d before any flush", sb.packet_log[i].reason));
        continue;
      end
      if (position < 32) begin
        if (sb.packet_log[i].key != order[position])
          sb.error($sformatf("eviction %0d is key %h, LRU tail was %h", position, sb.packet_log[i].key, order[position]));
      end else begin
        // within one frame's group the order of touches is not fixed
        int group_index;
        bit found_in_group;
        group_index = (position - 32) / 8;
        found_in_group = 1'b0;
        for (int i2 = 0; i2 < 8; i2++) if (order[32 + 8 * group_index + i2] == sb.packet_log[i].key) found_in_group = 1'b1;
        if (!found_in_group) sb.error($sformatf("eviction %0d (key %h) is not in the group touched in frame %0d", position, sb.packet_log[i].key, group_index + 2));
      end
      if (sb.packet_log[i].stamp != (position < 32 ? 9'd1 : 9'(2 + (position - 32) / 8)))
        sb.error($sformatf("eviction %0d stamp %0d", position, sb.packet_log[i].stamp));
      if (first_cycle < 0) first_cycle = sb.packet_log[i].cycle;
      last_cycle = sb.packet_log[i].cycle;
      position++;
    end
    sb.named_check("pool-lru-order", position == 64, $sformatf("%0d evictions with reason 0 for 64 new keys", position));
    mean = position > 1 ? real'(last_cycle - first_cycle) / (position - 1) : 1.0e9;
    $display("allocation with eviction: %0.1f cycles a point of 16 updates", mean);
    sb.named_check("DR-8", mean <= 36.0, $sformatf("%0.1f cycles between evictions, each a 12-cycle allocation and 16 updates", mean));
    finish_epoch("pool full");
  endtask

  //--------------------------------------------------------------------------
  // LRU moves pre-empted by allocations on a full pool
  //--------------------------------------------------------------------------
  // With STEP 255 a point closer than 15.9 voxels to its origin gives one update, its hit, so
  // first touches and allocations reach the BANK a few cycles apart in any order. Each BANK
  // takes its own turn.
  function automatic void near_frame(int frame_index, int bank = 0);
    int centre[3];
    int voxel[3];
    int offset[3];
    int distance;
    bit [35:0] key;
    bit [59:0] points[$];
    int pick;

    centre = '{6002 + 4 * frame_index, 6002, 6002};
    send_origin(pack_point(64 * centre[0] + 32, 64 * centre[1] + 32, 64 * centre[2] + 32));
    for (int bx = 1496 + frame_index; bx <= 1504 + frame_index; bx++) begin
      for (int by = 1496; by <= 1504; by++) begin
        for (int bz = 1496; bz <= 1504; bz++) begin
          key = make_key(bx, by, bz);
          if (bank_of(key) != 2'(bank)) continue;
          distance = 0;
          voxel = '{bx * 4, by * 4, bz * 4};
          for (int axis = 0; axis < 3; axis++) begin
            offset[axis] = centre[axis] - voxel[axis];
            if (offset[axis] < 0) offset[axis] = 0;
            if (offset[axis] > 3) offset[axis] = 3;
            distance += (voxel[axis] + offset[axis] - centre[axis]) * (voxel[axis] + offset[axis] - centre[axis]);
          end
          if (distance > 250) continue;
          points.push_back(point_in(key, {2'(offset[2]), 2'(offset[1]), 2'(offset[0])}));
          if ($urandom_range(0, 3) == 0) points.push_back(point_in(key, 6'($urandom_range(0, 63))));
        end
      end
    end
    points.shuffle();
    foreach (points[i]) send_point(points[i], i == points.size() - 1);
  endfunction

  task automatic check_bank_leaves(string tag, int bank, bit [1:0] reason, int first_packet, int resident);
    int count;
    int seen[bit [35:0]];
    int repeats;
    count = 0;
    repeats = 0;
    for (int i = first_packet; i < sb.packet_log.size(); i++) begin
      if (sb.packet_log[i].bank != 2'(bank)) continue;
      if (sb.packet_log[i].reason != reason) begin
        sb.error($sformatf("%s: BANK%0d packet %0d of key %h at cycle %0d with reason %0d", tag, bank, i - first_packet,
                           sb.packet_log[i].key, sb.packet_log[i].cycle, sb.packet_log[i].reason));
        continue;
      end
      if (seen.exists(sb.packet_log[i].key)) repeats++;
      seen[sb.packet_log[i].key] = 1;
      count++;
    end
    sb.named_check($sformatf("R2-1 (DR-12) %s BANK%0d", tag, bank), count == resident && repeats == 0 && resident == 64,
                   $sformatf("RESIDENT %0d before, %0d packets with reason %0d, %0d keys twice", resident, count, reason, repeats));
  endtask

  task automatic test_lru_preempt(int bank);
    bit [35:0] key;
    int resident;
    int first_packet;
    int value;

    set_step(255);
    sb.drops_tolerated = 1'b1;

    // Moving view: each frame touches the blocks that stay in view and allocates the new ones
    for (int f = 0; f < 10; f++) begin
      near_frame(f, bank);
      wait_source_empty();
    end
    while (cycle < blk_last_beat_cycle + 1000 || blk_tvalid) @(posedge clk);
    wait_ring(30);
    ring_read(8'(2 + bank), 8'h0C, resident);
    first_packet = sb.packet_log.size();

    // Every resident block must still leave by idleness
    set_bank(bank, 8'h04, 1);
    wait_ring(40);
    for (int f = 0; f < 4; f++) begin
      key = fresh_key((bank + 1) % 4);
      send_origin(point_in(key, 6'd0));
      touch(key, 6'd0);
      wait_source_empty();
      wait_clk(1500);
    end
    check_bank_leaves("idle", bank, 2'd1, first_packet, resident);
    wait_ring(30);
    ring_read(8'(2 + bank), 8'h0C, value);
    if (value != 0) sb.error($sformatf("R2-1: BANK%0d RESIDENT %0d after every block went idle", bank, value));
    set_bank(bank, 8'h04, 0);
    wait_ring(40);

    // And by a flush, after a moving view with short blk_ stalls. Allocations then wait for the
    // eviction path and start in any port cycle of a move.
    ready_mode = 2'd3;
    for (int f = 10; f < 20; f++) begin
      near_frame(f, bank);
      wait_source_empty();
    end
    ready_mode = 2'd0;
    while (cycle < blk_last_beat_cycle + 1000 || blk_tvalid) @(posedge clk);
    wait_ring(30);
    ring_read(8'(2 + bank), 8'h0C, resident);
    first_packet = sb.packet_log.size();
    flush_quiet();
    check_bank_leaves("flush", bank, 2'd2, first_packet, resident);
    check_map("LRU moves against allocations");
    check_counters("LRU moves against allocations");
    set_step(8);
  endtask

  //--------------------------------------------------------------------------
  // Idle eviction with reason 1, and frame markers that must not overtake
  //--------------------------------------------------------------------------
  task automatic idle_frame(bit [35:0] keep);
    send_origin(far_origin());
    touch(keep, 6'd0);
    wait_source_empty();
    wait_clk(400);
  endtask

  task automatic test_idle();
    bit [35:0] old_keys[$];
    bit [35:0] later;
    bit [35:0] keep;
    bit [35:0] busy_keys[$];
    packet_t found[$];
    longint frame4_cycle;
    longint frame6_cycle;
    int errors_before;

    set_step(0);
    set_all_banks(8'h04, 2);
    errors_before = sb.errors;
    keep = fresh_key(1);
    for (int i = 0; i < 5; i++) old_keys.push_back(fresh_key(0));
    later = fresh_key(0);

    // Frame 1: old keys; frame 2: later; frame 3: later again
    send_origin(far_origin());
    foreach (old_keys[i]) touch(old_keys[i], 6'(i));
    touch(keep);
    wait_source_empty();
    wait_clk(400);
    send_origin(far_origin());
    touch(later);
    touch(keep);
    wait_source_empty();
    wait_clk(400);
    send_origin(far_origin());
    touch(later, 6'd1);
    touch(keep);
    wait_source_empty();
    wait_clk(400);
    if (sb.reason_count[1] != 0) sb.error("idle eviction before frame 4");

    frame4_cycle = cycle;
    idle_frame(keep);
    idle_frame(keep);
    foreach (old_keys[i]) begin
      if (sb.packets_of(old_keys[i], found) != 1) sb.error($sformatf("old key %0d left in %0d packets by frame 5", i, found.size()));
      else begin
        if (found[0].reason != 2'd1) sb.error($sformatf("old key %0d evicted with reason %0d", i, found[0].reason));
        if (found[0].stamp != 9'd1) sb.error($sformatf("old key %0d stamp %0d", i, found[0].stamp));
        if (found[0].cycle < frame4_cycle) sb.error("idle eviction before frame 4 started");
      end
    end
    if (sb.packets_of(later, found) != 0) sb.error("block touched in frame 3 evicted before frame 6");
    frame6_cycle = cycle;
    idle_frame(keep);
    wait_clk(400);
    if (sb.packets_of(later, found) != 1 || found[0].reason != 2'd1 || found[0].stamp != 9'd3 || found[0].cycle < frame6_cycle)
      sb.error("block last touched in frame 3 not evicted idle in frame 6");
    if (sb.packets_of(keep, found) != 0) sb.error("block touched every frame evicted as idle");
    sb.named_check("idle-eviction", sb.errors == errors_before, "reason 1 and stamps of idle blocks");
    finish_epoch("idle");

    // Markers in band: with IDLE_FRAMES 1 and allocation stalls, blocks touched at the end of
    // every frame must never leave as idle
    set_all_banks(8'h04, 1);
    sb.drops_tolerated = 1'b1;
    for (int i = 0; i < 24; i++) busy_keys.push_back(fresh_key(i % 4));
    ready_mode = 2'd1;
    for (int f = 0; f < 12; f++) begin
      send_origin(far_origin());
      for (int i = 0; i < 100; i++) touch(fresh_key(i % 4), 6'($urandom_range(0, 63)), 1'b0);
      foreach (busy_keys[i]) touch(busy_keys[i], 6'($urandom_range(0, 63)), 1'b0);
      beat_queue[$].last = 1'b1;
    end
    wait_source_empty();
    ready_mode = 2'd0;
    wait_clk(3000);
    begin
      int early;
      early = 0;
      foreach (busy_keys[i]) early += sb.packets_of(busy_keys[i], found);
      sb.named_check("DR-3", early == 0, $sformatf("%0d packets of blocks touched in every frame before the flush, %0d idle evictions in all", early, sb.reason_count[1]));
    end
    finish_epoch("markers in band");
  endtask

  //--------------------------------------------------------------------------
  // First touches of idle blocks while an idle eviction waits for the eviction buffer
  //--------------------------------------------------------------------------
  // Twelve BANK0 blocks of frame 1 go idle at the frame-3 marker while blk_ is held low, so
  // the first evictions fill the eviction path and the next one waits for it. Frame 3 touches
  // the blocks in LRU order, one a cycle, and blk_ is released a swept number of cycles
  // later, so that a first touch meets the start of the waiting eviction. A block whose idle
  // packet carries a frame-3 update was evicted as idle after it was updated in that frame.
  function automatic void place_in_order(bit [59:0] window[$], int count);
    bit [59:0] placed[64];
    int rank;
    rank = 0;
    for (int i = 0; i < 64; i++) begin
      if (bit_reverse6(i) < count) begin
        placed[bit_reverse6(i)] = window[rank];
        rank++;
      end
    end
    for (int i = 0; i < count; i++) send_point(placed[i], i == count - 1);
  endfunction

  task automatic test_idle_race();
    int centre[3];
    int voxel[3];
    int offset[3];
    int distance;
    int late;
    int idle_packets;
    int value;
    bit [35:0] key;
    bit [35:0] keys[$];
    bit [5:0] offsets[$];
    bit [59:0] points[$];
    bit [59:0] touches[$];
    bit [59:0] origin;
    bit [59:0] other;
    packet_t found[$];

    set_step(255);
    set_all_banks(8'h04, 1);
    set_all_banks(8'h05, 0);
    centre = '{7402, 7402, 7402};
    origin = pack_point(64 * centre[0] + 32, 64 * centre[1] + 32, 64 * centre[2] + 32);
    key = make_key(1900, 1900, 1900);
    while (bank_of(key) == 2'd0) key = make_key(1900, 1900, int'(key[35:24]) + 1);
    other = point_in(key, 6'd0);
    for (int bx = 1848; bx <= 1852 && keys.size() < 12; bx++) begin
      for (int by = 1848; by <= 1852 && keys.size() < 12; by++) begin
        for (int bz = 1848; bz <= 1852 && keys.size() < 12; bz++) begin
          key = make_key(bx, by, bz);
          if (bank_of(key) != 2'd0) continue;
          distance = 0;
          voxel = '{bx * 4, by * 4, bz * 4};
          for (int axis = 0; axis < 3; axis++) begin
            offset[axis] = centre[axis] - voxel[axis];
            if (offset[axis] < 0) offset[axis] = 0;
            if (offset[axis] > 3) offset[axis] = 3;
            distance += (voxel[axis] + offset[axis] - centre[axis]) * (voxel[axis] + offset[axis] - centre[axis]);
          end
          if (distance > 250) continue;
          keys.push_back(key);
          offsets.push_back({2'(offset[2]), 2'(offset[1]), 2'(offset[0])});
          points.push_back(point_in(key, offsets[$]));
        end
      end
    end
    touches = points[1:$];
    late = 0;
    idle_packets = 0;

    for (int release_delay = 0; release_delay < 32; release_delay++) begin
      pulse_clk_reset();
      wait_clk(200);
      wait_ready();
      send_origin(origin);
      place_in_order(points, points.size());
      wait_source_empty();
      wait_clk(400);
      send_origin(other);
      send_point(other, 1'b1);
      wait_source_empty();
      wait_clk(400);
      ready_mode = 2'd2;
      send_origin(origin);
      place_in_order(touches, touches.size());
      wait_clk(20 + release_delay);
      ready_mode = 2'd0;
      wait_source_empty();
      wait_clk(400);
      flush_quiet();
      foreach (keys[i]) begin
        void'(sb.packets_of(keys[i], found));
        foreach (found[j]) begin
          value = found[j].value[offsets[i]];
          if (found[j].reason == 2'd1) idle_packets++;
          if (found[j].reason == 2'd1 && value != 6) begin
            late++;
            sb.error($sformatf("idle race, blk_ released after %0d cycles: block %0d left as idle with %0d", release_delay, i, value));
          end
        end
      end
      check_map("idle race");
    end
    sb.named_check("no idle eviction of a block touched in its frame", late == 0 && keys.size() == 12 && idle_packets > 0,
                   $sformatf("%0d of %0d idle packets carried a frame-3 update", late, idle_packets));
    set_all_banks(8'h04, 0);
    set_all_banks(8'h05, 4);
  endtask

  //--------------------------------------------------------------------------
  // A first touch that reaches the BANK as a waiting idle eviction starts
  //--------------------------------------------------------------------------
  // Three BANK0 blocks of frame 1 go idle at the frame-3 marker while blk_ is held low. Two
  // evictions fill the eviction path and the third, of block C, waits for it with the pipeline
  // held. An update of C is then accepted and blk_ released a swept number of cycles later, so
  // that the eviction starts in every cycle around the update's arrival. The update is in word
  // 2b of the block, which the copy reads in the cycle that an update committed as the
  // eviction starts would write it, so it must either be in C's idle packet or re-probe and
  // allocate a new block.
  task automatic test_idle_hold();
    int centre[3];
    int voxel[3];
    int offset[3];
    int distance;
    int errors_before;
    bit [35:0] key;
    bit [35:0] keys[$];
    bit [59:0] points[$];
    bit [59:0] origin;
    bit [59:0] other;
    bit [59:0] update;
    packet_t found[$];
    int idle_packets;

    set_step(255);
    set_all_banks(8'h04, 1);
    set_all_banks(8'h05, 0);
    errors_before = sb.errors;
    centre = '{7602, 7602, 7602};
    origin = pack_point(64 * centre[0] + 32, 64 * centre[1] + 32, 64 * centre[2] + 32);
    other = point_in(make_key(1901, 1900, 1900), 6'd0);
    for (int bx = 1899; bx <= 1901 && keys.size() < 3; bx++) begin
      for (int by = 1899; by <= 1901 && keys.size() < 3; by++) begin
        for (int bz = 1899; bz <= 1901 && keys.size() < 3; bz++) begin
          key = make_key(bx, by, bz);
          if (bank_of(key) != 2'd0) continue;
          distance = 0;
          voxel = '{bx * 4, by * 4, bz * 4};
          for (int axis = 0; axis < 3; axis++) begin
            offset[axis] = centre[axis] - voxel[axis];
            if (offset[axis] < 0) offset[axis] = 0;
            if (offset[axis] > 3) offset[axis] = 3;
            // word 2b holds voxels with oz below 2
            if (axis == 2 && offset[axis] > 1) offset[axis] = 1;
            distance += (voxel[axis] + offset[axis] - centre[axis]) * (voxel[axis] + offset[axis] - centre[axis]);
          end
          if (distance > 250) continue;
          keys.push_back(key);
          points.push_back(point_in(key, {2'(offset[2]), 2'(offset[1]), 2'(offset[0])}));
        end
      end
    end
    if (keys.size() < 3) begin
      sb.error("idle hold: fewer than three BANK0 blocks near the origin");
      return;
    end
    update = points[2];
    begin
      sample_t samples[16];
      int emitted;
      ray_samples(update, origin, 255, samples);
      emitted = 0;
      foreach (samples[k]) if (samples[k].emit) emitted++;
      if (emitted != 1 || samples[0].key != keys[2] || samples[0].offset[5] != 1'b0)
        sb.error($sformatf("idle hold: the update gives %0d samples, the first in key %h offset %0d", emitted, samples[0].key, samples[0].offset));
    end
    idle_packets = 0;

    for (int release_delay = 0; release_delay < 40; release_delay++) begin
      pulse_clk_reset();
      wait_clk(200);
      wait_ready();
      send_origin(origin);
      place_in_order(points, 3);
      wait_source_empty();
      wait_clk(300);
      send_origin(other);
      send_point(other, 1'b1);
      wait_source_empty();
      wait_clk(300);
      ready_mode = 2'd2;
      send_origin(origin);
      wait_source_empty();
      wait_clk(300);
      send_point(update, 1'b1);
      wait_source_empty();
      wait_clk(release_delay);
      ready_mode = 2'd0;
      wait_clk(300);
      flush_quiet();
      if (sb.packets_of(keys[2], found) == 0) sb.error($sformatf("idle hold, blk_ released after %0d cycles: block C never left", release_delay));
      foreach (found[i]) if (found[i].reason == 2'd1) idle_packets++;
      check_map($sformatf("idle hold %0d", release_delay));
    end
    sb.named_check("first touch against a waiting idle eviction", sb.errors == errors_before && keys.size() == 3 && idle_packets > 0,
                   $sformatf("blk_ released 0 to 39 cycles after the update, %0d idle packets of block C", idle_packets));
    set_all_banks(8'h04, 0);
    set_all_banks(8'h05, 4);
    set_step(8);
  endtask

  //--------------------------------------------------------------------------
  // Two updates of one voxel from one lane against the idle-eviction hold
  //--------------------------------------------------------------------------
  // The pair is a hit sample and a free sample of a voxel that no block holds yet, both from
  // lane 0, and must commit in lane order. With CLAMP_MAX 4 a hit then a free sample leaves
  // 6 clamped to 4, less 3, so 1, and a free sample then a hit leaves 3. BANK3 holds a block
  // that went idle at the frame-3 marker, so the sequencer begins an idle eviction a few
  // cycles after that marker, while the pair's bucket-0 misses are re-probing.
  localparam int PAIR_BX = 1000;
  localparam int PAIR_BY = 200;
  localparam int PAIR_BZ = 303;

  function automatic bit [59:0] voxel_point(int vx, int vy, int vz);
    return pack_point(longint'(vx) * 64 + 32, longint'(vy) * 64 + 32, longint'(vz) * 64 + 32);
  endfunction

  // The case relies on where each point's samples land, so a change of the RAY arithmetic
  // that moves them is reported here rather than passing unseen
  function automatic void expect_samples(string name, bit [59:0] point, bit [59:0] origin, int count, bit [1:0] avoid,
                                         int k_in, bit [35:0] key_in, bit [35:0] allowed = '1);
    sample_t samples[16];
    int emitted;
    ray_samples(point, origin, 80, samples);
    emitted = 0;
    for (int k = 0; k < 16; k++) begin
      if (!samples[k].emit) continue;
      emitted++;
      if (k == k_in) begin
        if (samples[k].key != key_in) sb.error($sformatf("%s: sample %0d in key %h, not %h", name, k, samples[k].key, key_in));
      end else if (bank_of(samples[k].key) == avoid && samples[k].key != allowed) begin
        sb.error($sformatf("%s: sample %0d in BANK%0d", name, k, avoid));
      end
    end
    if (emitted != count) sb.error($sformatf("%s: %0d samples, %0d expected", name, emitted, count));
  endfunction

  task automatic test_pair_order();
    int vx;
    int vy;
    int vz;
    bit [35:0] pair_key;
    bit [35:0] shift_key;
    bit [59:0] origin;
    bit [59:0] hit_point;
    bit [59:0] far_point;
    bit [59:0] idle_point;
    bit [59:0] filler;
    bit [59:0] shift_point;
    bit [59:0] shift_origin;
    bit [59:0] window[$];
    bit [59:0] placed[64];
    int order[$];
    packet_t found[$];
    int value;
    int expected;
    int reordered;

    // The pair's voxel V lies in block (PAIR_BX, PAIR_BY, PAIR_BZ) of BANK3, two voxels ahead
    // of the origin. The far point's sample 4 is the free sample of V, and its lane-1 sample
    // falls in block PAIR_BX + 4, which frame 2 makes resident. That first touch of a resident
    // block is what brings the pair to BANK3 two and three cycles after the frame-3 marker.
    vx = 4 * PAIR_BX + 1;
    vy = 4 * PAIR_BY + 2;
    vz = 4 * PAIR_BZ + 2;
    pair_key = make_key(PAIR_BX, PAIR_BY, PAIR_BZ);
    shift_key = make_key(PAIR_BX + 4, PAIR_BY, PAIR_BZ);
    origin = voxel_point(vx - 2, vy, vz);
    hit_point = voxel_point(vx, vy, vz);
    far_point = voxel_point(vx + 20, vy, vz);
    idle_point = voxel_point(vx - 2, vy + 2, vz);
    filler = voxel_point(vx - 3, vy, vz);
    shift_point = voxel_point(vx + 15, vy, vz);
    shift_origin = voxel_point(vx + 15, vy, vz + 2);
    if (bank_of(pair_key) != 2'd3) sb.error("pair key not in BANK3");
    expect_samples("hit point", hit_point, origin, 1, 2'd3, 0, pair_key);
    expect_samples("far point", far_point, origin, 5, 2'd3, 4, pair_key, shift_key);
    expect_samples("shift point", shift_point, shift_origin, 1, 2'd0, 0, shift_key);
    expect_samples("idle point", idle_point, origin, 1, 2'd0, 0, make_key(PAIR_BX - 1, PAIR_BY + 1, PAIR_BZ));
    expect_samples("filler", filler, origin, 1, 2'd3, 0, make_key(PAIR_BX - 1, PAIR_BY, PAIR_BZ));

    set_step(80);
    set_all_banks(8'h02, 4);
    set_all_banks(8'h04, 1);
    set_all_banks(8'h05, 0);
    reordered = 0;

    // Both orders of the pair, behind 0 to 12 filler points in the frame-3 window
    for (int hit_last = 0; hit_last < 2; hit_last++) begin
      for (int gap = 0; gap <= 12; gap++) begin
        pulse_clk_reset();
        wait_clk(200);
        wait_ready();

        // Frame 1 makes the idle block, frame 2 the block that shifts the pair
        send_origin(origin);
        send_point(idle_point, 1'b1);
        wait_source_empty();
        wait_clk(300);
        send_origin(shift_origin);
        send_point(shift_point, 1'b1);
        wait_source_empty();
        wait_clk(300);

        // Frame 3: the window is processed in bit-reversed order, so each point is placed where
        // that order takes the fillers first and then the pair
        window = {};
        for (int i = 0; i < gap; i++) window.push_back(filler);
        window.push_back(hit_last == 0 ? hit_point : far_point);
        window.push_back(hit_last == 0 ? far_point : hit_point);
        order = {};
        for (int i = 0; i < 64; i++) if (bit_reverse6(i) < window.size()) order.push_back(bit_reverse6(i));
        foreach (order[rank]) placed[order[rank]] = window[rank];
        send_origin(origin);
        for (int i = 0; i < window.size(); i++) send_point(placed[i], i == window.size() - 1);
        wait_source_empty();
        wait_clk(400);
        flush_quiet();

        expected = hit_last == 0 ? 1 : 3;
        value = -1000;
        if (sb.packets_of(pair_key, found) == 1) value = found[0].value[{2'(vz & 3), 2'(vy & 3), 2'(vx & 3)}];
        else sb.error($sformatf("pair key in %0d packets", found.size()));
        if (value != expected) begin
          reordered++;
          sb.error($sformatf("%s pair behind %0d fillers leaves %0d, %0d in lane order",
                             hit_last == 0 ? "hit-free" : "free-hit", gap, value, expected));
        end
      end
    end
    sb.named_check("same-lane order at an idle eviction", reordered == 0, $sformatf("%0d of 26 pairs committed out of lane order", reordered));
  endtask

  //--------------------------------------------------------------------------
  // Age class in evicted headers
  //--------------------------------------------------------------------------
  task automatic test_age();
    bit [35:0] keys[14];
    int touched_frame[14];
    bit [35:0] keep;
    packet_t found[$];
    int expected_age;
    int final_frame;
    int errors_before;

    set_step(0);
    set_all_banks(8'h05, 2);
    errors_before = sb.errors;
    keep = fresh_key(2);
    foreach (keys[i]) keys[i] = fresh_key(i % 4);

    // Keys 10 to 13 sit in bucket 0, the bucket of every marker
    for (int i = 10; i < 14; i++) begin
      do keys[i] = fresh_key(i % 4);
      while (hash0(keys[i]) != 5'd0);
    end

    // Key i allocated in frame 1 + i and touched again in frame 13 when i is odd; keys 10 to 13
    // allocated in frame 3 and left to age
    for (int f = 1; f <= 17; f++) begin
      send_origin(far_origin());
      touch(keep, 6'd0, 1'b0);
      for (int i = 0; i < 14; i++) begin
        if (i < 10 && (f == 1 + i || f == 13 && i % 2 == 1) || i >= 10 && f == 3) begin
          touch(keys[i], 6'(f), 1'b0);
          touched_frame[i] = f;
        end
      end
      beat_queue[$].last = 1'b1;
      wait_source_empty();
      wait_clk(300);
    end
    final_frame = 17;
    flush_quiet();
    foreach (keys[i]) begin
      expected_age = final_frame / 2 - touched_frame[i] / 2;
      if (expected_age > 7) expected_age = 7;
      if (sb.packets_of(keys[i], found) != 1) sb.error($sformatf("age key %0d left in %0d packets", i, found.size()));
      else if (found[0].age != 3'(expected_age) || found[0].stamp != 9'(touched_frame[i]))
        sb.error($sformatf("key touched last in frame %0d: age class %0d stamp %0d, expected %0d and %0d", touched_frame[i], found[0].age, found[0].stamp, expected_age, touched_frame[i]));
    end
    if (sb.packets_of(keep, found) == 1 && found[0].age != 0) sb.error("block touched in every frame has age class above 0");
    sb.named_check("R2-4 (DR-15)", sb.errors == errors_before, "age class cleared on touch, one step every 2 frames with AGE_FRAMES 2, held at 7");
    check_map("age");
    check_counters("age");
  endtask

  //--------------------------------------------------------------------------
  // Stamps of blocks whose LRU moves are still pending at the frame's last marker
  //--------------------------------------------------------------------------
  // With STEP 255 each near point gives one update, so lane 0 touches a new BANK0 block every
  // cycle, far faster than the LRU engine moves them. The next origin follows the last touch
  // at once, and every block must still leave with the stamp of the frame that touched it.
  task automatic test_late_moves();
    int centre[3];
    int voxel[3];
    int offset[3];
    int distance;
    int touch_frame;
    int wrong;
    bit [35:0] key;
    bit [35:0] keys[$];
    bit [59:0] points[$];
    bit [59:0] origin;
    packet_t found[$];

    set_step(255);
    sb.drops_tolerated = 1'b1;
    centre = '{7002, 7002, 7002};
    origin = pack_point(64 * centre[0] + 32, 64 * centre[1] + 32, 64 * centre[2] + 32);
    for (int bx = 1746; bx <= 1754; bx++) begin
      for (int by = 1746; by <= 1754; by++) begin
        for (int bz = 1746; bz <= 1754; bz++) begin
          key = make_key(bx, by, bz);
          if (bank_of(key) != 2'd0) continue;
          distance = 0;
          voxel = '{bx * 4, by * 4, bz * 4};
          for (int axis = 0; axis < 3; axis++) begin
            offset[axis] = centre[axis] - voxel[axis];
            if (offset[axis] < 0) offset[axis] = 0;
            if (offset[axis] > 3) offset[axis] = 3;
            distance += (voxel[axis] + offset[axis] - centre[axis]) * (voxel[axis] + offset[axis] - centre[axis]);
          end
          if (distance > 250 || keys.size() == 48) continue;
          keys.push_back(key);
          points.push_back(point_in(key, {2'(offset[2]), 2'(offset[1]), 2'(offset[0])}));
        end
      end
    end

    // Frame A allocates the blocks, frame A + 1 touches each once with the next origin right behind
    send_origin(origin);
    foreach (points[i]) send_point(points[i], i == points.size() - 1);
    wait_source_empty();
    wait_clk(1000);
    touch_frame = sb.frames + 1;
    points.shuffle();
    send_origin(origin);
    foreach (points[i]) send_point(points[i], i == points.size() - 1);
    send_origin(far_origin());
    touch(fresh_key(1));
    wait_source_empty();
    wait_clk(1000);
    flush_quiet();

    wrong = 0;
    foreach (keys[i]) begin
      if (sb.packets_of(keys[i], found) != 1 || found[0].stamp != 9'(touch_frame)) wrong++;
    end
    sb.named_check("stamps of late moves", wrong == 0 && keys.size() >= 32,
                   $sformatf("%0d of %0d blocks touched in frame %0d left with another stamp", wrong, keys.size(), touch_frame));
    check_map("late moves");
    set_step(8);
  endtask

  //--------------------------------------------------------------------------
  // Flush during traffic
  //--------------------------------------------------------------------------
  task automatic wait_flush_done();
    int status;
    status = 1;
    while (status < 0 || (status & 1) == 1) begin
      wait_ring(5);
      ring_read(8'd0, 8'h02, status);
    end
    flush_packets_at_clear = sb.reason_count[2];
  endtask

  task automatic test_flush();
    longint done_cycle;
    longint start_cycle;
    longint busy_before;
    longint packets_at_done;
    longint accepted_at_flush;
    longint victims_at_flush;
    int status_after;
    int missing;
    int late;
    int value;
    int resident_total;
    int errors_before;
    int count_before[bit [41:0]];
    int differing[bit [41:0]];
    real utilisation;

    // Flush written while RAY still holds points: blk_ is held low so the BANKs, the queues and
    // the point buffer fill, and the last beat offered is an origin, so nothing follows the flush
    for (int f = 0; f < 2; f++) random_frame(1200, 60, 60, 40, 40);
    wait_source_empty();
    while (cycle < blk_last_beat_cycle + 1000 || blk_tvalid) @(posedge clk);
    ready_mode = 2'd2;
    random_frame(200, 120, 60, 40, 40);
    send_origin(far_origin());
    begin
      int waited;
      waited = 0;
      while ((beat_queue.size() > 0 || (pts_tvalid && !bus_beat.user)) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 20000) sb.error("R2-2: the points did not fit behind blk_ held low");
    end
    wait_clk(1000);
    accepted_at_flush = sb.points_in;
    sb.note_flush();
    ring_write(8'd0, 8'h03, 8'h01);
    victims_at_flush = sb.reason_count[0];
    wait_clk(1500);
    ready_mode = 2'd1;
    wait_flush_done();
    packets_at_done = sb.packets_total;
    fork
      begin
        wait_clk(2500);
        check_flush_complete("flush behind buffered points");
      end
    join_none
    $display("FLUSH written with blk_ held low: %0d allocation victims left after it, %0d flush packets",
             sb.reason_count[0] - victims_at_flush, sb.reason_count[2]);
    ready_mode = 2'd0;
    wait_clk(3000);
    resident_total = 0;
    for (int b = 0; b < 4; b++) begin
      ring_read(8'(2 + b), 8'h0C, value);
      resident_total += value;
    end
    errors_before = sb.errors;
    check_map("flush behind buffered points");
    // Allocation victims after the FLUSH write show that updates were still on their way
    sb.named_check("R2-2 (DR-13)", sb.errors == errors_before && resident_total == 0 && sb.packets_total == packets_at_done
                   && sb.points_in == accepted_at_flush && sb.reason_count[0] > victims_at_flush,
                   $sformatf("every update accepted before the flush on blk_ when busy cleared, RESIDENT %0d in all, %0d packets and %0d points after, %0d allocations behind the FLUSH write",
                             resident_total, sb.packets_total - packets_at_done, sb.points_in - accepted_at_flush,
                             sb.reason_count[0] - victims_at_flush));
    check_counters("flush behind buffered points");

    // Flush with traffic to the same blocks still arriving
    for (int f = 0; f < 3; f++) random_frame(1200, 60, 60, 40, 40);
    while (beat_queue.size() > 600) @(posedge clk);
    foreach (sb.expected_count[voxel]) count_before[voxel] = sb.expected_count[voxel];
    sb.note_flush();
    ring_write(8'd0, 8'h03, 8'h01);
    ring_read(8'd0, 8'h02, status_after);
    sb.named_check("flush-busy", status_after >= 0 && (status_after & 1) == 1, $sformatf("STATUS %h after FLUSH", status_after));
    wait_flush_done();
    done_cycle = cycle;
    wait_clk(20);
    fork
      begin
        wait_clk(2000);
        check_flush_complete("flush during traffic");
      end
    join_none
    // Every update accepted before the FLUSH write is on blk_ by the time busy clears. Only voxels
    // that no later point has reached are judged. One that differs then and is right after the
    // final flush came out late; one that differs in both was hit by a dropped update.
    foreach (count_before[voxel]) begin
      int observed;
      observed = sb.observed_sum.exists(voxel) ? sb.observed_sum[voxel] : 0;
      if (sb.expected_count[voxel] == count_before[voxel] && observed != sb.expected_sum[voxel]) differing[voxel] = observed;
    end
    sb.named_check("flush-clear", sb.reason_count[2] > 0, $sformatf("%0d flush packets before STATUS flush busy cleared", sb.reason_count[2]));
    wait_source_empty();
    finish_epoch("flush during traffic");
    missing = 0;
    foreach (differing[voxel]) begin
      if (sb.expected_count[voxel] == count_before[voxel] && sb.observed_sum.exists(voxel) && sb.observed_sum[voxel] == sb.expected_sum[voxel]) begin
        missing++;
        if (missing <= 5) $display("  voxel key %h offset %0d: %0d on blk_ when busy cleared, %0d after the last flush",
                                   voxel[41:6], voxel[5:0], differing[voxel], sb.observed_sum[voxel]);
      end
    end
    sb.named_check("DR-1", missing == 0, $sformatf("%0d voxels updated only before the flush were still missing when busy cleared (%0d differ by dropped updates)", missing, differing.size() - missing));

    // Merge rate: four full pools flushed with blk_ always ready
    for (int f = 0; f < 2; f++) random_frame(1500, 200, 60, 40, 64);
    wait_source_empty();
    wait_clk(2000);
    busy_before = blk_busy_cycles;
    start_cycle = -1;
    begin
      int log_before;
      longint flushed;
      longint first_cycle;
      log_before = sb.packet_log.size();
      flush_and_wait(1'b1, done_cycle);
      first_cycle = -1;
      flushed = 0;
      for (int i = log_before; i < sb.packet_log.size(); i++) begin
        if (sb.packet_log[i].reason == 2'd2) begin
          if (first_cycle < 0) first_cycle = sb.packet_log[i].cycle;
          flushed++;
        end
      end
      utilisation = first_cycle > 0 ? real'(5 * flushed) / real'(blk_last_beat_cycle - first_cycle + 1) : 0.0;
      sb.named_check("DR-11", flushed >= 200 && utilisation >= 0.9, $sformatf("blk_ busy %0.2f of the cycles while %0d blocks flushed", utilisation, flushed));
    end
    check_map("flush of full pools");
    check_counters("flush of full pools");
  endtask

  //--------------------------------------------------------------------------
  // Flushes with one lane behind the others at one BANK
  //--------------------------------------------------------------------------
  // With STEP 255 a point between 16L and 16(L + 1) voxels from its origin has samples 0 to L,
  // and sample L goes out on lane L. The points of a lane frame are kept where sample L alone
  // falls in the chosen BANK, each in a block of its own, so that lane's updates are the only
  // ones for that BANK. For lane 0 the near points of near_frame do the same.
  function automatic void lane_frame(int lane, int bank, int centre[3], int count);
    sample_t   samples[16];
    bit [59:0] origin;
    bit [59:0] point;
    bit [35:0] key;
    bit        used[bit [35:0]];
    real       direction[3];
    real       norm;
    real       distance;
    int        found;
    bit        keep;

    origin = pack_point(64 * centre[0] + 32, 64 * centre[1] + 32, 64 * centre[2] + 32);
    send_origin(origin);
    found = 0;
    for (int tries = 0; tries < 20000 && found < count; tries++) begin
      for (int axis = 0; axis < 3; axis++) direction[axis] = gaussian();
      norm = $sqrt(direction[0] * direction[0] + direction[1] * direction[1] + direction[2] * direction[2]);
      if (norm < 0.1) continue;
      distance = 16.0 * lane + 1.0 + 14.0 * $urandom_range(0, 1000) / 1000.0;
      point = pack_point(64 * centre[0] + 32 + longint'($rtoi(64.0 * distance * direction[0] / norm)),
                         64 * centre[1] + 32 + longint'($rtoi(64.0 * distance * direction[1] / norm)),
                         64 * centre[2] + 32 + longint'($rtoi(64.0 * distance * direction[2] / norm)));
      ray_samples(point, origin, 255, samples);
      key = samples[lane].key;
      keep = samples[lane].emit && !samples[lane + 1].emit && bank_of(key) == 2'(bank) && !used.exists(key);
      for (int k = 0; k < lane; k++) if (bank_of(samples[k].key) == 2'(bank)) keep = 1'b0;
      if (!keep) continue;
      used[key] = 1'b1;
      found++;
      send_point(point, found == count);
    end
    if (found < count) sb.error($sformatf("lane frame: %0d of %0d points found for lane %0d at BANK%0d", found, count, lane, bank));
  endfunction

  // blk_ is held low while the lane's points go in, so the BANK, whose pool is full, waits for
  // its first victim to leave and the lane's updates queue up behind it. The FLUSH is written
  // then, and the other lanes' flush markers reach the BANK ahead of that lane's last updates.
  // The flush must still wait for the lane's own marker.
  task automatic lagging_flush(string tag, int bank);
    int value;
    wait_source_empty();
    wait_clk(300);
    sb.note_flush();
    ring_write(8'd0, 8'h03, 8'h01);
    wait_clk(300);
    ready_mode = 2'd0;
    wait_flush_done();
    while (cycle < blk_last_beat_cycle + 200 || blk_tvalid) @(posedge clk);
    check_flush_complete(tag);
    ring_read(8'(2 + bank), 8'h0C, value);
    if (value != 0) sb.error($sformatf("%s: BANK%0d RESIDENT %0d when done", tag, bank, value));
  endtask

  // Each BANK takes two flushes with lane 0 behind, then one with each other lane behind. A
  // lane that is behind at one BANK is last at every BANK, so the flush with lane L behind
  // follows one that another lane completed.
  task automatic test_flush_lag();
    int errors_before;
    int centre[3];

    set_step(255);
    sb.drops_tolerated = 1'b1;
    errors_before = sb.errors;
    for (int bank = 0; bank < 4; bank++) begin
      for (int f = 2 * bank; f < 2 * bank + 2; f++) begin
        ready_mode = 2'd2;
        near_frame(40 + 20 * f, bank);
        lagging_flush($sformatf("flush %0d with lane 0 behind", f), bank);
      end
      for (int lane = 1; lane < 4; lane++) begin
        // Fill the pool first, with blk_ ready
        near_frame(200 + 20 * (3 * bank + lane), bank);
        wait_source_empty();
        while (cycle < blk_last_beat_cycle + 300 || blk_tvalid) @(posedge clk);
        ready_mode = 2'd2;
        centre = '{-2000 - 100 * lane, 1500 + 100 * bank, -1800};
        lane_frame(lane, bank, centre, 48);
        lagging_flush($sformatf("flush with lane %0d behind", lane), bank);
      end
    end
    check_map("flushes with one lane behind");
    check_counters("flushes with one lane behind");
    sb.named_check("flush waits for every lane", sb.errors == errors_before, "flushes at each BANK written while lane 0, then each other lane, was held there");
    set_step(8);
  endtask

  //--------------------------------------------------------------------------
  // blk_tready low for long stretches
  //--------------------------------------------------------------------------
  task automatic test_stall();
    ready_mode = 2'd1;
    for (int f = 0; f < 6; f++) random_frame(800, 40 + 30 * f, 80, 40, 56);
    wait_source_empty();
    ready_mode = 2'd0;
    finish_epoch("blk_ stalls");
  endtask

  //--------------------------------------------------------------------------
  // One voxel from every lane, with saturation at both clamps
  //--------------------------------------------------------------------------
  task automatic lane_phase(string tag, int hit, int miss, int clamp_max, int clamp_min, int points);
    bit [35:0] key;
    packet_t found[$];
    int high;
    int low;
    int value;
    int deltas[$];

    set_all_banks(8'h00, hit);
    set_all_banks(8'h01, miss);
    set_all_banks(8'h02, clamp_max);
    set_all_banks(8'h03, clamp_min);
    key = fresh_key($urandom_range(0, 3));
    send_origin(far_origin());
    for (int i = 0; i < points; i++) touch(key, 6'd9, i == points - 1);
    wait_source_empty();
    flush_quiet();

    // Bounds: all negative deltas first gives the highest end value, all positive first the lowest
    for (int i = 0; i < points; i++) begin
      deltas.push_back(hit);
      for (int k = 1; k < 16; k++) deltas.push_back(miss);
    end
    high = 0;
    low = 0;
    foreach (deltas[i]) if (deltas[i] < 0) high = clamp_add(high, deltas[i], clamp_min, clamp_max);
    foreach (deltas[i]) if (deltas[i] >= 0) high = clamp_add(high, deltas[i], clamp_min, clamp_max);
    foreach (deltas[i]) if (deltas[i] >= 0) low = clamp_add(low, deltas[i], clamp_min, clamp_max);
    foreach (deltas[i]) if (deltas[i] < 0) low = clamp_add(low, deltas[i], clamp_min, clamp_max);
    if (sb.packets_of(key, found) != 1) sb.error($sformatf("%s: %0d packets", tag, found.size()));
    else begin
      value = found[0].value[9];
      sb.named_check(tag, value >= low && value <= high, $sformatf("value %0d, bounds %0d to %0d", value, low, high));
      for (int v = 0; v < 64; v++) if (v != 9 && found[0].value[v] != 0) sb.error($sformatf("%s: voxel %0d is %0d", tag, v, found[0].value[v]));
    end
    sb.clear_map();
  endtask

  // Point stream and voxel sums written by the reference model, with the default configuration
  task automatic test_ray_case(string name);
    int handle;
    int fields;
    int user;
    int last;
    int hits;
    int frees;
    int total;
    int beats;
    int voxels;
    int exact;
    int model_differs;
    int rtl_differs;
    int errors_before;
    bit [63:0] data;
    bit [35:0] key;
    bit [5:0] offset;
    bit [41:0] voxel;
    string line;
    int file_count[bit [41:0]];

    errors_before = sb.errors;
    handle = $fopen({"tests/cases/", name, ".points"}, "r");
    if (handle == 0) begin
      sb.error($sformatf("cannot read tests/cases/%s.points", name));
      return;
    end
    // A flush after every 16 beats keeps the map small, so that no probe window fills and no
    // update is dropped; the sums do not depend on the order of the updates
    beats = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%d %d %h", user, last, data);
      if (fields != 3) continue;
      beat_queue.push_back('{data, 1'(user), 1'(last)});
      beats++;
      if (beats % 16 == 0) begin
        wait_source_empty();
        flush_quiet();
      end
    end
    $fclose(handle);
    wait_source_empty();
    flush_quiet();

    handle = $fopen({"tests/cases/", name, ".expected"}, "r");
    if (handle == 0) begin
      sb.error($sformatf("cannot read tests/cases/%s.expected", name));
      return;
    end
    voxels = 0;
    exact = 0;
    model_differs = 0;
    rtl_differs = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%h %h %d %d %d", key, offset, hits, frees, total);
      if (fields != 5) continue;
      voxel = {key, offset};
      voxels++;
      file_count[voxel] = hits + frees;
      if (!sb.expected_count.exists(voxel) || sb.expected_count[voxel] != hits + frees || sb.expected_sum[voxel] != total) model_differs++;
      if (6 * hits <= 100 && 3 * frees <= 100) begin
        exact++;
        if ((sb.observed_sum.exists(voxel) ? sb.observed_sum[voxel] : 0) != total) begin
          rtl_differs++;
          if (rtl_differs <= 5) $display("  %s voxel key %h offset %0d: %0d on blk_, %0d in the file", name, key, offset,
                                         sb.observed_sum.exists(voxel) ? sb.observed_sum[voxel] : 0, total);
        end
      end
    end
    $fclose(handle);
    foreach (sb.expected_count[v]) if (!file_count.exists(v)) model_differs++;
    check_map(name);
    sb.named_check($sformatf("ray-bit-exact %s", name), rtl_differs == 0 && model_differs == 0 && voxels > 0 && sb.errors == errors_before,
                   $sformatf("%0d beats, %0d voxels in the file, %0d judged exactly, %0d differ on blk_, %0d differ from the bench model, %0d points discarded",
                             beats, voxels, exact, rtl_differs, model_differs, sb.points_discarded));
    check_counters(name);
    sb.clear_map();
  endtask

  // Random rays of 3 to 200 voxels from random origins, against the bench's own RAY arithmetic,
  // which the files above tie to the reference model. Flushing every 16 points keeps drops rare.
  task automatic test_ray_random(int count);
    longint origin[3];
    longint offset[3];
    longint length2;
    int errors_before;

    errors_before = sb.errors;
    sb.drops_tolerated = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i % 256 == 0) begin
        for (int axis = 0; axis < 3; axis++) origin[axis] = 64 * longint'($urandom_range(0, 8000)) - 64 * 4000 + longint'($urandom_range(0, 63));
        send_origin(pack_point(origin[0], origin[1], origin[2]));
      end
      do begin
        for (int axis = 0; axis < 3; axis++) offset[axis] = longint'($urandom_range(0, 25600)) - 12800;
        length2 = offset[0] * offset[0] + offset[1] * offset[1] + offset[2] * offset[2];
      end while (length2 < 192 * 192 || length2 > 12800 * 12800);
      send_point(pack_point(origin[0] + offset[0], origin[1] + offset[1], origin[2] + offset[2]), i % 16 == 15);
      if (i % 16 == 15) begin
        wait_source_empty();
        flush_quiet();
      end
    end
    wait_source_empty();
    flush_quiet();
    check_map("random rays");
    sb.named_check("ray-random", sb.errors == errors_before, $sformatf("%0d random points, %0d updates, voxel sums as the RAY arithmetic gives them", count, sb.updates_accepted));
    check_counters("random rays");
    sb.clear_map();
    sb.drops_tolerated = 1'b0;
  endtask

  // Points with a sample so close to a voxel face that the reciprocal square root one step
  // either way moves it to the next voxel. With STEP 255 the samples are 16 voxels apart, so
  // about one long ray in a hundred qualifies; the search covers every seed of the table.
  function automatic bit fragile(bit [59:0] point, bit [59:0] origin, int step);
    sample_t exact[16];
    sample_t low[16];
    sample_t high[16];
    ray_samples(point, origin, step, exact);
    ray_samples(point, origin, step, low, -1);
    ray_samples(point, origin, step, high, 1);
    for (int k = 0; k < 16; k++) begin
      if (!exact[k].emit) continue;
      if (exact[k].key != low[k].key || exact[k].offset != low[k].offset
          || exact[k].key != high[k].key || exact[k].offset != high[k].offset) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_ray_fragile(int count);
    longint origin[3];
    longint offset[3];
    longint length2;
    bit [59:0] origin_beat;
    bit [59:0] point;
    int found;
    int tries;
    int errors_before;

    errors_before = sb.errors;
    set_step(255);
    found = 0;
    tries = 0;
    while (found < count && tries < 200000) begin
      if (found % 8 == 0 && tries % 64 == 0) begin
        for (int axis = 0; axis < 3; axis++) origin[axis] = 64 * longint'($urandom_range(0, 8000)) - 64 * 4000 + longint'($urandom_range(0, 63));
        origin_beat = pack_point(origin[0], origin[1], origin[2]);
      end
      // Ranges from 240 to 4000 voxels, so that all sixteen samples are emitted
      length2 = 0;
      while (length2 < 64 * 64 * 240 * 240 || length2 > 64 * 64 * 4000 * 4000) begin
        for (int axis = 0; axis < 3; axis++) offset[axis] = longint'($urandom_range(0, 512000)) - 256000;
        length2 = offset[0] * offset[0] + offset[1] * offset[1] + offset[2] * offset[2];
      end
      point = pack_point(origin[0] + offset[0], origin[1] + offset[1], origin[2] + offset[2]);
      tries++;
      if (!fragile(point, origin_beat, 255)) continue;
      if (found % 8 == 0) send_origin(origin_beat);
      send_point(point, found % 8 == 7);
      found++;
      if (found % 8 == 0) begin
        wait_source_empty();
        flush_quiet();
      end
    end
    wait_source_empty();
    flush_quiet();
    check_map("fragile rays");
    sb.named_check("ray-fragile", found == count && sb.errors == errors_before,
                   $sformatf("%0d of %0d rays with a sample next to a voxel face, where the reciprocal square root must be exact", found, tries));
    check_counters("fragile rays");
    sb.clear_map();
    set_step(8);
  endtask

  // Short rays at several STEP values. Along an axis r2 is the square of the offset, so a point
  // 4 k STEP / 64 voxel from its origin sits on the truncation boundary of sample k and one
  // 1/64 voxel further out emits it. Random rays up to 16 samples long and a point on its own
  // origin fill in between.
  task automatic test_ray_short();
    int steps[6] = '{1, 3, 8, 21, 100, 255};
    longint origin[3];
    longint position[3];
    longint reach;
    int sent;
    int errors_before;

    errors_before = sb.errors;
    foreach (steps[s]) begin
      set_step(steps[s]);
      reach = 64 * steps[s];
      sent = 0;
      for (int i = 0; i < 64; i++) begin
        if (sent % 16 == 0) begin
          for (int axis = 0; axis < 3; axis++) origin[axis] = 64 * longint'($urandom_range(0, 8000)) - 64 * 4000 + longint'($urandom_range(0, 63));
          send_origin(pack_point(origin[0], origin[1], origin[2]));
        end
        position = origin;
        if (i < 30) begin
          int axis;
          axis = $urandom_range(0, 2);
          position[axis] += ($urandom_range(0, 1) == 0 ? 1 : -1) * (4 * (1 + i / 2) * steps[s] + i % 2);
        end else if (i < 63) begin
          for (int axis = 0; axis < 3; axis++) position[axis] += longint'($urandom_range(0, 2 * reach)) - reach;
        end
        send_point(pack_point(position[0], position[1], position[2]), sent % 16 == 15);
        sent++;
        if (sent % 16 == 0) begin
          wait_source_empty();
          flush_quiet();
        end
      end
    end
    wait_source_empty();
    flush_quiet();
    check_map("short rays");
    sb.named_check("ray-short", sb.errors == errors_before,
                   $sformatf("%0d points at the truncation boundaries and within 16 samples of their origins, STEP 1 to 255", 64 * $size(steps)));
    check_counters("short rays");
    sb.clear_map();
    set_step(8);
  endtask

  task automatic test_lanes();
    test_ray_case("ray_scatter");
    test_ray_case("ray_axis");
    test_ray_random(2048);
    test_ray_fragile(96);
    test_ray_short();
    set_step(0);
    lane_phase("plain-sum", 5, -1, 127, -128, 3);
    lane_phase("upper-clamp", 100, 20, 90, -90, 2);
    lane_phase("upper-clamp-127", 127, 127, 127, -128, 4);
    lane_phase("lower-clamp", -20, -30, 50, -60, 2);
    lane_phase("lower-clamp-128", -128, -128, 127, -128, 4);
    lane_phase("both-clamps", 120, -9, 40, -40, 3);
    lane_phase("both-clamps-mixed", 90, -25, 60, -70, 5);
  endtask

  //--------------------------------------------------------------------------
  // Every register over the ring, and configuration writes while points flow
  //--------------------------------------------------------------------------
  task automatic expect_register(int node, int address, int expected, string name);
    int value;
    ring_read(8'(node), 8'(address), value);
    if (value != expected) sb.error($sformatf("node %0d %s reads %h, %h expected", node, name, value, expected));
  endtask

  task automatic test_ring();
    int value;
    int previous;
    int low_bound;
    longint points_before;
    bit [35:0] keys[$];
    packet_t found[$];
    longint switch_cycle;

    // Reset values
    expect_register(0, 8'h00, 8'h56, "ID");
    expect_register(0, 8'h01, {4'(vhm_pkg::LANES), 4'(sb.revision)}, "VERSION");
    ring_read(8'd0, 8'h02, value);
    if (value != 2) sb.error($sformatf("STATUS %h at rest", value));
    expect_register(0, 8'h04, 0, "BLOCKS_OUT low");
    expect_register(0, 8'h05, 0, "BLOCKS_OUT high");
    expect_register(0, 8'h07, 0, "unknown address");
    expect_register(1, 8'h00, 8, "STEP");
    expect_register(1, 8'h02, 0, "RANGE_MAX");
    for (int a = 4; a < 8; a++) expect_register(1, a, 0, "counter");
    if (sb.revision >= 2) for (int a = 8; a < 10; a++) expect_register(1, a, 0, "POINTS_DROPPED");
    for (int b = 0; b < 4; b++) begin
      expect_register(2 + b, 8'h00, 8'h06, "HIT_DELTA");
      expect_register(2 + b, 8'h01, 8'hfd, "MISS_DELTA");
      expect_register(2 + b, 8'h02, 100, "CLAMP_MAX");
      expect_register(2 + b, 8'h03, 8'h9c, "CLAMP_MIN");
      expect_register(2 + b, 8'h04, 0, "IDLE_FRAMES");
      expect_register(2 + b, 8'h05, 4, "AGE_FRAMES");
      for (int a = 8; a < 14; a++) expect_register(2 + b, a, 0, "counter");
      expect_register(2 + b, 8'h06, 0, "unknown address");
    end

    // Writes and read-back; read-only registers ignore writes; other operations pass unchanged
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 6; a++) begin
        ring_write(8'(2 + b), 8'(a), 8'(8'h11 * (a + 1) + b));
        expect_register(2 + b, a, 8'(8'h11 * (a + 1) + b), "written register");
      end
      ring_write(8'(2 + b), 8'h0C, 8'h55);
      expect_register(2 + b, 8'h0C, 0, "RESIDENT after a write");
    end
    ring_write(8'd1, 8'h00, 8'h21);
    expect_register(1, 8'h00, 8'h21, "STEP");
    ring_write(8'd1, 8'h02, 8'h44);
    if (sb.revision >= 2) begin
      expect_register(1, 8'h02, 8'h44, "RANGE_MAX after a write");
      set_range(0);
    end else begin
      expect_register(1, 8'h02, 0, "RANGE_MAX after a write");
    end
    ring_write(8'd0, 8'h00, 8'h12);
    expect_register(0, 8'h00, 8'h56, "ID after a write");
    ring_packet(8'd2, 8'h07, 8'h00, 8'h5a, value);
    if (value != 8'h5a) sb.error("an unknown operation changed the data byte");
    ring_packet(8'd9, 8'h00, 8'h00, 8'h5a, value);
    if (value != 8'h5a) sb.error("a packet for no node changed the data byte");

    // Bursts of five and six bytes: the node acts on the data byte alone and passes the rest
    ring_packet(8'd0, 8'h00, 8'h00, 8'h00, value, 1);
    if (value != 8'h56) sb.error($sformatf("ID reads %h in a five-byte burst", value));
    ring_packet(8'd3, 8'h01, 8'h00, 8'h2b, value, 2);
    if (value < 0) sb.error("six-byte write lost");
    expect_register(3, 8'h00, 8'h2b, "HIT_DELTA after a six-byte write");
    for (int b = 0; b < 4; b++) begin
      ring_write(8'(2 + b), 8'h00, 8'h06);
      ring_write(8'(2 + b), 8'h01, 8'hfd);
      ring_write(8'(2 + b), 8'h02, 100);
      ring_write(8'(2 + b), 8'h03, 8'h9c);
      ring_write(8'(2 + b), 8'h04, 0);
      ring_write(8'(2 + b), 8'h05, 4);
    end
    set_step(0);

    // Counters read while points flow: the pair never tears across a carry
    sb.keep_accepted_log = 1'b1;
    for (int f = 0; f < 4; f++) random_frame(400, 50 + 20 * f, 50, 50, 40);
    previous = 0;
    while (beat_queue.size() > 0) begin
      points_before = sb.points_in;
      ring_read16(8'd1, 8'h04, value);
      if (value < previous || value > sb.points_in || value + 200 < points_before)
        sb.error($sformatf("POINTS_IN %0d read while %0d to %0d points were in", value, points_before, sb.points_in));
      previous = value;
    end
    sb.named_check("DR-5", sb.points_in > 256, $sformatf("POINTS_IN read whole across %0d carries", sb.points_in / 256));
    wait_source_empty();
    finish_epoch("counters in flight");

    // HIT_DELTA written while points flow: each voxel takes the old or the new value
    for (int i = 0; i < 60; i++) keys.push_back(fresh_key(1));
    send_origin(far_origin());
    foreach (keys[i]) touch(keys[i], 6'd3);
    wait_clk(100);
    ring_write(8'd3, 8'h00, 8'd9);
    switch_cycle = cycle;
    wait_source_empty();
    flush_quiet();
    begin
      int old_count;
      int new_count;
      old_count = 0;
      new_count = 0;
      foreach (keys[i]) begin
        if (sb.packets_of(keys[i], found) != 1) sb.error("key of the write-while-flowing phase not in one packet");
        else if (found[0].value[3] == 6 - 45) old_count++;
        else if (found[0].value[3] == 9 - 45) new_count++;
        else sb.error($sformatf("voxel %0d, neither the old nor the new HIT_DELTA", found[0].value[3]));
      end
      sb.named_check("write-while-flowing", old_count > 0 && new_count > 0, $sformatf("%0d points took HIT_DELTA 6, %0d took 9", old_count, new_count));
    end
    expect_register(3, 8'h00, 9, "HIT_DELTA");
    sb.clear_map();
    ring_write(8'd3, 8'h00, 8'd6);
    wait_ring(40);
  endtask

  //--------------------------------------------------------------------------
  // Windows closed by time, and a frame with no points
  //--------------------------------------------------------------------------
  task automatic test_spacing();
    bit [35:0] keys[4];
    int frames_before;
    int value;

    set_step(0);
    foreach (keys[i]) keys[i] = fresh_key(i);
    frames_before = sb.frames;

    // Two origins back to back, then points more than 64 cycles apart, each in a window of its own
    send_origin(far_origin());
    send_origin(far_origin());
    touch(keys[0], 6'd1, 1'b0);
    wait_source_empty();
    wait_clk(100);
    touch(keys[1], 6'd2, 1'b0);
    wait_source_empty();
    wait_clk(100);
    touch(keys[2], 6'd3, 1'b1);

    // An origin whose window closes after 64 idle cycles, then a point of that frame
    send_origin(far_origin());
    wait_source_empty();
    wait_clk(100);
    touch(keys[3], 6'd4, 1'b1);
    wait_source_empty();
    finish_epoch("points far apart");
    ring_read(8'd5, 8'h0D, value);
    sb.named_check("windows closed by time", sb.frames == frames_before + 3 && value == (sb.frames & 8'hff),
                   $sformatf("FRAME %0d after 3 origins, one with no points", value));

    // A point without tlast is processed once 64 idle cycles close its window
    keys[2] = fresh_key(2);
    send_origin(far_origin());
    touch(keys[2], 6'd5, 1'b0);
    wait_source_empty();
    wait_clk(400);
    ring_read(8'd4, 8'h0C, value);
    sb.named_check("window closed after 64 idle cycles", value == 1, $sformatf("BANK2 RESIDENT %0d with the point's window left open", value));
    finish_epoch("window closed by time");
  endtask

  //--------------------------------------------------------------------------
  // Bit-reversed order within a window, seen through the clamp
  //--------------------------------------------------------------------------
  // A window of three points is processed as 0, 2, 1. Points 1 and 2 are the hit point and the
  // far point of the pair case, whose lane-0 samples are the hit and a free sample of one
  // BANK3 voxel, so with CLAMP_MAX 4 the voxel ends at 3 when the free sample commits first
  // and at 1 when the hit does. The window is sent back to back and with a pause of 1 or 50
  // cycles after its first point, which must not close it.
  task automatic test_window_order();
    int vx;
    int vy;
    int vz;
    int value;
    int expected;
    bit [35:0] pair_key;
    bit [59:0] origin;
    bit [59:0] hit_point;
    bit [59:0] far_point;
    bit [59:0] filler;
    packet_t found[$];

    vx = 4 * PAIR_BX + 1;
    vy = 4 * PAIR_BY + 2;
    vz = 4 * PAIR_BZ + 2;
    pair_key = make_key(PAIR_BX, PAIR_BY, PAIR_BZ);
    origin = voxel_point(vx - 2, vy, vz);
    hit_point = voxel_point(vx, vy, vz);
    far_point = voxel_point(vx + 20, vy, vz);
    filler = voxel_point(vx - 3, vy, vz);
    expect_samples("hit point", hit_point, origin, 1, 2'd3, 0, pair_key);
    expect_samples("far point", far_point, origin, 5, 2'd3, 4, pair_key, make_key(PAIR_BX + 4, PAIR_BY, PAIR_BZ));
    expect_samples("filler", filler, origin, 1, 2'd3, 0, make_key(PAIR_BX - 1, PAIR_BY, PAIR_BZ));

    set_step(80);
    set_bank(3, 8'h02, 4);
    wait_ring(40);
    for (int trial = 0; trial < 6; trial++) begin
      int pause;
      bit hit_second;
      pause = trial % 3 == 0 ? -1 : trial % 3 == 1 ? 1 : 50;
      hit_second = trial >= 3;
      send_origin(origin);
      send_point(filler);
      if (pause >= 0) begin
        wait_source_empty();
        wait_clk(pause);
      end
      send_point(hit_second ? far_point : hit_point);
      send_point(hit_second ? hit_point : far_point, 1'b1);
      wait_source_empty();
      flush_quiet();
      expected = hit_second ? 1 : 3;
      value = -1000;
      if (sb.packets_of(pair_key, found) == 1) value = found[0].value[{2'(vz & 3), 2'(vy & 3), 2'(vx & 3)}];
      sb.named_check($sformatf("window order %0d", trial), value == expected,
                     $sformatf("voxel %0d with the %s point second in a window of three, %s (%0d in bit-reversed order)",
                               value, hit_second ? "hit" : "far", pause < 0 ? "back to back" : $sformatf("%0d idle cycles after the first", pause), expected));
      sb.clear_map();
    end
    set_bank(3, 8'h02, 100);
    set_step(8);
    wait_ring(40);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2 runs
  //--------------------------------------------------------------------------
  // Checks of the revision 2 runs. They live in the bench rather than in the model's classes,
  // because this Verilator drops a local assignment in a class function when a call follows it
  // in the same block.
  // The victim of a window eviction, from the packets that a BANK sent since index first
  function automatic bit victim_since(int first, int bank, output packet_t victim);
    int count;
    count = 0;
    for (int i = first; i < sb.packet_log.size(); i++) begin
      if (sb.packet_log[i].bank != 2'(bank)) continue;
      count++;
      victim = sb.packet_log[i];
    end
    wm.evictions[bank]++;
    if (count != 1) begin
      sb.error($sformatf("BANK%0d sent %0d packets for one new key of a full window", bank, count));
      victim.key = '1;
      return 1'b0;
    end
    if (victim.reason != 2'd0) begin
      sb.error($sformatf("BANK%0d window victim %h left with reason %0d", bank, victim.key, victim.reason));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The victim is the expected slot, with its class and the frame of its last update; the new
  // key takes that slot
  function automatic bit check_slot_victim(string tag, int bank, int index, packet_t victim, bit [35:0] key);
    int expected_class;
    int found_slot;
    bit ok;
    expected_class = wm.slot_class(bank, index);
    ok = victim.key == wm.slot[bank][index] && victim.age == 3'(expected_class)
         && victim.stamp == 9'(wm.last_touch[wm.slot[bank][index]]) && victim.reason == 2'd0;
    if (!ok) begin
      found_slot = -1;
      for (int s = 0; s < 8; s++) if (wm.slot[bank][s] == victim.key) found_slot = s;
      sb.error($sformatf("%s BANK%0d: victim %h (slot %0d) with class %0d stamp %0d, slot %0d (%h) with class %0d stamp %0d expected",
                         tag, bank, victim.key, found_slot, victim.age, victim.stamp, index, wm.slot[bank][index],
                         expected_class, wm.last_touch[wm.slot[bank][index]]));
    end
    wm.slot[bank][index] = key;
    return ok;
  endfunction

  // The victim is one of a bucket's keys of unknown way, which all have one class; it names the
  // next way of that bucket
  function automatic bit check_unknown_victim(string tag, int bank, int bucket_index, int way, packet_t victim, bit [35:0] key);
    int index;
    int expected_class;
    bit ok;
    index = -1;
    foreach (wm.unknown[2 * bank + bucket_index][i]) if (wm.unknown[2 * bank + bucket_index][i] == victim.key) index = i;
    expected_class = wm.class_of(bank, wm.unknown[2 * bank + bucket_index][0]);
    ok = index >= 0 && victim.age == 3'(expected_class) && victim.reason == 2'd0;
    if (index >= 0) ok = ok && victim.stamp == 9'(wm.last_touch[victim.key]);
    if (!ok) begin
      sb.error($sformatf("%s BANK%0d: victim %h with class %0d stamp %0d, one of the %0d untouched keys of bucket %0d with class %0d expected",
                         tag, bank, victim.key, victim.age, victim.stamp, wm.unknown[2 * bank + bucket_index].size(), bucket_index, expected_class));
    end else begin
      wm.unknown[2 * bank + bucket_index].delete(index);
    end
    wm.slot[bank][4 * bucket_index + way] = key;
    return ok;
  endfunction

  // The slot that the rule picks with the classes as they are now
  function automatic int oldest_now(int bank);
    int classes[8];
    for (int s = 0; s < 8; s++) classes[s] = wm.slot_class(bank, s);
    return oldest_slot(classes);
  endfunction

  // A packet that holds every update of its key since the block was allocated, and no other
  function automatic bit packet_complete(packet_t packet);
    bit [41:0] voxel;
    for (int v = 0; v < 64; v++) begin
      voxel = {packet.key, 6'(v)};
      if (packet.value[v] != (sb.expected_sum.exists(voxel) ? sb.expected_sum[voxel] : 0)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit packet_zero(packet_t packet);
    foreach (packet.value[v]) if (packet.value[v] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Revision 2 stamps are exact: a packet that holds its key's update of frame F carries F, and
  // one without it carries the frame of the key's update before
  function automatic bit stamp_by_content(string tag, packet_t packet, int offset, int frame, int earlier);
    int expected;
    expected = packet.value[offset] != 0 ? frame : earlier;
    if (packet.stamp != 9'(expected)) begin
      sb.error($sformatf("%s: key %h left with stamp %0d, %0d expected (its update of frame %0d %s in the packet)",
                         tag, packet.key, packet.stamp, expected, frame, packet.value[offset] != 0 ? "is" : "is not"));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every packet from index first of a key with a known last touch carries that frame
  function automatic int check_stamps(string tag, int first);
    int wrong;
    wrong = 0;
    for (int i = first; i < sb.packet_log.size(); i++) begin
      if (!wm.last_touch.exists(sb.packet_log[i].key)) continue;
      if (sb.packet_log[i].stamp != 9'(wm.last_touch[sb.packet_log[i].key])) begin
        wrong++;
        sb.error($sformatf("%s: key %h (reason %0d) left with stamp %0d, its last update was in frame %0d",
                           tag, sb.packet_log[i].key, sb.packet_log[i].reason, sb.packet_log[i].stamp, wm.last_touch[sb.packet_log[i].key]));
      end
    end
    return wrong;
  endfunction

  // Packets from index first of one BANK, in order, against an expected key list and reason
  function automatic bit check_order(string tag, int first, int bank, bit [35:0] expected[$], bit [1:0] reason);
    int position;
    bit ok;
    position = 0;
    ok = 1'b1;
    for (int i = first; i < sb.packet_log.size(); i++) begin
      if (sb.packet_log[i].bank != 2'(bank)) continue;
      if (position >= expected.size() || sb.packet_log[i].key != expected[position] || sb.packet_log[i].reason != reason) begin
        ok = 1'b0;
        sb.error($sformatf("%s: packet %0d of BANK%0d is %h with reason %0d, %h with reason %0d expected", tag, position, bank,
                           sb.packet_log[i].key, sb.packet_log[i].reason, position < expected.size() ? expected[position] : '0, reason));
      end
      position++;
    end
    if (position != expected.size()) begin
      ok = 1'b0;
      sb.error($sformatf("%s: %0d packets from BANK%0d for a list of %0d", tag, position, bank, expected.size()));
    end
    return ok;
  endfunction

  // Class at the flush of probe blocks allocated once each, from a list of sweep frames
  function automatic int age_probe_check(string tag, bit [35:0] probes[$], int sweeps[$], int final_frame);
    int expected;
    int wrong;
    packet_t found[$];
    wrong = 0;
    foreach (probes[i]) begin
      expected = 0;
      foreach (sweeps[s]) if (sweeps[s] > wm.last_touch[probes[i]] && sweeps[s] <= final_frame) expected++;
      if (expected > 7) expected = 7;
      if (sb.packets_of(probes[i], found) != 1 || found[0].age != 3'(expected)) begin
        wrong++;
        sb.error($sformatf("%s: probe of frame %0d in BANK%0d left in %0d packets with class %0d, %0d expected", tag,
                           wm.last_touch[probes[i]], bank_of(probes[i]), found.size(), found.size() > 0 ? found[0].age : 0, expected));
      end
    end
    return wrong;
  endfunction

  // Held points settled from the observed map. Each held point owns its blocks, so its voxels
  // on blk_ show whether it was kept and with which STEP. The RANGE_MAX values that agree with
  // its outcome must include one that its frame may use, and every point of one frame must
  // agree on one value. Frames take the log's values in order, never going back.
  function automatic void settle_held(string tag);
    bit [255:0] frame_agrees[int];
    bit [255:0] allowed;
    bit [255:0] agrees;
    sample_t samples[16];
    int expected[bit [41:0]];
    bit [35:0] keys[bit [35:0]];
    bit matched_kept[2];
    bit matched_dropped;
    bit [41:0] voxel;
    bit shared;
    int observed;
    int steps[2];
    int chosen;
    int last_index;
    int index;
    sb.settled_kept = 0;
    sb.settled_dropped = 0;
    sb.settled_step_new = 0;
    sb.settled_step_old = 0;
    sb.frame_value.delete();
    foreach (sb.held_points[i]) begin
      steps[0] = sb.held_points[i].step_old;
      steps[1] = sb.held_points[i].step_new;
      keys.delete();
      for (int pass = 0; pass < 2; pass++) begin
        ray_samples(sb.held_points[i].point, sb.held_points[i].origin, steps[pass], samples);
        foreach (samples[k]) if (samples[k].emit) keys[samples[k].key] = samples[k].key;
      end
      shared = 1'b0;
      foreach (keys[key]) if (sb.key_refs.exists(key) && sb.key_refs[key] > 1) shared = 1'b1;
      if (shared) sb.error($sformatf("%s: held point %h of frame %0d shares a block with another point, so blk_ cannot settle it",
                                  tag, sb.held_points[i].point, sb.held_points[i].frame));

      // Dropped: nothing of it on blk_
      matched_dropped = 1'b1;
      foreach (keys[key]) if (sb.key_packets.exists(key)) matched_dropped = 1'b0;

      // Kept with either STEP: its own updates and nothing else in its blocks
      for (int pass = 0; pass < 2; pass++) begin
        expected.delete();
        ray_samples(sb.held_points[i].point, sb.held_points[i].origin, steps[pass], samples);
        foreach (samples[k]) begin
          if (!samples[k].emit) continue;
          voxel = {samples[k].key, samples[k].offset};
          if (!expected.exists(voxel)) expected[voxel] = 0;
          expected[voxel] += samples[k].sign ? sb.model_hit[bank_of(samples[k].key)] : sb.model_miss[bank_of(samples[k].key)];
        end
        matched_kept[pass] = 1'b1;
        foreach (keys[key]) begin
          for (int v = 0; v < 64; v++) begin
            voxel = {key, 6'(v)};
            observed = sb.observed_sum.exists(voxel) ? sb.observed_sum[voxel] : 0;
            if (observed != (expected.exists(voxel) ? expected[voxel] : 0)) matched_kept[pass] = 1'b0;
          end
        end
      end

      allowed = sb.range_allowed(sb.frame_cycle.exists(sb.held_points[i].frame) ? sb.frame_cycle[sb.held_points[i].frame] : sb.held_points[i].cycle);
      agrees = '0;
      for (int value = 0; value < 256; value++) begin
        if (!allowed[value]) continue;
        if (range_far(range_squared(sb.held_points[i].point, sb.held_points[i].origin), value)) begin
          if (matched_dropped) agrees[value] = 1'b1;
        end else if (matched_kept[0] || matched_kept[1]) begin
          agrees[value] = 1'b1;
        end
      end
      if (agrees == '0) begin
        sb.error($sformatf("%s: point %h of frame %0d matches no RANGE_MAX its frame may use and no STEP (%0d or %0d): kept %b%b, nothing on blk_ %b",
                        tag, sb.held_points[i].point, sb.held_points[i].frame, steps[0], steps[1], matched_kept[0], matched_kept[1], matched_dropped));
        continue;
      end
      if (!frame_agrees.exists(sb.held_points[i].frame)) frame_agrees[sb.held_points[i].frame] = '1;
      frame_agrees[sb.held_points[i].frame] &= agrees;

      // Added to the expected map as it came out
      chosen = matched_kept[0] ? 0 : 1;
      if (matched_kept[0] || matched_kept[1]) begin
        sb.apply_point(sb.held_points[i].point, sb.held_points[i].origin, steps[chosen], sb.held_points[i].frame, 1'b0);
        sb.settled_kept++;
        if (steps[0] != steps[1]) begin
          if (matched_kept[1] && !matched_kept[0]) sb.settled_step_new++;
          else if (matched_kept[0] && !matched_kept[1]) sb.settled_step_old++;
        end
      end else begin
        sb.points_dropped++;
        sb.settled_dropped++;
      end
    end

    // One value per frame, and frames in order never return to an older entry of the log
    last_index = 0;
    foreach (frame_agrees[frame]) begin
      if (frame_agrees[frame] == '0) begin
        sb.error($sformatf("%s: the points of frame %0d used more than one RANGE_MAX", tag, frame));
        continue;
      end
      index = -1;
      for (int i = sb.range_first(sb.frame_cycle[frame]); i < sb.range_log.size() && index < 0; i++) begin
        if (i >= last_index && frame_agrees[frame][sb.range_log[i].value]) index = i;
      end
      if (index < 0) begin
        sb.error($sformatf("%s: frame %0d used RANGE_MAX %s after a later frame used a newer value", tag, frame, mask_text(frame_agrees[frame])));
      end else begin
        last_index = index;
        sb.frame_value[frame] = sb.range_log[index].value;
      end
    end
    sb.held_points.delete();
  endfunction

  function automatic string mask_text(bit [255:0] mask);
    string text;
    text = "";
    for (int value = 0; value < 256; value++) if (mask[value]) text = {text, $sformatf(" %0d", value)};
    return text;
  endfunction


  // Bench operations that the revision 2 runs use often are run by one process, which keeps
  // the bench quick to build, since every call of a task is compiled in place
  typedef struct {
    int    kind;
    string tag;
    int    a;
    int    b;
    int    c;
  } bench_op_t;

  localparam int OP_FLUSH = 0;
  localparam int OP_MAP = 1;
  localparam int OP_COUNTERS = 2;
  localparam int OP_BANKS = 4;
  localparam int OP_BANK = 5;
  localparam int OP_STEP = 6;
  localparam int OP_RANGE = 7;
  localparam int OP_READ = 8;
  localparam int OP_READ16 = 9;
  localparam int OP_WRITE = 10;
  localparam int OP_CLK_RESET = 11;
  localparam int OP_RING_RESET = 12;
  localparam int OP_WINDOW_COUNTERS = 13;
  localparam int OP_FLUSH_DONE = 14;

  // The processes wait on events, because Verilator evaluates a wait condition at every step
  bench_op_t bench_ops[$];
  int        bench_op_value;
  int        bench_ops_done = 0;
  event      bench_op_requested;
  event      bench_op_finished;
  vhm_tb_window_model wm;

  initial begin
    bench_op_t op;
    int value;
    forever begin
      while (bench_ops.size() == 0) @(bench_op_requested);
      op = bench_ops[0];
      value = 0;
      case (op.kind)
        OP_FLUSH: flush_quiet();
        OP_MAP: check_map(op.tag);
        OP_COUNTERS: check_counters(op.tag);
        OP_BANKS: set_all_banks(8'(op.a), op.b);
        OP_BANK: set_bank(op.a, 8'(op.b), op.c);
        OP_STEP: set_step(op.a);
        OP_RANGE: set_range(op.a);
        OP_READ: ring_read(8'(op.a), 8'(op.b), value);
        OP_READ16: ring_read16(8'(op.a), 8'(op.b), value);
        OP_WRITE: ring_write(8'(op.a), 8'(op.b), 8'(op.c));
        OP_CLK_RESET: begin
          pulse_clk_reset();
          wait_clk(200);
          wait_ready();
        end
        OP_RING_RESET: begin
          pulse_ring_reset(RING_RESET_CYCLES, op.a != 0);
          wait_ring(op.b);
          ring_bursts = {};
        end
        OP_WINDOW_COUNTERS: check_window_counters(op.tag, op.a);
        OP_FLUSH_DONE: wait_flush_done();
        default: sb.error($sformatf("unknown bench operation %0d", op.kind));
      endcase
      bench_op_value = value;
      void'(bench_ops.pop_front());
      bench_ops_done++;
      -> bench_op_finished;
    end
  end

  task automatic bench_op(int kind, string tag = "", int a = 0, int b = 0, int c = 0);
    int done;
    done = bench_ops_done;
    bench_ops.push_back('{kind, tag, a, b, c});
    -> bench_op_requested;
    while (bench_ops_done == done) @(bench_op_finished);
  endtask

  task automatic op_epoch(string tag);
    bench_op(OP_FLUSH);
    bench_op(OP_MAP, tag);
    bench_op(OP_COUNTERS, tag);
  endtask

  task automatic op_read(int node, int address, output int value);
    bench_op(OP_READ, "", node, address);
    value = bench_op_value;
  endtask

  task automatic op_read16(int node, int address, output int value);
    bench_op(OP_READ16, "", node, address);
    value = bench_op_value;
  endtask

  // DROPS counts the window evictions, EVICTIONS every packet; a negative resident skips RESIDENT
  task automatic check_window_counters(string tag, int resident);
    int drops;
    int held;
    int evictions;
    bit ok;
    wait_ring(30);
    ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      ring_read16(8'(2 + b), 8'h08, drops);
      ring_read16(8'(2 + b), 8'h0A, evictions);
      ring_read(8'(2 + b), 8'h0C, held);
      if (drops != wm.evictions[b] || evictions != (sb.packets_bank[b] & 16'hffff) || resident >= 0 && held != resident) begin
        ok = 1'b0;
        sb.error($sformatf("%s BANK%0d: DROPS %0d EVICTIONS %0d RESIDENT %0d, %0d, %0d and %0d expected",
                           tag, b, drops, evictions, held, wm.evictions[b], sb.packets_bank[b], resident));
      end
    end
    sb.named_check($sformatf("window counters %s", tag), ok,
                   $sformatf("DROPS counts the window evictions (%0d in BANK0), EVICTIONS every packet%s", wm.evictions[0],
                             resident >= 0 ? $sformatf(", RESIDENT %0d", resident) : ""));
  endtask

  function automatic void touch_key(bit [35:0] key, int frame);
    touch(key, 6'(wm.touch_offset(key)));
    wm.last_touch[key] = frame;
  endfunction

  // The point on a frame's origin has one sample, its hit, which lane 0 sends
  function automatic bit [59:0] own_origin(bit [35:0] key, output int offset);
    offset = wm.touch_offset(key);
    return point_in(key, 6'(offset));
  endfunction

  task automatic next_frame(output int frame, input bit [59:0] position = far_origin());
    send_origin(position);
    wait_source_empty();
    frame = sb.frames;
  endtask

  task automatic settle(int cycles = 300);
    wait_source_empty();
    wait_clk(cycles);
  endtask

  function automatic void fill_window(int bank, int frame, bit keep = 1'b0);
    bit [35:0] keys[$];
    wm.window_keys(bank, keep, keys);
    foreach (keys[i]) touch_key(keys[i], frame);
  endfunction

  // A new key of each listed BANK's pair once the pipeline has drained, and the one packet that
  // each of them sends for it
  task automatic window_evict(bit [3:0] banks, int frame, output packet_t victims[4], output bit [35:0] newcomers[4]);
    int first;
    first = sb.packet_log.size();
    for (int b = 0; b < 4; b++) begin
      if (!banks[b]) continue;
      newcomers[b] = wm.newcomer(b);
      touch_key(newcomers[b], frame);
    end
    settle(300);
    for (int b = 0; b < 4; b++) if (banks[b]) void'(victim_since(first, b, victims[b]));
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: victims of full probe windows
  //--------------------------------------------------------------------------
  // Classes are set by the frame of each slot's last touch with AGE_FRAMES 1, which sweeps at
  // every advance. A slot of class 7 stays untouched for the whole pattern of at least 8 frames.
  function automatic void window_classes(int pattern, output int classes[4][8], output string name, output int length);
    int base;
    int fixed[6][8] = '{'{2, 5, 5, 1, 5, 0, 3, 5}, '{3, 1, 0, 4, 4, 2, 4, 1}, '{5, 0, 0, 0, 0, 7, 0, 0},
                        '{7, 7, 7, 7, 7, 7, 7, 7}, '{2, 2, 2, 2, 3, 1, 3, 0}, '{0, 0, 0, 6, 6, 6, 6, 6}};
    string names[6] = '{"interface example", "bucket order", "saturated class", "all at 7", "bucket 1 ahead", "last way of bucket 0"};
    length = pattern == 2 ? 10 : 8;
    name = pattern < 6 ? names[pattern] : $sformatf("random pattern %0d", pattern - 6);
    for (int b = 0; b < 4; b++) begin
      base = $urandom_range(0, 6);
      for (int s = 0; s < 8; s++) begin
        if (pattern < 6) classes[b][s] = fixed[pattern][s];
        else if (pattern % 3 == 0) classes[b][s] = $urandom_range(0, 7);
        else if (pattern % 3 == 1) classes[b][s] = base + $urandom_range(0, 1);
        else classes[b][s] = $urandom_range(0, 3) == 0 ? base + 1 : base;
      end
    end
  endfunction

  // One pattern, or with length 0 another new key at once, with the classes as they are
  task automatic window_pattern(string tag, int classes[4][8], int length, output int matched);
    int frame;
    int last_frame;
    int expected[4];
    packet_t victims[4];
    bit [35:0] newcomers[4];
    last_frame = sb.frames + length;
    for (int f = sb.frames + 1; f <= last_frame; f++) begin
      next_frame(frame);
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 8; s++) begin
          if (classes[b][s] < 7 && frame == last_frame - classes[b][s]) touch_key(wm.slot[b][s], frame);
        end
      end
      settle(150);
    end
    settle(150);
    for (int b = 0; b < 4; b++) begin
      if (length > 0) begin
        for (int s = 0; s < 8; s++) begin
          if (wm.slot_class(b, s) != classes[b][s])
            sb.error($sformatf("%s BANK%0d: the bench set class %0d for slot %0d, not %0d", tag, b, wm.slot_class(b, s), s, classes[b][s]));
        end
      end
      expected[b] = oldest_now(b);
    end
    window_evict(4'hf, sb.frames, victims, newcomers);
    matched = 0;
    for (int b = 0; b < 4; b++) if (check_slot_victim(tag, b, expected[b], victims[b], newcomers[b])) matched++;
  endtask

  task automatic test_rev2_window();
    int frame;
    int matched;
    int total;
    int length;
    int classes[4][8];
    int example[8] = '{2, 5, 5, 1, 5, 0, 3, 5};
    string name;
    bit ok;
    packet_t victims[4];
    bit [35:0] newcomers[4];

    // The rule against the interface example: way 1 of bucket 0, then way 2 of bucket 0
    if (oldest_slot(example) != 1) sb.error($sformatf("window rule: slot %0d for the interface example", oldest_slot(example)));
    example[1] = 0;
    if (oldest_slot(example) != 2) sb.error($sformatf("window rule: slot %0d for the second window of the example", oldest_slot(example)));

    // AGE_FRAMES 0 since the clk reset: every class stays 0
    bench_op(OP_STEP, "", 0);
    bench_op(OP_BANKS, "", 8'h05, 0);
    bench_op(OP_CLK_RESET);
    for (int b = 0; b < 4; b++) wm.evictions[b] = 0;
    next_frame(frame);
    for (int b = 0; b < 4; b++) fill_window(b, frame);
    settle(300);
    window_evict(4'hf, frame, victims, newcomers);
    ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (!check_unknown_victim("first victim", b, 0, 0, victims[b], newcomers[b])) ok = 1'b0;
      if (victims[b].key == wm.history[b][0]) $display("BANK%0d: the first victim is the first key allocated in bucket 0", b);
    end
    sb.named_check("R2 way 0 of bucket 0", ok, "with every class 0 the first new key of each full window evicted a bucket-0 key of class 0");
    bench_op(OP_WINDOW_COUNTERS, "after one window eviction", 8);

    // The block just allocated is way 0 and has class 0, so the next new key evicts it
    window_evict(4'hf, frame, victims, newcomers);
    ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (!packet_complete(victims[b])) begin
        ok = 1'b0;
        sb.error($sformatf("BANK%0d: the new block of key %h left without exactly its own updates from zero", b, victims[b].key));
      end
      if (!check_slot_victim("second window", b, 0, victims[b], newcomers[b])) ok = 1'b0;
    end
    sb.named_check("R2 second window, all class 0", ok, "the block allocated by a window eviction was the next victim, holding only its own updates");

    // Frames go by with AGE_FRAMES 0. Way 0 of bucket 0 is touched last, so it is the youngest
    // block by stamp and LRU order, and it is still the victim.
    for (int f = 0; f < 5; f++) begin
      next_frame(frame);
      for (int b = 0; b < 4; b++) begin
        if (f == 4) touch_key(wm.slot[b][0], frame);
        else if (f % 2 == 0) foreach (wm.unknown[2 * b + 1][i]) touch_key(wm.unknown[2 * b + 1][i], frame);
      end
      settle(150);
    end
    settle(150);
    window_evict(4'hf, frame, victims, newcomers);
    ok = 1'b1;
    for (int b = 0; b < 4; b++) if (!check_slot_victim("AGE_FRAMES 0", b, 0, victims[b], newcomers[b])) ok = 1'b0;
    sb.named_check("R2 AGE_FRAMES 0 since the clk reset", ok, "after five more frames the youngest block, way 0 of bucket 0, was still the victim");
    bench_op(OP_WINDOW_COUNTERS, "with AGE_FRAMES 0", 8);

    // AGE_FRAMES 1: bucket 0 ways 1 to 3, then bucket 1 ways 0 to 3, each found as the lowest
    // way among untouched keys of one class while every known slot is younger
    wait_clk(600);
    bench_op(OP_BANKS, "", 8'h05, 1);
    ok = 1'b1;
    for (int step = 0; step < 7; step++) begin
      int bucket;
      int way;
      bucket = step < 3 ? 0 : 1;
      way = step < 3 ? step + 1 : step - 3;
      next_frame(frame);
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 8; s++) if (s < 4 * bucket + way && (bucket == 1 || s < 4)) touch_key(wm.slot[b][s], frame);
        if (bucket == 0) foreach (wm.unknown[2 * b + 1][i]) touch_key(wm.unknown[2 * b + 1][i], frame);
      end
      settle(150);
      next_frame(frame);
      settle(150);
      window_evict(4'hf, frame, victims, newcomers);
      for (int b = 0; b < 4; b++) if (!check_unknown_victim($sformatf("bucket %0d way %0d", bucket, way), b, bucket, way, victims[b], newcomers[b])) ok = 1'b0;
    end
    sb.named_check("R2 oldest class, lowest way among equals", ok, "seven window evictions a BANK found the ways of both buckets in order");

    // The interface example and its second window, fixed patterns for the tie order, then random
    // classes with many ties
    total = 0;
    for (int pattern = 0; pattern < 16; pattern++) begin
      window_classes(pattern, classes, name, length);
      window_pattern(name, classes, length, matched);
      total += matched;
      if (pattern == 0) begin
        sb.named_check("R2 interface example", matched == 4, $sformatf("%0d of 4 BANKs evicted way 1 of bucket 0 with class 5", matched));
        window_pattern("second window in one pair", classes, 0, matched);
        sb.named_check("R2 second full window", matched == 4, $sformatf("%0d of 4 BANKs chose way 2 of bucket 0 and not the block just allocated", matched));
      end
    end
    sb.named_check("R2 tie order and random classes", total == 64,
                   $sformatf("%0d of 64 victims as the rule gives: bucket order, class 7 held, all equal, bucket 1 ahead, way 3, ten random patterns", total));

    // Classes raised before AGE_FRAMES is set to 0 stay, so the general rule still applies
    window_classes(6, classes, name, length);
    window_pattern("before AGE_FRAMES 0", classes, length, matched);
    wait_clk(600);
    bench_op(OP_BANKS, "", 8'h05, 0);
    for (int f = 0; f < 3; f++) begin
      next_frame(frame);
      settle(150);
    end
    window_pattern("AGE_FRAMES set to 0", classes, 0, matched);
    sb.named_check("R2 classes kept (DR-19)", matched == 4, $sformatf("%0d of 4 BANKs chose by the classes reached before AGE_FRAMES was set to 0", matched));
    wait_clk(600);
    bench_op(OP_BANKS, "", 8'h05, 1);
    bench_op(OP_WINDOW_COUNTERS, "after the class patterns", 8);

    // Updates of window slots just before and after new keys, so some classes are read stale.
    // Only the merged map, the counters and the victims' keys are checked here.
    sb.drops_tolerated = 1'b1;
    for (int f = 0; f < 3; f++) begin
      bit [59:0] items[$];
      bit [35:0] key;
      items = {};
      next_frame(frame);
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 9; i++) begin
          key = i < 6 ? wm.slot[b][$urandom_range(0, 7)] : wm.newcomer(b);
          items.push_back(point_in(key, 6'(wm.touch_offset(key))));
        end
      end
      items.shuffle();
      foreach (items[i]) send_point(items[i], i % 3 == 2);
      settle(600);
    end
    bench_op(OP_FLUSH);
    bench_op(OP_MAP, "stale window classes");
    ok = 1'b1;
    foreach (sb.packet_log[i]) begin
      bit known;
      if (sb.packet_log[i].reason != 2'd0) continue;
      known = 1'b0;
      foreach (wm.history[sb.packet_log[i].bank][j]) if (wm.history[sb.packet_log[i].bank][j] == sb.packet_log[i].key) known = 1'b1;
      if (!known) ok = 1'b0;
    end
    sb.named_check("R2 stale classes", ok && sb.reason_count[0] > 0, $sformatf("merged map exact with %0d window victims, every one a key of its window", sb.reason_count[0]));

    // rst_n alone while new keys and touches flow, then full windows in the same buckets
    next_frame(frame);
    for (int b = 0; b < 4; b++) fill_window(b, frame);
    for (int i = 0; i < 40; i++) begin
      bit [35:0] key;
      key = i % 3 == 0 ? wm.newcomer(i % 4) : wm.unknown[2 * (i % 4) + i % 2][$urandom_range(0, 3)];
      touch(key, 6'(wm.touch_offset(key)), i % 5 == 4);
    end
    // The reset pulse is written out, because a fork here does not build in this Verilator
    wait_clk($urandom_range(100, 600));
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    wait_clk(4);
    beat_queue = {};
    repeat (CLK_RESET_CYCLES - 4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_clk(200);
    wait_ready();
    sb.drops_tolerated = 1'b0;
    for (int b = 0; b < 4; b++) wm.evictions[b] = 0;
    next_frame(frame);
    for (int b = 0; b < 4; b++) fill_window(b, frame, 1'b1);
    settle(300);
    window_evict(4'hf, frame, victims, newcomers);
    ok = 1'b1;
    for (int b = 0; b < 4; b++) if (!check_unknown_victim("after rst_n", b, 0, 0, victims[b], newcomers[b])) ok = 1'b0;
    sb.named_check("R2 full window after rst_n alone", ok, "the buckets were cleared, and the new full windows evicted a bucket-0 key of class 0");
    bench_op(OP_WINDOW_COUNTERS, "after rst_n alone", 8);
    sb.expected_drops = 4;
    op_epoch("full window after rst_n");
    bench_op(OP_BANKS, "", 8'h05, 4);
    bench_op(OP_STEP, "", 8);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: header stamps of victims updated in the current frame
  //--------------------------------------------------------------------------
  // The frame's origin lies on the victim's voxel, so the victim's touch is one hit on lane 0.
  // The new key follows at once or behind points of other BANKs, each of which holds every lane
  // for 4 cycles, so its eviction meets the victim's move to the head before or after it writes.
  // HIT_DELTA 7 and MISS_DELTA -2 leave no partial sum of one point at 0, so a packet shows
  // whether it holds an update of the frame.
  task automatic stamp_trial(int bank, int gap, bit others, bit [35:0] touched, bit [35:0] newcomer,
                             output int updated, output int wrong, output bit [35:0] other);
    int frame;
    int earlier;
    int offset;
    int newcomer_offset;
    int first;
    bit first_of_touched;
    bit [59:0] origin;
    next_frame(frame);
    settle(100);
    earlier = wm.last_touch[touched];
    origin = own_origin(touched, offset);
    newcomer_offset = wm.touch_offset(newcomer);
    first = sb.packet_log.size();
    send_origin(origin);
    send_point(origin, 1'b1);
    for (int i = 0; i < gap; i++) touch(wm.clear_key((bank + 1 + i % 3) % 4), 6'(i));
    touch(newcomer, 6'(newcomer_offset));
    settle(400);
    frame = sb.frames;
    updated = 0;
    wrong = 0;
    other = '0;
    first_of_touched = 1'b1;
    for (int i = first; i < sb.packet_log.size(); i++) begin
      if (sb.packet_log[i].bank != 2'(bank)) continue;
      if (sb.packet_log[i].reason != 2'd0 || sb.packet_log[i].age != 3'd0) begin
        wrong++;
        sb.error($sformatf("stamp trial BANK%0d: packet of %h with reason %0d class %0d", bank, sb.packet_log[i].key,
                           sb.packet_log[i].reason, sb.packet_log[i].age));
      end
      if (sb.packet_log[i].key == touched) begin
        if (first_of_touched && sb.packet_log[i].value[offset] != 0) updated = 1;
        if (!stamp_by_content($sformatf("stamp trial BANK%0d gap %0d", bank, gap), sb.packet_log[i], offset, frame, earlier)) wrong++;
        first_of_touched = 1'b0;
      end else if (sb.packet_log[i].key == newcomer) begin
        if (sb.packet_log[i].value[newcomer_offset] == 0 || sb.packet_log[i].stamp != 9'(frame)) begin
          wrong++;
          sb.error($sformatf("stamp trial BANK%0d: the new key's block left with stamp %0d and %0d in its voxel", bank,
                             sb.packet_log[i].stamp, sb.packet_log[i].value[newcomer_offset]));
        end
      end else begin
        other = sb.packet_log[i].key;
        if (!others || sb.packet_log[i].stamp != 9'(wm.last_touch[other])) begin
          wrong++;
          sb.error($sformatf("stamp trial BANK%0d: %h left with stamp %0d", bank, other, sb.packet_log[i].stamp));
        end
      end
      if (!others) wm.evictions[bank]++;
      if (!others) wm.slot[bank][0] = sb.packet_log[i].key == touched ? newcomer : touched;
    end
    wm.last_touch[touched] = frame;
    wm.last_touch[newcomer] = frame;
  endtask

  task automatic test_rev2_window_stamp();
    int frame;
    int fill_frame;
    int first;
    int updated;
    int updated_total;
    int wrong;
    int wrong_total;
    int occupancy[32];
    bit [35:0] pool[$];
    bit [35:0] newcomer;
    bit [35:0] other;
    packet_t victims[4];
    bit [35:0] newcomers[4];

    bench_op(OP_STEP, "", 0);
    bench_op(OP_BANKS, "", 8'h00, 7);
    bench_op(OP_BANKS, "", 8'h01, -2);
    bench_op(OP_BANKS, "", 8'h05, 0);
    bench_op(OP_CLK_RESET);
    for (int b = 0; b < 4; b++) wm.evictions[b] = 0;
    next_frame(fill_frame);
    for (int b = 0; b < 4; b++) fill_window(b, fill_frame);
    settle(300);
    window_evict(4'hf, fill_frame, victims, newcomers);
    for (int b = 0; b < 4; b++) void'(check_unknown_victim("first victim", b, 0, 0, victims[b], newcomers[b]));

    // Window victims: way 0 of bucket 0 (every class is 0), touched in the frame of the eviction.
    // A block whose move was claimed by the eviction of another slot keeps its stamp too.
    updated_total = 0;
    wrong_total = 0;
    for (int trial = 0; trial < 20; trial++) begin
      int b;
      b = trial % 4;
      newcomer = wm.newcomer(b);
      if (trial < 16) begin
        stamp_trial(b, trial / 4, 1'b0, wm.slot[b][0], newcomer, updated, wrong, other);
      end else begin
        // another slot moves, and way 0 of bucket 0 is evicted untouched
        stamp_trial(b, 0, 1'b1, wm.unknown[2 * b + 1][0], newcomer, updated, wrong, other);
        if (other != wm.slot[b][0]) begin
          wrong++;
          sb.error($sformatf("stamp trial BANK%0d: %h evicted while another slot moved, way 0 of bucket 0 (%h) expected", b, other, wm.slot[b][0]));
        end
        wm.evictions[b]++;
        wm.slot[b][0] = newcomer;
      end
      updated_total += updated;
      wrong_total += wrong;
    end
    sb.named_check("R2 window victim stamp (DR-17)", wrong_total == 0 && updated_total > 0,
                   $sformatf("16 window victims touched in the frame, %0d evicted with that update, 4 with another slot moving, every stamp the frame of the last update",
                             updated_total));
    bench_op(OP_WINDOW_COUNTERS, "after the stamp trials", -1);
    first = sb.packet_log.size();
    bench_op(OP_FLUSH);
    sb.named_check("R2 stamps after claimed moves", check_stamps("flush after the stamp trials", first) == 0,
                   "every block of the windows, those whose moves a claim dropped among them, left with the frame of its last update");

    // LRU tail victims touched in the frame: each BANK in turn with a full pool, whose tail is
    // touched just before the allocation of a new key
    updated_total = 0;
    wrong_total = 0;
    for (int b = 0; b < 4; b++) begin
      foreach (occupancy[i]) occupancy[i] = 0;
      pick_pool_keys(b, 65, occupancy, pool);
      newcomer = pool.pop_back();
      next_frame(fill_frame);
      foreach (pool[i]) touch_key(pool[i], fill_frame);
      settle(800);
      stamp_trial(b, b, 1'b1, pool[0], newcomer, updated, wrong, other);
      updated_total += updated;
      first = sb.packet_log.size();
      bench_op(OP_FLUSH);
      wrong_total += wrong + check_stamps($sformatf("flush of the BANK%0d pool", b), first);
    end
    sb.named_check("R2 LRU victim stamp", wrong_total == 0,
                   $sformatf("4 LRU tails touched just before an allocation, %0d evicted with that update, every stamp the frame of the last update", updated_total));
    sb.expected_drops = wm.evictions[0] + wm.evictions[1] + wm.evictions[2] + wm.evictions[3];
    sb.drops_tolerated = 1'b0;
    bench_op(OP_MAP, "window and tail stamps");
    bench_op(OP_COUNTERS, "window and tail stamps");
    bench_op(OP_BANKS, "", 8'h00, 6);
    bench_op(OP_BANKS, "", 8'h01, -3);
    bench_op(OP_BANKS, "", 8'h05, 4);
    bench_op(OP_STEP, "", 8);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: a full window found as a flush starts
  //--------------------------------------------------------------------------
  // A new key U of a full window is accepted a swept number of cycles after the FLUSH packet
  // starts on ring_in, so early trials put it inside the flush and late ones outside. In the
  // first 20 trials U is the one point on its frame's origin, one update on lane 0. In the next
  // 40 U is 16 updates on every lane, behind one to three points whose blocks sit in their
  // bucket 1, so their updates re-probe just ahead of the flush markers. In the last 40, with
  // STEP 255, U and a point X next to it are one update each on lane 0, X in a block of its
  // bucket 1, so lane 0 brings X, its flush marker and U in a row.
  task automatic find_near_pair(int bank, int frame, output bit [35:0] newcomer, output bit [35:0] behind, output bit [59:0] point);
    int block[3];
    int voxel[3];
    int nearest[3];
    int distance;
    bit found;
    bit [35:0] key;
    found = 1'b0;
    while (!found) begin
      newcomer = wm.newcomer(bank);
      block = '{int'(newcomer[11:0]), int'(newcomer[23:12]), int'(newcomer[35:24])};
      for (int dx = -3; dx <= 3 && !found; dx++) begin
        for (int dy = -3; dy <= 3 && !found; dy++) begin
          for (int dz = -3; dz <= 3 && !found; dz++) begin
            key = make_key(block[0] + dx, block[1] + dy, block[2] + dz);
            if (bank_of(key) != 2'(bank) || hash0(key) != wm.bucket[bank][0] || hash1(key) == wm.bucket[bank][1] || wm.used.exists(key)) continue;
            distance = 0;
            for (int axis = 0; axis < 3; axis++) begin
              voxel[axis] = 4 * block[axis];
              nearest[axis] = 4 * (block[axis] + (axis == 0 ? dx : axis == 1 ? dy : dz));
              if (voxel[axis] > nearest[axis] + 3) nearest[axis] = nearest[axis] + 3;
              else if (voxel[axis] > nearest[axis]) nearest[axis] = voxel[axis];
              distance += (nearest[axis] - voxel[axis]) * (nearest[axis] - voxel[axis]);
            end
            if (distance > 0 && distance < 225) begin
              found = 1'b1;
              behind = key;
              point = point_in(key, {2'(nearest[2] & 3), 2'(nearest[1] & 3), 2'(nearest[0] & 3)});
            end
          end
        end
      end
    end
    wm.used[behind] = 1'b1;
    touch_key(behind, frame);
  endtask

  task automatic test_rev2_window_flush();
    int frame;
    int fill_frame;
    int offset;
    int first;
    int cleared;
    int started;
    int drops_before;
    int drops_after;
    int counts[4];
    int wrong;
    int victims;
    int victims_total;
    int flush_packets;
    int outcome;
    int total;
    bit inside_flush;
    longint accepted;
    longint flush_edge;
    bit [35:0] newcomer;
    bit [35:0] behind;
    bit [35:0] behind_keys[$];
    bit [59:0] behind_point;
    bit [59:0] origin;
    packet_t in_flush[$];
    packet_t later[$];

    bench_op(OP_STEP, "", 0);
    bench_op(OP_BANKS, "", 8'h05, 0);
    bench_op(OP_CLK_RESET);
    sb.keep_accepted_log = 1'b1;
    counts = '{0, 0, 0, 0};
    wrong = 0;
    victims_total = 0;
    for (int trial = 0; trial < 100; trial++) begin
      int b;
      bit spread;
      bit near;
      b = trial % 4;
      spread = trial >= 20 && trial < 60;
      near = trial >= 60;
      next_frame(fill_frame);
      fill_window(b, fill_frame);
      behind_keys = {};
      for (int i = 0; spread && i < 1 + trial % 3; i++) begin
        behind = wm.bucket_key(b, wm.bucket[b][0]);
        while (hash1(behind) == wm.bucket[b][1]) behind = wm.bucket_key(b, wm.bucket[b][0]);
        touch_key(behind, fill_frame);
        behind_keys.push_back(behind);
      end
      if (near) find_near_pair(b, fill_frame, newcomer, behind, behind_point);
      settle(400);
      if (!near) newcomer = wm.newcomer(b);
      if (near) begin
        bench_op(OP_STEP, "", 255);
        origin = own_origin(newcomer, offset);
        next_frame(frame, origin);
        send_point(behind_point, 1'b1);
        wm.last_touch[behind] = frame;
      end else if (spread) begin
        next_frame(frame);
        offset = wm.touch_offset(newcomer);
        origin = point_in(newcomer, 6'(offset));
      end else begin
        origin = own_origin(newcomer, offset);
        next_frame(frame, origin);
      end
      settle(200);
      op_read16(2 + b, 8'h08, drops_before);
      first = sb.packet_log.size();
      foreach (behind_keys[i]) touch_key(behind_keys[i], frame);

      // The FLUSH packet goes to the ring master's queue, and U follows its first byte
      started = ring_packets_started;
      sb.note_flush();
      ring_requests.push_back('{8'd0, 8'h01, 8'h03, 8'h01, 0});
      while (ring_packets_started == started) @(posedge clk);
      wait_clk(near ? 20 + (trial - 60) : spread ? 12 + (trial - 20) : 16 + 2 * trial);
      send_point(origin, 1'b1);
      while (ring_results.size() == 0) @(posedge clk);
      if (ring_results.pop_front() < 0) sb.error($sformatf("flush trial %0d: FLUSH write lost", trial));
      flush_edge = ring_byte_cycle[3];
      wait_source_empty();
      accepted = sb.accepted_log[sb.accepted_log.size() - 1].cycle;
      bench_op(OP_FLUSH_DONE);
      cleared = sb.packet_log.size();
      while (cycle < blk_last_beat_cycle + 200 || blk_tvalid) @(posedge clk);
      bench_op(OP_FLUSH);
      op_read16(2 + b, 8'h08, drops_after);
      if (near) bench_op(OP_STEP, "", 0);
      inside_flush = accepted < flush_edge;
      wm.last_touch[newcomer] = frame;
      total = sb.expected_sum[{newcomer, 6'(offset)}];

      // The first flush: at most one victim, a bucket-0 key ahead of every flush packet
      victims = 0;
      flush_packets = 0;
      in_flush = {};
      later = {};
      for (int i = first; i < cleared; i++) begin
        if (sb.packet_log[i].bank != 2'(b)) continue;
        if (sb.packet_log[i].reason == 2'd0) begin
          bit bucket0;
          victims++;
          bucket0 = 1'b0;
          foreach (wm.unknown[2 * b][j]) if (wm.unknown[2 * b][j] == sb.packet_log[i].key) bucket0 = 1'b1;
          if (flush_packets > 0 || !bucket0 || sb.packet_log[i].age != 3'd0 || sb.packet_log[i].stamp != 9'(fill_frame)) begin
            wrong++;
            sb.error($sformatf("flush trial %0d: victim %h (bucket 0 %b, class %0d, stamp %0d) after %0d flush packets", trial,
                               sb.packet_log[i].key, bucket0, sb.packet_log[i].age, sb.packet_log[i].stamp, flush_packets));
          end
        end else begin
          flush_packets++;
          if (sb.packet_log[i].key == newcomer) in_flush.push_back(sb.packet_log[i]);
          else if (sb.packet_log[i].stamp != 9'(wm.last_touch[sb.packet_log[i].key])) begin
            wrong++;
            sb.error($sformatf("flush trial %0d: %h left with stamp %0d", trial, sb.packet_log[i].key, sb.packet_log[i].stamp));
          end
        end
      end
      for (int i = cleared; i < sb.packet_log.size(); i++) if (sb.packet_log[i].key == newcomer) later.push_back(sb.packet_log[i]);
      victims_total += victims;
      if (drops_after - drops_before != victims) begin
        wrong++;
        sb.error($sformatf("flush trial %0d: DROPS rose by %0d for %0d window victims", trial, drops_after - drops_before, victims));
      end

      // Outcomes: the whole of U in the flush; the block of U at zero in the flush and U allocated
      // again after flush_done; part of U in the flush and the rest after it; no window eviction.
      // Only the first is allowed for a point accepted before the FLUSH edge.
      outcome = -1;
      if (victims == 1 && in_flush.size() == 1 && in_flush[0].stamp == 9'(frame)) begin
        if (in_flush[0].value[offset] == total && later.size() == 0) outcome = 0;
        else if (!inside_flush && later.size() == 1 && later[0].stamp == 9'(frame) && in_flush[0].value[offset] + later[0].value[offset] == total)
          outcome = packet_zero(in_flush[0]) ? 1 : 2;
      end else if (victims == 0 && in_flush.size() == 0 && !inside_flush && later.size() == 1 && later[0].value[offset] == total
                   && later[0].stamp == 9'(frame)) begin
        outcome = 3;
      end
      if (outcome < 0) begin
        wrong++;
        sb.error($sformatf("flush trial %0d: U accepted %0d clk cycles after the FLUSH data byte gave %0d victims, %0d flush packets of U (%0d of %0d) and %0d later ones",
                           trial, accepted - flush_edge, victims, in_flush.size(), in_flush.size() > 0 ? in_flush[0].value[offset] : 0, total, later.size()));
      end else begin
        counts[outcome]++;
        $display("flush trial %0d: U %0s, accepted %0d clk cycles after the FLUSH data byte, %0s", trial,
                 near ? "one update behind one that re-probes" : spread ? $sformatf("behind %0d re-probing points", 1 + trial % 3) : "alone",
                 accepted - flush_edge,
                 outcome == 0 ? "whole in the flush" : outcome == 1 ? "all-zero flush packet" : outcome == 2 ? "split across the flush" : "allocated after the flush");
      end
    end
    sb.keep_accepted_log = 1'b0;
    sb.accepted_log.delete();
    sb.named_check("R2 window at a flush", wrong == 0,
                   $sformatf("100 trials: %0d with U whole in the flush, %0d all-zero flush packets, %0d split across the flush, %0d allocated after it",
                             counts[0], counts[1], counts[2], counts[3]));
    sb.named_check("R2 all-zero flush packet (DR-16)", counts[1] > 0,
                   $sformatf("%0d trials in which the window eviction ran first and the flush took the new block at zero", counts[1]));
    sb.expected_drops = victims_total;
    sb.drops_tolerated = 1'b0;
    bench_op(OP_MAP, "window at a flush");
    bench_op(OP_COUNTERS, "window at a flush");
    bench_op(OP_BANKS, "", 8'h05, 4);
    bench_op(OP_STEP, "", 8);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: window victims at every place of the LRU list
  //--------------------------------------------------------------------------
  // The model list is kept tail first. Touches are spaced so that no two moves are pending at
  // once, because the order of pending moves is free.
  task automatic touch_in_turn(int bank, int frame, bit [35:0] keep_a, bit [35:0] keep_b);
    bit [35:0] order[$];
    order = wm.lru[bank];
    foreach (order[i]) begin
      if (order[i] == keep_a || order[i] == keep_b) continue;
      touch_key(order[i], frame);
      wm.lru_to_head(bank, order[i]);
      settle(60);
    end
  endtask

  // Window evictions of way 0 of bucket 0 at the head, second from the head, second from the
  // tail and at the tail, in a list of the window alone or with a full pool
  task automatic lru_window_cases(int bank, int extra, output int matched);
    int frame;
    int places[4];
    int occupancy[32];
    bit [35:0] key;
    bit [35:0] tail;
    bit [35:0] keys[$];
    packet_t victims[4];
    bit [35:0] newcomers[4];

    foreach (occupancy[i]) occupancy[i] = 0;
    next_frame(frame);
    wm.window_keys(bank, 1'b0, keys);
    occupancy[wm.bucket[bank][0]] = 4;
    occupancy[wm.bucket[bank][1]] = 4;
    wm.lru[bank] = {};

    // The tail is allocated first and is never a bucket-0 key
    if (extra > 0) begin
      tail = fresh_key(bank);
      while (occupancy[hash0(tail)] >= 4) tail = fresh_key(bank);
      occupancy[hash0(tail)]++;
      touch_key(tail, frame);
      wm.lru[bank].push_back(tail);
    end else begin
      tail = keys[4];
    end
    if (extra == 0) begin
      touch_key(tail, frame);
      wm.lru[bank].push_back(tail);
    end
    foreach (keys[i]) begin
      if (keys[i] == tail) continue;
      touch_key(keys[i], frame);
      wm.lru[bank].push_back(keys[i]);
    end
    for (int i = 1; i < extra; i++) begin
      key = fresh_key(bank);
      while (occupancy[hash0(key)] >= 4) key = fresh_key(bank);
      occupancy[hash0(key)]++;
      touch_key(key, frame);
      wm.lru[bank].push_back(key);
    end
    settle(800);

    // Way 0 of bucket 0, found by the first eviction with every class 0
    window_evict(4'(1 << bank), frame, victims, newcomers);
    void'(check_unknown_victim("LRU first victim", bank, 0, 0, victims[bank], newcomers[bank]));
    wm.lru_remove(bank, victims[bank].key);
    wm.lru[bank].push_back(newcomers[bank]);

    matched = 0;
    for (int place = 0; place < 4; place++) begin
      if (place > 0) begin
        next_frame(frame);
        settle(100);
        if (place == 1) begin
          touch_key(wm.unknown[2 * bank + 1][1], frame);
          wm.lru_to_head(bank, wm.unknown[2 * bank + 1][1]);
        end else begin
          touch_in_turn(bank, frame, wm.slot[bank][0], place == 2 ? tail : wm.slot[bank][0]);
        end
        settle(300);
      end
      places[place] = wm.lru_place(bank, wm.slot[bank][0]);
      key = wm.slot[bank][0];
      window_evict(4'(1 << bank), frame, victims, newcomers);
      if (check_slot_victim($sformatf("LRU victim %0d", place), bank, 0, victims[bank], newcomers[bank])) matched++;
      wm.lru_remove(bank, key);
      wm.lru[bank].push_back(newcomers[bank]);
    end
    if (places[0] != wm.lru[bank].size() - 1 || places[1] != wm.lru[bank].size() - 2 || places[2] != 1 || places[3] != 0)
      sb.error($sformatf("LRU cases BANK%0d: the victims sat at %0d, %0d, %0d and %0d of %0d from the tail", bank,
                         places[0], places[1], places[2], places[3], wm.lru[bank].size()));
  endtask

  // Idle evictions leave from the tail, so with IDLE_FRAMES 1 and no touches they follow the list
  task automatic check_idle_order(string tag, int bank, output bit ok);
    int frame;
    int first;
    first = sb.packet_log.size();
    bench_op(OP_BANK, "", bank, 8'h04, 1);
    wait_ring(40);
    for (int f = 0; f < 10; f++) begin
      next_frame(frame);
      settle(300);
    end
    ok = check_order(tag, first, bank, wm.lru[bank], 2'd1);
    wm.lru[bank] = {};
    bench_op(OP_BANK, "", bank, 8'h04, 0);
    wait_ring(40);
  endtask

  // Window victim just ahead of a block whose move is under way. The marker that ends the
  // holding frame waits while that frame's moves run, and the next frame's updates queue behind
  // it and then reach stage 3 one a cycle: X's first touch, k more hits of X, and a new key
  // whose window is full and whose victim (way 0 of bucket 0, every class 0) is P, the block
  // just ahead of X in the list. With STEP 255 every point lies within 16 voxels of its origin
  // and has its hit alone, which lane 0 sends. Over the trials the window eviction moves across
  // X's move, which the claim drops up to its first write. Each trial ends in a flush that must return the
  // BANK's blocks once each, from the tail: the window's other keys in allocation order, the
  // blocks touched in the holding frame, then X and the new key.
  task automatic neighbour_trial(int bank, int k, int centre[3], output bit ok);
    int frame;
    int first;
    int position;
    int occupancy[32];
    bit [4:0] bucket0;
    bit [4:0] bucket1;
    bit [59:0] origin;
    bit [59:0] point;
    bit [35:0] key;
    bit [35:0] newcomer;
    bit [35:0] near[$];
    bit [35:0] window[$];
    bit [35:0] holders[$];
    bit [35:0] seen[$];
    bit        fits;

    // Keys of the BANK within 16 voxels of the centre
    origin = pack_point(64 * centre[0] + 32, 64 * centre[1] + 32, 64 * centre[2] + 32);
    for (int dx = -2; dx <= 2; dx++) begin
      for (int dy = -2; dy <= 2; dy++) begin
        for (int dz = -2; dz <= 2; dz++) begin
          key = make_key(centre[0] / 4 + dx, centre[1] / 4 + dy, centre[2] / 4 + dz);
          if (bank_of(key) != 2'(bank) || wm.used.exists(key)) continue;
          fits = 1'b1;
          for (int corner = 0; corner < 8; corner++) begin
            point = point_in(key, {corner[2] ? 2'd3 : 2'd0, corner[1] ? 2'd3 : 2'd0, corner[0] ? 2'd3 : 2'd0});
            if (range_squared(point, origin) >= 64'd1000000) fits = 1'b0;
          end
          if (fits) begin
            near.push_back(key);
            wm.used[key] = 1'b1;
          end
        end
      end
    end
    while (near.size() > 0 && hash0(near[0]) == hash1(near[0])) void'(near.pop_front());
    newcomer = near.pop_front();
    bucket0 = hash0(newcomer);
    bucket1 = hash1(newcomer);

    // The window, P first so that it takes way 0 of bucket 0
    foreach (occupancy[i]) occupancy[i] = 0;
    for (int b = 0; b < 2; b++) for (int i = 0; i < 4; i++) window.push_back(wm.bucket_key(bank, b == 0 ? bucket0 : bucket1));
    occupancy[bucket0] = 4;
    occupancy[bucket1] = 4;

    // X and eleven holders, each allocated where the model of the buckets has room
    foreach (near[i]) begin
      if (holders.size() == 12) break;
      key = near[i];
      if (occupancy[hash0(key)] < 4) occupancy[hash0(key)]++;
      else if (occupancy[hash1(key)] < 4) occupancy[hash1(key)]++;
      else continue;
      holders.push_back(key);
    end
    if (holders.size() < 12) begin
      sb.error($sformatf("neighbour trial %0d: %0d keys near the centre", k, holders.size()));
      ok = 1'b0;
      return;
    end

    // Allocate the window, then the holders and X, then touch P: the list is P, X, holders, window
    foreach (window[i]) begin
      point = point_in(window[i], 6'd0);
      send_origin(point);
      send_point(point, 1'b1);
    end
    settle(200);
    send_origin(origin);
    for (int i = 11; i >= 0; i--) send_point(point_in(holders[i], 6'd0), 1'b1);
    settle(200);
    point = point_in(window[0], 6'd1);
    next_frame(frame, point);
    send_point(point, 1'b1);
    settle(200);

    // Holding frame, then X, k more hits of X and the new key
    first = sb.packet_log.size();
    send_origin(origin);
    for (int i = 1; i < 12; i++) send_point(point_in(holders[i], 6'd1), 1'b1);
    send_origin(origin);
    for (int i = 0; i <= k; i++) send_point(point_in(holders[0], 6'(2 + i)), 1'b1);
    send_point(point_in(newcomer, 6'd0), 1'b1);
    settle(400);
    wm.evictions[bank]++;

    // The window eviction, then the flush
    ok = 1'b1;
    position = 0;
    for (int i = first; i < sb.packet_log.size(); i++) begin
      if (sb.packet_log[i].bank != 2'(bank)) continue;
      if (position > 0 || sb.packet_log[i].key != window[0] || sb.packet_log[i].reason != 2'd0) ok = 1'b0;
      position++;
    end
    if (!ok || position != 1) begin
      ok = 1'b0;
      sb.error($sformatf("neighbour trial %0d: %0d packets from BANK%0d for the window eviction of %h", k, position, bank, window[0]));
    end
    first = sb.packet_log.size();
    bench_op(OP_FLUSH);
    position = 0;
    for (int i = first; i < sb.packet_log.size(); i++) begin
      if (sb.packet_log[i].bank != 2'(bank)) continue;
      key = sb.packet_log[i].key;
      if (position < 7) fits = key == window[position + 1];
      else if (position < 18) begin
        fits = 1'b0;
        for (int j = 1; j < 12; j++) if (key == holders[j]) fits = 1'b1;
      end
      else fits = key == holders[0] || key == newcomer;
      foreach (seen[j]) if (seen[j] == key) fits = 1'b0;
      if (!fits || sb.packet_log[i].reason != 2'd2) begin
        if (ok) sb.error($sformatf("neighbour trial %0d: flush packet %0d of BANK%0d is %h with reason %0d", k, position, bank,
                                   key, sb.packet_log[i].reason));
        ok = 1'b0;
      end
      seen.push_back(key);
      position++;
    end
    if (position != 20) begin
      if (ok) sb.error($sformatf("neighbour trial %0d: %0d flush packets from BANK%0d for 20 blocks", k, position, bank));
      ok = 1'b0;
    end
  endtask

  task automatic test_rev2_lru_alias();
    int frame;
    int matched;
    int first;
    int value;
    int occupancy[32];
    bit ok;
    bit all_ok;
    bit [35:0] order[$];
    bit [35:0] fresh[$];
    bit [35:0] keys[$];
    packet_t found[$];
    string names[5] = '{"three, middle touched", "three, tail touched", "three, head touched", "two, tail touched", "two, head touched"};
    int touched[5] = '{1, 0, 2, 0, 1};

    bench_op(OP_STEP, "", 0);
    bench_op(OP_BANKS, "", 8'h05, 0);
    bench_op(OP_CLK_RESET);
    for (int b = 0; b < 4; b++) wm.evictions[b] = 0;

    // BANK1 holds its window alone, BANK2 a full pool
    for (int b = 1; b <= 2; b++) begin
      lru_window_cases(b, b == 1 ? 0 : 56, matched);
      sb.named_check($sformatf("R2 window victims in a list of %0d", b == 1 ? 8 : 64), matched == 4,
                     $sformatf("%0d of 4 window victims at the head, second from the head, second from the tail and at the tail", matched));
    end
    bench_op(OP_WINDOW_COUNTERS, "after the LRU cases", -1);

    // The list of the window alone leaves by idleness in LRU order
    check_idle_order("window list of 8", 1, ok);
    sb.named_check("R2 LRU order after window victims (DR-22)", ok, "the eight blocks of BANK1 went idle one by one from the tail of the model list");

    // The full pool gives way to 64 new keys, each evicting the tail in LRU order
    next_frame(frame);
    foreach (occupancy[i]) occupancy[i] = 0;
    foreach (wm.lru[2][i]) occupancy[hash0(wm.lru[2][i])]++;
    occupancy[wm.bucket[2][0]] = 4;
    occupancy[wm.bucket[2][1]] = 4;
    order = wm.lru[2];
    first = sb.packet_log.size();
    while (fresh.size() < 64) begin
      bit [35:0] key;
      key = fresh_key(2);
      if (occupancy[hash0(key)] >= 4) continue;
      occupancy[hash0(key)]++;
      fresh.push_back(key);
      touch_key(key, frame);
      settle(20);
    end
    settle(1000);
    all_ok = check_order("LRU victims after the window cases", first, 2, order, 2'd0);
    all_ok = check_stamps("LRU victims after the window cases", first) == 0 && all_ok;
    sb.named_check("R2 LRU victim order", all_ok, "64 LRU victims of BANK2 in the order of the model list, each with the frame of its last update");
    op_read(4, 8'h0C, value);
    first = sb.packet_log.size();
    bench_op(OP_FLUSH);
    all_ok = value == 64 && check_stamps("flush after the LRU order", first) == 0;
    foreach (fresh[i]) begin
      void'(sb.packets_of(fresh[i], found));
      if (found.size() != 1 || found[0].reason != 2'd2) all_ok = 1'b0;
    end
    sb.named_check("R2 flush returns every block once", all_ok, $sformatf("RESIDENT %0d before the flush, each of the 64 new blocks in one flush packet", value));

    // Short lists of BANK3: a move whose neighbours are the head, the tail or both
    all_ok = 1'b1;
    foreach (names[c]) begin
      next_frame(frame);
      keys = {};
      for (int i = 0; i < (c < 3 ? 3 : 2); i++) begin
        keys.push_back(wm.clear_key(3));
        touch_key(keys[i], frame);
        wm.lru[3].push_back(keys[i]);
        settle(60);
      end
      next_frame(frame);
      settle(100);
      touch_key(keys[touched[c]], frame);
      wm.lru_to_head(3, keys[touched[c]]);
      settle(300);
      check_idle_order(names[c], 3, ok);
      if (!ok) all_ok = 1'b0;
    end
    sb.named_check("R2 moves in lists of two and three", all_ok, "five short lists left by idleness in the order of the model list");

    // A window victim just ahead of a moving block, the window found in each cycle of the move
    bench_op(OP_STEP, "", 255);
    bench_op(OP_FLUSH);
    all_ok = 1'b1;
    for (int k = 0; k < 10; k++) begin
      int centre[3];
      centre = '{3002 + 64 * k, 5002, 2502};
      neighbour_trial(3, k, centre, ok);
      if (!ok) all_ok = 1'b0;
    end
    sb.named_check("R2 window victim ahead of a moving block", all_ok,
                   "ten trials in BANK3, each flush returned the window, the holders, X and the new key once each in list order");
    sb.expected_drops = wm.evictions[0] + wm.evictions[1] + wm.evictions[2] + wm.evictions[3];
    sb.drops_tolerated = 1'b0;
    op_epoch("LRU places");
    bench_op(OP_BANKS, "", 8'h05, 4);
    bench_op(OP_STEP, "", 8);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: the last frame marker behind a claimed move
  //--------------------------------------------------------------------------
  // A new key that fills its window is the one point on its frame's origin, and the next origin
  // follows at once, so the frame's last marker reaches the BANK a few cycles after the window
  // eviction. The new block must keep the frame of its update.
  task automatic test_rev2_frame_wait();
    int frame;
    int fill_frame;
    int first;
    int wrong;
    int late;
    int own_frame[4];
    int offset[4];
    bit [35:0] newcomer[4];
    bit [59:0] origin[4];
    packet_t found[$];

    bench_op(OP_STEP, "", 0);
    bench_op(OP_BANKS, "", 8'h05, 0);
    bench_op(OP_CLK_RESET);

    // Every BANK in frames back to back, then a flush two frames on
    next_frame(fill_frame);
    for (int b = 0; b < 4; b++) fill_window(b, fill_frame);
    settle(400);
    first = sb.packet_log.size();
    for (int b = 0; b < 4; b++) begin
      newcomer[b] = wm.newcomer(b);
      offset[b] = wm.touch_offset(newcomer[b]);
      origin[b] = point_in(newcomer[b], 6'(offset[b]));
      own_frame[b] = fill_frame + 1 + b;
      wm.last_touch[newcomer[b]] = own_frame[b];
      send_origin(origin[b]);
      send_point(origin[b], 1'b1);
    end
    send_origin(far_origin());
    settle(600);
    wrong = check_stamps("window victims behind frame markers", first);
    for (int b = 0; b < 4; b++) begin
      int count;
      count = 0;
      for (int i = first; i < sb.packet_log.size(); i++) if (sb.packet_log[i].bank == 2'(b)) count++;
      if (count != 1) begin
        wrong++;
        sb.error($sformatf("frame wait: BANK%0d sent %0d packets for one new key", b, count));
      end
    end
    for (int f = 0; f < 2; f++) begin
      next_frame(frame);
      settle(300);
    end
    first = sb.packet_log.size();
    bench_op(OP_FLUSH);
    wrong += check_stamps("flush behind claimed moves", first);
    for (int b = 0; b < 4; b++) begin
      if (sb.packets_of(newcomer[b], found) != 1 || found[0].reason != 2'd2 || found[0].stamp != 9'(own_frame[b])) begin
        wrong++;
        sb.error($sformatf("frame wait: the new block of BANK%0d left in %0d packets, stamp %0d, frame %0d expected", b, found.size(),
                           found.size() > 0 ? found[0].stamp : 0, own_frame[b]));
      end
    end
    sb.named_check("R2 frame marker behind a claimed move (DR-23)", wrong == 0,
                   "four new blocks whose next origin followed at once left in a later flush with the frame of their update");

    // Idle eviction with IDLE_FRAMES 2, one BANK at a time: the window is filled a frame before its
    // new key, so the seven others go idle a frame before the new block
    wait_clk(600);
    bench_op(OP_BANKS, "", 8'h04, 2);
    late = 0;
    first = sb.packet_log.size();
    for (int b = 0; b < 4; b++) begin
      next_frame(fill_frame);
      fill_window(b, fill_frame);
      settle(400);
      newcomer[b] = wm.newcomer(b);
      offset[b] = wm.touch_offset(newcomer[b]);
      origin[b] = point_in(newcomer[b], 6'(offset[b]));
      own_frame[b] = fill_frame + 1;
      wm.last_touch[newcomer[b]] = own_frame[b];
      send_origin(origin[b]);
      send_point(origin[b], 1'b1);
      send_origin(far_origin());
      settle(400);
      for (int f = 0; f < 3; f++) begin
        next_frame(frame);
        settle(400);
      end
    end
    for (int f = 0; f < 2; f++) begin
      next_frame(frame);
      settle(400);
    end
    wrong = check_stamps("idle packets behind claimed moves", first);
    for (int b = 0; b < 4; b++) begin
      if (sb.packets_of(newcomer[b], found) != 1 || found[0].reason != 2'd1 || found[0].stamp != 9'(own_frame[b])
          || found[0].cycle < sb.frame_cycle[own_frame[b] + 3] || found[0].cycle > sb.frame_cycle[own_frame[b] + 4]) begin
        wrong++;
        late++;
        sb.error($sformatf("frame wait: the new block of BANK%0d (frame %0d) left in %0d packets, the first with reason %0d stamp %0d at cycle %0d; frame %0d began at %0d and frame %0d at %0d",
                           b, own_frame[b], found.size(), found.size() > 0 ? found[0].reason : 0, found.size() > 0 ? found[0].stamp : 0,
                           found.size() > 0 ? found[0].cycle : 0, own_frame[b] + 3, sb.frame_cycle[own_frame[b] + 3],
                           own_frame[b] + 4, sb.frame_cycle[own_frame[b] + 4]));
      end
    end
    sb.named_check("R2 idle eviction of a claimed block", wrong == 0,
                   $sformatf("four new blocks left as idle in the third frame after their own with IDLE_FRAMES 2 (%0d early or late)", late));
    wait_clk(600);
    bench_op(OP_BANKS, "", 8'h04, 0);
    sb.expected_drops = 8;
    sb.drops_tolerated = 1'b0;
    op_epoch("frame markers behind claimed moves");
    bench_op(OP_BANKS, "", 8'h05, 4);
    bench_op(OP_STEP, "", 8);
  endtask

  //--------------------------------------------------------------------------
  // Age schedule when AGE_FRAMES changes (revision 1 behaviour, stated for revision 2)
  //--------------------------------------------------------------------------
  // One probe block a BANK is allocated in each frame and never touched again, so its class at
  // the flush counts the sweeps after its frame.
  task automatic age_probes(int frame, ref bit [35:0] probes[$]);
    bit [35:0] key;
    for (int b = 0; b < 4; b++) begin
      key = fresh_key(b);
      touch_key(key, frame);
      probes.push_back(key);
    end
  endtask

  task automatic test_rev2_age_schedule();
    int frame;
    int wrong;
    bit model_ok;
    bit [35:0] probes[$];
    int first_sweeps[$] = '{10, 16, 19, 22};
    int later_sweeps[$] = '{26, 30, 34, 41, 46};

    bench_op(OP_STEP, "", 0);
    bench_op(OP_BANKS, "", 8'h05, 10);
    bench_op(OP_CLK_RESET);

    // AGE_FRAMES 10 from the clk reset, and 3 written after advance 15: sweeps at 10, 16, 19, 22
    for (int f = 1; f <= 24; f++) begin
      if (f == 16) begin
        wait_clk(600);
        bench_op(OP_BANKS, "", 8'h05, 3);
      end
      next_frame(frame);
      if (frame != f) sb.error($sformatf("age schedule: frame %0d where %0d was sent", frame, f));
      age_probes(frame, probes);
      settle(150);
    end
    settle(300);
    bench_op(OP_FLUSH);
    wrong = age_probe_check("AGE_FRAMES 10 then 3", probes, first_sweeps, 24);
    sb.named_check("R2 AGE_FRAMES 10 then 3 (DR-18)", wrong == 0, $sformatf("96 probe classes as sweeps at advances 10, 16, 19 and 22 give them, %0d differ", wrong));
    if (sb.revision >= 2) begin
      model_ok = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (sb.sweep_log[b].size() != first_sweeps.size()) model_ok = 1'b0;
        else foreach (first_sweeps[i]) if (sb.sweep_log[b][i] != first_sweeps[i]) model_ok = 1'b0;
      end
      sb.named_check("R2 age schedule model", model_ok, "the bench's own schedule swept at 10, 16, 19 and 22 in every BANK");
    end

    // A ring reset alone brings AGE_FRAMES back to 4 and keeps the 2 advances counted since the
    // sweep at 22, so 26, 30 and 34 sweep. AGE_FRAMES 0 after 34 stops the sweeps and keeps the
    // classes, and 5 written after advance 40 meets 6 advances counted, so 41 and 46 sweep.
    wait_clk(600);
    bench_op(OP_RING_RESET, "", 1, 60);
    bench_op(OP_STEP, "", 0);
    probes = {};
    for (int f = 25; f <= 47; f++) begin
      if (f == 35 || f == 41) begin
        wait_clk(600);
        bench_op(OP_BANKS, "", 8'h05, f == 35 ? 0 : 5);
      end
      next_frame(frame);
      if (frame != f) sb.error($sformatf("age schedule: frame %0d where %0d was sent", frame, f));
      age_probes(frame, probes);
      settle(150);
    end
    settle(300);
    bench_op(OP_FLUSH);
    wrong = age_probe_check("ring reset and AGE_FRAMES 0", probes, later_sweeps, 47);
    sb.named_check("R2 age count through a ring reset and AGE_FRAMES 0", wrong == 0,
                   $sformatf("92 probe classes as sweeps at 26, 30, 34, 41 and 46 give them, %0d differ", wrong));
    bench_op(OP_MAP, "age schedule");
    bench_op(OP_COUNTERS, "age schedule");
    bench_op(OP_BANKS, "", 8'h05, 4);
    bench_op(OP_STEP, "", 8);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: range limit
  //--------------------------------------------------------------------------
  int range_grid = 0;

  function automatic longint integer_sqrt(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root > 0 && root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  // Three squares that add up to the target, largest first
  function automatic bit three_squares(longint target, output longint d[3]);
    longint y;
    longint rest;
    longint z;
    for (longint x = integer_sqrt(target); x >= 0 && 3 * x * x >= target; x--) begin
      rest = target - x * x;
      y = integer_sqrt(rest);
      if (y > x) y = x;
      for (; y >= 0 && 2 * y * y >= rest; y--) begin
        z = integer_sqrt(rest - y * y);
        if (z * z == rest - y * y) begin
          d[0] = x;
          d[1] = y;
          d[2] = z;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Origins 2100 voxels apart, so points up to 1,030 voxels out never share a block
  function automatic bit [59:0] grid_origin();
    int steps[5] = '{-6000, -3900, -1800, 300, 2400};
    int index;
    index = range_grid;
    range_grid++;
    return pack_point(64 * steps[index % 5], 64 * steps[(index / 5) % 5], 64 * steps[(index / 25) % 5]);
  endfunction

  function automatic bit [59:0] offset_point(bit [59:0] origin, longint dx, longint dy, longint dz);
    return pack_point(sign20(origin[19:0]) + dx, sign20(origin[39:20]) + dy, sign20(origin[59:40]) + dz);
  endfunction

  task automatic test_rev2_range();
    int limits[4] = '{0, 1, 24, 255};
    int wrong;
    int kept;
    int dropped;
    int value;
    int boundary_limit;
    longint boundary;
    longint targets[$];
    longint d[3];
    bit [59:0] origin;
    bit [59:0] point;
    bit [59:0] points[$];
    bit [59:0] origins[$];
    bit expect_kept[$];
    sample_t samples[16];
    packet_t found[$];

    bench_op(OP_STEP, "", 8);
    wrong = 0;
    kept = 0;
    dropped = 0;
    foreach (limits[l]) begin
      bench_op(OP_RANGE, "", limits[l]);
      // (R + 1) x 2^24 - 1 is 7 modulo 8 and so no sum of three squares; 2 below is the closest
      boundary_limit = limits[l] == 0 ? 24 : limits[l];
      boundary = longint'(boundary_limit + 1) << 24;
      targets = '{boundary - 2, boundary, boundary + 1, boundary / 4, longint'(256) << 24, longint'(257) << 24};
      foreach (targets[t]) begin
        if (!three_squares(targets[t], d)) begin
          sb.error($sformatf("range: no three squares add up to %0d", targets[t]));
          continue;
        end
        origin = grid_origin();
        point = offset_point(origin, d[t % 3], d[(t + 1) % 3], -d[(t + 2) % 3]);
        if (range_squared(point, origin) != targets[t]) sb.error($sformatf("range: r2 %0d, %0d meant", range_squared(point, origin), targets[t]));
        send_origin(origin);
        send_point(point, 1'b1);
        points.push_back(point);
        origins.push_back(origin);
        expect_kept.push_back(!(limits[l] != 0 && (targets[t] >>> 24) > limits[l]));
        settle(100);
      end

      // Far beyond every limit, with the top bits of r2 set
      if (limits[l] == 0 || limits[l] == 255) begin
        origin = pack_point(-400000, limits[l] == 0 ? -400000 : 400000, -400000);
        point = pack_point(400000, limits[l] == 0 ? 400000 : -400000, 400000);
        send_origin(origin);
        send_point(point, 1'b1);
        points.push_back(point);
        origins.push_back(origin);
        expect_kept.push_back(limits[l] == 0);
        settle(100);
      end
      settle(400);
    end
    bench_op(OP_FLUSH);

    // A kept point leaves its hit, a dropped one nothing in any of its blocks
    foreach (points[i]) begin
      ray_samples(points[i], origins[i], 8, samples);
      if (expect_kept[i]) begin
        kept++;
        if (!sb.key_packets.exists(samples[0].key)) begin
          wrong++;
          sb.error($sformatf("range: kept point %0d (r2 %0d) left no packet of its hit", i, range_squared(points[i], origins[i])));
        end
      end else begin
        dropped++;
        foreach (samples[k]) begin
          if (samples[k].emit && sb.key_packets.exists(samples[k].key)) begin
            wrong++;
            sb.error($sformatf("range: dropped point %0d (r2 %0d) reached blk_ with sample %0d", i, range_squared(points[i], origins[i]), k));
            break;
          end
        end
      end
    end
    op_read16(1, 8'h08, value);
    sb.named_check("R2 POINTS_DROPPED", value == dropped && sb.points_dropped == dropped,
                   $sformatf("POINTS_DROPPED %0d for %0d points beyond the limit, %0d kept", value, dropped, kept));
    sb.named_check("R2 range limit", wrong == 0,
                   $sformatf("RANGE_MAX 0, 1, 24 and 255 with r2 two below, at and one above each boundary and beyond 2^32: %0d points wrong", wrong));
    bench_op(OP_MAP, "range limit");
    bench_op(OP_COUNTERS, "range limit");
    bench_op(OP_RANGE, "", 0);
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: RANGE_MAX and STEP changed under continuous traffic
  //--------------------------------------------------------------------------
  // Frames of 32 points on their own origins, each point in a direction of its own, so every
  // point owns its blocks and blk_ shows whether it was kept and with which STEP.
  function automatic bit [59:0] ray_point(bit [59:0] origin, int index, int count, real distance);
    real z;
    real radius;
    real angle;
    real direction[3];
    z = 1.0 - 2.0 * (index + 0.5) / count;
    radius = $sqrt(1.0 - z * z);
    angle = index * 2.39996323;
    direction = '{radius * $cos(angle), radius * $sin(angle), z};
    return offset_point(origin, longint'($rtoi(direction[0] * distance * 64.0)), longint'($rtoi(direction[1] * distance * 64.0)),
                        longint'($rtoi(direction[2] * distance * 64.0)));
  endfunction

  function automatic void range_frames(int count, real distances[$]);
    bit [59:0] origin;
    for (int f = 0; f < count; f++) begin
      origin = grid_origin();
      send_origin(origin);
      for (int i = 0; i < 32; i++) send_point(ray_point(origin, i, 32, distances[i % distances.size()]), i == 31);
    end
  endfunction

  function automatic bit [255:0] values_mask(int first, int second);
    bit [255:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    mask[second] = 1'b1;
    return mask;
  endfunction

  // Frames settled by blk_: how many used each value, and whether every frame whose origin came
  // after the bound used the new one
  function automatic bit late_frames_new(int new_value, longint bound, output int old_frames, output int new_frames);
    bit ok;
    ok = 1'b1;
    old_frames = 0;
    new_frames = 0;
    foreach (sb.frame_value[f]) begin
      if (sb.frame_value[f] == new_value) new_frames++;
      else old_frames++;
      if (sb.frame_cycle[f] >= bound && sb.frame_value[f] != new_value) ok = 1'b0;
    end
    return ok;
  endfunction

  task automatic wait_into_frames(longint points);
    while (sb.points_in < points) @(posedge clk);
  endtask

  task automatic test_rev2_range_update();
    int errors_before;
    int old_frames;
    int new_frames;
    bit late_ok;
    longint bound;
    longint start_points;

    bench_op(OP_STEP, "", 8);
    bench_op(OP_RANGE, "", 0);
    sb.drops_tolerated = 1'b1;

    // RANGE_MAX 0 to 3 (128 voxels) written ten points into the fifth of twelve frames in a row
    errors_before = sb.errors;
    sb.range_open = 1'b1;
    sb.range_in_play = values_mask(0, 3);
    start_points = sb.points_in;
    range_frames(12, '{100.0, 200.0});
    wait_into_frames(start_points + 4 * 32 + 10);
    bench_op(OP_WRITE, "", 1, 8'h02, 3);
    bound = cycle + ring_in_clk(10);
    sb.range_change(3, bound);
    settle(600);
    bench_op(OP_FLUSH);
    settle_held("RANGE_MAX in mid-frame");
    sb.range_open = 1'b0;
    late_ok = late_frames_new(3, bound, old_frames, new_frames);
    bench_op(OP_MAP, "RANGE_MAX in mid-frame");
    sb.named_check("R2 RANGE_MAX written in mid-frame (DR-21)", sb.errors == errors_before && late_ok && old_frames > 0 && new_frames > 0,
                   $sformatf("one value in each of 12 frames, %0d with 0 and %0d with 3, every frame after the bound with 3", old_frames, new_frames));

    // STEP 8 to 5 and RANGE_MAX 3 to 24 (320 voxels) one after the other under traffic. Each point
    // takes one STEP, and after an idle stretch the new one; each frame takes one RANGE_MAX.
    errors_before = sb.errors;
    sb.step_hold(5);
    sb.range_open = 1'b1;
    sb.range_in_play = values_mask(3, 24);
    start_points = sb.points_in;
    range_frames(12, '{100.0, 200.0, 400.0});
    wait_into_frames(start_points + 4 * 32 + 10);
    bench_op(OP_WRITE, "", 1, 8'h00, 5);
    bench_op(OP_WRITE, "", 1, 8'h02, 24);
    bound = cycle + ring_in_clk(10);
    sb.range_change(24, bound);
    // RAY is idle once no packet has left for a while, and then the new STEP lands
    settle(100);
    while (cycle < blk_last_beat_cycle + 1000 || blk_tvalid) @(posedge clk);
    wait_clk(1000);
    sb.step_settle();
    sb.range_open = 1'b0;
    range_frames(1, '{100.0, 200.0, 400.0});
    settle(600);
    bench_op(OP_FLUSH);
    settle_held("STEP and RANGE_MAX under traffic");
    late_ok = late_frames_new(24, bound, old_frames, new_frames);
    $display("STEP written under traffic: %0d points took STEP 8, %0d took STEP 5", sb.settled_step_old, sb.settled_step_new);
    bench_op(OP_MAP, "STEP and RANGE_MAX under traffic");
    sb.named_check("R2 STEP's idle rule beside RANGE_MAX", sb.errors == errors_before && late_ok && new_frames > 0,
                   $sformatf("each point one STEP (%0d old, %0d new), STEP 5 after an idle stretch, each frame one RANGE_MAX (%0d with 3, %0d with 24)",
                             sb.settled_step_old, sb.settled_step_new, old_frames, new_frames));

    // A ring reset alone under traffic: RANGE_MAX back to 0 from its bound on, STEP back to 8 by
    // its own rule
    errors_before = sb.errors;
    sb.step_hold(8);
    sb.range_open = 1'b1;
    sb.range_in_play = values_mask(24, 0);
    start_points = sb.points_in;
    range_frames(12, '{100.0, 200.0, 400.0});
    wait_into_frames(start_points + 4 * 32 + 10);
    bench_op(OP_RING_RESET, "", 0, 20);
    bound = sb.range_log[sb.range_log.size() - 1].settled;
    // RAY is idle once no packet has left for a while, and then the new STEP lands
    settle(100);
    while (cycle < blk_last_beat_cycle + 1000 || blk_tvalid) @(posedge clk);
    wait_clk(1000);
    sb.step_settle();
    sb.range_open = 1'b0;
    range_frames(1, '{100.0, 200.0, 400.0});
    settle(600);
    bench_op(OP_FLUSH);
    settle_held("ring reset under traffic");
    late_ok = late_frames_new(0, bound, old_frames, new_frames);
    bench_op(OP_MAP, "ring reset under traffic");
    sb.named_check("R2 ring reset under traffic (DR-20)", sb.errors == errors_before && late_ok && new_frames > 0,
                   $sformatf("each frame one RANGE_MAX (%0d with 24, %0d with 0), every frame after the bound with 0; STEP %0d old, %0d new",
                             old_frames, new_frames, sb.settled_step_old, sb.settled_step_new));
    bench_op(OP_COUNTERS, "range under traffic");
  endtask

  //--------------------------------------------------------------------------
  // Revision 2: VERSION, RANGE_MAX and the captures of 16-bit registers
  //--------------------------------------------------------------------------
  task automatic read_bytes(int node, int address, output int value);
    op_read(node, address, value);
  endtask

  task automatic test_rev2_ring();
    int value;
    int frame;
    int dropped_low;
    int dropped_high;
    int in_low;
    int in_high;
    int drops_low;
    int drops_high;
    int evictions_low;
    int evictions_high;
    int evictions;
    int occupancy[32];
    bit ok;
    bit [59:0] origin;
    bit [35:0] pool[$];
    packet_t victims[4];
    bit [35:0] newcomers[4];

    read_bytes(0, 8'h01, value);
    sb.named_check("R2 VERSION", value == {4'(vhm_pkg::LANES), 4'd2}, $sformatf("VERSION reads %h", value));

    // RANGE_MAX is a ring register: written, kept through a clk reset, cleared by a ring reset
    ok = 1'b1;
    read_bytes(1, 8'h02, value);
    if (value != 0) ok = 1'b0;
    bench_op(OP_RANGE, "", 8'h18);
    read_bytes(1, 8'h02, value);
    if (value != 8'h18) ok = 1'b0;
    bench_op(OP_RANGE, "", 8'hff);
    read_bytes(1, 8'h02, value);
    if (value != 8'hff) ok = 1'b0;
    bench_op(OP_RANGE, "", 8'h01);
    bench_op(OP_CLK_RESET);
    read_bytes(1, 8'h02, value);
    if (value != 8'h01) ok = 1'b0;
    bench_op(OP_RING_RESET, "", 1, 60);
    read_bytes(1, 8'h02, value);
    if (value != 0) ok = 1'b0;
    bench_op(OP_WRITE, "", 1, 8'h08, 8'h55);
    read_bytes(1, 8'h08, value);
    if (value != 0) ok = 1'b0;
    sb.named_check("R2 RANGE_MAX register", ok, "reset 0, written and read back, kept through rst_n, 0 after ring_rst_n, POINTS_DROPPED read-only");

    // 300 points dropped and 800 taken in all, so the two counters differ in both bytes
    bench_op(OP_RANGE, "", 1);
    bench_op(OP_STEP, "", 255);
    origin = grid_origin();
    send_origin(origin);
    for (int i = 0; i < 800; i++) begin
      if (i < 300) send_point(ray_point(origin, i, 300, 200.0), i % 64 == 63);
      else send_point(offset_point(origin, $urandom_range(0, 1024) - 512, $urandom_range(0, 1024) - 512, $urandom_range(0, 1024) - 512), i % 64 == 63);
    end
    settle(3000);
    wait_ring(30);
    read_bytes(1, 8'h08, dropped_low);
    read_bytes(1, 8'h04, in_low);
    read_bytes(1, 8'h09, dropped_high);
    read_bytes(1, 8'h05, in_high);
    ok = dropped_low == (300 & 255) && in_low == (800 & 255) && dropped_high == 300 / 256 && in_high == 800 / 256;
    read_bytes(1, 8'h04, in_low);
    read_bytes(1, 8'h08, dropped_low);
    read_bytes(1, 8'h05, in_high);
    read_bytes(1, 8'h09, dropped_high);
    ok = ok && dropped_low == (300 & 255) && in_low == (800 & 255) && dropped_high == 300 / 256 && in_high == 800 / 256;

    // The high byte comes from the low-byte read even when the counter has moved on since
    read_bytes(1, 8'h08, dropped_low);
    send_origin(origin);
    for (int i = 0; i < 260; i++) send_point(ray_point(origin, i, 260, 300.0), i % 64 == 63);
    settle(2000);
    wait_ring(30);
    read_bytes(1, 8'h04, in_low);
    read_bytes(1, 8'h09, dropped_high);
    ok = ok && dropped_low == (300 & 255) && dropped_high == 300 / 256;
    read_bytes(1, 8'h08, dropped_low);
    read_bytes(1, 8'h09, dropped_high);
    ok = ok && dropped_low == (560 & 255) && dropped_high == 560 / 256;
    sb.named_check("R2 interleaved reads in RAY (DR-25)", ok,
                   $sformatf("POINTS_DROPPED and POINTS_IN low and high bytes read crosswise, the last pair %02h %02h", dropped_high, dropped_low));

    // BANK0: 3 window evictions, and EVICTIONS past 256 from four flushed pools
    bench_op(OP_RANGE, "", 0);
    bench_op(OP_STEP, "", 0);
    bench_op(OP_FLUSH);
    for (int b = 0; b < 4; b++) wm.evictions[b] = 0;
    next_frame(frame);
    fill_window(0, frame);
    settle(300);
    for (int i = 0; i < 3; i++) begin
      window_evict(4'b0001, frame, victims, newcomers);
      if (i == 0) void'(check_unknown_victim("ring window", 0, 0, 0, victims[0], newcomers[0]));
      else void'(check_slot_victim("ring window", 0, 0, victims[0], newcomers[0]));
    end
    bench_op(OP_FLUSH);
    for (int round = 0; round < 4; round++) begin
      foreach (occupancy[i]) occupancy[i] = 0;
      pick_pool_keys(0, 64, occupancy, pool);
      next_frame(frame);
      foreach (pool[i]) touch_key(pool[i], frame);
      settle(300);
      bench_op(OP_FLUSH);
    end
    wait_ring(30);
    evictions = int'(sb.packets_bank[0] & 16'hffff);
    read_bytes(2, 8'h08, drops_low);
    read_bytes(2, 8'h0A, evictions_low);
    read_bytes(1, 8'h04, in_low);
    read_bytes(2, 8'h09, drops_high);
    read_bytes(2, 8'h0B, evictions_high);
    ok = drops_low == 3 && drops_high == 0 && evictions_low == (evictions & 255) && evictions_high == evictions / 256 && evictions >= 256;
    sb.named_check("R2 interleaved reads in a BANK (DR-25)", ok,
                   $sformatf("DROPS %02h%02h and EVICTIONS %02h%02h read crosswise with a RAY read between, %0d packets sent", drops_high, drops_low,
                             evictions_high, evictions_low, evictions));
    sb.expected_drops = 3;
    sb.drops_tolerated = 1'b0;
    op_epoch("ring registers");
    bench_op(OP_STEP, "", 8);
  endtask

  // Each revision 2 run has a process of its own, which keeps the bench quick to build. The runs
  // take turns, so +test=rev2 runs all of them in order, for sign-off's limit on the number of runs.
  // It leaves out the listed miss, which runs on its own like the base revision's.
  localparam int REV2_DONE = 100;
  string rev2_names[9] = '{"rev2_window", "rev2_window_stamp", "rev2_window_flush", "rev2_age_schedule", "rev2_lru_alias", "rev2_frame_wait", "rev2_range", "rev2_range_update", "rev2_ring"};
  string rev2_listed = "rev2_window_flush";
  int    rev2_turn = -1;
  int    rev2_last = -1;
  event  rev2_turn_changed;

  function automatic void rev2_next();
    do
      rev2_turn = rev2_turn == rev2_last ? REV2_DONE : rev2_turn + 1;
    while (test_name == "rev2" && rev2_turn != REV2_DONE && rev2_names[rev2_turn] == rev2_listed);
    -> rev2_turn_changed;
  endfunction

  initial begin
    while (rev2_turn != 0) @(rev2_turn_changed);
    test_rev2_window();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 1) @(rev2_turn_changed);
    test_rev2_window_stamp();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 2) @(rev2_turn_changed);
    test_rev2_window_flush();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 3) @(rev2_turn_changed);
    test_rev2_age_schedule();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 4) @(rev2_turn_changed);
    test_rev2_lru_alias();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 5) @(rev2_turn_changed);
    test_rev2_frame_wait();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 6) @(rev2_turn_changed);
    test_rev2_range();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 7) @(rev2_turn_changed);
    test_rev2_range_update();
    rev2_next();
  end

  initial begin
    while (rev2_turn != 8) @(rev2_turn_changed);
    test_rev2_ring();
    rev2_next();
  end

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%d", revision));
    sb.revision = revision;
    wm = new(sb);
    void'($urandom(seed));
    // Watchdog at about one and a half times each run's length
    case (test_name)
      "stall": watchdog_cycles = 650000;
      "crossings", "lanes": watchdog_cycles = 300000;
      "flush": watchdog_cycles = 350000;
      "pool": watchdog_cycles = 350000;
      "idle": watchdog_cycles = 500000;
      "rev2": watchdog_cycles = 1500000;
      "rev2_window", "rev2_window_stamp", "rev2_window_flush", "rev2_age_schedule", "rev2_lru_alias", "rev2_frame_wait",
      "rev2_range", "rev2_range_update", "rev2_ring": watchdog_cycles = 600000;
      default: watchdog_cycles = 150000;
    endcase
    $display("vhm_tb: test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    if (revision != 1) $display("vhm_tb: revision %0d", revision);
    start_up();
    case (test_name)
      "workload": test_workload();
      "sparse": test_workload(1'b1);
      "resets": test_resets();
      "crossings": test_crossings();
      "pool": begin
        test_pool();
        test_window();
        for (int b = 0; b < 4; b++) test_lru_preempt(b);
        for (int b = 0; b < 4; b++) test_bucket_rate(b);
      end
      "idle": begin
        test_idle();
        test_idle_race();
        test_idle_hold();
        test_pair_order();
      end
      "age": begin
        test_age();
        test_late_moves();
      end
      "flush": begin
        test_flush();
        test_flush_lag();
      end
      "stall": test_stall();
      "lanes": test_lanes();
      "ring": begin
        test_ring();
        test_spacing();
        test_window_order();
      end
      default: begin
        foreach (rev2_names[i]) if (test_name == rev2_names[i]) rev2_last = i;
        if (test_name == "rev2") rev2_last = 8;
        if (rev2_last < 0) begin
          sb.error($sformatf("unknown test %s", test_name));
        end else begin
          rev2_turn = test_name == "rev2" ? 0 : rev2_last;
          -> rev2_turn_changed;
          while (rev2_turn != REV2_DONE) @(rev2_turn_changed);
        end
      end
    endcase
    wait_clk(4);
    if (!clocks_stopped) begin
      $display("vhm_tb: %0d cycles, %0d errors", cycle, sb.errors);
      if (sb.errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      clocks_stopped = 1'b1;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !clocks_stopped) begin
      $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      clocks_stopped = 1'b1;
    end
  end


endmodule
