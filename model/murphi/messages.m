-- Lane to BANK update path and BANK to blk_ eviction path, as messages

const
  LANES: 2;
  BANKS: 2;
  KEYS: 2;              -- keys per bank
  LANE_CREDITS: 1;      -- crossbar queue depth
  BANK_CREDITS: 1;      -- BANK input FIFO depth
  BEATS: 2;             -- header and one data beat
  SKID: 1;              -- blk_ register slice
  PROGRAM: 3;           -- lane program length
  FLUSH_WRITES: 1;
  RESETS: 1;
  MAX_SEQ: 7;
  MAX_COUNT: 8;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  key_t: 0..KEYS-1;
  kind_t: enum { UPDATE, FRAME, FLUSH };
  reason_t: enum { VICTIM, IDLE, FLUSHED };
  seq_t: 0..MAX_SEQ;
  count_t: 0..MAX_COUNT;
  frame_t: 0..2;
  pc_t: 0..PROGRAM;

  item_t: record
    kind: kind_t;
    lane: lane_t;
    key: key_t;
    seq: seq_t;
    frame: frame_t;
  end;

  queue_t: record
    entry: array [0..LANE_CREDITS-1] of item_t;
    count: 0..LANE_CREDITS;
  end;

  fifo_t: record
    entry: array [0..BANK_CREDITS-1] of item_t;
    count: 0..BANK_CREDITS;
  end;

  beat_t: record
    bank: bank_t;
    index: 0..BEATS-1;
    key: key_t;
    count: count_t;
    reason: reason_t;
  end;

  packet_t: record
    valid: boolean;
    key: key_t;
    count: count_t;
    reason: reason_t;
    sent: 0..BEATS;
  end;

  merge_t: record
    entry: array [0..BEATS-1] of beat_t;
    count: 0..BEATS;
  end;

  lane_state_t: record
    pc: pc_t;
    frame: frame_t;
    marker_bank: bank_t;
    credit: array [bank_t] of 0..LANE_CREDITS;
    seq: array [bank_t] of seq_t;
  end;

  bank_state_t: record
    ready: boolean;
    credit: 0..BANK_CREDITS;          -- held by the arbiter
    round_robin: lane_t;
    fifo: fifo_t;
    expect_seq: array [lane_t] of seq_t;
    markers: array [lane_t] of frame_t;
    flush_marker: array [lane_t] of boolean;
    flushing: boolean;
    frame: frame_t;
    resident: boolean;
    resident_key: key_t;
    resident_count: count_t;
    touched: boolean;
    idle_pending: boolean;
    evict: packet_t;
    evict_credit: 0..BEATS;
    committed: count_t;
    flushed_ok: boolean;
  end;

var
  top_ready: boolean;
  resets_left: 0..RESETS;
  flush_writes_left: 0..FLUSH_WRITES;
  flush_busy: boolean;
  flush_requested: array [lane_t] of boolean;
  flush_done_wire: array [bank_t] of boolean;
  flush_done_seen: array [bank_t] of boolean;
  lane_credit_wire: array [lane_t] of array [bank_t] of 0..LANE_CREDITS;
  bank_credit_wire: array [bank_t] of 0..BANK_CREDITS;
  evict_credit_wire: array [bank_t] of 0..BEATS;
  lane: array [lane_t] of lane_state_t;
  queue: array [lane_t] of array [bank_t] of queue_t;
  bank: array [bank_t] of bank_state_t;
  merge: array [bank_t] of merge_t;
  merge_busy: boolean;
  merge_bank: bank_t;
  merge_round_robin: bank_t;
  skid: array [0..SKID-1] of beat_t;
  skid_count: 0..SKID;
  blk_open: boolean;
  blk_bank: bank_t;
  blk_next: 0..BEATS-1;
  sent: count_t;
  delivered: count_t;

