-- Cycle model of the lookup and drain pipeline and the metadata caches

const
  -- Data lines 0 and 1 share metadata line 0, data line 2 uses metadata line 1
  DATA_LINES: 3;
  META_LINES: 2;
  WAYS: 2;
  WB_LINES: 3;
  SLOTS: 2;
  MISS_ENTRIES: 2;
  REQUESTS: 3;
  FOREIGN_FILLS: 1;
  KEYSTREAM_DELAY: 1;
  MAC_DELAY: 2;

  -- A nonzero FAULT breaks one rule on purpose (see run.sh)
  FAULT: 0;
  FAULT_NO_COUNTER_FORWARD: 1;
  FAULT_NO_PINS: 2;
  FAULT_TAG_AT_COMMAND: 3;
  FAULT_TAG_FROM_LOOKUP: 4;
  FAULT_DRAIN_START_ORDER: 5;
  FAULT_FILL_BEFORE_WRITE_BACK: 6;
  FAULT_WRITE_PASSES_READ: 7;
  FAULT_MISS_TABLE_STALL: 8;
  FAULT_FREE_AT_TAG: 9;
  FAULT_REPLAY_BEHIND_YOUNGER: 10;

  -- Nonzero checks that every request can still complete from every state (slow)
  PROGRESS: 0;

  COUNTER: 0;
  MAC: 1;
  OTHER_LINE: META_LINES;

type
  data_line_t: 0..DATA_LINES-1;
  meta_line_t: 0..META_LINES;
  word_t: 0..1;
  way_t: 0..WAYS-1;
  cache_id_t: 0..1;
  wb_t: 0..WB_LINES-1;
  slot_t: 0..SLOTS-1;
  miss_t: 0..MISS_ENTRIES-1;
  seq_t: 0..REQUESTS-1;
  value_t: 0..REQUESTS;
  owner_t: 0..WB_LINES+SLOTS;
  timer_t: 0..MAC_DELAY;

  entry_t: array[word_t] of value_t;

  way_state_t: enum { EMPTY, FILL_WAIT, FILLING, VALID };
  way_rec_t: record
    state: way_state_t;
    line: meta_line_t;
    dirty: boolean;
    pins: 0..WB_LINES;
    data: entry_t;
    sample: entry_t;
  end;

  write_back_t: record
    valid: boolean;
    line: meta_line_t;
    data: entry_t;
  end;

  cache_t: record
    way: array[way_t] of way_rec_t;
    lru: way_t;
    write_back: write_back_t;
  end;

  op_kind_t: enum { READ, MERGE, WRITE };
  op_t: record
    valid: boolean;
    replay: boolean;
    kind: op_kind_t;
    owner: owner_t;
    line: data_line_t;
    way: array[cache_id_t] of way_t;
    entry: array[cache_id_t] of entry_t;
  end;

  line_state_t: enum { FREE, OPEN, CLOSED, MERGE_REQUEST, MERGE_LOOKUP, MERGE_COMMAND,
                       MERGE_WAIT, WRITE_REQUEST, WRITE_LOOKUP, ENCRYPT };
  wb_line_t: record
    state: line_state_t;
    seq: seq_t;
    line: data_line_t;
    partial: boolean;
    previous: value_t;
    counter: value_t;
    mac_way: way_t;
    lookup_entry: entry_t;
    keystream: timer_t;
    mac: timer_t;
    commanded: boolean;
    tagged: boolean;
  end;

  read_state_t: enum { EMPTY_SLOT, HAZARD, LOOKUP, COMMAND, WAIT, DONE };
  read_t: record
    state: read_state_t;
    seq: seq_t;
    line: data_line_t;
    previous: value_t;
    counter: value_t;
    tag: value_t;
    sample: value_t;
  end;

  merge_t: record
    sample: value_t;
  end;

  tag_unit_t: record
    busy: boolean;
    owner: wb_t;
    entry: entry_t;
  end;

  request_kind_t: enum { NO_REQUEST, READ_REQUEST, FULL_WRITE, PARTIAL_WRITE };
  request_t: record
    kind: request_kind_t;
    line: data_line_t;
  end;

