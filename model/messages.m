-- Message model of the block between the front end and the scheduler

const
  -- Sizes at which requests collide
  LINES: 2;
  KEYS: 2;
  BYTES: 2;
  WB_LINES: 3;
  SLOTS: 2;
  CREDITS: 1;
  QUEUE: 3;
  REQUESTS: 4;
  KEY_CHANGES: 0;
  EVICTIONS: 0;

  -- A nonzero FAULT breaks one rule on purpose (see run.sh)
  FAULT: 0;
  FAULT_NO_MERGE_SLOT: 1;
  FAULT_NO_MERGE_PARKING: 2;
  FAULT_CREDIT_AT_RELEASE: 3;
  FAULT_READ_KEEPS_LINE_OPEN: 4;
  FAULT_TAG_AT_COMMAND: 5;
  FAULT_WRITE_PASSES_READ: 6;
  FAULT_DRAIN_START_ORDER: 7;
  FAULT_MERGE_INTO_OLDER_LINE: 8;
  FAULT_EVICT_PINNED: 9;
  FAULT_EVICT_WITHOUT_WRITE_BACK: 10;
  FAULT_EVICT_WHILE_FILLING: 11;
  FAULT_KEY_POISON_BYPASS: 12;
  FAULT_MERGE_SLOT_FREED_AT_COMMAND: 13;
  FAULT_CREDIT_TWICE: 14;
  FAULT_MERGE_RETRY: 15;

  -- Nonzero checks that every request can still complete from every state (slow)
  PROGRESS: 0;

type
  line_t: scalarset(LINES);
  key_t: scalarset(KEYS);
  byte_t: scalarset(BYTES);
  wb_t: 0..WB_LINES-1;
  slot_t: 0..SLOTS-1;
  queue_t: 0..QUEUE-1;
  seq_t: 0..REQUESTS;
  value_t: 0..REQUESTS;
  counter_t: 0..REQUESTS;
  version_t: 0..KEY_CHANGES;

  bytes_t: array[byte_t] of value_t;
  mask_t: array[byte_t] of boolean;

  -- Ciphertext held in memory, named by what it was encrypted from
  data_t: record
    written: boolean;
    key: key_t;
    version: version_t;
    counter: counter_t;
    value: bytes_t;
  end;

  tag_t: record
    written: boolean;
    key: key_t;
    version: version_t;
    counter: counter_t;
    inverted: boolean;
  end;

  counters_t: array[line_t] of counter_t;
  tags_t: array[line_t] of tag_t;

  outcome_t: enum { GOOD, POISON, EITHER };

  reference_t: record
    outcome: outcome_t;
    key: key_t;
    version: version_t;
    covered: mask_t;
    value: bytes_t;
  end;

  expected_t: record
    seq: seq_t;
    outcome: outcome_t;
    value: bytes_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    address: line_t;
    key: key_t;
    full: boolean;
    byte: byte_t;
  end;

  -- Write-buffer line of a write
  line_state_t: enum { FREE, OPEN, CLOSED, WAIT_MERGE, MERGING, WAIT_COUNTER, DRAINING };
  wb_line_t: record
    state: line_state_t;
    seq: seq_t;
    address: line_t;
    key: key_t;
    pending: 0..REQUESTS;
    mask: mask_t;
    value: bytes_t;
    merge_failed: boolean;
    counter: counter_t;
    version: version_t;
    command: boolean;
    tagged: boolean;
  end;

  -- Reorder-buffer slot of a read
  read_state_t: enum { EMPTY, KEY_POISON, WAIT_LOOKUP, LOOKED_UP, CHECKED };
  read_t: record
    state: read_state_t;
    seq: seq_t;
    address: line_t;
    key: key_t;
    version: version_t;
    counter: counter_t;
    tag: tag_t;
    arrived: boolean;
    data: data_t;
    poison: boolean;
    value: bytes_t;
  end;

  merge_state_t: enum { IDLE, WAIT, ACTIVE };
  merge_t: record
    state: merge_state_t;
    line: wb_t;
    version: version_t;
    counter: counter_t;
    tag: tag_t;
    keystream: boolean;
    issued: boolean;
    arrived: boolean;
    data: data_t;
  end;

  write_data_t: record
    drop: boolean;
    line: wb_t;
    full: boolean;
    byte: byte_t;
    value: value_t;
  end;

  cache_state_t: enum { INVALID, FILLING, VALID };
  counter_cache_t: record
    state: cache_state_t;
    dirty: boolean;
    counter: counters_t;
  end;
  mac_cache_t: record
    state: cache_state_t;
    dirty: boolean;
    pins: 0..WB_LINES;
    tag: tags_t;
  end;

  command_kind_t: enum { DATA_READ, MERGE_READ, COUNTER_FILL, MAC_FILL, DATA_WRITE, COUNTER_WRITE, MAC_WRITE };
  command_t: record
    kind: command_kind_t;
    address: line_t;
    slot: slot_t;
    data: data_t;
    counter: counters_t;
    tag: tags_t;
  end;