-- lane program: update, frame marker, flush marker
function program_kind(pc: pc_t): kind_t;
begin
  if pc = 1 then
    return FRAME;
  elsif pc = 2 then
    return FLUSH;
  else
    return UPDATE;
  endif;
end;

function queue_total(b: bank_t): 0..LANES*LANE_CREDITS;
var total: 0..LANES*LANE_CREDITS;
begin
  total := 0;
  for l: lane_t do
    total := total + queue[l][b].count;
  endfor;
  return total;
end;

-- BANK takes one item from its FIFO
procedure bank_pop(b: bank_t);
begin
  alias f: bank[b].fifo do
    for i := 0 to BANK_CREDITS-1 do
      if i + 1 < f.count then
        f.entry[i] := f.entry[i+1];
      endif;
    endfor;
    undefine f.entry[f.count-1];
    f.count := f.count - 1;
  endalias;
  bank_credit_wire[b] := bank_credit_wire[b] + 1;
end;

procedure start_packet(b: bank_t; r: reason_t);
begin
  alias k: bank[b] do
    assert !k.evict.valid "eviction buffer overwritten";
    k.evict.valid := true;
    k.evict.key := k.resident_key;
    k.evict.count := k.resident_count;
    k.evict.reason := r;
    k.evict.sent := 0;
    k.resident := false;
    undefine k.resident_key;
    undefine k.resident_count;
    k.touched := false;
  endalias;
end;

-- Reset of the clk domain. Lanes keep their place in the program, since the points after a
-- reset are new ones, and the ring side keeps its remaining FLUSH writes.

procedure clk_reset();
begin
  top_ready := false;
  flush_busy := false;
  for l: lane_t do
    flush_requested[l] := false;
    lane[l].frame := 0;
    for b: bank_t do
      lane[l].credit[b] := 0;
      lane[l].seq[b] := 0;
      queue[l][b].count := 0;
      undefine queue[l][b].entry;
      lane_credit_wire[l][b] := 0;
    endfor;
    if lane[l].pc < PROGRAM & program_kind(lane[l].pc) != UPDATE then
      lane[l].marker_bank := 0;
    endif;
  endfor;
  for b: bank_t do
    alias k: bank[b] do
      k.ready := false;
      k.credit := 0;
      k.round_robin := 0;
      k.fifo.count := 0;
      undefine k.fifo.entry;
      for l: lane_t do
        k.expect_seq[l] := 0;
        k.markers[l] := 0;
        k.flush_marker[l] := false;
      endfor;
      k.flushing := false;
      k.frame := 0;
      k.resident := false;
      undefine k.resident_key;
      undefine k.resident_count;
      k.touched := false;
      k.idle_pending := false;
      k.evict.valid := false;
      undefine k.evict.key;
      undefine k.evict.count;
      undefine k.evict.reason;
      k.evict.sent := 0;
      k.evict_credit := 0;
      k.committed := 0;
      k.flushed_ok := false;
    endalias;
    merge[b].count := 0;
    undefine merge[b].entry;
    bank_credit_wire[b] := 0;
    evict_credit_wire[b] := 0;
    flush_done_wire[b] := false;
    flush_done_seen[b] := false;
  endfor;
  merge_busy := false;
  undefine merge_bank;
  merge_round_robin := 0;
  undefine skid;
  skid_count := 0;
  blk_open := false;
  undefine blk_bank;
  blk_next := 0;
  sent := 0;
  delivered := 0;
end;

startstate "power on"
begin
  for l: lane_t do
    lane[l].pc := 0;
    lane[l].marker_bank := 0;
  endfor;
  resets_left := RESETS;
  flush_writes_left := FLUSH_WRITES;
  clk_reset();
end;

-- rst_n may be asserted in any state, once per run
rule "clk reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clk_reset();
end;

-- The crossbar queues and the merge buffers grant their credits once the top is out of reset.
rule "top start-up done"
  !top_ready