var
  -- front end
  issued: 0..REQUESTS;
  next_request: request_t;

  -- block
  cache: array[cache_id_t] of cache_t;
  s1: op_t;
  s2: op_t;
  s3: op_t;
  miss: array[miss_t] of op_t;
  miss_count: 0..MISS_ENTRIES;
  wb: array[wb_t] of wb_line_t;
  rob: array[slot_t] of read_t;
  rob_head: slot_t;
  rob_count: 0..SLOTS;
  merge: merge_t;
  tag_queue: array[wb_t] of wb_t;
  tag_queue_count: 0..WB_LINES;
  tag_unit: tag_unit_t;
  foreign_fills: 0..FOREIGN_FILLS;

  -- memory behind the scheduler
  memory_meta: array[cache_id_t] of array[meta_line_t] of entry_t;
  memory_data: array[data_line_t] of value_t;

  -- reference
  last_line: array[data_line_t] of value_t;
  line_counter: array[seq_t] of value_t;
  assigned: array[data_line_t] of value_t;
  last_command: array[data_line_t] of value_t;
  last_tag: array[data_line_t] of value_t;

  -- flips at the end of a run, so that the end state does not count as a deadlock
  finished: boolean;

-- Helpers

function meta_of(d: data_line_t): meta_line_t;
begin
  if d = 2 then return 1; end;
  return 0;
end;

function word_of(d: data_line_t): word_t;
begin
  if d = 1 then return 1; end;
  return 0;
end;

function wb_in_use(): 0..WB_LINES+SLOTS;
var n: 0..WB_LINES+SLOTS;
begin
  n := rob_count;
  for l: wb_t do
    if wb[l].state != FREE then n := n + 1; end;
  end;
  return n;
end;

function merge_busy(): boolean;
begin
  return exists l: wb_t do
    wb[l].state = MERGE_LOOKUP | wb[l].state = MERGE_COMMAND | wb[l].state = MERGE_WAIT
  end;
end;

function hit_way(c: cache_id_t; m: meta_line_t): 0..WAYS;
begin
  for w: way_t do
    if cache[c].way[w].state = VALID & cache[c].way[w].line = m then return w; end;
  end;
  return WAYS;
end;

function fill_pending(c: cache_id_t; m: meta_line_t): boolean;
begin
  return exists w: way_t do
    (cache[c].way[w].state = FILL_WAIT | cache[c].way[w].state = FILLING)
    & cache[c].way[w].line = m
  end;
end;

function resident(m: meta_line_t): boolean;
begin
  return hit_way(COUNTER, m) < WAYS & hit_way(MAC, m) < WAYS;
end;

-- A line that must finish before a read or merge read of d looks up
function older_write_pending(d: data_line_t; seq: seq_t): boolean;
begin
  return exists l: wb_t do
    wb[l].state != FREE & wb[l].line = d & wb[l].seq < seq
    & !(FAULT = FAULT_TAG_AT_COMMAND & wb[l].state = ENCRYPT & wb[l].commanded)
  end;
end;

function older_read_unissued(d: data_line_t; seq: seq_t): boolean;
begin
  return exists s: slot_t do
    (rob[s].state = HAZARD | rob[s].state = LOOKUP | rob[s].state = COMMAND)
    & rob[s].line = d & rob[s].seq < seq
  end;
end;

-- Drain order by start alone, kept only for the fault run
function older_write_undrained(d: data_line_t; seq: seq_t): boolean;
begin
  return exists l: wb_t do
    (wb[l].state = OPEN | wb[l].state = CLOSED) & wb[l].line = d & wb[l].seq < seq
  end;
end;

-- Ghost view of an update that still has to land in a way
function update_pending(c: cache_id_t; w: way_t): boolean;
begin
  if c = COUNTER then
    return (s2.valid & s2.kind = WRITE & s2.way[COUNTER] = w)
         | (s3.valid & s3.kind = WRITE & s3.way[COUNTER] = w);
  end;
  return exists l: wb_t do
    wb[l].state = ENCRYPT & !wb[l].tagged & wb[l].mac_way = w
  end
  | (s2.valid & s2.kind = WRITE & s2.way[MAC] = w)
  | (s3.valid & s3.kind = WRITE & s3.way[MAC] = w);
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_line(l: wb_t);
begin
  undefine wb[l];
  wb[l].state := FREE;
