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

  // Squared range of a point from its origin, LSB 2^-12 voxel^2
  function automatic longint range_squared(input bit [59:0] point, input bit [59:0] origin);
    /*verilator no_inline_task*/
    longint d;
    longint total;
    total = 0;
    for (int axis = 0; axis < 3; axis++) begin
      d = sign20(point[axis*20 +: 20]) - sign20(origin[axis*20 +: 20]);
      total += d * d;
    end
    return total;
  endfunction

  // Revision 2 range limit: one step of RANGE_MAX is 2^24 of r2, and 0 turns it off
  function automatic bit range_far(input longint r2, input int limit);
    /*verilator no_inline_task*/
    return limit != 0 && (r2 >>> 24) > longint'(limit);
  endfunction

  // Revision 2 victim of a full probe window: slot 4 x bucket + way with the highest age class,
  // bucket 0 before bucket 1 and the lower way first among equals
  function automatic int oldest_slot(input int classes[8]);
    /*verilator no_inline_task*/
    int best;
    best = 0;
    for (int slot = 1; slot < 8; slot++) begin
      if (classes[slot] > classes[best]) best = slot;
    end
    return best;
  endfunction

  typedef struct {
    bit [63:0] data;
    bit        user;
    bit        last;
  } beat_t;

  // A configuration value and the clk cycle from which a frame or point accepted later uses it
  typedef struct {
    int     value;
    longint settled;
  } config_entry_t;

  // A point whose outcome depends on a configuration change under traffic, settled from blk_
  typedef struct {
    bit [59:0] point;
    bit [59:0] origin;
    int        frame;
    longint    cycle;
    int        step_old;
    int        step_new;
  } held_point_t;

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

    // A ring reset returns every copy to its default. Revision 2 keeps the age schedule exact
    // when the reset meets no frame advance (quiet), and a STEP change held open by a test
    // takes the default as its new value.
    function void model_defaults(bit quiet = 1'b0);
      if (revision < 2 || !step_open) model_step = 8;
      else step_next = 8;
      for (int b = 0; b < 4; b++) begin
        if (frames > 0 && model_age[b] != 4 && !(revision >= 2 && quiet)) age_unknown[b] = 1'b1;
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

    // Revision 2 state
    int     revision = 1;
    longint points_dropped = 0;
    longint reason0_bank[4];
    int     drops_bank[4];

    // Age schedule: advances since the last sweep and the frames that swept, per BANK
    int     age_count[4];
    int     sweep_log[4][$];

    // RANGE_MAX and STEP as the clk domain takes them. A frame uses the value of the last entry
    // settled when its origin was accepted, or any later one. While a test holds a change open,
    // points whose outcome depends on it are held and settled from what reached blk_.
    config_entry_t range_log[$];
    bit [255:0] range_in_play = '0;
    bit     range_open = 1'b0;
    bit     step_open = 1'b0;
    int     step_next = 8;
    bit [255:0] frame_range_mask = 256'd1;
    longint frame_cycle[int];
    held_point_t held_points[$];
    int     key_refs[bit [35:0]];

    // Outcome of the last settle, for the tests' own checks
    int     settled_kept;
    int     settled_dropped;
    int     settled_step_new;
    int     settled_step_old;
    int     frame_value[int];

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
      points_dropped = 0;
      for (int b = 0; b < 4; b++) begin
        reason0_bank[b] = 0;
        drops_bank[b] = 0;
        age_count[b] = 0;
        sweep_log[b].delete();
      end
      frame_cycle.delete();
      held_points.delete();
      key_refs.delete();
    endfunction

    // Frame advance in every BANK: the count of advances since the last sweep, modulo 256, plus
    // one sweeps when it reaches AGE_FRAMES, and runs on while AGE_FRAMES is 0
    function void advance_age();
      int count;
      for (int b = 0; b < 4; b++) begin
        count = (age_count[b] + 1) % 256;
        if (model_age[b] > 0 && count >= model_age[b]) begin
          sweep_log[b].push_back(frames);
          age_count[b] = 0;
        end else begin
          age_count[b] = count;
        end
      end
    endfunction

    // Sweeps after frame from_frame up to frame to_frame, held at 7
    function int sweeps_logged(int bank, int from_frame, int to_frame);
      int count;
      count = 0;
      foreach (sweep_log[bank][i]) begin
        if (sweep_log[bank][i] > from_frame && sweep_log[bank][i] <= to_frame) count++;
      end
      return count > 7 ? 7 : count;
    endfunction

    // AGE_FRAMES written over the ring; the schedule stays exact when no advance is in flight
    function void age_write(int bank, int value, bit quiet);
      if (frames > 0 && model_age[bank] != value && !quiet) age_unknown[bank] = 1'b1;
      model_age[bank] = value;
    endfunction

    // RANGE_MAX changes: settled is the clk cycle by which the new value has landed
    function void range_change(int value, longint settled);
      range_log.push_back('{value, settled});
    endfunction

    function int range_first(longint accepted);
      int first;
      first = 0;
      foreach (range_log[i]) if (range_log[i].settled <= accepted) first = i;
      return first;
    endfunction

    function bit [255:0] range_allowed(longint accepted);
      bit [255:0] mask;
      int first;
      first = range_first(accepted);
      mask = '0;
      for (int i = first; i < range_log.size(); i++) mask[range_log[i].value] = 1'b1;
      return mask;
    endfunction

    // STEP changes held open by a test: every point until the test settles them may take either
    function void step_hold(int value);
      step_open = 1'b1;
      step_next = value;
    endfunction

    function void step_settle();
      step_open = 1'b0;
      model_step = step_next;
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
      if (revision >= 2) begin
        low_age = sweeps_logged(packet.bank, packet.stamp, low_frame);
        high_age = sweeps_logged(packet.bank, packet.stamp, frames);
      end else begin
        low_age = sweeps(packet.bank, packet.stamp, low_frame);
        high_age = sweeps(packet.bank, packet.stamp, frames);
      end
      if (packet.age < low_age || packet.age > high_age)
        error($sformatf("key %h (reason %0d, stamp %0d) left with age class %0d, %0d to %0d expected with AGE_FRAMES %0d at frame %0d",
                        packet.key, packet.reason, packet.stamp, packet.age, low_age, high_age, model_age[packet.bank], frames));
    endfunction

    // Point acceptance: the RAY arithmetic applied to every accepted beat
    function void model_accept(beat_t beat);
      last_accept_cycle = cycle;
      // Every origin beat advances the BANKs' frame, even with no points behind it
      if (beat.user) begin
        origin = beat.data[59:0];
        origin_valid = 1'b1;
        frames++;
        if (revision >= 2) begin
          frame_cycle[frames] = cycle;
          frame_range_mask = range_allowed(cycle);
          advance_age();
        end
        return;
      end
      if (!origin_valid) begin
        points_discarded++;
        return;
      end
      points_in++;
      if (keep_accepted_log) accepted_log.push_back('{beat.data[59:0], cycle, points_in});
      if (revision >= 2) begin
        case (classify_point(beat.data[59:0]))
          1: begin
            points_dropped++;
            return;
          end
          2: return;
          default: ;
        endcase
      end
      apply_point(beat.data[59:0], origin, model_step, frames);
    endfunction

    // The updates of one kept point added to the expected map
    function void apply_point(bit [59:0] point, bit [59:0] point_origin, int step, int frame, bit count = 1'b1);
      sample_t samples[16];
      bit [41:0] voxel;
      bit [1:0] bank;
      int delta;
      ray_samples(point, point_origin, step, samples);
      for (int k = 0; k < 16; k++) begin
        if (!samples[k].emit) continue;
        updates_accepted++;
        voxel = {samples[k].key, samples[k].offset};
        bank = bank_of(samples[k].key);
        delta = samples[k].sign ? model_hit[bank] : model_miss[bank];
        key_expected[samples[k].key] = 1'b1;
        key_last_frame[samples[k].key] = frame;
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
      if (revision >= 2 && count) count_keys(point, point_origin, step, step);
    endfunction

    // Blocks that a point can reach under either STEP, counted once per point
    function void count_keys(bit [59:0] point, bit [59:0] point_origin, int step_a, int step_b);
      sample_t samples_a[16];
      sample_t samples_b[16];
      bit seen[bit [35:0]];
      ray_samples(point, point_origin, step_a, samples_a);
      ray_samples(point, point_origin, step_b, samples_b);
      foreach (samples_a[k]) if (samples_a[k].emit) seen[samples_a[k].key] = 1'b1;
      foreach (samples_b[k]) if (samples_b[k].emit) seen[samples_b[k].key] = 1'b1;
      foreach (seen[key]) begin
        if (!key_refs.exists(key)) key_refs[key] = 0;
        key_refs[key]++;
      end
    endfunction

    // Kept (0) or dropped (1) by RANGE_MAX, or held (2) when the values that its frame may use
    // disagree on it or while a STEP change is open
    function int classify_point(bit [59:0] point);
      sample_t samples[16];
      bit [255:0] mask;
      longint r2;
      bit far_seen;
      bit near_seen;
      mask = frame_range_mask | (range_open ? range_in_play : '0);
      r2 = range_squared(point, origin);
      far_seen = 1'b0;
      near_seen = 1'b0;
      for (int value = 0; value < 256; value++) begin
        if (!mask[value]) continue;
        if (range_far(r2, value)) far_seen = 1'b1;
        else near_seen = 1'b1;
      end
      if (!(far_seen && near_seen) && !step_open) return far_seen ? 1 : 0;
      held_points.push_back('{point, origin, frames, cycle, model_step, step_open ? step_next : model_step});
      count_keys(point, origin, model_step, step_open ? step_next : model_step);
      for (int pass = 0; pass < 2; pass++) begin
        ray_samples(point, origin, pass == 0 ? model_step : step_next, samples);
        foreach (samples[k]) begin
          if (!samples[k].emit) continue;
          key_expected[samples[k].key] = 1'b1;
          key_last_frame[samples[k].key] = frames;
        end
      end
      return 2;
    endfunction

    function void packet_done(packet_t packet);
      bit [41:0] voxel;
      packets_total++;
      packets_bank[packet.bank]++;
      if (packet.reason < 3) reason_count[packet.reason]++;
      if (packet.reason == 2'd0) reason0_bank[packet.bank]++;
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
      if (held_points.size() > 0) error($sformatf("%s: %0d held points were never settled", tag, held_points.size()));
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
            if (mismatches <= 5 && (!drops_tolerated || revision >= 2))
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

      // Revision 2 drops nothing, and every window eviction sends a packet with reason 0
      if (revision >= 2) begin
        if (mismatches > 0) error($sformatf("%s: %0d of %0d voxel sums differ", tag, mismatches, exact));
        for (int b = 0; b < 4; b++) begin
          if (drops_bank[b] > (reason0_bank[b] & 16'hffff) && reason0_bank[b] < 65536)
            error($sformatf("%s: BANK%0d DROPS %0d, more window evictions than its %0d packets with reason 0", tag, b, drops_bank[b], reason0_bank[b]));
        end
      end else if (drops_tolerated) begin
        if (mismatches > drops_read - expected_drops || difference > (drops_read - expected_drops) * largest_delta)
          error($sformatf("%s: %0d voxel sums differ by %0d in all, more than the %0d dropped updates explain", tag, mismatches, difference, drops_read));
      end else if (mismatches > 0) begin
        error($sformatf("%s: %0d of %0d voxel sums differ", tag, mismatches, exact));
      end
      if (stray > 0) error($sformatf("%s: %0d voxels that no update reached are not zero", tag, stray));
      if (revision >= 2)
        $display("MAP %s: %0d voxels exact, %0d may saturate, %0d packets, %0d window evictions", tag, exact, loose, packets_total, drops_read);
      else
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
      range_log.push_back('{0, -1});
    endfunction

  endclass

  // Revision 2 model of the BANKs' full probe windows and LRU lists, as far as the ports show
  // them: the keys of each window slot once its way is known, the frame of each key's last
  // update, and the LRU list tail first. Keys come from a generator of their own, because both
  // bucket hashes are linear in the key bits: a key of a given bank and bucket pair is a random
  // key of that bank with a few other bits flipped (the bank bits are the low two of each
  // coordinate).
  class vhm_tb_window_model;

    vhm_tb_scoreboard sb;
    bit [35:0] syndrome_fix[bit [8:0]];
    bit        used[bit [35:0]];
    bit [4:0]  bucket[4][2];
    bit [35:0] slot[4][8];
    bit [35:0] unknown[8][$];
    bit [35:0] history[4][$];
    int        evictions[4];
    int        last_touch[bit [35:0]];
    int        touch_count[bit [35:0]];
    bit [35:0] lru[4][$];

    function new(vhm_tb_scoreboard scoreboard);
      sb = scoreboard;
    endfunction

    function bit [8:0] syndrome(bit [35:0] key);
      bit [4:0] difference;
      difference = hash0(key) ^ hash1(key);
      return {difference[4:1], hash0(key)};
    endfunction

    function void build_syndrome_fix();
      bit [8:0] reached[$];
      bit [8:0] change;
      syndrome_fix[9'd0] = '0;
      for (int i = 0; i < 36; i++) begin
        if (i % 12 < 2) continue;
        change = syndrome(36'd1 << i);
        reached = {};
        foreach (syndrome_fix[state]) reached.push_back(state);
        foreach (reached[j]) begin
          if (!syndrome_fix.exists(reached[j] ^ change)) syndrome_fix[reached[j] ^ change] = syndrome_fix[reached[j]] | (36'd1 << i);
        end
      end
    endfunction

    // This Verilator loses an assignment to a local of a class function when a call with side
    // effects follows it in the same block, so every local here is set from such a call or used
    // before the next one
    function bit [35:0] bank_key(int bank);
      bit [35:0] key;
      key = {4'($urandom), 32'($urandom)};
      while (used.exists(key) || bank_of(key) != 2'(bank)) key = {4'($urandom), 32'($urandom)};
      return key;
    endfunction

    function bit [35:0] bucket_key(int bank, bit [4:0] bucket0);
      bit [35:0] key;
      key = bank_key(bank);
      while (hash0(key) != bucket0) key = bank_key(bank);
      used[key] = 1'b1;
      return key;
    endfunction

    // The key with the fewest flips of non-bank bits that has the given buckets, if any
    function bit [35:0] fit_pair(bit [35:0] key, bit [4:0] bucket0, bit [4:0] bucket1);
      bit [4:0] difference;
      bit [8:0] need;
      difference = bucket0 ^ bucket1;
      need = syndrome(key) ^ {difference[4:1], bucket0};
      return syndrome_fix.exists(need) ? key ^ syndrome_fix[need] : key;
    endfunction

    function bit [35:0] pair_key(int bank, bit [4:0] bucket0, bit [4:0] bucket1);
      bit [35:0] key;
      if (syndrome_fix.size() == 0) build_syndrome_fix();
      key = fit_pair(bank_key(bank), bucket0, bucket1);
      while (used.exists(key) || bank_of(key) != 2'(bank) || hash0(key) != bucket0 || hash1(key) != bucket1)
        key = fit_pair(bank_key(bank), bucket0, bucket1);
      used[key] = 1'b1;
      return key;
    endfunction

    // A new key of a BANK's window pair
    function bit [35:0] newcomer(int bank);
      bit [35:0] key;
      key = pair_key(bank, bucket[bank][0], bucket[bank][1]);
      history[bank].push_back(key);
      return key;
    endfunction

    // A key clear of a BANK's window buckets
    function bit [35:0] clear_key(int bank);
      bit [35:0] key;
      key = bank_key(bank);
      while (hash0(key) == bucket[bank][0] || hash0(key) == bucket[bank][1] || hash1(key) == bucket[bank][0] || hash1(key) == bucket[bank][1])
        key = bank_key(bank);
      used[key] = 1'b1;
      return key;
    endfunction

    // Four keys of bucket 0 and four whose own bucket 0 is bucket 1, in allocation order. With
    // keep set the buckets stay as they were.
    function void window_keys(int bank, bit keep, output bit [35:0] keys[$]);
      bit [35:0] key;
      if (!keep) begin
        key = bank_key(bank);
        bucket[bank][0] = hash0(key);
        bucket[bank][1] = hash1(key);
      end
      unknown[2 * bank] = {};
      unknown[2 * bank + 1] = {};
      keys = {};
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 4; i++) begin
          key = bucket_key(bank, bucket[bank][b]);
          unknown[2 * bank + b].push_back(key);
          history[bank].push_back(key);
          keys.push_back(key);
        end
      end
    endfunction

    // A touch of its own voxel, so no voxel takes two touches
    function int touch_offset(bit [35:0] key);
      int count;
      count = touch_count.exists(key) ? touch_count[key] : 0;
      touch_count[key] = count + 1;
      return count % 64;
    endfunction

    // Class of a key's entry now, from its last touch and the model's sweeps
    function int class_of(int bank, bit [35:0] key);
      return sb.sweeps_logged(bank, last_touch[key], sb.frames);
    endfunction

    function int slot_class(int bank, int index);
      return class_of(bank, slot[bank][index]);
    endfunction

    // LRU list, tail first
    function void lru_remove(int bank, bit [35:0] key);
      foreach (lru[bank][i]) begin
        if (lru[bank][i] == key) begin
          lru[bank].delete(i);
          return;
        end
      end
    endfunction

    function void lru_to_head(int bank, bit [35:0] key);
      lru_remove(bank, key);
      lru[bank].push_back(key);
    endfunction

    function int lru_place(int bank, bit [35:0] key);
      foreach (lru[bank][i]) if (lru[bank][i] == key) return i;
      return -1;
    endfunction

  endclass

endpackage