==>
begin
  top_ready := true;
  for l: lane_t do
    for b: bank_t do
      lane[l].credit[b] := LANE_CREDITS;
    endfor;
  endfor;
  for b: bank_t do
    bank[b].evict_credit := BEATS;
  endfor;
end;

-- Every partition leaves reset in the same cycle, so the 32-cycle bucket clear of a BANK always
-- ends after the top has left reset.
ruleset b: bank_t do
  rule "BANK start-up done"
    top_ready & !bank[b].ready
  ==>
  begin
    bank[b].ready := true;
    bank[b].credit := BANK_CREDITS;
  end;
endruleset;

-- Lanes

ruleset l: lane_t; b: bank_t do
  rule "lane sends update"
    lane[l].pc < PROGRAM & program_kind(lane[l].pc) = UPDATE & lane[l].credit[b] > 0
  ==>
  var it: item_t;
  begin
    it.kind := UPDATE;
    it.lane := l;
    it.key := l;
    it.seq := lane[l].seq[b];
    it.frame := lane[l].frame;
    alias q: queue[l][b] do
      assert q.count < LANE_CREDITS "queue overflow";
      q.entry[q.count] := it;
      q.count := q.count + 1;
    endalias;
    lane[l].credit[b] := lane[l].credit[b] - 1;
    lane[l].seq[b] := lane[l].seq[b] + 1;
    lane[l].pc := lane[l].pc + 1;
    sent := sent + 1;
  end;
endruleset;

-- Markers go to every bank in turn, each behind the lane's earlier updates to that bank.
ruleset l: lane_t do
  rule "lane sends marker"
    lane[l].pc < PROGRAM & program_kind(lane[l].pc) != UPDATE
    & (program_kind(lane[l].pc) = FRAME | flush_requested[l])
    & lane[l].credit[lane[l].marker_bank] > 0
  ==>
  var it: item_t;
  var b: bank_t;
  begin
    b := lane[l].marker_bank;
    it.kind := program_kind(lane[l].pc);
    it.lane := l;
    undefine it.key;
    it.seq := lane[l].seq[b];
    it.frame := lane[l].frame;
    alias q: queue[l][b] do
      assert q.count < LANE_CREDITS "queue overflow";
      q.entry[q.count] := it;
      q.count := q.count + 1;
    endalias;
    lane[l].credit[b] := lane[l].credit[b] - 1;
    lane[l].seq[b] := lane[l].seq[b] + 1;
    if b = BANKS-1 then
      lane[l].marker_bank := 0;
      if it.kind = FRAME then
        lane[l].frame := lane[l].frame + 1;
      else
        flush_requested[l] := false;
      endif;
      lane[l].pc := lane[l].pc + 1;
    else
      lane[l].marker_bank := b + 1;
    endif;
  end;
endruleset;

-- Crossbar arbiter, straight into the BANK FIFO