var
  -- front end and software
  issued: seq_t;
  next_request: request_t;
  key_valid: array[key_t] of boolean;
  key_version: array[key_t] of version_t;
  key_changes: 0..KEY_CHANGES;
  reference: array[line_t] of reference_t;
  expected: array[slot_t] of expected_t;
  expected_count: 0..SLOTS;
  write_data: array[wb_t] of write_data_t;
  write_data_count: 0..WB_LINES;

  -- block
  wb: array[wb_t] of wb_line_t;
  rob: array[slot_t] of read_t;
  rob_head: slot_t;
  rob_count: 0..SLOTS;
  merge: merge_t;
  counter_cache: counter_cache_t;
  mac_cache: mac_cache_t;
  evictions: 0..EVICTIONS;

  -- scheduler and memory
  credits: 0..CREDITS;
  queue: array[queue_t] of command_t;
  queue_count: 0..QUEUE;
  memory_data: array[line_t] of data_t;
  memory_counter: counters_t;
  memory_tag: tags_t;
  counter_used: array[line_t] of array[counter_t] of boolean;

-- Helpers

function full_mask(m: mask_t): boolean;
begin
  return forall b: byte_t do m[b] end;
end;

function wb_in_use(): 0..WB_LINES+SLOTS+1;
var n: 0..WB_LINES+SLOTS+1;
begin
  n := rob_count;
  for l: wb_t do
    if wb[l].state != FREE then n := n + 1; end;
  end;
  if FAULT = FAULT_NO_MERGE_PARKING & merge.state = ACTIVE then n := n + 1; end;
  return n;
end;

function rob_in_use(): 0..SLOTS+1;
begin
  if FAULT = FAULT_NO_MERGE_SLOT & merge.state != IDLE then
    return rob_count + 1;
  end;
  return rob_count;
end;

function key_busy(k: key_t): boolean;
begin
  return (exists l: wb_t do wb[l].state != FREE & wb[l].key = k end)
       | (exists s: slot_t do rob[s].state != EMPTY & rob[s].key = k end);
end;

-- A write line older than seq with this address that has not finished
function older_write_pending(a: line_t; seq: seq_t): boolean;
begin
  return exists l: wb_t do
    wb[l].state != FREE & wb[l].address = a & wb[l].seq < seq
    & !(FAULT = FAULT_TAG_AT_COMMAND & wb[l].state = DRAINING & wb[l].command)
  end;
end;

-- Drain order by start alone, kept only for the fault run
function older_write_undrained(l: wb_t): boolean;
begin
  return exists o: wb_t do
    (o != l) & (wb[o].state = OPEN | wb[o].state = CLOSED)
    & wb[o].address = wb[l].address & wb[o].seq < wb[l].seq
  end;
end;

-- An older read of this address has not sent its command east yet
function older_read_unissued(l: wb_t): boolean;
begin
  return exists s: slot_t do
    rob[s].state = WAIT_LOOKUP
    & rob[s].address = wb[l].address & rob[s].seq < wb[l].seq
  end;
end;

function decrypts(d: data_t; t: tag_t; k: key_t; v: version_t; c: counter_t): boolean;
begin
  return d.written & t.written & !t.inverted
       & d.key = k & d.version = v & d.counter = c
       & t.key = k & t.version = v & t.counter = c;
end;

procedure clear_line(l: wb_t);
begin
  undefine wb[l];
  wb[l].state := FREE;
end;

procedure clear_slot(s: slot_t);
begin
  undefine rob[s];
  rob[s].state := EMPTY;
end;

procedure clear_merge();
begin
  undefine merge;
  merge.state := IDLE;
end;

procedure send(c: command_t);
begin
  queue[queue_count] := c;
  queue_count := queue_count + 1;
end;

