-- BANK probe pipeline, sequencer and LRU engine, one rule firing per clk cycle

const
  BUCKETS: 2;
  WAYS: 2;
  BLOCKS: 3;
  KEYS: 4;
  VALUE_MAX: 2;         -- voxel clamp, every update adds one
  STAMPS: 4;            -- frame stamp modulus
  IDLE_FRAMES: 1;
  UPDATES: 5;           -- updates the FIFO delivers in one run
  FRAME_MARKERS: 2;
  FLUSH_MARKERS: 1;
  STALL_LIMIT: 24;      -- cycles without progress that count as a deadlock

type
  key_t: scalarset(KEYS);
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  block_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  value_t: 0..VALUE_MAX;
  stamp_t: 0..STAMPS-1;
  rank_t: 0..2;
  kind_t: enum { UPDATE, FRAME, FLUSH };

  entry_t: record
    valid: boolean;
    key: key_t;
    block: block_t;
  end;

  row_t: array [way_t] of entry_t;

  -- An update's rank counts the older updates of its voxel still ahead of it, and its
  -- marker count the markers ahead of it, so both orders can be checked at stage 3.
  item_t: record
    kind: kind_t;
    key: key_t;
    rank: rank_t;
    markers: 0..2;
  end;

  stage2_t: record
    valid: boolean;
    stale: boolean;
    item: item_t;
    phase: boolean;
    free0: array [way_t] of boolean;
    row: row_t;
  end;

  stage3_t: record
    valid: boolean;
    redo: boolean;
    item: item_t;
    phase: boolean;
    free0: array [way_t] of boolean;
    hit: array [way_t] of boolean;
    free: array [way_t] of boolean;
    index: array [way_t] of block_t;
  end;

  stage4_t: record
    valid: boolean;
    key: key_t;
    block: block_t;
    read: value_t;
    forward5: boolean;
    forward6: boolean;
  end;

  stage5_t: record
    valid: boolean;
    block: block_t;
    value: value_t;
  end;

  link_t: record
    prev: block_t;
    next: block_t;
    bucket: bucket_t;
    way: way_t;
    stamp: stamp_t;
  end;

  lru_state_t: enum {
    L_IDLE, L_UNLINK, L_TAIL_LOAD, L_LINK_WRITE, L_LINK_READ_HEAD, L_LINK_WRITE_HEAD,
    L_MOVE_READ_X, L_MOVE_READ_PREV, L_MOVE_WRITE_PREV, L_MOVE_READ_NEXT,
    L_MOVE_WRITE_NEXT, L_MOVE_WRITE_X, L_MOVE_READ_HEAD, L_MOVE_WRITE_HEAD
  };

  seq_state_t: enum { S_IDLE, S_WAIT, S_V0, S_V1, S_V2, S_V3 };
  reason_t: enum { ALLOCATE, IDLE, FLUSHED };

  state_t: record
    -- input FIFO head and what is left to deliver
    head_valid: boolean;
    head: item_t;
    updates_left: 0..UPDATES;
    frames_left: 0..FRAME_MARKERS;
    flushes_left: 0..FLUSH_MARKERS;
    markers_in_flight: 0..2;

    -- probe pipeline
    s2: stage2_t;
    s3: stage3_t;
    s3_younger: boolean;
    s4: stage4_t;
    s5: stage5_t;
    s6_value: value_t;

    -- tables
    bucket: array [bucket_t] of row_t;
    pool: array [block_t] of value_t;
    links: array [block_t] of link_t;
    link_read: link_t;

    -- markers
    frame: stamp_t;

    -- sequencer and free list
    seq: seq_state_t;
    flush_active: boolean;
    free: array [block_t] of boolean;
    free_any: boolean;
    free_first: block_t;
    tail_old: boolean;
    tail_seen: block_t;
    op_victim: boolean;
    op_alloc: boolean;
    op_reason: reason_t;
    victim_bucket: bucket_t;
    victim_way: way_t;
    op_block: block_t;
    op_key: key_t;
    op_bucket: bucket_t;
    op_way: way_t;
    header_key: key_t;
    header_value: value_t;

    -- eviction buffer
    evict_busy: boolean;
    evict_full: boolean;

    -- LRU engine
    lru: lru_state_t;
    lru_head: block_t;
    lru_tail: block_t;
    tail_word: link_t;
    lru_count: count_t;
    touched: array [block_t] of boolean;
    pending: array [block_t] of boolean;
    link_op: boolean;
    link_block: block_t;
    link_bucket: bucket_t;
    link_way: way_t;
    load_tail: boolean;
    move: block_t;
    move_word: link_t;
    prev_word: link_t;
    committed: boolean;

    -- observer
    hash0: array [key_t] of bucket_t;
    expected: array [key_t] of value_t;
    in_flight: array [key_t] of rank_t;
    stall: 0..STALL_LIMIT;
  end;