ruleset b: bank_t do
  rule "arbiter sends to BANK"
    bank[b].credit > 0 & queue_total(b) > 0
  ==>
  var pick: lane_t;
  var found: boolean;
  var l: lane_t;
  begin
    found := false;
    for i: lane_t do
      l := (bank[b].round_robin + i) % LANES;
      if !found & queue[l][b].count > 0 then
        pick := l;
        found := true;
      endif;
    endfor;
    alias k: bank[b] do
      if !k.ready then
        error "transfer into a BANK in start-up";
      endif;
      if k.fifo.count = BANK_CREDITS then
        error "BANK FIFO overflow";
      endif;
      k.fifo.entry[k.fifo.count] := queue[pick][b].entry[0];
      k.fifo.count := k.fifo.count + 1;
    endalias;
    alias q: queue[pick][b] do
      for i := 0 to LANE_CREDITS-1 do
        if i + 1 < q.count then
          q.entry[i] := q.entry[i+1];
        endif;
      endfor;
      undefine q.entry[q.count-1];
      q.count := q.count - 1;
    endalias;
    lane_credit_wire[pick][b] := lane_credit_wire[pick][b] + 1;
    bank[b].credit := bank[b].credit - 1;
    bank[b].round_robin := (pick + 1) % LANES;
  end;

  -- credit returns
  rule "BANK credit reaches the arbiter"
    bank_credit_wire[b] > 0
  ==>
  begin
    if !top_ready then
      error "BANK credit into a top in reset";
    endif;
    if bank[b].credit = BANK_CREDITS then
      error "BANK credit into a full counter";
    endif;
    bank_credit_wire[b] := bank_credit_wire[b] - 1;
    bank[b].credit := bank[b].credit + 1;
  end;

  rule "eviction credit reaches the BANK"
    evict_credit_wire[b] > 0
  ==>
  begin
    if bank[b].evict_credit = BEATS then
      error "eviction credit into a full counter";
    endif;
    evict_credit_wire[b] := evict_credit_wire[b] - 1;
    bank[b].evict_credit := bank[b].evict_credit + 1;
  end;

  rule "flush_done reaches the top"
    flush_done_wire[b]
  ==>
  begin
    if !flush_busy then
      error "flush_done with no flush in progress";
    endif;
    if flush_done_seen[b] then
      error "second flush_done from one BANK";
    endif;
    flush_done_wire[b] := false;
    flush_done_seen[b] := true;
  end;
endruleset;

ruleset l: lane_t; b: bank_t do
  rule "lane credit reaches the lane"
    lane_credit_wire[l][b] > 0
  ==>
  begin
    if lane[l].credit[b] = LANE_CREDITS then
      error "lane credit into a full counter";
    endif;
    lane_credit_wire[l][b] := lane_credit_wire[l][b] - 1;
    lane[l].credit[b] := lane[l].credit[b] + 1;
  end;
endruleset;

-- Flush command from the ring: RAY places it behind every accepted point

rule "FLUSH write"
  flush_writes_left > 0 & top_ready
==>
begin
  flush_writes_left := flush_writes_left - 1;
  if !flush_busy then
    flush_busy := true;
    for l: lane_t do
      flush_requested[l] := true;
    endfor;
  endif;
end;

rule "flush complete"
  flush_busy & (forall b: bank_t do flush_done_seen[b] & merge[b].count = 0 endforall)
  & skid_count = 0 & !merge_busy & !blk_open
==>
begin
  if sent != delivered then
    error "flush complete before every update left on blk_";
  endif;
  flush_busy := false;
  for b: bank_t do
    flush_done_seen[b] := false;
  endfor;
end;

-- BANK