end;

-- Victim for a fill: an empty way, else the least recently used way that is free to go
procedure allocate(c: cache_id_t; m: meta_line_t; var done: boolean);
var victim: 0..WAYS;
begin
  done := false;
  victim := WAYS;
  for w: way_t do
    if victim = WAYS & cache[c].way[w].state = EMPTY then victim := w; end;
  end;
  if victim = WAYS then
    for w: way_t do
      if cache[c].way[w].state = VALID
         & (cache[c].way[w].pins = 0 | FAULT = FAULT_NO_PINS)
         & (victim = WAYS | w = cache[c].lru) then
        victim := w;
      end;
    end;
  end;
  if victim < WAYS then
    alias v: cache[c].way[victim] do
      if v.state = VALID & v.dirty & cache[c].write_back.valid then
        return;
      end;
      if v.state = VALID then
        assert !update_pending(c, victim) "way evicted with an update pending";
      end;
      if v.state = VALID & v.dirty then
        cache[c].write_back.valid := true;
        cache[c].write_back.line := v.line;
        cache[c].write_back.data := v.data;
      end;
      -- the old data stays in the macro until the fill returns
      undefine v.sample;
      v.state := FILL_WAIT;
      v.line := m;
      v.dirty := false;
      v.pins := 0;
      cache[c].lru := (victim + 1) % WAYS;
      done := true;
    end;
  end;
end;

procedure request_fills(m: meta_line_t);
var done: boolean;
begin
  for c: cache_id_t do
    if hit_way(c, m) = WAYS & !fill_pending(c, m) then
      allocate(c, m, done);
    end;
  end;
end;

startstate "reset"
begin
  issued := 0;
  undefine next_request;
  next_request.kind := NO_REQUEST;
  for c: cache_id_t do
    undefine cache[c];
    for w: way_t do
      cache[c].way[w].state := EMPTY;
    end;
    cache[c].lru := 0;
    cache[c].write_back.valid := false;
    for m: meta_line_t do
      for i: word_t do memory_meta[c][m][i] := 0; end;
    end;
  end;
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  for i: miss_t do clear_op(miss[i]); end;
  miss_count := 0;
  for l: wb_t do clear_line(l); end;
  for s: slot_t do
    undefine rob[s];
    rob[s].state := EMPTY_SLOT;
  end;
  rob_head := 0;
  rob_count := 0;
  undefine merge;
  undefine tag_queue;
  tag_queue_count := 0;
  undefine tag_unit;
  tag_unit.busy := false;
  foreign_fills := 0;
  for d: data_line_t do
    memory_data[d] := 0;
    last_line[d] := 0;
    assigned[d] := 0;
    last_command[d] := 0;
    last_tag[d] := 0;
  end;
  for i: seq_t do line_counter[i] := 0; end;
  finished := false;
end;

-- One clock cycle. The parameters are what the front end and the scheduler do in it.