var
  st: state_t;

-- Combinational signals of the current cycle

function other_bucket(b: bucket_t): bucket_t;
begin
  return BUCKETS - 1 - b;
end;

function lru_ready(): boolean;
begin
  return st.lru = L_IDLE
    | (!st.committed
       & (st.lru = L_MOVE_READ_X | st.lru = L_MOVE_READ_PREV
          | st.lru = L_MOVE_WRITE_PREV | st.lru = L_MOVE_WRITE_X));
end;

function pending_empty(): boolean;
begin
  return forall b: block_t do !st.pending[b] endforall;
end;

function s3_update(): boolean;
begin
  return st.s3.valid & st.s3.item.kind = UPDATE;
end;

function s3_marker(): boolean;
begin
  return st.s3.valid & st.s3.item.kind != UPDATE & !st.s3.redo;
end;

function any_hit(): boolean;
begin
  return exists w: way_t do st.s3.hit[w] endexists;
end;

function s3_rotate(): boolean;
begin
  return (st.s3.valid & st.s3.redo) | (s3_update() & !st.s3.phase & !any_hit());
end;

function s3_commit(): boolean;
begin
  return s3_update() & !st.s3.redo & any_hit();
end;

function window_miss(): boolean;
begin
  return s3_update() & !st.s3.redo & st.s3.phase & !any_hit();
end;

function window_free(): boolean;
begin
  return exists w: way_t do st.s3.free0[w] | st.s3.free[w] endexists;
end;

function alloc_need(): boolean;
begin
  return window_miss() & window_free();
end;

-- The frame advance waits for the pending moves, so no stamp is written with the next frame.
function marker_wait(): boolean;
begin
  return s3_marker() & st.s3.item.kind = FRAME & !pending_empty();
end;

function seq_hold(): boolean;
begin
  return st.flush_active | (st.seq != S_IDLE & st.seq != S_V3);
end;

function freeze(): boolean;
begin
  return seq_hold() | alloc_need() | marker_wait();
end;

function issue(): boolean;
begin
  return !freeze() & !s3_rotate() & !(st.s2.valid & st.s2.stale) & st.head_valid;
end;

function idle_candidate(): boolean;
begin
  if !st.tail_old then
    return false;
  endif;
  return st.tail_seen = st.lru_tail & !st.touched[st.lru_tail];
end;

function hit_block(): block_t;
var b: block_t;
begin
  for w: way_t do
    if st.s3.hit[w] then
      b := st.s3.index[w];
    endif;
  endfor;
  return b;
end;

function saturate(v: value_t): value_t;
begin
  if v = VALUE_MAX then
    return VALUE_MAX;
  endif;
  return v + 1;
end;

-- One clk cycle