ruleset b: bank_t do
  rule "BANK commits update"
    !bank[b].flushing & !bank[b].idle_pending & bank[b].fifo.count > 0
    & bank[b].fifo.entry[0].kind = UPDATE
    & (!bank[b].resident | bank[b].resident_key = bank[b].fifo.entry[0].key | !bank[b].evict.valid)
  ==>
  var it: item_t;
  begin
    it := bank[b].fifo.entry[0];
    alias k: bank[b] do
      assert it.seq = k.expect_seq[it.lane] "update lost, duplicated or reordered";
      assert it.frame = k.markers[it.lane] + k.frame "update overtaken by a frame marker of its lane";
      k.expect_seq[it.lane] := k.expect_seq[it.lane] + 1;
      bank_pop(b);
      if k.resident & k.resident_key != it.key then
        start_packet(b, VICTIM);
      endif;
      if !k.resident then
        k.resident := true;
        k.resident_key := it.key;
        k.resident_count := 0;
      endif;
      k.resident_count := k.resident_count + 1;
      k.touched := true;
      k.committed := k.committed + 1;
    endalias;
  end;

  rule "BANK takes frame marker"
    !bank[b].flushing & !bank[b].idle_pending & bank[b].fifo.count > 0
    & bank[b].fifo.entry[0].kind = FRAME
  ==>
  var it: item_t;
  var all: boolean;
  begin
    it := bank[b].fifo.entry[0];
    alias k: bank[b] do
      assert it.seq = k.expect_seq[it.lane] "frame marker lost, duplicated or reordered";
      k.expect_seq[it.lane] := k.expect_seq[it.lane] + 1;
      bank_pop(b);
      if k.markers[it.lane] = 1 then
        error "second frame marker from one lane before the frame advanced";
      endif;
      k.markers[it.lane] := k.markers[it.lane] + 1;
      all := true;
      for l: lane_t do
        if k.markers[l] = 0 then
          all := false;
        endif;
      endfor;
      if all then
        for l: lane_t do
          k.markers[l] := k.markers[l] - 1;
        endfor;
        k.frame := k.frame + 1;
        -- idle limit of one frame
        if k.resident & !k.touched then
          k.idle_pending := true;
        endif;
        k.touched := false;
      endif;
    endalias;
  end;

  rule "BANK takes flush marker"
    !bank[b].flushing & !bank[b].idle_pending & bank[b].fifo.count > 0
    & bank[b].fifo.entry[0].kind = FLUSH
  ==>
  var it: item_t;
  var all: boolean;
  begin
    it := bank[b].fifo.entry[0];
    alias k: bank[b] do
      assert it.seq = k.expect_seq[it.lane] "flush marker lost, duplicated or reordered";
      k.expect_seq[it.lane] := k.expect_seq[it.lane] + 1;
      bank_pop(b);
      if k.flush_marker[it.lane] then
        error "second flush marker from one lane";
      endif;
      k.flush_marker[it.lane] := true;
      all := true;
      for l: lane_t do
        if !k.flush_marker[l] then
          all := false;
        endif;
      endfor;
      if all then
        k.flushing := true;
      endif;
    endalias;
  end;

  rule "BANK evicts idle block"
    bank[b].idle_pending & !bank[b].evict.valid
  ==>
  begin
    start_packet(b, IDLE);
    bank[b].idle_pending := false;
  end;

  rule "BANK evicts for flush"
    bank[b].flushing & bank[b].resident & !bank[b].evict.valid
  ==>
  begin
    start_packet(b, FLUSHED);
  end;

  -- flush_done waits for the last packet to leave the BANK
  rule "BANK flush done"
    bank[b].flushing & !bank[b].resident & !bank[b].evict.valid
  ==>
  begin
    alias k: bank[b] do
      assert k.committed = 0 "flush done before every accepted update was evicted";
      k.flushing := false;
      k.flushed_ok := true;
      flush_done_wire[b] := true;
      for l: lane_t do
        k.flush_marker[l] := false;
      endfor;
    endalias;
  end;

  rule "BANK sends eviction beat"
    bank[b].evict.valid & bank[b].evict_credit > 0
  ==>
  var beat: beat_t;
  begin
    alias k: bank[b] do
      beat.bank := b;
      beat.index := k.evict.sent;
      beat.key := k.evict.key;
      beat.count := k.evict.count;
      beat.reason := k.evict.reason;
      if merge[b].count = BEATS then
        error "merge buffer overflow";
      endif;
      merge[b].entry[merge[b].count] := beat;
      merge[b].count := merge[b].count + 1;
      k.evict_credit := k.evict_credit - 1;
      if k.evict.sent = BEATS-1 then
        k.committed := k.committed - k.evict.count;
        k.evict.valid := false;
        undefine k.evict.key;
        undefine k.evict.count;
        undefine k.evict.reason;
        k.evict.sent := 0;
      else
        k.evict.sent := k.evict.sent + 1;
      endif;
    endalias;
  end;

endruleset;

-- Eviction merge: a whole packet is picked round robin and streamed out before the next one starts.

rule "merge picks packet"
  !merge_busy & exists b: bank_t do merge[b].count = BEATS endexists