function same_target(a: command_t; b: command_t): boolean;
begin
  if a.kind = COUNTER_FILL | a.kind = COUNTER_WRITE then
    return b.kind = COUNTER_FILL | b.kind = COUNTER_WRITE;
  end;
  if a.kind = MAC_FILL | a.kind = MAC_WRITE then
    return b.kind = MAC_FILL | b.kind = MAC_WRITE;
  end;
  if b.kind = DATA_READ | b.kind = MERGE_READ | b.kind = DATA_WRITE then
    return a.address = b.address;
  end;
  return false;
end;

-- Reference memory, updated in request order
procedure reference_write(a: line_t; k: key_t; full: boolean; byte: byte_t; x: value_t);
var v: version_t;
begin
  v := key_version[k];
  alias r: reference[a] do
    if full then
      r.outcome := GOOD;
      r.key := k;
      r.version := v;
      for b: byte_t do r.value[b] := x; r.covered[b] := true; end;
    elsif r.outcome != POISON & r.key = k & r.version = v then
      r.value[byte] := x;
    elsif r.outcome = POISON & !isundefined(r.key) & r.key = k & r.version = v then
      r.value[byte] := x;
      r.covered[byte] := true;
      -- these writes may have combined into one full line before the drain, or not
      if full_mask(r.covered) then r.outcome := EITHER; end;
    else
      -- the merge read of this line cannot verify the old bytes
      r.outcome := POISON;
      r.key := k;
      r.version := v;
      for b: byte_t do r.covered[b] := false; undefine r.value[b]; end;
      r.covered[byte] := true;
      r.value[byte] := x;
    end;
  end;
end;

procedure expect_read(a: line_t; k: key_t; seq: seq_t);
var e: expected_t;
begin
  undefine e;
  e.seq := seq;
  alias r: reference[a] do
    if !key_valid[k] then
      e.outcome := POISON;
    elsif r.outcome != POISON & r.key = k & r.version = key_version[k] then
      e.outcome := r.outcome;
      e.value := r.value;
    else
      e.outcome := POISON;
    end;
  end;
  expected[expected_count] := e;
  expected_count := expected_count + 1;
end;

procedure respond(seq: seq_t; poison: boolean; value: bytes_t);
begin
  assert expected_count > 0 & expected[0].seq = seq "response out of request order";
  alias e: expected[0] do
    assert (e.outcome = GOOD & !poison & value = e.value)
         | (e.outcome = POISON & poison)
         | (e.outcome = EITHER & (poison | value = e.value))
         "read response differs from the reference";
  end;
  for i: slot_t do
    if i + 1 < expected_count then expected[i] := expected[i + 1]; end;
  end;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
end;

-- Read data consumed by the block, one credit pulse back per line
procedure consumed();
begin
  assert credits < CREDITS "more credits returned than granted";
  credits := credits + 1;
end;

procedure deliver(c: command_t);
begin
  if c.kind = DATA_READ then
    alias r: rob[c.slot] do
      if r.state != LOOKED_UP | r.arrived then
        error "read data that nothing expects";
      end;
      r.data := memory_data[c.address];
      r.arrived := true;
    end;
    if FAULT != FAULT_CREDIT_AT_RELEASE then consumed(); end;
  elsif c.kind = MERGE_READ then
    if merge.state != ACTIVE | !merge.issued | merge.arrived then
      error "read data that nothing expects";
    end;
    merge.data := memory_data[c.address];
    merge.arrived := true;
    consumed();
  elsif c.kind = COUNTER_FILL then
    if counter_cache.state != FILLING then error "read data that nothing expects"; end;
    counter_cache.state := VALID;
    counter_cache.dirty := false;
    counter_cache.counter := memory_counter;
    consumed();
  else
    if mac_cache.state != FILLING then error "read data that nothing expects"; end;
    mac_cache.state := VALID;
    mac_cache.dirty := false;
    mac_cache.tag := memory_tag;
    consumed();
  end;
end;