procedure clock(arrive: boolean; input: item_t; drain: boolean);
var nx: state_t;
var ready: boolean;
var empty: boolean;
var hold: boolean;
var frozen: boolean;
var rotate: boolean;
var commit: boolean;
var need: boolean;
var drop: boolean;
var pop: boolean;
var start: boolean;
var start_alloc: boolean;
var start_victim: boolean;
var start_reason: reason_t;
var start_block: block_t;
var finish_flush: boolean;
var idle_wait: boolean;
var mark_redo: boolean;
var marker_valid: boolean;
var frame_advance: boolean;
var touch: boolean;
var block: block_t;
var any_free0: boolean;
var alloc_bucket: bucket_t;
var alloc_way: way_t;
var found: boolean;
var old: value_t;
var seq_pool_write: boolean;
var ram_en: boolean;
var ram_we: boolean;
var ram_addr: block_t;
var ram_data: link_t;
var move_write: boolean;
var move_done: boolean;
var at_head: boolean;
var at_tail: boolean;
var progress: boolean;
var busy: boolean;
var k: key_t;
var passer_younger: boolean;
begin
  nx := st;

  -- combinational
  ready := lru_ready();
  empty := pending_empty();
  hold := seq_hold();
  need := alloc_need();
  drop := window_miss() & !window_free();
  rotate := s3_rotate();
  commit := s3_commit();
  frozen := freeze();
  pop := issue();
  marker_valid := !frozen & s3_marker();
  frame_advance := marker_valid & st.s3.item.kind = FRAME;
  touch := false;
  if commit then
    block := hit_block();
    touch := !frozen & !st.touched[block];
  endif;

  any_free0 := exists w: way_t do st.s3.free0[w] endexists;
  if need then
    if any_free0 then
      alloc_bucket := st.hash0[st.s3.item.key];
    else
      alloc_bucket := other_bucket(st.hash0[st.s3.item.key]);
    endif;
    found := false;
    for w: way_t do
      if !found & ((any_free0 & st.s3.free0[w]) | (!any_free0 & st.s3.free[w])) then
        alloc_way := w;
        found := true;
      endif;
    endfor;
  endif;

  if drop then
    error "update dropped while the pool has room in its window";
  endif;

  -- sequencer start decision
  start := false;
  start_alloc := false;
  start_victim := false;
  start_reason := ALLOCATE;
  finish_flush := false;
  idle_wait := false;
  nx.seq := st.seq;
  switch st.seq
  case S_IDLE:
    if need then
      if (st.free_any & ready) | (!st.free_any & ready & !st.evict_busy) then
        start := true;
        start_alloc := true;
        start_victim := !st.free_any;
      else
        idle_wait := true;
      endif;
    elsif st.flush_active then
      if st.lru_count != 0 then
        if ready & !st.evict_busy then
          start := true;
          start_victim := true;
          start_reason := FLUSHED;
        endif;
      elsif !st.evict_busy then
        finish_flush := true;
      endif;
    elsif idle_candidate() then
      nx.seq := S_WAIT;
    endif;
  case S_WAIT:
    if !idle_candidate() then
      nx.seq := S_IDLE;
    elsif ready & !st.evict_busy then
      start := true;
      start_victim := true;
      start_reason := IDLE;
    endif;
  case S_V0:
    nx.seq := S_V1;
  case S_V1:
    nx.seq := S_V2;
  case S_V2:
    nx.seq := S_V3;
  case S_V3:
    nx.seq := S_IDLE;
  endswitch;
  if start then
    nx.seq := S_V0;
    if start_victim then
      start_block := st.lru_tail;
    else
      start_block := st.free_first;
    endif;
  endif;

  -- An entry held while the sequencer runs restarts from bucket 0. One that only waits for
  -- the sequencer to become ready keeps its request.
  mark_redo := s3_update() & !(need & idle_wait);

  -- stages 4 and 5, read-modify-write and voxel write
  nx.s5.valid := st.s4.valid;
  if st.s4.valid then
    if st.s4.forward5 then
      old := st.s5.value;
    elsif st.s4.forward6 then
      old := st.s6_value;
    else
      old := st.s4.read;
    endif;
    if old != st.expected[st.s4.key] then
      error "read-modify-write used a stale voxel value";
    endif;
    nx.s5.block := st.s4.block;
    nx.s5.value := saturate(old);
    nx.expected[st.s4.key] := saturate(old);
  else
    undefine nx.s5.block;
    undefine nx.s5.value;
  endif;
  if st.s5.valid then
    nx.s6_value := st.s5.value;
  else
    undefine nx.s6_value;
  endif;

  seq_pool_write := (st.seq = S_V1 | st.seq = S_V2) & st.op_alloc;
  if st.s5.valid & !seq_pool_write then
    nx.pool[st.s5.block] := st.s5.value;
  endif;

  -- stage 3 commit, hit select, first touch and pool read
  nx.s4.valid := !frozen & commit;
  if !frozen & commit then
    k := st.s3.item.key;
    if st.s3.item.rank != 0 then
      error "updates of one voxel committed out of order";
    endif;
    if st.s3.item.markers != 0 then
      error "update committed ahead of an older marker";
    endif;
    nx.s4.key := k;
    nx.s4.block := block;
    nx.s4.read := st.pool[block];
    nx.s4.forward5 := st.s4.valid & st.s4.block = block;
    nx.s4.forward6 := st.s5.valid & st.s5.block = block;
    nx.in_flight[k] := st.in_flight[k] - 1;
  else
    undefine nx.s4.key;
    undefine nx.s4.block;
    undefine nx.s4.read;
    undefine nx.s4.forward5;
    undefine nx.s4.forward6;
  endif;

  -- stage 3 markers
  if marker_valid then
    if st.s2.valid & st.s2.item.kind = UPDATE & st.s2.item.markers = 0 then
      error "marker passed an older update";
    endif;
    nx.markers_in_flight := st.markers_in_flight - 1;
    if frame_advance then
      nx.frame := (st.frame + 1) % STAMPS;
    else
      nx.flush_active := true;
    endif;
  endif;

  -- stages 2 and 3
  if frozen then
    nx.s2.stale := st.s2.stale | (st.s2.valid & st.s2.item.kind = UPDATE);
    if nx.s2.stale then
      undefine nx.s2.row;
    endif;
    if mark_redo then
      nx.s3.redo := true;
      nx.s3.phase := false;
    endif;
  else
    -- stage 3 takes stage 2 and its compares, unless stage 2 must read again
    nx.s3.valid := st.s2.valid;
    if st.s2.valid then
      nx.s3.item := st.s2.item;
      nx.s3.phase := st.s2.phase;
      nx.s3.free0 := st.s2.free0;
      -- A younger entry that passes a re-probing update re-probes behind it when it is a
      -- marker or an update of the same key, so neither can overtake the older update.
      passer_younger := rotate & s3_update() & !st.s3_younger;
      if st.s2.item.kind = UPDATE then
        passer_younger := passer_younger & st.s2.item.key = st.s3.item.key;
      endif;
      nx.s3.redo := st.s2.stale | passer_younger;
    else
      undefine nx.s3.item;
      undefine nx.s3.phase;
      nx.s3.redo := false;
      for w: way_t do
        nx.s3.free0[w] := false;
      endfor;
    endif;
    for w: way_t do
      nx.s3.hit[w] := false;
      nx.s3.free[w] := false;
      undefine nx.s3.index[w];
      if st.s2.valid & !st.s2.stale & st.s2.item.kind = UPDATE then
        if st.s2.row[w].valid then
          if st.s2.row[w].key = st.s2.item.key then
            nx.s3.hit[w] := true;
            nx.s3.index[w] := st.s2.row[w].block;
          endif;
        else
          nx.s3.free[w] := true;
        endif;
      endif;
    endfor;

    -- stage 2 takes the rotating entry, or the FIFO head
    nx.s2.stale := false;
    nx.s3_younger := rotate & st.s2.valid & !st.s3_younger;
    if rotate then
      nx.s2.valid := true;
      nx.s2.item := st.s3.item;
      nx.s2.phase := !st.s3.redo;
      for w: way_t do
        nx.s2.free0[w] := !st.s3.redo & st.s3.free[w];
      endfor;
      if s3_update() then
        if st.s3.redo then
          nx.s2.row := st.bucket[st.hash0[st.s3.item.key]];
        else
          nx.s2.row := st.bucket[other_bucket(st.hash0[st.s3.item.key])];
        endif;
      else
        undefine nx.s2.row;
      endif;
    elsif pop then
      nx.s2.valid := true;
      nx.s2.item := st.head;
      nx.s2.phase := false;
      for w: way_t do
        nx.s2.free0[w] := false;
      endfor;
      if st.head.kind = UPDATE then
        nx.s2.row := st.bucket[st.hash0[st.head.key]];
      else
        undefine nx.s2.row;
      endif;
    else
      nx.s2.valid := false;
      undefine nx.s2.item;
      undefine nx.s2.phase;
      undefine nx.s2.row;
      for w: way_t do
        nx.s2.free0[w] := false;
      endfor;
    endif;
  endif;

  -- ranks and marker counts of the entries still in flight
  if !frozen & commit then
    if nx.s2.valid & nx.s2.item.kind = UPDATE & !(pop & !rotate) then
      if nx.s2.item.key = k then
        nx.s2.item.rank := nx.s2.item.rank - 1;
      endif;
    endif;
    if nx.s3.valid & nx.s3.item.kind = UPDATE then
      if nx.s3.item.key = k then
        nx.s3.item.rank := nx.s3.item.rank - 1;
      endif;
    endif;
  endif;
  if marker_valid then
    if nx.s2.valid & !(pop & !rotate) then
      if nx.s2.item.markers > 0 then
        nx.s2.item.markers := nx.s2.item.markers - 1;
      endif;
    endif;
    if nx.s3.valid then
      if nx.s3.item.markers > 0 then
        nx.s3.item.markers := nx.s3.item.markers - 1;
      endif;
    endif;
  endif;
  if pop then
    nx.s2.item.markers := nx.markers_in_flight;
    if st.head.kind = UPDATE then
      nx.s2.item.rank := nx.in_flight[st.head.key];
      nx.in_flight[st.head.key] := nx.in_flight[st.head.key] + 1;
    else
      nx.markers_in_flight := nx.markers_in_flight + 1;
    endif;
  endif;

  -- FIFO head
  if arrive then
    nx.head_valid := true;
    nx.head := input;
    if input.kind = UPDATE then
      nx.updates_left := st.updates_left - 1;
    elsif input.kind = FRAME then
      nx.frames_left := st.frames_left - 1;
    else
      nx.flushes_left := st.flushes_left - 1;
    endif;
  elsif pop then
    nx.head_valid := false;
    undefine nx.head;
  endif;

  -- sequencer operation
  if start then
    nx.op_victim := start_victim;
    nx.op_alloc := start_alloc;
    nx.op_reason := start_reason;
    nx.op_block := start_block;
    if start_victim then
      nx.victim_bucket := st.tail_word.bucket;
      nx.victim_way := st.tail_word.way;
    else
      undefine nx.victim_bucket;
      undefine nx.victim_way;
    endif;
    if start_alloc then
      nx.op_key := st.s3.item.key;
      nx.op_bucket := alloc_bucket;
      nx.op_way := alloc_way;
      if !start_victim then
        nx.free[st.free_first] := false;
      endif;
    else
      undefine nx.op_key;
      undefine nx.op_bucket;
      undefine nx.op_way;
      nx.free[st.lru_tail] := true;
    endif;
  endif;

  -- V0, victim entry read and invalidated through its back-pointer
  if st.seq = S_V0 & st.op_victim then
    alias e: st.bucket[st.victim_bucket][st.victim_way] do
      if !e.valid then
        error "victim back-pointer names an empty slot";
      endif;
      if e.block != st.op_block then
        error "victim back-pointer names another block's entry";
      endif;
      nx.header_key := e.key;
      nx.header_value := st.expected[e.key];
      nx.expected[e.key] := 0;
    endalias;
    nx.bucket[st.victim_bucket][st.victim_way].valid := false;
    undefine nx.bucket[st.victim_bucket][st.victim_way].key;
    undefine nx.bucket[st.victim_bucket][st.victim_way].block;
  endif;

  -- V1, new entry and victim copy while the block is zeroed
  if st.seq = S_V1 then
    if st.op_alloc then
      if st.bucket[st.op_bucket][st.op_way].valid then
        error "allocation overwrote a valid entry";
      endif;
      nx.bucket[st.op_bucket][st.op_way].valid := true;
      nx.bucket[st.op_bucket][st.op_way].key := st.op_key;
      nx.bucket[st.op_bucket][st.op_way].block := st.op_block;
      nx.pool[st.op_block] := 0;
    endif;
    if st.op_victim then
      if st.evict_busy then
        error "eviction buffer overwritten";
      endif;
      if st.pool[st.op_block] != st.header_value then
        error "evicted packet does not carry the block's updates";
      endif;
      nx.evict_busy := true;
      undefine nx.header_key;
      undefine nx.header_value;
      if !st.op_alloc then
        undefine nx.pool[st.op_block];
      endif;
    endif;
  endif;

  if st.seq = S_V3 & st.op_victim then
    nx.evict_full := true;
  endif;
  if st.seq = S_V3 then
    undefine nx.op_victim;
    undefine nx.op_alloc;
    undefine nx.op_reason;
    undefine nx.victim_bucket;
    undefine nx.victim_way;
    undefine nx.op_block;
    undefine nx.op_key;
    undefine nx.op_bucket;
    undefine nx.op_way;
  endif;

  -- eviction buffer empties over credits, as blk_ allows
  if drain then
    nx.evict_busy := false;
    nx.evict_full := false;
  endif;

  -- flush
  if finish_flush then
    nx.flush_active := false;
    for b: block_t do
      if !st.free[b] then
        error "flush done with a block still resident";
      endif;
    endfor;
  endif;

  -- free list lookahead and idle tail check, one cycle behind
  nx.free_any := exists b: block_t do st.free[b] endexists;
  found := false;
  undefine nx.free_first;
  for b: block_t do
    if !found & st.free[b] then
      nx.free_first := b;
      found := true;
    endif;
  endfor;
  if st.lru_count != 0 then
    nx.tail_old := (st.frame - st.tail_word.stamp + STAMPS) % STAMPS > IDLE_FRAMES;
    nx.tail_seen := st.lru_tail;
  else
    nx.tail_old := false;
    undefine nx.tail_seen;
  endif;

  -- LRU engine port schedule
  ram_en := false;
  ram_we := false;
  undefine ram_addr;
  undefine ram_data;
  move_write := false;
  move_done := false;
  nx.load_tail := false;
  if st.lru_count != 0 & !isundefined(st.move) then
    at_head := st.move = st.lru_head;
    at_tail := st.move = st.lru_tail;
  else
    at_head := false;
    at_tail := false;
  endif;
  switch st.lru
  case L_IDLE:
    if !empty then
      nx.lru := L_MOVE_READ_X;
    endif;
  case L_UNLINK:
    if st.lru_count > 1 then
      ram_en := true;
      ram_addr := st.tail_word.prev;
    endif;
    if st.link_op then
      nx.lru := L_LINK_WRITE;
    else
      nx.lru := L_TAIL_LOAD;
    endif;
  case L_TAIL_LOAD:
    nx.lru := L_IDLE;
  case L_LINK_WRITE:
    ram_en := true;
    ram_we := true;
    ram_addr := st.link_block;
    undefine ram_data.prev;
    if st.lru_count != 0 then
      ram_data.next := st.lru_head;
    endif;
    ram_data.bucket := st.link_bucket;
    ram_data.way := st.link_way;
    ram_data.stamp := st.frame;
    if st.lru_count = 0 then
      nx.lru := L_IDLE;
    else
      nx.lru := L_LINK_READ_HEAD;
    endif;
  case L_LINK_READ_HEAD:
    ram_en := true;
    ram_addr := st.lru_head;
    nx.lru := L_LINK_WRITE_HEAD;
  case L_LINK_WRITE_HEAD:
    ram_en := true;
    ram_we := true;
    ram_addr := st.lru_head;
    ram_data := st.link_read;
    ram_data.prev := st.link_block;
    nx.lru := L_IDLE;
  case L_MOVE_READ_X:
    ram_en := true;
    ram_addr := st.move;
    nx.lru := L_MOVE_READ_PREV;
  case L_MOVE_READ_PREV:
    if at_head then
      nx.lru := L_MOVE_WRITE_X;
    else
      ram_en := true;
      ram_addr := st.link_read.prev;
      nx.lru := L_MOVE_WRITE_PREV;
    endif;
  case L_MOVE_WRITE_PREV:
    if at_tail then
      nx.lru := L_MOVE_WRITE_X;
    else
      ram_en := true;
      ram_we := true;
      ram_addr := st.move_word.prev;
      ram_data := st.link_read;
      ram_data.next := st.move_word.next;
      move_write := true;
      nx.lru := L_MOVE_READ_NEXT;
    endif;
  case L_MOVE_READ_NEXT:
    ram_en := true;
    ram_addr := st.move_word.next;
    nx.lru := L_MOVE_WRITE_NEXT;
  case L_MOVE_WRITE_NEXT:
    ram_en := true;
    ram_we := true;
    ram_addr := st.move_word.next;
    ram_data := st.link_read;
    ram_data.prev := st.move_word.prev;
    nx.lru := L_MOVE_WRITE_X;
  case L_MOVE_WRITE_X:
    ram_en := true;
    ram_we := true;
    ram_addr := st.move;
    move_write := true;
    ram_data := st.move_word;
    ram_data.stamp := st.frame;
    if at_head then
      move_done := true;
      nx.lru := L_IDLE;
    else
      undefine ram_data.prev;
      ram_data.next := st.lru_head;
      nx.lru := L_MOVE_READ_HEAD;
    endif;
  case L_MOVE_READ_HEAD:
    ram_en := true;
    ram_addr := st.lru_head;
    nx.lru := L_MOVE_WRITE_HEAD;
  case L_MOVE_WRITE_HEAD:
    ram_en := true;
    ram_we := true;
    ram_addr := st.lru_head;
    ram_data := st.link_read;
    ram_data.prev := st.move;
    move_done := true;
    nx.lru := L_IDLE;
  endswitch;

  -- A claimed list change replaces whatever the engine was about to do.
  if start then
    if !ready then
      error "list change claimed while the LRU engine is not ready";
    endif;
    ram_we := false;
    move_write := false;
    move_done := false;
    if start_victim then
      nx.lru := L_UNLINK;
    else
      nx.lru := L_LINK_WRITE;
    endif;
    nx.link_op := start_alloc;
    nx.link_block := start_block;
    if start_alloc then
      nx.link_bucket := alloc_bucket;
      nx.link_way := alloc_way;
    else
      undefine nx.link_bucket;
      undefine nx.link_way;
    endif;
  endif;

  -- macro port: the read data is only valid in the cycle after a read
  if ram_en & ram_we then
    nx.links[ram_addr] := ram_data;
  endif;
  if ram_en & !ram_we then
    nx.link_read := st.links[ram_addr];
  else
    undefine nx.link_read;
  endif;

  if start | move_done then
    nx.committed := false;
  elsif move_write then
    nx.committed := true;
  endif;

  -- list ends and length
  if st.lru = L_UNLINK then
    nx.lru_count := st.lru_count - 1;
    if st.lru_count > 1 then
      nx.lru_tail := st.tail_word.prev;
      nx.load_tail := true;
    else
      undefine nx.lru_head;
      undefine nx.lru_tail;
      undefine nx.tail_word;
    endif;
  endif;
  if st.lru = L_LINK_WRITE then
    nx.lru_count := st.lru_count + 1;
    if st.lru_count = 0 then
      nx.lru_head := st.link_block;
      nx.lru_tail := st.link_block;
    endif;
  endif;
  if st.lru = L_LINK_WRITE_HEAD then
    nx.lru_head := st.link_block;
  endif;
  if st.lru = L_MOVE_WRITE_X & !start & !at_head & at_tail then
    nx.lru_tail := st.move_word.prev;
  endif;
  if st.lru = L_MOVE_WRITE_HEAD then
    nx.lru_head := st.move;
  endif;

  -- tail word copy, kept equal to the macro on every write to the tail
  if st.load_tail then
    nx.tail_word := st.link_read;
  endif;
  if st.lru = L_LINK_WRITE & st.lru_count = 0 then
    nx.tail_word := ram_data;
  endif;
  if ram_en & ram_we & st.lru_count != 0 & st.lru != L_LINK_WRITE then
    if ram_addr = st.lru_tail then
      nx.tail_word := ram_data;
    endif;
  endif;
  if st.lru = L_MOVE_WRITE_X & ram_we & !at_head & at_tail then
    nx.tail_word := st.prev_word;
  endif;

  -- move registers
  if st.lru = L_IDLE then
    undefine nx.move;
    found := false;
    for b: block_t do
      if !found & st.pending[b] then
        nx.move := b;
        found := true;
      endif;
    endfor;
  endif;
  if st.lru = L_MOVE_READ_PREV then
    nx.move_word := st.link_read;
    undefine nx.move_word.stamp;
  endif;
  if st.lru = L_MOVE_WRITE_PREV then
    nx.prev_word := st.link_read;
  endif;
  if nx.lru = L_IDLE then
    undefine nx.move_word;
    undefine nx.prev_word;
  endif;

  -- touched and pending vectors
  if frame_advance then
    for b: block_t do
      nx.touched[b] := false;
    endfor;
  endif;
  if move_done then
    nx.pending[st.move] := false;
  endif;
  if start then
    nx.touched[start_block] := start_alloc;
    nx.pending[start_block] := false;
  endif;
  if touch then
    nx.touched[block] := true;
    nx.pending[block] := true;
  endif;

  -- deadlock watchdog, counting cycles with work, no progress and blk_ not holding the buffer
  progress := pop | (!frozen & commit) | marker_valid | start | finish_flush | move_done;
  busy := st.head_valid | st.s2.valid | st.s3.valid | st.s4.valid | st.s5.valid
          | st.seq != S_IDLE | st.lru != L_IDLE | !empty | st.flush_active | st.tail_old;
  if !busy | progress then
    nx.stall := 0;
  elsif !(st.evict_full & !drain) then
    if st.stall + 1 = STALL_LIMIT then
      error "no progress: deadlock or livelock";
    endif;
    nx.stall := st.stall + 1;
  endif;

  st := nx;