==>
var found: boolean;
var c: bank_t;
begin
  found := false;
  for i: bank_t do
    c := (merge_round_robin + i) % BANKS;
    if !found & merge[c].count = BEATS then
      merge_bank := c;
      found := true;
    endif;
  endfor;
  merge_busy := true;
  merge_round_robin := (merge_bank + 1) % BANKS;
end;

rule "merge moves beat to slice"
  merge_busy & skid_count < SKID
==>
var beat: beat_t;
begin
  alias m: merge[merge_bank] do
    beat := m.entry[0];
    for i := 0 to BEATS-1 do
      if i + 1 < m.count then
        m.entry[i] := m.entry[i+1];
      endif;
    endfor;
    undefine m.entry[m.count-1];
    m.count := m.count - 1;
  endalias;
  skid[skid_count] := beat;
  skid_count := skid_count + 1;
  evict_credit_wire[merge_bank] := evict_credit_wire[merge_bank] + 1;
  if beat.index = BEATS-1 then
    merge_busy := false;
    undefine merge_bank;
  endif;
end;

-- blk_tready may stay low for any time; a beat leaves only when it is high.
rule "blk_ beat accepted"
  skid_count > 0
==>
var beat: beat_t;
begin
  beat := skid[0];
  for i := 0 to SKID-1 do
    if i + 1 < skid_count then
      skid[i] := skid[i+1];
    endif;
  endfor;
  undefine skid[skid_count-1];
  skid_count := skid_count - 1;
  if blk_open then
    assert beat.bank = blk_bank "packets interleaved on blk_";
  else
    assert beat.index = 0 "packet starts without its header";
    blk_open := true;
    blk_bank := beat.bank;
  endif;
  assert beat.index = blk_next "beat lost, duplicated or reordered on blk_";
  if beat.index = BEATS-1 then
    delivered := delivered + beat.count;
    blk_open := false;
    undefine blk_bank;
    blk_next := 0;
  else
    blk_next := beat.index + 1;
  endif;
end;

-- The end of a run: every lane has run its program, or waits for a flush that will never be
-- requested, and every queue, buffer and wire is empty. A state that is not the end and has
-- no rule to fire is reported as a deadlock.
function finished(): boolean;
begin
  for l: lane_t do
    if lane[l].pc != PROGRAM then
      if program_kind(lane[l].pc) != FLUSH | flush_requested[l] | flush_writes_left > 0 then
        return false;
      endif;
    endif;
    for b: bank_t do
      if queue[l][b].count > 0 | lane_credit_wire[l][b] > 0 then
        return false;
      endif;
    endfor;
  endfor;
  for b: bank_t do
    if bank[b].fifo.count > 0 | bank[b].evict.valid | bank[b].flushing
       | bank[b].idle_pending | merge[b].count > 0 | bank_credit_wire[b] > 0
       | evict_credit_wire[b] > 0 | flush_done_wire[b] then
      return false;
    endif;
  endfor;
  return skid_count = 0 & !merge_busy & !flush_busy & top_ready;
end;

rule "finished"
  finished()
==>
begin
end;

-- Properties

invariant "lane credits conserved"
  forall l: lane_t do forall b: bank_t do
    top_ready -> lane[l].credit[b] + queue[l][b].count + lane_credit_wire[l][b] = LANE_CREDITS
  endforall endforall;

invariant "BANK credits conserved"
  forall b: bank_t do
    bank[b].ready -> bank[b].credit + bank[b].fifo.count + bank_credit_wire[b] = BANK_CREDITS
  endforall;

invariant "eviction credits conserved"
  forall b: bank_t do
    top_ready -> bank[b].evict_credit + merge[b].count + evict_credit_wire[b] = BEATS
  endforall;

invariant "every committed update accounted for"
  sent >= delivered + bank[0].committed + bank[1].committed;

invariant "nothing lost at the end"
  finished() -> sent = delivered + bank[0].committed + bank[1].committed;