startstate "reset"
begin
  undefine next_request;
  undefine reference;
  undefine expected;
  undefine write_data;
  undefine queue;
  undefine memory_data;
  undefine memory_tag;
  issued := 0;
  next_request.valid := false;
  key_changes := 0;
  for k: key_t do
    key_valid[k] := true;
    key_version[k] := 0;
  end;
  for a: line_t do
    reference[a].outcome := POISON;
    for b: byte_t do reference[a].covered[b] := false; end;
    memory_data[a].written := false;
    memory_tag[a].written := false;
    memory_counter[a] := 0;
    for c: counter_t do counter_used[a][c] := false; end;
  end;
  expected_count := 0;
  write_data_count := 0;
  for l: wb_t do clear_line(l); end;
  for s: slot_t do clear_slot(s); end;
  rob_head := 0;
  rob_count := 0;
  clear_merge();
  undefine counter_cache;
  counter_cache.state := INVALID;
  undefine mac_cache;
  mac_cache.state := INVALID;
  mac_cache.pins := 0;
  evictions := 0;
  credits := CREDITS;
  queue_count := 0;
end;

-- Front end

function read_acceptable(): boolean;
begin
  return rob_in_use() < SLOTS & wb_in_use() < WB_LINES;
end;

function write_acceptable(): boolean;
begin
  return write_data_count < WB_LINES
    & (!key_valid[next_request.key]
       | (exists l: wb_t do wb[l].state = OPEN & wb[l].address = next_request.address
                            & wb[l].key = next_request.key end)
       | wb_in_use() < WB_LINES);
end;

procedure accept_read();
var s: slot_t;
begin
  alias q: next_request do
    s := (rob_head + rob_count) % SLOTS;
    rob[s].seq := issued;
    rob[s].address := q.address;
    rob[s].key := q.key;
    expect_read(q.address, q.key, issued);
    if key_valid[q.key] then
      rob[s].state := WAIT_LOOKUP;
      rob_count := rob_count + 1;
    elsif FAULT = FAULT_KEY_POISON_BYPASS then
      undefine rob[s];
      rob[s].state := EMPTY;
      respond(issued, true, rob[s].value);
    else
      rob[s].state := KEY_POISON;
      rob_count := rob_count + 1;
    end;

    -- the read must not see later writes, so it closes their line
    if FAULT != FAULT_READ_KEEPS_LINE_OPEN then
      for l: wb_t do
        if wb[l].state = OPEN & wb[l].address = q.address then
          wb[l].state := CLOSED;
        end;
      end;
    end;
  end;
  issued := issued + 1;
  undefine next_request;
  next_request.valid := false;
end;

procedure accept_write();
var target: wb_t;
var found: boolean;
begin
  alias q: next_request do
  alias d: write_data[write_data_count] do
    d.full := q.full;
    if !q.full then d.byte := q.byte; end;
    d.value := issued + 1;
    d.drop := !key_valid[q.key];

    if key_valid[q.key] then
      found := false;
      for l: wb_t do
        if wb[l].state = OPEN & wb[l].address = q.address & wb[l].key = q.key then
          target := l;
          found := true;
        end;
      end;
      if !found then
        -- a new line of an address closes the older ones
        if FAULT != FAULT_MERGE_INTO_OLDER_LINE then
          for l: wb_t do
            if wb[l].state = OPEN & wb[l].address = q.address then
              wb[l].state := CLOSED;
            end;
          end;
        end;
        for l: wb_t do
          if !found & wb[l].state = FREE then
            target := l;
            found := true;
          end;
        end;
        wb[target].state := OPEN;
        wb[target].seq := issued;
        wb[target].address := q.address;
        wb[target].key := q.key;
        wb[target].pending := 0;
        for b: byte_t do wb[target].mask[b] := false; end;
        wb[target].merge_failed := false;
      end;
      wb[target].pending := wb[target].pending + 1;
      d.line := target;
      reference_write(q.address, q.key, q.full, q.byte, issued + 1);
    end;
  end;
  end;
  write_data_count := write_data_count + 1;
  issued := issued + 1;
  undefine next_request;
  next_request.valid := false;
end;

-- A request is accepted when offered if it can be, else it stays offered
procedure offer();
begin
  if next_request.write then
    if write_acceptable() then accept_write(); end;
  else
    if read_acceptable() then accept_read(); end;
  end;
end;

ruleset a: line_t; k: key_t do
  rule "front end offers a read"
    !next_request.valid & issued < REQUESTS
  ==>
  begin
    undefine next_request;
    next_request.valid := true;
    next_request.write := false;
    next_request.address := a;
    next_request.key := k;
    offer();
  end;

  rule "front end offers a full write"
    !next_request.valid & issued < REQUESTS
  ==>
  begin
    undefine next_request;
    next_request.valid := true;
    next_request.write := true;
    next_request.address := a;
    next_request.key := k;
    next_request.full := true;
    offer();
  end;

  ruleset b: byte_t do
    rule "front end offers a partial write"
      !next_request.valid & issued < REQUESTS
    ==>
    begin
      undefine next_request;
      next_request.valid := true;
      next_request.write := true;
      next_request.address := a;
      next_request.key := k;
      next_request.full := false;
      next_request.byte := b;
      offer();
    end;
  end;