end;

-- Start-up: the bucket clear is done, the free list is full and the list is empty

startstate "out of reset"
var i: 0..KEYS;
begin
  undefine st;
  st.head_valid := false;
  st.updates_left := UPDATES;
  st.frames_left := FRAME_MARKERS;
  st.flushes_left := FLUSH_MARKERS;
  st.markers_in_flight := 0;
  st.s2.valid := false;
  st.s2.stale := false;
  st.s3.valid := false;
  st.s3.redo := false;
  st.s3_younger := false;
  st.s4.valid := false;
  st.s5.valid := false;
  for w: way_t do
    st.s2.free0[w] := false;
    st.s3.free0[w] := false;
    st.s3.hit[w] := false;
    st.s3.free[w] := false;
  endfor;
  for b: bucket_t do
    for w: way_t do
      st.bucket[b][w].valid := false;
    endfor;
  endfor;
  st.frame := 0;
  st.seq := S_IDLE;
  st.flush_active := false;
  for b: block_t do
    st.free[b] := true;
    st.touched[b] := false;
    st.pending[b] := false;
  endfor;
  st.free_any := true;
  st.free_first := 0;
  st.tail_old := false;
  st.evict_busy := false;
  st.evict_full := false;
  st.lru := L_IDLE;
  st.lru_count := 0;
  st.load_tail := false;
  st.committed := false;
  i := 0;
  for k: key_t do
    st.hash0[k] := i % BUCKETS;
    st.expected[k] := 0;
    st.in_flight[k] := 0;
    i := i + 1;
  endfor;
  st.stall := 0;