procedure cycle(ready: boolean; drain: boolean; returning: 0..SLOTS+1+2*WAYS);
var m: meta_line_t;
var hit: array[cache_id_t] of 0..WAYS;
var s1_next: op_t;
var s1_stall: boolean;
var expected: value_t;
var sent: boolean;
var found: boolean;
var pick: wb_t;
var s: slot_t;
var counter_entry: entry_t;
var counter_write: boolean;
begin
  clear_op(s1_next);
  s1_stall := false;
  counter_write := false;

  -- stage 2 reads the hit ways
  if s2.valid then
    for c: cache_id_t do
      s2.entry[c] := cache[c].way[s2.way[c]].data;
    end;
  end;

  -- stage 1 compares tags, pins the ways of a write or parks the lookup
  if s1.valid then
    m := meta_of(s1.line);
    for c: cache_id_t do hit[c] := hit_way(c, m); end;
    -- a replay is the oldest lookup of its line, so it never waits behind the others
    if hit[COUNTER] < WAYS & hit[MAC] < WAYS
       & ((s1.replay & FAULT != FAULT_REPLAY_BEHIND_YOUNGER)
          | !(exists i: miss_t do i < miss_count & meta_of(miss[i].line) = m end)) then
      s1_next := s1;
      for c: cache_id_t do
        s1_next.way[c] := hit[c];
        cache[c].lru := (hit[c] + 1) % WAYS;
        if s1.kind = WRITE then
          cache[c].way[hit[c]].pins := cache[c].way[hit[c]].pins + 1;
        end;
      end;
    elsif miss_count < MISS_ENTRIES then
      if s1.replay & FAULT != FAULT_REPLAY_BEHIND_YOUNGER then
        for i: miss_t do
          if MISS_ENTRIES - 1 - i >= 1 & MISS_ENTRIES - 1 - i <= miss_count then
            miss[MISS_ENTRIES - 1 - i] := miss[MISS_ENTRIES - 2 - i];
          end;
        end;
        miss[0] := s1;
        miss[0].replay := false;
      else
        miss[miss_count] := s1;
        miss[miss_count].replay := false;
      end;
      miss_count := miss_count + 1;
      request_fills(m);
    else
      s1_stall := true;
    end;
  end;

  -- stage 3 takes the values, a write increments its counter
  if s3.valid then
    alias d: s3.line do
    if s3.kind = WRITE then
      alias l: wb[s3.owner] do
        counter_entry := s3.entry[COUNTER];
        l.counter := counter_entry[word_of(d)] + 1;
        assert l.counter = assigned[d] + 1 "two writes of one line with one counter";
        assigned[d] := l.counter;
        line_counter[l.seq] := l.counter;
        counter_entry[word_of(d)] := l.counter;
        cache[COUNTER].way[s3.way[COUNTER]].data := counter_entry;
        cache[COUNTER].way[s3.way[COUNTER]].dirty := true;
        cache[COUNTER].way[s3.way[COUNTER]].pins := cache[COUNTER].way[s3.way[COUNTER]].pins - 1;
        counter_write := true;
        l.mac_way := s3.way[MAC];
        l.lookup_entry := s3.entry[MAC];
        l.keystream := KEYSTREAM_DELAY;
        l.mac := MAC_DELAY;
        l.commanded := false;
        l.tagged := false;
        l.state := ENCRYPT;
      end;
    else
      if s3.kind = READ then
        expected := rob[s3.owner - WB_LINES].previous;
      else
        expected := wb[s3.owner].previous;
      end;
      if expected > 0 then expected := line_counter[expected - 1]; end;
      assert s3.entry[COUNTER][word_of(d)] = expected "lookup took a stale counter";
      assert s3.entry[MAC][word_of(d)] = expected "lookup took a stale tag";
      if s3.kind = READ then
        rob[s3.owner - WB_LINES].counter := s3.entry[COUNTER][word_of(d)];
        rob[s3.owner - WB_LINES].tag := s3.entry[MAC][word_of(d)];
        rob[s3.owner - WB_LINES].state := COMMAND;
      else
        wb[s3.owner].state := MERGE_COMMAND;
      end;
    end;
    end;
  end;

  -- a counter write in stage 3 is forwarded to a read of the same way in stage 2
  if counter_write & s2.valid & FAULT != FAULT_NO_COUNTER_FORWARD
     & s2.way[COUNTER] = s3.way[COUNTER] then
    s2.entry[COUNTER] := counter_entry;
  end;
  clear_op(s3);

  -- tag updates, read-modify-write in order
  if tag_unit.busy then
    alias l: wb[tag_unit.owner] do
      assert l.seq >= last_tag[l.line] "updates of one line out of order";
      last_tag[l.line] := l.seq;
      tag_unit.entry[word_of(l.line)] := l.counter;
      cache[MAC].way[l.mac_way].data := tag_unit.entry;
      cache[MAC].way[l.mac_way].dirty := true;
      cache[MAC].way[l.mac_way].pins := cache[MAC].way[l.mac_way].pins - 1;
      l.tagged := true;
      if l.commanded | FAULT = FAULT_FREE_AT_TAG then clear_line(tag_unit.owner); end;
    end;
    undefine tag_unit;
    tag_unit.busy := false;
  elsif tag_queue_count > 0 then
    tag_unit.busy := true;
    tag_unit.owner := tag_queue[0];
    if FAULT = FAULT_TAG_FROM_LOOKUP then
      tag_unit.entry := wb[tag_queue[0]].lookup_entry;
    else
      tag_unit.entry := cache[MAC].way[wb[tag_queue[0]].mac_way].data;
    end;
    for i: wb_t do
      if i + 1 < tag_queue_count then tag_queue[i] := tag_queue[i + 1]; end;
    end;
    tag_queue_count := tag_queue_count - 1;
    undefine tag_queue[tag_queue_count];
  end;

  -- fills for parked lookups that still lack a way
  for i: miss_t do
    if i < miss_count then request_fills(meta_of(miss[i].line)); end;
  end;

  -- read data from the scheduler
  if returning > 0 then
    if returning <= SLOTS then
      alias r: rob[returning - 1] do
        assert r.sample = r.counter & r.tag = r.counter "read got data of another write";
        r.state := DONE;
      end;
    elsif returning = SLOTS + 1 then
      for l: wb_t do
        if wb[l].state = MERGE_WAIT then
          assert wb[l].previous = 0 | merge.sample = line_counter[wb[l].previous - 1]
            "read got data of another write";
          wb[l].state := WRITE_REQUEST;
        end;
      end;
      undefine merge;
    else
      alias v: cache[(returning - SLOTS - 2) / WAYS].way[(returning - SLOTS - 2) % WAYS] do
        v.state := VALID;
        v.data := v.sample;
        undefine v.sample;
      end;
    end;
  end;

  -- one command east per cycle when the scheduler is ready
  if ready then
    sent := false;
    if FAULT != FAULT_FILL_BEFORE_WRITE_BACK then
      for c: cache_id_t do
        if !sent & cache[c].write_back.valid then
          if cache[c].write_back.line != OTHER_LINE then
            memory_meta[c][cache[c].write_back.line] := cache[c].write_back.data;
          end;
          undefine cache[c].write_back;
          cache[c].write_back.valid := false;
          sent := true;
        end;
      end;
    end;
    for c: cache_id_t do
      for v: way_t do
        if !sent & cache[c].way[v].state = FILL_WAIT then
          cache[c].way[v].sample := memory_meta[c][cache[c].way[v].line];
          cache[c].way[v].state := FILLING;
          sent := true;
        end;
      end;
    end;
    for c: cache_id_t do
      if !sent & cache[c].write_back.valid then
        if cache[c].write_back.line != OTHER_LINE then
          memory_meta[c][cache[c].write_back.line] := cache[c].write_back.data;
        end;
        undefine cache[c].write_back;
        cache[c].write_back.valid := false;
        sent := true;
      end;
    end;
    for l: wb_t do
      if !sent & wb[l].state = MERGE_COMMAND then
        merge.sample := memory_data[wb[l].line];
        wb[l].state := MERGE_WAIT;
        sent := true;
      end;
    end;
    for i: slot_t do
      s := (rob_head + i) % SLOTS;
      if !sent & i < rob_count & rob[s].state = COMMAND then
        rob[s].sample := memory_data[rob[s].line];
        rob[s].state := WAIT;
        sent := true;
      end;
    end;
    found := false;
    for l: wb_t do
      if wb[l].state = ENCRYPT & wb[l].keystream = 0 & !wb[l].commanded
         & (!found | wb[l].seq < wb[pick].seq) then
        pick := l;
        found := true;
      end;
    end;
    if !sent & found then
      alias l: wb[pick] do
        assert l.seq >= last_command[l.line] "updates of one line out of order";
        last_command[l.line] := l.seq;
        memory_data[l.line] := l.counter;
        l.commanded := true;
        if l.tagged then clear_line(pick); end;
      end;
    end;
  end;

  -- keystream and MAC latency after the counter lookup
  for l: wb_t do
    if wb[l].state = ENCRYPT then
      if wb[l].keystream > 0 then wb[l].keystream := wb[l].keystream - 1; end;
      if wb[l].mac > 0 then
        wb[l].mac := wb[l].mac - 1;
        if wb[l].mac = 0 then
          tag_queue[tag_queue_count] := l;
          tag_queue_count := tag_queue_count + 1;
        end;
      end;
    end;
  end;

  -- release in request order
  if rob_count > 0 & rob[rob_head].state = DONE then
    undefine rob[rob_head];
    rob[rob_head].state := EMPTY_SLOT;
    rob_head := (rob_head + 1) % SLOTS;
    rob_count := rob_count - 1;
  end;

  -- the oldest line that may drain starts when the policy says so
  if drain then
    found := false;
    for l: wb_t do
      if (wb[l].state = OPEN | wb[l].state = CLOSED)
         & (FAULT = FAULT_DRAIN_START_ORDER | !older_write_pending(wb[l].line, wb[l].seq))
         & (FAULT != FAULT_DRAIN_START_ORDER | !older_write_undrained(wb[l].line, wb[l].seq))
         & (FAULT = FAULT_WRITE_PASSES_READ | !older_read_unissued(wb[l].line, wb[l].seq))
         & (!found | wb[l].seq < wb[pick].seq) then
        pick := l;
        found := true;
      end;
    end;
    if found then
      if wb[pick].partial then
        wb[pick].state := MERGE_REQUEST;
      else
        wb[pick].state := WRITE_REQUEST;
      end;
    end;
  end;

  -- front end
  if next_request.kind = READ_REQUEST then
    if rob_count < SLOTS & wb_in_use() < WB_LINES then
      s := (rob_head + rob_count) % SLOTS;
      rob[s].state := HAZARD;
      rob[s].seq := issued;
      rob[s].line := next_request.line;
      rob[s].previous := last_line[next_request.line];
      rob_count := rob_count + 1;
      for l: wb_t do
        if wb[l].state = OPEN & wb[l].line = next_request.line then wb[l].state := CLOSED; end;
      end;
      issued := issued + 1;
      undefine next_request;
      next_request.kind := NO_REQUEST;
    end;
  elsif next_request.kind != NO_REQUEST then
    found := false;
    for l: wb_t do
      if wb[l].state = OPEN & wb[l].line = next_request.line then
        pick := l;
        found := true;
      end;
    end;
    if found then
      wb[pick].partial := wb[pick].partial & next_request.kind = PARTIAL_WRITE;
      issued := issued + 1;
      undefine next_request;
      next_request.kind := NO_REQUEST;
    elsif wb_in_use() < WB_LINES then
      for l: wb_t do
        if !found & wb[l].state = FREE then
          pick := l;
          found := true;
        end;
      end;
      wb[pick].state := OPEN;
      wb[pick].seq := issued;
      wb[pick].line := next_request.line;
      wb[pick].partial := next_request.kind = PARTIAL_WRITE;
      wb[pick].previous := last_line[next_request.line];
      last_line[next_request.line] := issued + 1;
      issued := issued + 1;
      undefine next_request;
      next_request.kind := NO_REQUEST;
    end;
  end;

  -- pipeline advance and the lookup arbiter
  if s2.valid then s3 := s2; end;
  if s1_next.valid then s2 := s1_next; else clear_op(s2); end;
  if !s1_stall then
    clear_op(s1);
    s1.replay := false;
    found := false;
    for i: miss_t do
      if !found & i < miss_count & resident(meta_of(miss[i].line)) then
        s1 := miss[i];
        s1.replay := true;
        for j: miss_t do
          if j >= i & j + 1 < miss_count then miss[j] := miss[j + 1]; end;
        end;
        miss_count := miss_count - 1;
        clear_op(miss[miss_count]);
        found := true;
      end;
    end;
    -- a new lookup enters only when the miss table can take it
    if FAULT != FAULT_MISS_TABLE_STALL & miss_count = MISS_ENTRIES then
      found := true;
    end;
    for l: wb_t do
      if !found & wb[l].state = MERGE_REQUEST & !merge_busy()
         & !older_write_pending(wb[l].line, wb[l].seq) then
        s1.kind := MERGE;
        s1.owner := l;
        s1.line := wb[l].line;
        wb[l].state := MERGE_LOOKUP;
        found := true;
      end;
    end;
    for l: wb_t do
      if !found & wb[l].state = WRITE_REQUEST then
        s1.kind := WRITE;
        s1.owner := l;
        s1.line := wb[l].line;
        wb[l].state := WRITE_LOOKUP;
        found := true;
      end;
    end;
    for i: slot_t do
      s := (rob_head + i) % SLOTS;
      if !found & i < rob_count & rob[s].state = HAZARD
         & !older_write_pending(rob[s].line, rob[s].seq) then
        s1.kind := READ;
        s1.owner := WB_LINES + s;
        s1.line := rob[s].line;
        rob[s].state := LOOKUP;
        found := true;
      end;
    end;
    if found & !isundefined(s1.kind) then s1.valid := true; end;
  end;