end;

rule "accept read"
  next_request.valid & !next_request.write & read_acceptable()
==>
begin
  accept_read();
end;

rule "accept write"
  next_request.valid & next_request.write & write_acceptable()
==>
begin
  accept_write();
end;

rule "accept write data"
  write_data_count > 0
==>
begin
  alias d: write_data[0] do
    if !d.drop then
      alias w: wb[d.line] do
        for b: byte_t do
          if d.full | b = d.byte then
            w.mask[b] := true;
            w.value[b] := d.value;
          end;
        end;
        w.pending := w.pending - 1;
      end;
    end;
  end;
  for i: wb_t do
    if i + 1 < write_data_count then write_data[i] := write_data[i + 1]; end;
  end;
  write_data_count := write_data_count - 1;
  undefine write_data[write_data_count];
end;

-- Key changes, only while no request of that key is in flight

ruleset k: key_t do
  rule "software retires a key"
    key_changes < KEY_CHANGES & key_valid[k] & !key_busy(k)
  ==>
  begin
    key_valid[k] := false;
    key_version[k] := key_version[k] + 1;
    key_changes := key_changes + 1;
  end;

  rule "software installs a key"
    !key_valid[k]
  ==>
  begin
    key_valid[k] := true;
  end;
end;

-- Reads

ruleset s: slot_t do
  rule "read lookup"
    rob[s].state = WAIT_LOOKUP
    & !older_write_pending(rob[s].address, rob[s].seq)
    & counter_cache.state = VALID & mac_cache.state = VALID
    & queue_count < QUEUE
  ==>
  var c: command_t;
  begin
    alias r: rob[s] do
      r.state := LOOKED_UP;
      r.version := key_version[r.key];
      r.counter := counter_cache.counter[r.address];
      r.tag := mac_cache.tag[r.address];
      r.arrived := false;
      undefine c;
      c.kind := DATA_READ;
      c.address := r.address;
      c.slot := s;
      send(c);
    end;
  end;

  rule "read check"
    rob[s].state = LOOKED_UP & rob[s].arrived
  ==>
  begin
    alias r: rob[s] do
      r.state := CHECKED;
      if decrypts(r.data, r.tag, r.key, r.version, r.counter) then
        r.poison := false;
        r.value := r.data.value;
      else
        r.poison := true;
      end;
    end;
  end;
end;

rule "read release"
  rob_count > 0 & (rob[rob_head].state = CHECKED | rob[rob_head].state = KEY_POISON)
==>
var poison: boolean;
var value: bytes_t;
begin
  undefine value;
  alias r: rob[rob_head] do
    poison := r.state = KEY_POISON | r.poison;
    if !poison then value := r.value; end;
    respond(r.seq, poison, value);
    if (FAULT = FAULT_CREDIT_AT_RELEASE | FAULT = FAULT_CREDIT_TWICE) & r.state = CHECKED then
      consumed();
    end;
  end;
  clear_slot(rob_head);
  rob_head := (rob_head + 1) % SLOTS;
  rob_count := rob_count - 1;
end;

-- Write drain