end;

-- Inputs. An item lands in the FIFO head when the head is empty or leaves in this cycle, and
-- the eviction buffer empties in any cycle after its last word is in.

ruleset drain: boolean do
  rule "no arrival"
    !drain | st.evict_full
  ==>
  var none: item_t;
  begin
    undefine none;
    clock(false, none, drain);
  end;

  ruleset key: key_t do
    rule "update arrives"
      (!drain | st.evict_full) & st.updates_left > 0 & (!st.head_valid | issue())
    ==>
    var it: item_t;
    begin
      it.kind := UPDATE;
      it.key := key;
      it.rank := 0;
      it.markers := 0;
      clock(true, it, drain);
    end;
  endruleset;

  rule "frame marker arrives"
    (!drain | st.evict_full) & st.frames_left > 0 & (!st.head_valid | issue())
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := FRAME;
    it.rank := 0;
    it.markers := 0;
    clock(true, it, drain);
  end;

  rule "flush marker arrives"
    (!drain | st.evict_full) & st.flushes_left > 0 & (!st.head_valid | issue())
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := FLUSH;
    it.rank := 0;
    it.markers := 0;
    clock(true, it, drain);
  end;
endruleset;

-- Ownership

function block_entries(b: block_t): 0..BUCKETS*WAYS;
var n: 0..BUCKETS*WAYS;
begin
  n := 0;
  for b0: bucket_t do
    for w0: way_t do
      if st.bucket[b0][w0].valid then
        if st.bucket[b0][w0].block = b then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function key_entries(k: key_t): 0..BUCKETS*WAYS;