end;

-- The front end offers a request, which stays offered until it is accepted
ruleset kind: request_kind_t; line: data_line_t do
  rule "front end offers a request"
    kind != NO_REQUEST & next_request.kind = NO_REQUEST & issued < REQUESTS
  ==>
  begin
    next_request.kind := kind;
    next_request.line := line;
  end;
end;

-- A lookup of some other metadata line takes a way
ruleset c: cache_id_t do
  rule "other line fills a way"
    foreign_fills < FOREIGN_FILLS
  ==>
  var done: boolean;
  begin
    allocate(c, OTHER_LINE, done);
    if done then
      for v: way_t do
        if cache[c].way[v].state = FILL_WAIT & cache[c].way[v].line = OTHER_LINE then
          cache[c].way[v].state := VALID;
        end;
      end;
    end;
    foreign_fills := foreign_fills + 1;
  end;
end;

ruleset ready: boolean; drain: boolean; returning: 0..SLOTS+1+2*WAYS do
  rule "clock"
    returning = 0
    | (returning <= SLOTS & rob[returning - 1].state = WAIT)
    | (returning = SLOTS + 1 & exists l: wb_t do wb[l].state = MERGE_WAIT end)
    | (returning > SLOTS + 1
       & cache[(returning - SLOTS - 2) / WAYS].way[(returning - SLOTS - 2) % WAYS].state = FILLING)
  ==>
  begin
    cycle(ready, drain, returning);
  end;