ruleset l: wb_t do
  rule "drain starts"
    (wb[l].state = OPEN | wb[l].state = CLOSED) & wb[l].pending = 0
    & (FAULT = FAULT_DRAIN_START_ORDER | !older_write_pending(wb[l].address, wb[l].seq))
    & (FAULT != FAULT_DRAIN_START_ORDER | !older_write_undrained(l))
    & (FAULT = FAULT_WRITE_PASSES_READ | !older_read_unissued(l))
  ==>
  begin
    if full_mask(wb[l].mask) then
      wb[l].state := WAIT_COUNTER;
    else
      wb[l].state := WAIT_MERGE;
    end;
  end;

  rule "merge read takes the merge slot"
    wb[l].state = WAIT_MERGE
    & (merge.state = IDLE | (FAULT = FAULT_MERGE_SLOT_FREED_AT_COMMAND & merge.state = ACTIVE & merge.issued))
    & (FAULT != FAULT_NO_MERGE_SLOT | rob_count < SLOTS)
  ==>
  begin
    wb[l].state := MERGING;
    undefine merge;
    merge.state := WAIT;
    merge.line := l;
  end;

  rule "write lookup"
    wb[l].state = WAIT_COUNTER
    & counter_cache.state = VALID & mac_cache.state = VALID
  ==>
  begin
    alias w: wb[l] do
      w.counter := counter_cache.counter[w.address] + 1;
      if counter_used[w.address][w.counter] then
        error "two writes of one line with one counter";
      end;
      counter_used[w.address][w.counter] := true;
      counter_cache.counter[w.address] := w.counter;
      counter_cache.dirty := true;
      mac_cache.pins := mac_cache.pins + 1;
      w.version := key_version[w.key];
      w.command := false;
      w.tagged := false;
      w.state := DRAINING;
    end;
  end;

  rule "write command"
    wb[l].state = DRAINING & !wb[l].command & queue_count < QUEUE
  ==>
  var c: command_t;
  begin
    alias w: wb[l] do
      undefine c;
      c.kind := DATA_WRITE;
      c.address := w.address;
      c.data.written := true;
      c.data.key := w.key;
      c.data.version := w.version;
      c.data.counter := w.counter;
      c.data.value := w.value;
      send(c);
      w.command := true;
      if w.tagged then clear_line(l); end;
    end;
  end;

  rule "write tag update"
    wb[l].state = DRAINING & !wb[l].tagged
  ==>
  begin
    alias w: wb[l] do
      assert mac_cache.state = VALID "tag update into a line that is not resident";
      mac_cache.tag[w.address].written := true;
      mac_cache.tag[w.address].key := w.key;
      mac_cache.tag[w.address].version := w.version;
      mac_cache.tag[w.address].counter := w.counter;
      mac_cache.tag[w.address].inverted := w.merge_failed;
      mac_cache.dirty := true;
      mac_cache.pins := mac_cache.pins - 1;
      w.tagged := true;
      if w.command then clear_line(l); end;
    end;
  end;
end;

-- Merge read through the reserved slot

rule "merge lookup"
  merge.state = WAIT
  & (FAULT != FAULT_NO_MERGE_PARKING | wb_in_use() < WB_LINES)
  & !older_write_pending(wb[merge.line].address, wb[merge.line].seq)
  & counter_cache.state = VALID & mac_cache.state = VALID
==>
begin
  alias w: wb[merge.line] do
    merge.state := ACTIVE;
    merge.version := key_version[w.key];
    merge.counter := counter_cache.counter[w.address];
    merge.tag := mac_cache.tag[w.address];
    merge.keystream := false;
    merge.issued := false;
    merge.arrived := false;
  end;
end;

rule "merge keystream ready"
  merge.state = ACTIVE & !merge.keystream
==>
begin
  merge.keystream := true;
end;

rule "merge read command"
  merge.state = ACTIVE & !merge.issued & queue_count < QUEUE
==>
var c: command_t;
begin
  undefine c;
  c.kind := MERGE_READ;
  c.address := wb[merge.line].address;
  send(c);
  merge.issued := true;
end;

rule "merge completes"
  merge.state = ACTIVE & merge.keystream & merge.arrived
==>
var retry: boolean;
begin
  retry := false;
  alias w: wb[merge.line] do
    if FAULT = FAULT_MERGE_RETRY
       & !decrypts(merge.data, merge.tag, w.key, merge.version, merge.counter) then
      retry := true;
    elsif decrypts(merge.data, merge.tag, w.key, merge.version, merge.counter) then
      for b: byte_t do
        if !w.mask[b] then w.value[b] := merge.data.value[b]; end;
      end;
    else
      w.merge_failed := true;
      for b: byte_t do
        if !w.mask[b] then w.value[b] := 0; end;
      end;
    end;
    if !retry then
      for b: byte_t do w.mask[b] := true; end;
      w.state := WAIT_COUNTER;
    end;
  end;
  if retry then
    merge.state := WAIT;
    undefine merge.data;
  else
    clear_merge();
  end;
end;

-- Metadata caches

-- Some lookup waits for the metadata lines
function lookup_waiting(): boolean;
begin
  return (exists t: slot_t do rob[t].state = WAIT_LOOKUP end)
       | (exists m: wb_t do wb[m].state = WAIT_COUNTER end)
       | merge.state = WAIT;