var n: 0..BUCKETS*WAYS;
begin
  n := 0;
  for b0: bucket_t do
    for w0: way_t do
      if st.bucket[b0][w0].valid then
        if st.bucket[b0][w0].key = k then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "a pool block has at most one entry"
  forall b: block_t do block_entries(b) <= 1 endforall;

invariant "a key has at most one entry"
  forall k: key_t do key_entries(k) <= 1 endforall;

invariant "a free block has no entry"
  st.seq != S_V0 -> forall b: block_t do st.free[b] -> block_entries(b) = 0 endforall;

-- Data

invariant "a key without an entry holds no updates"
  forall k: key_t do key_entries(k) = 0 -> st.expected[k] = 0 endforall;

-- LRU list, checked whenever the engine and the sequencer are idle

function list_ok(): boolean;
var at: block_t;
var seen: array [block_t] of boolean;
var steps: count_t;
var resident: count_t;
begin
  resident := 0;
  for b: block_t do
    seen[b] := false;
    if !st.free[b] then
      resident := resident + 1;
    endif;
  endfor;
  if resident != st.lru_count then
    return false;
  endif;
  if st.lru_count = 0 then
    return true;
  endif;
  at := st.lru_head;
  steps := 1;
  while true do
    if seen[at] | st.free[at] then
      return false;
    endif;
    seen[at] := true;
    if isundefined(st.links[at].bucket) | isundefined(st.links[at].way) then
      return false;
    endif;
    alias e: st.bucket[st.links[at].bucket][st.links[at].way] do
      if !e.valid then
        return false;
      endif;
      if e.block != at then
        return false;
      endif;
    endalias;
    if steps = st.lru_count then
      if at != st.lru_tail then
        return false;
      endif;
      if st.tail_word.bucket != st.links[at].bucket | st.tail_word.way != st.links[at].way
         | st.tail_word.stamp != st.links[at].stamp then
        return false;
      endif;
      if st.lru_count > 1 then
        if st.tail_word.prev != st.links[at].prev then
          return false;
        endif;
      endif;
      return true;
    endif;
    if isundefined(st.links[at].next) then
      return false;
    endif;
    if isundefined(st.links[st.links[at].next].prev) then
      return false;
    endif;
    if st.links[st.links[at].next].prev != at then
      return false;
    endif;
    at := st.links[at].next;
    steps := steps + 1;
  endwhile;
end;

invariant "every resident block is on the list from head to tail"
  (st.lru = L_IDLE & (st.seq = S_IDLE | st.seq = S_WAIT)) -> list_ok();