end;

-- The run ends here, so any other state where every cycle leaves it as it is is a deadlock
rule "quiescent"
  issued = REQUESTS & next_request.kind = NO_REQUEST & rob_count = 0
  & !s1.valid & !s2.valid & !s3.valid & miss_count = 0
  & forall l: wb_t do wb[l].state = FREE end
==>
var w: 0..WAYS;
var value: value_t;
begin
  -- caches and memory hold the counter and tag of the last write of every line
  for d: data_line_t do
    for c: cache_id_t do
      w := hit_way(c, meta_of(d));
      if w < WAYS then
        value := cache[c].way[w].data[word_of(d)];
      elsif cache[c].write_back.valid & cache[c].write_back.line = meta_of(d) then
        value := cache[c].write_back.data[word_of(d)];
      else
        value := memory_meta[c][meta_of(d)][word_of(d)];
      end;
      assert value = assigned[d] "metadata lost an update";
    end;
    assert memory_data[d] = assigned[d] "memory does not hold the last write";
  end;
  finished := !finished;
end;

liveness "every request can complete"
  PROGRESS = 0
  | issued = REQUESTS & next_request.kind = NO_REQUEST & rob_count = 0
  & !s1.valid & !s2.valid & !s3.valid & miss_count = 0
  & forall l: wb_t do wb[l].state = FREE end;