end;

rule "counter fill"
  counter_cache.state = INVALID & lookup_waiting() & queue_count < QUEUE
==>
var c: command_t;
begin
  undefine c;
  c.kind := COUNTER_FILL;
  send(c);
  counter_cache.state := FILLING;
  counter_cache.dirty := false;
end;

-- Evictions stand for lookups of other metadata lines in the same set
rule "counter line evicted"
  (counter_cache.state = VALID | (FAULT = FAULT_EVICT_WHILE_FILLING & counter_cache.state = FILLING))
  & evictions < EVICTIONS
  & (!counter_cache.dirty | queue_count < QUEUE)
==>
var c: command_t;
begin
  if counter_cache.dirty & FAULT != FAULT_EVICT_WITHOUT_WRITE_BACK then
    undefine c;
    c.kind := COUNTER_WRITE;
    c.counter := counter_cache.counter;
    send(c);
  end;
  undefine counter_cache;
  counter_cache.state := INVALID;
  evictions := evictions + 1;
end;

rule "tag fill"
  mac_cache.state = INVALID & lookup_waiting() & queue_count < QUEUE
==>
var c: command_t;
begin
  undefine c;
  c.kind := MAC_FILL;
  send(c);
  mac_cache.state := FILLING;
end;

rule "tag line evicted"
  mac_cache.state = VALID & evictions < EVICTIONS
  & (mac_cache.pins = 0 | FAULT = FAULT_EVICT_PINNED)
  & (!mac_cache.dirty | queue_count < QUEUE)
==>
var c: command_t;
begin
  if mac_cache.dirty then
    undefine c;
    c.kind := MAC_WRITE;
    c.tag := mac_cache.tag;
    send(c);
  end;
  undefine mac_cache.tag;
  mac_cache.dirty := false;
  mac_cache.state := INVALID;
  evictions := evictions + 1;
end;

-- Scheduler: same-address order, any order otherwise, reads on credits

ruleset i: queue_t do
  rule "scheduler serves a command"
    i < queue_count
    & !(exists j: queue_t do j < i & same_target(queue[j], queue[i]) end)
    & (queue[i].kind = DATA_WRITE | queue[i].kind = COUNTER_WRITE
       | queue[i].kind = MAC_WRITE | credits > 0)
  ==>
  var c: command_t;
  begin
    c := queue[i];
    for j: queue_t do
      if j >= i & j + 1 < queue_count then queue[j] := queue[j + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];

    if c.kind = DATA_WRITE then
      memory_data[c.address] := c.data;
    elsif c.kind = COUNTER_WRITE then
      memory_counter := c.counter;
    elsif c.kind = MAC_WRITE then
      memory_tag := c.tag;
    else
      credits := credits - 1;
      deliver(c);
    end;
  end;
end;

-- Checks

invariant "merge slot has one owner"
  merge.state = IDLE
  | (wb[merge.line].state = MERGING
     & forall l: wb_t do wb[l].state = MERGING -> l = merge.line end);

-- Every run ends here, so any other state without a successor is a deadlock
rule "quiescent"
  issued = REQUESTS & !next_request.valid & rob_count = 0 & write_data_count = 0
  & merge.state = IDLE & queue_count = 0
  & forall l: wb_t do wb[l].state = FREE end
==>
var counter: counter_t;
var tag: tag_t;
var good: boolean;
begin
  -- memory and caches hold the last write of every line
  for a: line_t do
    if counter_cache.state = VALID then
      counter := counter_cache.counter[a];
    else
      counter := memory_counter[a];
    end;
    if mac_cache.state = VALID then
      tag := mac_cache.tag[a];
    else
      tag := memory_tag[a];
    end;
    alias r: reference[a] do
      if !isundefined(r.key) then
        good := decrypts(memory_data[a], tag, r.key, r.version, counter);
        if r.outcome = GOOD then
          assert good & memory_data[a].value = r.value "memory differs from the reference";
        elsif r.outcome = POISON then
          assert !good "memory differs from the reference";
        else
          assert !good | memory_data[a].value = r.value "memory differs from the reference";
        end;
      end;
    end;
  end;
end;

liveness "every request can complete"
  PROGRESS = 0
  | (issued = REQUESTS & !next_request.valid & rob_count = 0 & write_data_count = 0
     & merge.state = IDLE & queue_count = 0
     & forall l: wb_t do wb[l].state = FREE end);
