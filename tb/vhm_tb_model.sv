// Reference arithmetic of the testbench: point to voxel updates, bank select and bucket hashes
`timescale 1ns/1ps
package vhm_tb_model;

  typedef struct {
    bit [35:0] key;
    bit [5:0]  offset;
    bit        sign;
    bit        emit;
  } sample_t;

  // Bank: low two bits of bx + by + bz
  function automatic bit [1:0] bank_of(input bit [35:0] key);
    /*verilator no_inline_task*/
    int unsigned total;
    total = key[11:0] + key[23:12] + key[35:24];
    return total[1:0];
  endfunction

  // Bucket 0: the key, zero-extended to 40 bits, folded by XOR into five bits
  function automatic bit [4:0] hash0(input bit [35:0] key);
    /*verilator no_inline_task*/
    bit [39:0] wide;
    bit [4:0] fold;
    wide = {4'b0000, key};
    fold = 5'd0;
    for (int chunk = 0; chunk < 8; chunk++) begin
      fold = fold ^ wide[chunk*5 +: 5];
    end
    return fold;
  endfunction

  // Bucket 1: bucket 0 XOR {fold of the key rotated by 18, 1}
  function automatic bit [4:0] hash1(input bit [35:0] key);
    /*verilator no_inline_task*/
    bit [35:0] rotated;
    bit [3:0] fold;
    rotated = {key[17:0], key[35:18]};
    fold = 4'd0;
    for (int chunk = 0; chunk < 9; chunk++) begin
      fold = fold ^ rotated[chunk*4 +: 4];
    end
    return hash0(key) ^ {fold, 1'b1};
  endfunction

  function automatic bit [35:0] make_key(input int bx, input int by, input int bz);
    /*verilator no_inline_task*/
    bit [11:0] x;
    bit [11:0] y;
    bit [11:0] z;
    x = bx[11:0];
    y = by[11:0];
    z = bz[11:0];
    return {z, y, x};
  endfunction

  // Reciprocal square root seed: largest y with y * y * n <= 2^48
  function automatic longint seed(input int index);
    /*verilator no_inline_task*/
    longint n;
    longint low;
    longint high;
    longint middle;
    n = (longint'(index) + 16) * 1024 + 512;
    low = 0;
    high = 1 << 20;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle * n <= (longint'(1) << 48)) low = middle;
      else high = middle;
    end
    return low;
  endfunction

  function automatic int floor_half(input int value);
    /*verilator no_inline_task*/
    if (value >= 0) return value / 2;
    return -((1 - value) / 2);
  endfunction

  function automatic longint sign20(input bit [19:0] field);
    /*verilator no_inline_task*/
    return longint'(signed'(field));
  endfunction

  // Sixteen samples of one point, as the RAY arithmetic of the interface specification
  function automatic void ray_samples(input bit [59:0] point, input bit [59:0] origin,
                                      input int step, output sample_t samples[16],
                                      input int y1_offset = 0);
    /*verilator no_inline_task*/
    longint p[3];
    longint d[3];
    longint s[3];
    longint r2;
    longint m;
    longint y0;
    longint a;
    longint b;
    longint c;
    longint y1;
    longint q_pos;
    int e;
    int q;
    int index;
    bit [13:0] voxel[3];

    for (int axis = 0; axis < 3; axis++) begin
      p[axis] = sign20(point[axis*20 +: 20]);
      d[axis] = p[axis] - sign20(origin[axis*20 +: 20]);
    end
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2];

    if (r2 == 0) begin
      s[0] = 0;
      s[1] = 0;
      s[2] = 0;
    end else begin
      e = 0;
      for (int bit_index = 0; bit_index < 42; bit_index++) begin
        if (r2[bit_index]) e = bit_index;
      end
      q = 2 * floor_half(e - 14);
      if (q >= 0) m = r2 >> q;
      else m = r2 << (-q);
      index = int'(m >> 10) - 16;
      y0 = seed(index);
      a = y0 * y0;
      b = (m * a) >> 16;
      c = 3 * (longint'(1) << 32) - b;
      y1 = ((y0 * c) >> 33) + y1_offset;
      for (int axis = 0; axis < 3; axis++) begin
        s[axis] = -((d[axis] * step * y1) >>> (12 + q / 2));
      end
    end

    for (int k = 0; k < 16; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        q_pos = p[axis] * 1024 + k * s[axis];
        voxel[axis] = 14'((q_pos >>> 16) & 16'h3fff);
      end
      samples[k].key = {voxel[2][13:2], voxel[1][13:2], voxel[0][13:2]};
      samples[k].offset = {voxel[2][1:0], voxel[1][1:0], voxel[0][1:0]};
      samples[k].sign = (k == 0);
      samples[k].emit = (k == 0) || (16 * longint'(k * step) * longint'(k * step) < r2);
    end
  endfunction

  // Point beat payload from signed coordinates in 1/64 voxel
  function automatic bit [59:0] pack_point(input longint x, input longint y, input longint z);
    /*verilator no_inline_task*/
    bit [19:0] fx;
    bit [19:0] fy;
    bit [19:0] fz;
    fx = x[19:0];
    fy = y[19:0];
    fz = z[19:0];
    return {fz, fy, fx};
  endfunction

  // Centre of a voxel of a block, in 1/64 voxel
  function automatic longint voxel_centre(input int block, input int part);
    /*verilator no_inline_task*/
    int voxel;
    voxel = (block & 12'hfff) * 4 + part;
    if (voxel >= 8192) voxel = voxel - 16384;
    return longint'(voxel) * 64 + 32;
  endfunction

  function automatic bit [59:0] point_in(input bit [35:0] key, input bit [5:0] offset);
    /*verilator no_inline_task*/
    return pack_point(voxel_centre(int'(key[11:0]), int'(offset[1:0])),
                      voxel_centre(int'(key[23:12]), int'(offset[3:2])),
                      voxel_centre(int'(key[35:24]), int'(offset[5:4])));
  endfunction

  function automatic int bit_reverse6(input int value);
    /*verilator no_inline_task*/
    int result;
    result = 0;
    for (int i = 0; i < 6; i++) begin
      if (value[i]) result = result | (1 << (5 - i));
    end
    return result;
  endfunction

  // Saturating add, wide enough never to wrap
  function automatic int clamp_add(input int value, input int delta, input int low, input int high);
    /*verilator no_inline_task*/
    int result;
    result = value + delta;
    if (result > high) result = high;
    if (result < low) result = low;
    return result;
  endfunction

  typedef struct {
    bit [63:0] data;
    bit        user;
    bit        last;
  } beat_t;

  typedef struct {
    bit [35:0]   key;
    bit [1:0]    bank;
    bit [8:0]    stamp;
    bit [1:0]    reason;
    bit [2:0]    age;
    int          value[64];
    longint      cycle;
  } packet_t;

  typedef struct {
    bit [59:0] point;
    longint    cycle;
    longint    index;
  } accepted_t;

  // Scoreboard: the expected map from accepted points, the observed map from blk_, and counters
  class vhm_tb_scoreboard;

    longint cycle;
    int     errors;

    function void error(string message);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void named_check(string name, bit ok, string detail);
      if (ok) begin
        $display("CHECK %s passed: %s", name, detail);
      end else begin
        errors++;
        $display("ERROR cycle %0d: CHECK %s failed: %s", cycle, name, detail);
      end
    endfunction

    // Model configuration, as the clk domain is expected to use it
    int model_step;
    int model_hit[4];
    int model_miss[4];
    int model_clamp_max[4];
    int model_clamp_min[4];
    int model_idle[4];
    int model_age[4];

    function void model_defaults();
      model_step = 8;
      for (int b = 0; b < 4; b++) begin
        if (frames > 0 && model_age[b] != 4) age_unknown[b] = 1'b1;
        model_hit[b] = 6;
        model_miss[b] = -3;
        model_clamp_max[b] = 100;
        model_clamp_min[b] = -100;
        model_idle[b] = 0;
        model_age[b] = 4;
      end
    endfunction

    // Expected and observed map, per voxel {key, offset}
    int  expected_sum[bit [41:0]];
    int  expected_pos[bit [41:0]];
    int  expected_neg[bit [41:0]];
    int  expected_count[bit [41:0]];
    int  observed_sum[bit [41:0]];
    bit  key_expected[bit [35:0]];
    int  key_packets[bit [35:0]];
    packet_t packet_log[$];

    // Model counters since the last clk reset
    bit     origin_valid = 1'b0;
    bit [59:0] origin;
    int     frames = 0;
    longint points_in = 0;
    longint points_discarded = 0;
    longint updates_accepted = 0;
    longint packets_total = 0;
    longint packets_bank[4];
    longint reason_count[3];
    int     expected_drops = 0;
    bit     drops_tolerated = 1'b0;
    longint last_accept_cycle = 0;
    bit [3:0] bank_full_seen = '0;
    longint pools_full_cycle = -1;
    longint pools_full_updates = 0;

    // Header prediction: the newest frame of any accepted update of each key, the frame count
    // when the last FLUSH was written, and the banks whose AGE_FRAMES changed after frame 0
    int     key_last_frame[bit [35:0]];
    int     flush_frame_floor = 0;
    bit     age_unknown[4];

    // Accepted point log for tests that look at order or time
    accepted_t accepted_log[$];
    bit        keep_accepted_log = 1'b0;

    function void clear_map();
      expected_sum.delete();
      expected_pos.delete();
      expected_neg.delete();
      expected_count.delete();
      observed_sum.delete();
      key_packets.delete();
      packet_log.delete();
    endfunction

    function void clear_epoch();
      clear_map();
      key_expected.delete();
      origin_valid = 1'b0;
      frames = 0;
      points_in = 0;
      points_discarded = 0;
      packets_total = 0;
      for (int b = 0; b < 4; b++) packets_bank[b] = 0;
      for (int r = 0; r < 3; r++) reason_count[r] = 0;
      expected_drops = 0;
      bank_full_seen = '0;
      key_last_frame.delete();
      flush_frame_floor = 0;
      for (int b = 0; b < 4; b++) age_unknown[b] = 1'b0;
    endfunction

    // Age sweeps at frames A, 2A, ... after the clk reset, so a class is the number of sweeps
    // between its last touch and its eviction, held at 7
    function int sweeps(int bank, int from_frame, int to_frame);
      int count;
      if (model_age[bank] <= 0 || to_frame <= from_frame) return 0;
      count = to_frame / model_age[bank] - from_frame / model_age[bank];
      return count > 7 ? 7 : count;
    endfunction

    function void note_flush();
      flush_frame_floor = frames;
    endfunction

    // Stamp and age class of a header. The BANK takes an update of frame F while its own frame
    // is F or older (a lane that is ahead), so the stamp is at most the newest frame of the key.
    // The class counts the sweeps from the stamp to the eviction, which lies between the stamp
    // (or the frame of the FLUSH write, or two frames on for an idle block) and the frames sent.
    function void check_header(packet_t packet);
      int newest;
      int low_frame;
      int low_age;
      int high_age;
      if (frames >= 512 || !key_last_frame.exists(packet.key)) return;
      newest = key_last_frame[packet.key];
      if (int'(packet.stamp) > newest)
        error($sformatf("key %h left with stamp %0d, but its newest update was in frame %0d", packet.key, packet.stamp, newest));
      if (age_unknown[packet.bank]) return;
      low_frame = packet.stamp;
      if (packet.reason == 2'd1) low_frame = packet.stamp + 2;
      if (packet.reason == 2'd2 && flush_frame_floor > low_frame) low_frame = flush_frame_floor;
      low_age = sweeps(packet.bank, packet.stamp, low_frame);
      high_age = sweeps(packet.bank, packet.stamp, frames);
      if (packet.age < low_age || packet.age > high_age)
        error($sformatf("key %h (reason %0d, stamp %0d) left with age class %0d, %0d to %0d expected with AGE_FRAMES %0d at frame %0d",
                        packet.key, packet.reason, packet.stamp, packet.age, low_age, high_age, model_age[packet.bank], frames));
    endfunction

    // Point acceptance: the RAY arithmetic applied to every accepted beat
    function void model_accept(beat_t beat);
      sample_t samples[16];
      bit [41:0] voxel;
      bit [1:0] bank;
      int delta;

      last_accept_cycle = cycle;
      // Every origin beat advances the BANKs' frame, even with no points behind it
      if (beat.user) begin
        origin = beat.data[59:0];
        origin_valid = 1'b1;
        frames++;
        return;
      end
      if (!origin_valid) begin
        points_discarded++;
        return;
      end
      points_in++;
      if (keep_accepted_log) accepted_log.push_back('{beat.data[59:0], cycle, points_in});
      ray_samples(beat.data[59:0], origin, model_step, samples);
      for (int k = 0; k < 16; k++) begin
        if (!samples[k].emit) continue;
        updates_accepted++;
        voxel = {samples[k].key, samples[k].offset};
        bank = bank_of(samples[k].key);
        delta = samples[k].sign ? model_hit[bank] : model_miss[bank];
        key_expected[samples[k].key] = 1'b1;
        key_last_frame[samples[k].key] = frames;
        if (!expected_sum.exists(voxel)) begin
          expected_sum[voxel] = 0;
          expected_pos[voxel] = 0;
          expected_neg[voxel] = 0;
          expected_count[voxel] = 0;
        end
        expected_count[voxel]++;
        expected_sum[voxel] += delta;
        if (delta > 0) expected_pos[voxel] += delta;
        else expected_neg[voxel] += delta;
      end
    endfunction


    function void packet_done(packet_t packet);
      bit [41:0] voxel;
      packets_total++;
      packets_bank[packet.bank]++;
      if (packet.reason < 3) reason_count[packet.reason]++;
      if (packet.reason == 2'd0) begin
        bank_full_seen[packet.bank] = 1'b1;
        if (bank_full_seen == 4'hf && pools_full_cycle < 0) begin
          pools_full_cycle = cycle;
          pools_full_updates = updates_accepted;
        end
      end
      if (!key_expected.exists(packet.key)) begin
        error($sformatf("packet for key %h, which no accepted point updated", packet.key));
      end
      check_header(packet);
      if (!key_packets.exists(packet.key)) key_packets[packet.key] = 0;
      key_packets[packet.key]++;
      for (int v = 0; v < 64; v++) begin
        voxel = {packet.key, 6'(v)};
        if (packet.value[v] != 0 || observed_sum.exists(voxel)) begin
          if (!observed_sum.exists(voxel)) observed_sum[voxel] = 0;
          observed_sum[voxel] += packet.value[v];
        end
      end
      packet_log.push_back(packet);
    endfunction

    // Map comparison: exact wherever no clamp can be reached
    function void compare_map(string tag, int drops_read);
      int exact;
      int loose;
      int mismatches;
      int stray;
      int difference;
      int largest_delta;
      bit [1:0] bank;
      exact = 0;
      loose = 0;
      mismatches = 0;
      difference = 0;
      stray = 0;
      largest_delta = 0;
      for (int b = 0; b < 4; b++) begin
        if (model_hit[b] > largest_delta) largest_delta = model_hit[b];
        if (-model_hit[b] > largest_delta) largest_delta = -model_hit[b];
        if (model_miss[b] > largest_delta) largest_delta = model_miss[b];
        if (-model_miss[b] > largest_delta) largest_delta = -model_miss[b];
      end
      foreach (expected_sum[voxel]) begin
        int observed;
        bank = bank_of(voxel[41:6]);
        observed = observed_sum.exists(voxel) ? observed_sum[voxel] : 0;
        if (expected_pos[voxel] <= model_clamp_max[bank] && expected_neg[voxel] >= model_clamp_min[bank]) begin
          exact++;
          if (observed != expected_sum[voxel]) begin
            mismatches++;
            difference += observed > expected_sum[voxel] ? observed - expected_sum[voxel] : expected_sum[voxel] - observed;
            if (mismatches <= 5 && !drops_tolerated)
              $display("  voxel key %h offset %0d: sum %0d on blk_, %0d expected", voxel[41:6], voxel[5:0], observed, expected_sum[voxel]);
          end
        end else begin
          loose++;
        end
      end
      foreach (observed_sum[voxel]) begin
        if (!expected_sum.exists(voxel) && observed_sum[voxel] != 0) stray++;
      end
      if (drops_read != expected_drops && !drops_tolerated)
        error($sformatf("%s: DROPS total %0d, %0d expected", tag, drops_read, expected_drops));
      if (drops_tolerated) begin
        if (mismatches > drops_read - expected_drops || difference > (drops_read - expected_drops) * largest_delta)
          error($sformatf("%s: %0d voxel sums differ by %0d in all, more than the %0d dropped updates explain", tag, mismatches, difference, drops_read));
      end else if (mismatches > 0) begin
        error($sformatf("%s: %0d of %0d voxel sums differ", tag, mismatches, exact));
      end
      if (stray > 0) error($sformatf("%s: %0d voxels that no update reached are not zero", tag, stray));
      $display("MAP %s: %0d voxels exact, %0d may saturate, %0d packets, %0d dropped updates", tag, exact, loose, packets_total, drops_read);
    endfunction

    // Packets of the log with a given key
    function int packets_of(bit [35:0] key, output packet_t found[$]);
      found = {};
      foreach (packet_log[i]) if (packet_log[i].key == key) found.push_back(packet_log[i]);
      return found.size();
    endfunction

    function new();
      errors = 0;
      cycle = 0;
      model_defaults();
    endfunction

  endclass

endpackage
