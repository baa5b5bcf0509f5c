-- Cycle model of the lookup job table and the two metadata caches, after the RTL

const
  -- Data lines 0 and 1 share metadata line 0 (words 0 and 1), data line 2 uses metadata
  -- line 1 and data line 3 metadata line 2. All three metadata lines fall into one set.
  DATA_LINES: 4;
  META_LINES: 3;
  WAYS: 2;
  SLOTS: 3;
  JOBS: 3;
  READ_RESERVE: 1;
  WB_LINES: 3;
  REQUESTS: 3;
  -- Cycles a filled way stays out of eviction after its fill (31 in the RTL)
  PROTECT: 31;
  -- Nonzero: the scheduler and the lanes answer at fixed times (LATENCY cycles for a fill),
  -- so that after the last request the run is deterministic and the progress check sees
  -- every livelock
  FIXED: 0;
  LATENCY: 4;
  -- Cycles the issuer spends on one job (about ten in the RTL at one lane)
  ISSUE_CYCLES: 2;

  -- Nonzero: both caches start with metadata lines 0 and 1 in ways 0 and 1, clean
  WARM: 1;

  -- Lines and kinds the front end may offer
  USE_A: 1;
  USE_A1: 1;
  USE_B: 1;
  USE_C: 1;
  READS: 1;
  PARTIALS: 1;
  -- Nonzero: the front end offers the requests of one script below, in its order
  SCRIPT: 0;

  -- A nonzero FAULT breaks one rule on purpose (see run.sh)
  FAULT: 0;
  FAULT_NO_SET_HOLD: 1;
  FAULT_NO_PINS: 2;
  FAULT_LINE_FREE_AT_COMMAND: 3;
  FAULT_TAG_FROM_LOOKUP: 4;
  FAULT_WAKE_ONLY_ON_FILL: 5;
  FAULT_READS_TAKE_ALL: 6;
  FAULT_DRAIN_PASSES_READ: 7;
  FAULT_FILL_PASSES_WRITE_BACK: 8;

  -- Nonzero checks that every request can still complete from every state (slow)
  PROGRESS: 0;

  COUNTER: 0;
  MAC: 1;
  VEC: 6;

type
  data_line_t: 0..DATA_LINES-1;
  meta_line_t: 0..META_LINES-1;
  word_t: 0..1;
  way_t: 0..WAYS-1;
  cache_id_t: 0..1;
  slot_t: 0..SLOTS-1;
  job_t: 0..JOBS-1;
  wb_t: 0..WB_LINES-1;
  seq_t: 0..REQUESTS-1;
  value_t: 0..REQUESTS;
  vec_t: array[0..VEC-1] of boolean;
  entry_t: array[word_t] of value_t;

  way_rec_t: record
    valid: boolean;
    dirty: boolean;
    filling: boolean;
    tag: meta_line_t;
    data: entry_t;
  end;

  fill_state_t: enum { F_IDLE, F_VICTIM, F_VTAG, F_WBREQ, F_WBREAD, F_CMD, F_WAIT, F_COPY };
  fill_t: record
    state: fill_state_t;
    tag: meta_line_t;
    way: way_t;
    beat: 0..1;
    sample: entry_t;
    timer: 0..LATENCY;
    victim_ok: boolean;
    victim_way: way_t;
    protect: 0..PROTECT+1;
    protect_way: way_t;
  end;

  cache_t: record
    way: array[way_t] of way_rec_t;
    lru: way_t;
    fill: array[slot_t] of fill_t;
    dp: vec_t;
    rq: vec_t;
    tp: vec_t;
    block: vec_t;
    vtag_pending: boolean;
    read_pending: boolean;
    cap_pending: boolean;
    cap_slot: slot_t;
    cap_beat: 0..1;
    wr_pending: boolean;
    wr_slot: slot_t;
    wr_beat: 0..1;
  end;

  kind_t: enum { READ, MERGE, DRAIN };
  job_state_t: enum { READY, WAIT_LINE, WAIT_FILL, BUSY };
  job_rec_t: record
    valid: boolean;
    state: job_state_t;
    kind: kind_t;
    line: data_line_t;
    owner: wb_t;
    previous: value_t;
    miss: array[cache_id_t] of boolean;
    pinwait: boolean;
  end;

  -- One lookup in flight, in both caches at once
  stage_t: record
    valid: boolean;
    job: job_t;
    drain: boolean;
    hit: array[cache_id_t] of boolean;
    way: array[cache_id_t] of way_t;
    pinwait: boolean;
    entry: array[cache_id_t] of entry_t;
  end;

  pin_t: record
    valid: boolean;
    way: way_t;
  end;

  line_state_t: enum { FREE, OPEN, DRAIN_WAIT, LOOKUP, POST };
  wb_line_t: record
    state: line_state_t;
    seq: seq_t;
    line: data_line_t;
    partial: boolean;
    closed: boolean;
    newest: boolean;
    previous: value_t;
    counter: value_t;
    lookup_done: boolean;
    issued: boolean;
    tagged: boolean;
    tag_done: boolean;
    cmd_done: boolean;
    mac_way: way_t;
    lookup_entry: entry_t;
    -- job entries that held a read of the line when a write was taken in or merged
    war: array[job_t] of boolean;
  end;

  engine_state_t: enum { D_IDLE, D_CHECK, D_MJOB, D_MWAIT, D_JOB };

  update_t: record
    owner: wb_t;
    way: way_t;
    value: value_t;
    line: data_line_t;
    seq: seq_t;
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

  -- lookup
  job: array[job_t] of job_rec_t;
  cand: job_t;
  cand_ok: boolean;
  st: array[1..5] of stage_t;
  modify: array[1..7] of boolean;
  pin_stage: array[4..7] of pin_t;
  issue_queue: array[job_t] of job_t;
  issue_count: 0..JOBS;
  issue_timer: 0..ISSUE_CYCLES;

  -- metadata caches
  cache: array[cache_id_t] of cache_t;
  tag_pinned: array[way_t] of boolean;
  pin_first_valid: boolean;
  pin_first: wb_t;
  u1: boolean;
  u2: boolean;
  u_pos: way_t;
  u_value: value_t;
  u_entry: entry_t;
  u_line: data_line_t;
  u_seq: seq_t;
  updates: array[0..1] of update_t;
  update_count: 0..2;

  -- write buffer
  wb: array[wb_t] of wb_line_t;
  contexts: array[wb_t] of wb_t;
  context_count: 0..WB_LINES;
  engine: engine_state_t;
  engine_line: wb_t;
  merge_job_done: boolean;

  -- east port
  buffer_busy: boolean;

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
  if d <= 1 then return 0; end;
  return d - 1;
end;

function word_of(d: data_line_t): word_t;
begin
  if d = 1 then return 1; end;
  return 0;
end;

procedure clear_vec(var v: vec_t);
begin
  for i: 0..VEC-1 do v[i] := false; end;
end;

procedure shift_vec(var v: vec_t);
begin
  for i: 0..VEC-2 do v[i] := v[i + 1]; end;
  v[VEC-1] := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_job(j: job_t);
begin
  undefine job[j];
  job[j].valid := false;
end;

procedure clear_line(l: wb_t);
begin
  undefine wb[l];
  wb[l].state := FREE;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.state := F_IDLE;
  f.victim_ok := false;
  f.protect := 0;
end;

function free_jobs(): 0..JOBS;
var n: 0..JOBS;
begin
  n := 0;
  for j: job_t do
    if !job[j].valid then n := n + 1; end;
  end;
  return n;
end;

function first_free_job(skip: 0..JOBS): 0..JOBS;
begin
  for j: job_t do
    if !job[j].valid & j != skip then return j; end;
  end;
  return JOBS;
end;

function fills_active(c: cache_id_t): boolean;
begin
  return exists f: slot_t do cache[c].fill[f].state != F_IDLE end;
end;

function protected_way(c: cache_id_t; w: way_t): boolean;
begin
  return exists f: slot_t do cache[c].fill[f].protect > 0 & cache[c].fill[f].protect_way = w end;
end;

-- A way may not go while a probe that writes or pins the set is in flight or an update is
-- being written
function set_busy(with_first: boolean): boolean;
begin
  return (exists i: 2..7 do modify[i] end) | u1 | u2 | (with_first & modify[1]);
end;

-- Ghost view of an update that still has to land in a way of the tag cache
function update_pending(w: way_t): boolean;
begin
  return (exists l: wb_t do
            wb[l].state = POST & wb[l].lookup_done & !wb[l].tag_done & wb[l].mac_way = w
          end)
         | (u1 & u_pos = w) | (u2 & u_pos = w)
         | (exists i: 2..5 do st[i].valid & st[i].drain & st[i].hit[MAC] & st[i].way[MAC] = w end);
end;

function pinned(c: cache_id_t; w: way_t): boolean;
begin
  return c = MAC & tag_pinned[w] & FAULT != FAULT_NO_PINS;
end;

function older_line(l: wb_t; k: wb_t): boolean;
begin
  return wb[k].state != FREE & wb[k].line = wb[l].line & wb[k].seq < wb[l].seq;
end;

startstate "reset"
begin
  issued := 0;
  undefine next_request;
  next_request.kind := NO_REQUEST;
  for j: job_t do clear_job(j); end;
  cand := 0;
  cand_ok := false;
  for i: 1..5 do clear_stage(st[i]); end;
  for i: 1..7 do modify[i] := false; end;
  for i: 4..7 do
    undefine pin_stage[i];
    pin_stage[i].valid := false;
  end;
  undefine issue_queue;
  issue_count := 0;
  issue_timer := 0;
  for c: cache_id_t do
    undefine cache[c];
    for w: way_t do
      cache[c].way[w].valid := WARM != 0;
      cache[c].way[w].dirty := false;
      cache[c].way[w].filling := false;
      cache[c].way[w].tag := w;
      for i: word_t do cache[c].way[w].data[i] := 0; end;
    end;
    cache[c].lru := 0;
    for f: slot_t do clear_fill(cache[c].fill[f]); end;
    clear_vec(cache[c].dp);
    clear_vec(cache[c].rq);
    clear_vec(cache[c].tp);
    clear_vec(cache[c].block);
    cache[c].vtag_pending := false;
    cache[c].read_pending := false;
    cache[c].cap_pending := false;
    cache[c].wr_pending := false;
    for m: meta_line_t do
      for i: word_t do memory_meta[c][m][i] := 0; end;
    end;
  end;
  for w: way_t do tag_pinned[w] := false; end;
  pin_first_valid := false;
  undefine pin_first;
  u1 := false;
  u2 := false;
  undefine u_pos;
  undefine u_value;
  undefine u_entry;
  undefine u_line;
  undefine u_seq;
  undefine updates;
  update_count := 0;
  for l: wb_t do clear_line(l); end;
  undefine contexts;
  context_count := 0;
  engine := D_IDLE;
  undefine engine_line;
  merge_job_done := false;
  buffer_busy := false;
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

-- Who wants the east port this cycle
function write_back_wanted(c: cache_id_t): boolean;
begin
  return !cache[c].vtag_pending & exists f: slot_t do cache[c].fill[f].state = F_WBREQ end;
end;

-- Write commands go in context order
function send_wanted(): boolean;
begin
  for i: wb_t do
    if i < context_count & !wb[contexts[i]].cmd_done then
      return wb[contexts[i]].issued;
    end;
  end;
  return false;
end;

-- A fill command waits while a write-back of its cache has not been granted, because that
-- write-back may be of the line it fetches
function fill_command_ok(c: cache_id_t): boolean;
begin
  return FAULT = FAULT_FILL_PASSES_WRITE_BACK
         | !(exists f: slot_t do cache[c].fill[f].state = F_VTAG | cache[c].fill[f].state = F_WBREQ end);
end;

function fill_command_wanted(): boolean;
begin
  return exists c: cache_id_t do
           fill_command_ok(c) & exists f: slot_t do cache[c].fill[f].state = F_CMD end
         end;
end;

function east_wanted(): boolean;
begin
  return write_back_wanted(COUNTER) | write_back_wanted(MAC) | send_wanted() | fill_command_wanted();
end;

-- One clock cycle. The parameters are what the scheduler, the lanes and the write buffer's
-- timing do in it.

procedure cycle(ready: boolean; buffer_done: boolean; returning: 0..2*SLOTS+1; mac_ready: boolean;
                expire: boolean);
var fcp_start: array[cache_id_t] of boolean;
var fcp_slot: array[cache_id_t] of slot_t;
var upd_start: boolean;
var wbr_start: array[cache_id_t] of boolean;
var wbr_slot: array[cache_id_t] of slot_t;
var vtag_start: array[cache_id_t] of boolean;
var vtag_slot: array[cache_id_t] of slot_t;
var victim_start: array[cache_id_t] of boolean;
var victim_slot: array[cache_id_t] of slot_t;
var probe_ready: array[cache_id_t] of boolean;
var dp: vec_t;
var rq: vec_t;
var tp: vec_t;
var launch: boolean;
var launch_drain: boolean;
var fill_done: array[cache_id_t] of boolean;
var active: array[cache_id_t] of boolean;
var wbk_grant: array[cache_id_t] of boolean;
var wbk_slot: array[cache_id_t] of slot_t;
var victim_dirty: array[cache_id_t] of boolean;
var reader_wake: array[wb_t] of boolean;
var reserve: 0..JOBS+1;
var buffer_free: boolean;
var fcmd_accept: array[cache_id_t] of boolean;
var fcmd_slot: array[cache_id_t] of slot_t;
var send: boolean;
var send_line: wb_t;
var line_free: array[wb_t] of boolean;
var pin_wake: boolean;
var found: boolean;
var victim_ok_c: array[cache_id_t] of array[slot_t] of boolean;
var victim_way_c: array[cache_id_t] of array[slot_t] of way_t;
var next_cand: job_t;
var next_cand_ok: boolean;
var free0: boolean;
var free1: boolean;
var evict0: boolean;
var evict1: boolean;
var lru: way_t;
var hit: array[cache_id_t] of 0..WAYS;
var pin_other: array[way_t] of boolean;
var refuse: boolean;
var go: boolean;
var counter_value: value_t;
var expected: value_t;
var entry: entry_t;
var wb_insert: boolean;
var wb_entry: 0..JOBS;
var pick: wb_t;
var free_entry: 0..JOBS;
var new_pinned: array[way_t] of boolean;
var oldest: 0..WB_LINES;
var job_valid: array[job_t] of boolean;
var war_entries: array[job_t] of boolean;
var taken: array[job_t] of boolean;
var merging: boolean;
var j: job_t;
var w: way_t;
var d: data_line_t;
begin
  -- Phase 1: decisions from the registers of this cycle

  -- pinned tag ways and the oldest context without its lookup result, registered at the end
  for v: way_t do new_pinned[v] := false; end;
  for l: wb_t do
    if wb[l].state = POST & wb[l].lookup_done & !wb[l].tagged then
      new_pinned[wb[l].mac_way] := true;
    end;
  end;
  for q: 0..1 do
    if q < update_count then new_pinned[updates[q].way] := true; end;
  end;
  oldest := WB_LINES;
  for i: wb_t do
    if oldest = WB_LINES & i < context_count & !wb[contexts[i]].lookup_done then
      oldest := contexts[i];
    end;
  end;

  -- reads of the offered write's line in the job table
  for i: job_t do
    job_valid[i] := job[i].valid;
    war_entries[i] := job[i].valid & job[i].kind = READ
                      & (next_request.kind = FULL_WRITE | next_request.kind = PARTIAL_WRITE)
                      & job[i].line = next_request.line;
    taken[i] := false;
  end;

  for c: cache_id_t do
    fill_done[c] := cache[c].wr_pending & cache[c].wr_beat = 1;
    active[c] := fills_active(c);
  end;

  -- Port arbitration in each cache, highest priority first
  upd_start := false;
  for c: cache_id_t do
    dp := cache[c].dp;
    rq := cache[c].rq;
    tp := cache[c].tp;
    fcp_start[c] := false;
    wbr_start[c] := false;
    vtag_start[c] := false;
    victim_start[c] := false;
    undefine fcp_slot[c];
    undefine wbr_slot[c];
    undefine vtag_slot[c];
    undefine victim_slot[c];

    -- fill copy (the write buffer grants its port at once)
    for f: slot_t do
      if !fcp_start[c] & cache[c].fill[f].state = F_COPY & !rq[1] & !dp[2] & !tp[2]
         & !cache[c].cap_pending then
        fcp_start[c] := true;
        fcp_slot[c] := f;
      end;
    end;
    if fcp_start[c] then
      rq[1] := true;
      dp[2] := true;
      tp[2] := true;
    end;

    -- tag update: read now, write two cycles later, one at a time
    if c = MAC & update_count > 0 & !u1 & !u2 & !dp[0] & !rq[1] & !dp[2] then
      upd_start := true;
      dp[0] := true;
      rq[1] := true;
      dp[2] := true;
    end;

    -- write-back data reads
    if !dp[0] & !cache[c].read_pending then
      for f: slot_t do
        if !wbr_start[c] & cache[c].fill[f].state = F_WBREAD then
          wbr_start[c] := true;
          wbr_slot[c] := f;
        end;
      end;
      if wbr_start[c] then dp[0] := true; end;
    end;

    -- victim tag reads
    if !tp[0] & !cache[c].vtag_pending then
      for f: slot_t do
        if !vtag_start[c] & cache[c].fill[f].state = F_VTAG then
          vtag_start[c] := true;
          vtag_slot[c] := f;
        end;
      end;
      if vtag_start[c] then tp[0] := true; end;
    end;

    -- victim start from the choice registered last cycle
    victim_dirty[c] := false;
    for f: slot_t do
      if !victim_start[c] & cache[c].fill[f].state = F_VICTIM & cache[c].fill[f].victim_ok then
        victim_start[c] := true;
        victim_slot[c] := f;
        alias v: cache[c].way[cache[c].fill[f].victim_way] do
          victim_dirty[c] := v.valid & v.dirty;
        end;
      end;
    end;

    -- probe: tag read at +1, data read at +3, an increment captures at +4 and writes at +5
    probe_ready[c] := !tp[1] & !dp[3] & !(cache[c].block[0] & FAULT != FAULT_NO_SET_HOLD);
    if c = COUNTER & cand_ok & job[cand].valid & job[cand].kind = DRAIN then
      probe_ready[c] := probe_ready[c] & !rq[4] & !dp[5];
    end;
  end;

  -- Launch of the candidate chosen last cycle
  launch := cand_ok & job[cand].valid & job[cand].state = READY & probe_ready[COUNTER] & probe_ready[MAC];
  launch_drain := launch & job[cand].kind = DRAIN;

  -- East port: one push a cycle, the line buffer for write-backs and write data
  for c: cache_id_t do
    wbk_grant[c] := false;
    undefine wbk_slot[c];
    for f: slot_t do
      if isundefined(wbk_slot[c]) & cache[c].fill[f].state = F_WBREQ then wbk_slot[c] := f; end;
    end;
    fcmd_accept[c] := false;
    undefine fcmd_slot[c];
  end;
  send := false;
  undefine send_line;
  -- the line buffer is free again in the cycle its last use finishes
  buffer_free := !buffer_busy | buffer_done;
  if ready then
    if buffer_free & write_back_wanted(COUNTER) then
      wbk_grant[COUNTER] := true;
    elsif buffer_free & write_back_wanted(MAC) then
      wbk_grant[MAC] := true;
    elsif buffer_free & send_wanted() then
      send := true;
      found := false;
      for i: wb_t do
        if !found & i < context_count & !wb[contexts[i]].cmd_done then
          send_line := contexts[i];
          found := true;
        end;
      end;
    else
      for c: cache_id_t do
        for f: slot_t do
          if !fcmd_accept[COUNTER] & !fcmd_accept[MAC] & cache[c].fill[f].state = F_CMD
             & fill_command_ok(c) then
            fcmd_accept[c] := true;
            fcmd_slot[c] := f;
          end;
        end;
      end;
    end;
  end;

  -- Lines that finish this cycle (write command accepted and tag update started)
  pin_wake := false;
  for l: wb_t do
    line_free[l] := false;
    if wb[l].state = POST
       & (wb[l].cmd_done | (send & send_line = l))
       & (wb[l].tag_done | (upd_start & updates[0].owner = l)) then
      line_free[l] := true;
      pin_wake := true;
    end;
    reader_wake[l] := line_free[l]
                      | (FAULT = FAULT_LINE_FREE_AT_COMMAND & wb[l].state = POST
                         & (wb[l].cmd_done | (send & send_line = l)));
  end;

  -- Victim choice for the next cycle
  for c: cache_id_t do
    for f: slot_t do
      victim_ok_c[c][f] := false;
      undefine victim_way_c[c][f];
      if cache[c].fill[f].state = F_VICTIM then
        alias v: cache[c].way do
          lru := cache[c].lru;
          free0 := !v[0].valid & !v[0].filling;
          free1 := !v[1].valid & !v[1].filling;
          evict0 := v[0].valid & !v[0].filling & !pinned(c, 0) & !protected_way(c, 0);
          evict1 := v[1].valid & !v[1].filling & !pinned(c, 1) & !protected_way(c, 1);
          victim_ok_c[c][f] := true;
          if free0 then
            victim_way_c[c][f] := 0;
          elsif free1 then
            victim_way_c[c][f] := 1;
          elsif (lru = 1 & evict1) | (lru = 0 & evict0) then
            victim_way_c[c][f] := lru;
          elsif (lru = 1 & evict0) | (lru = 0 & evict1) then
            victim_way_c[c][f] := 1 - lru;
          else
            victim_ok_c[c][f] := false;
          end;
          if set_busy(true) then
            victim_ok_c[c][f] := false;
          end;
          if !victim_ok_c[c][f] then undefine victim_way_c[c][f]; end;
        end;
      end;
    end;
  end;

  -- Round-robin candidate for the next cycle
  next_cand := cand;
  next_cand_ok := false;
  for k: 1..JOBS do
    j := (cand + k) % JOBS;
    if !next_cand_ok & job[j].valid & job[j].state = READY then
      next_cand := j;
      next_cand_ok := true;
    end;
  end;

  -- Phase 2: the probe stages, oldest first, so that each reads the arrays before this
  -- cycle's writes

  -- stage 5: results; a drain's increment is written
  if st[5].valid then
    j := st[5].job;
    d := job[j].line;
    if job[j].kind = DRAIN then
      alias l: wb[job[j].owner] do
        entry := st[5].entry[COUNTER];
        counter_value := entry[word_of(d)] + 1;
        assert counter_value = assigned[d] + 1 "two writes of one line with one counter";
        assigned[d] := counter_value;
        line_counter[l.seq] := counter_value;
        l.counter := counter_value;
        l.lookup_done := true;
        l.mac_way := st[5].way[MAC];
        l.lookup_entry := cache[MAC].way[st[5].way[MAC]].data;
        l.state := POST;
        entry[word_of(d)] := counter_value;
        cache[COUNTER].way[st[5].way[COUNTER]].data := entry;
        cache[COUNTER].way[st[5].way[COUNTER]].dirty := true;
      end;
    else
      expected := job[j].previous;
      if expected > 0 then expected := line_counter[expected - 1]; end;
      assert st[5].entry[COUNTER][word_of(d)] = expected "lookup took a stale counter";
      assert st[5].entry[MAC][word_of(d)] = expected "lookup took a stale tag";
    end;
    issue_queue[issue_count] := j;
    issue_count := issue_count + 1;
  end;

  -- stage 3: both caches hit, so the hit ways are read; otherwise the job waits for a fill
  if st[3].valid then
    go := st[3].hit[COUNTER] & st[3].hit[MAC];
    j := st[3].job;
    if go then
      for c: cache_id_t do
        cache[c].lru := 1 - st[3].way[c];
        if !(c = MAC & st[3].drain) then
          st[3].entry[c] := cache[c].way[st[3].way[c]].data;
        end;
      end;
    else
      job[j].state := WAIT_FILL;
      job[j].miss[COUNTER] := !st[3].hit[COUNTER];
      job[j].miss[MAC] := !st[3].hit[MAC];
      job[j].pinwait := st[3].pinwait & st[3].hit[COUNTER];
    end;
  end;

  -- stage 2: tag compare, pin refusal and fill allocation
  if st[2].valid then
    j := st[2].job;
    for c: cache_id_t do
      hit[c] := WAYS;
      for v: way_t do
        alias x: cache[c].way[v] do
          if x.valid & !x.filling & x.tag = meta_of(job[j].line) then hit[c] := v; end;
        end;
      end;
      st[2].hit[c] := hit[c] < WAYS;
      if hit[c] < WAYS then st[2].way[c] := hit[c]; end;
    end;

    -- a drain that is not the oldest one waiting may not pin the set's second way
    for v: way_t do pin_other[v] := tag_pinned[v]; end;
    if st[3].valid & st[3].drain & st[3].hit[MAC] then pin_other[st[3].way[MAC]] := true; end;
    for i: 4..7 do
      if pin_stage[i].valid then pin_other[pin_stage[i].way] := true; end;
    end;
    refuse := false;
    if st[2].drain & hit[MAC] < WAYS
       & !(pin_first_valid & pin_first = job[j].owner) then
      refuse := pin_other[1 - hit[MAC]];
    end;
    st[2].pinwait := refuse;
    if refuse then st[2].hit[MAC] := false; end;

    -- a miss takes a free fill slot unless one already fetches the line
    for c: cache_id_t do
      if hit[c] = WAYS
         & !(exists f: slot_t do
               cache[c].fill[f].state != F_IDLE & cache[c].fill[f].tag = meta_of(job[j].line)
             end) then
        found := false;
        for f: slot_t do
          if !found & cache[c].fill[f].state = F_IDLE then
            cache[c].fill[f].state := F_VICTIM;
            cache[c].fill[f].tag := meta_of(job[j].line);
            cache[c].fill[f].victim_ok := false;
            found := true;
          end;
        end;
      end;
    end;
  end;

  -- Pin stages of the tag cache
  for i: 0..2 do
    pin_stage[7 - i] := pin_stage[6 - i];
  end;
  undefine pin_stage[4];
  pin_stage[4].valid := false;
  if st[3].valid & st[3].drain & st[3].hit[COUNTER] & st[3].hit[MAC] then
    pin_stage[4].valid := true;
    pin_stage[4].way := st[3].way[MAC];
  end;

  -- Phase 3: fills, write-backs and the tag update

  for c: cache_id_t do
    -- protection runs out
    for f: slot_t do
      alias x: cache[c].fill[f] do
        if x.protect > 0 & (FIXED != 0 | expire) then
          x.protect := x.protect - 1;
          if x.protect = 0 then undefine x.protect_way; end;
        end;
      end;
    end;

    -- fill copy: write at +2, the second beat with the tag, which ends the fill
    if cache[c].wr_pending then
      alias f: cache[c].fill[cache[c].wr_slot] do
        if cache[c].wr_beat = 0 then
          cache[c].way[f.way].data := f.sample;
          -- the slot still shows F_COPY in the cycle of its last write, so the copy port
          -- writes the first beat once more; the parked line is unchanged, so it rewrites the
          -- same data
          if f.state != F_COPY & f.state != F_WAIT & f.state != F_CMD then
            if f.state = F_IDLE | f.state = F_VICTIM then undefine f.way; end;
            undefine f.sample;
            undefine f.beat;
          end;
        else
          alias x: cache[c].way[f.way] do
            x.tag := f.tag;
            x.valid := true;
            x.filling := false;
            x.dirty := false;
          end;
          cache[c].lru := 1 - f.way;
          w := f.way;
          f.state := F_IDLE;
          f.victim_ok := false;
          undefine f.tag;
          undefine f.timer;
          undefine f.victim_way;
          f.protect := (FIXED != 0 ? PROTECT + 1 : 1);
          f.protect_way := w;
        end;
      end;
    end;
    cache[c].wr_pending := cache[c].cap_pending;
    if cache[c].cap_pending then
      cache[c].wr_slot := cache[c].cap_slot;
      cache[c].wr_beat := cache[c].cap_beat;
    else
      undefine cache[c].wr_slot;
      undefine cache[c].wr_beat;
    end;
    cache[c].cap_pending := fcp_start[c];
    if fcp_start[c] then
      cache[c].cap_slot := fcp_slot[c];
      cache[c].cap_beat := cache[c].fill[fcp_slot[c]].beat;
      cache[c].fill[fcp_slot[c]].beat := 1 - cache[c].fill[fcp_slot[c]].beat;
    else
      undefine cache[c].cap_slot;
      undefine cache[c].cap_beat;
    end;


    -- write-back command granted; memory takes the line now, because the scheduler keeps
    -- same-address order and the way does not change until its fill
    if wbk_grant[c] then
      alias x: cache[c].fill[wbk_slot[c]] do
        memory_meta[c][cache[c].way[x.way].tag] := cache[c].way[x.way].data;
        cache[c].way[x.way].dirty := false;
        x.state := F_WBREAD;
        x.beat := 0;
      end;
    end;

    -- write-back data read, two beats
    cache[c].read_pending := wbr_start[c];
    if wbr_start[c] then
      alias f: cache[c].fill[wbr_slot[c]] do
        f.beat := 1 - f.beat;
        if f.beat = 0 then
          f.state := F_CMD;
        end;
      end;
    end;

    -- victim tag read; the request waits a cycle for the tag
    cache[c].vtag_pending := vtag_start[c];
    if vtag_start[c] then
      cache[c].fill[vtag_slot[c]].state := F_WBREQ;
    end;


    -- fill command accepted: the scheduler keeps same-address order, so the data is what
    -- memory holds now
    if fcmd_accept[c] then
      alias x: cache[c].fill[fcmd_slot[c]] do
        x.sample := memory_meta[c][x.tag];
        x.state := F_WAIT;
        if FIXED != 0 then x.timer := LATENCY; end;
      end;
    end;

    -- victim start: the way stops hitting and keeps its old data until the copy
    if victim_start[c] then
      alias x: cache[c].fill[victim_slot[c]] do
        w := x.victim_way;
        assert c = COUNTER | !update_pending(w) "way evicted with an update pending";
        x.way := w;
        x.beat := 0;
        if victim_dirty[c] then
          x.state := F_VTAG;
        else
          x.state := F_CMD;
        end;
        cache[c].way[w].valid := false;
        cache[c].way[w].filling := true;
      end;
    end;

    -- registered victim choice
    for f: slot_t do
      alias x: cache[c].fill[f] do
        x.victim_ok := x.state = F_VICTIM & victim_ok_c[c][f] & !victim_start[c];
        if x.victim_ok then
          x.victim_way := victim_way_c[c][f];
        else
          undefine x.victim_way;
        end;
      end;
    end;

    -- fill data comes back
    for f: slot_t do
      alias x: cache[c].fill[f] do
        if x.state = F_WAIT then
          if FIXED != 0 then
            if x.timer = 0 then
              x.state := F_COPY;
              x.beat := 0;
              undefine x.timer;
            else
              x.timer := x.timer - 1;
            end;
          elsif returning = 1 + c * SLOTS + f then
            x.state := F_COPY;
            x.beat := 0;
          end;
        end;
      end;
    end;

    -- port reservations move one cycle closer
    if fcp_start[c] then
      cache[c].rq[1] := true;
      cache[c].dp[2] := true;
      cache[c].tp[2] := true;
    end;
    if c = MAC & upd_start then
      cache[c].dp[0] := true;
      cache[c].rq[1] := true;
      cache[c].dp[2] := true;
    end;
    if wbr_start[c] then cache[c].dp[0] := true; end;
    if vtag_start[c] then cache[c].tp[0] := true; end;
    if launch then
      cache[c].tp[1] := true;
      cache[c].dp[3] := true;
      if c = COUNTER & launch_drain then
        cache[c].rq[4] := true;
        cache[c].dp[5] := true;
        cache[c].block[1] := true;
        cache[c].block[2] := true;
      end;
    end;
    shift_vec(cache[c].dp);
    shift_vec(cache[c].rq);
    shift_vec(cache[c].tp);
    shift_vec(cache[c].block);
  end;

  if send | wbk_grant[COUNTER] | wbk_grant[MAC] then
    buffer_busy := true;
  elsif buffer_done then
    buffer_busy := false;
  end;

  -- tag update: the entry is read at the start and written back two cycles later
  if u2 then
    assert u_seq >= last_tag[u_line] "updates of one line out of order";
    last_tag[u_line] := u_seq;
    u_entry[word_of(u_line)] := u_value;
    cache[MAC].way[u_pos].data := u_entry;
    cache[MAC].way[u_pos].dirty := true;
    undefine u_pos;
    undefine u_value;
    undefine u_entry;
    undefine u_line;
    undefine u_seq;
  end;
  u2 := u1;
  u1 := upd_start;
  if upd_start then
    u_pos := updates[0].way;
    u_value := updates[0].value;
    u_line := updates[0].line;
    u_seq := updates[0].seq;
    if FAULT = FAULT_TAG_FROM_LOOKUP then
      u_entry := wb[updates[0].owner].lookup_entry;
    else
      u_entry := cache[MAC].way[updates[0].way].data;
    end;
    wb[updates[0].owner].tag_done := true;
    updates[0] := updates[1];
    undefine updates[1];
    update_count := update_count - 1;
  end;

  -- Phase 4: the job table

  -- wake-ups
  for i: job_t do
    alias x: job[i] do
      if x.valid & x.state = WAIT_LINE & reader_wake[x.owner] then
        x.state := READY;
      end;
      if x.valid & x.state = WAIT_FILL
         & !(st[3].valid & st[3].job = i & !(st[3].hit[COUNTER] & st[3].hit[MAC])) then
        if x.pinwait then
          if pin_wake | fill_done[MAC] then x.state := READY; end;
        elsif (x.miss[COUNTER] & (fill_done[COUNTER] | (!active[COUNTER] & FAULT != FAULT_WAKE_ONLY_ON_FILL)))
              | (x.miss[MAC] & (fill_done[MAC] | (!active[MAC] & FAULT != FAULT_WAKE_ONLY_ON_FILL))) then
          x.state := READY;
        end;
      end;
    end;
  end;

  -- the issuer frees the oldest result once its blocks have entered the lanes
  if issue_timer > 0 then issue_timer := issue_timer - 1; end;
  if issue_count > 0 & issue_timer = 0 & !(st[5].valid & issue_count = 1) then
    issue_timer := ISSUE_CYCLES - 1;
    j := issue_queue[0];
    if job[j].kind = DRAIN then
      wb[job[j].owner].issued := true;
    elsif job[j].kind = MERGE then
      merge_job_done := true;
    end;
    clear_job(j);
    for i: job_t do
      if i + 1 < issue_count then issue_queue[i] := issue_queue[i + 1]; end;
    end;
    issue_count := issue_count - 1;
    undefine issue_queue[issue_count];
  end;

  -- launch
  if launch then
    job[cand].state := BUSY;
  end;

  -- the stages advance
  for i: 0..3 do
    st[5 - i] := st[4 - i];
  end;
  if !(st[4].valid & st[4].hit[COUNTER] & st[4].hit[MAC]) then
    clear_stage(st[4]);
  end;
  clear_stage(st[1]);
  if launch then
    st[1].valid := true;
    st[1].job := cand;
    st[1].drain := launch_drain;
  end;
  for i: 0..5 do
    modify[7 - i] := modify[6 - i];
  end;
  modify[1] := launch_drain;

  cand := next_cand;
  cand_ok := next_cand_ok;

  -- Phase 5: the write buffer

  -- write command accepted
  if send then
    alias l: wb[send_line] do
      assert l.seq >= last_command[l.line] "updates of one line out of order";
      last_command[l.line] := l.seq;
      memory_data[l.line] := l.counter;
      l.cmd_done := true;
    end;
  end;

  -- a finished line leaves the buffer
  for l: wb_t do
    if line_free[l] then
      for i: wb_t do
        if i < context_count & contexts[i] = l then
          for k: wb_t do
            if k >= i & k + 1 < context_count then contexts[k] := contexts[k + 1]; end;
          end;
          context_count := context_count - 1;
          undefine contexts[context_count];
        end;
      end;
      clear_line(l);
    end;
  end;

  -- the tag of the oldest issued line without one is ready
  if mac_ready then
    found := false;
    for i: wb_t do
      if !found & i < context_count & update_count < 2 then
        alias l: wb[contexts[i]] do
          if !l.tagged then
            found := true;
            if l.issued then
              l.tagged := true;
              updates[update_count].owner := contexts[i];
              updates[update_count].way := l.mac_way;
              updates[update_count].value := l.counter;
              updates[update_count].line := l.line;
              updates[update_count].seq := l.seq;
              update_count := update_count + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- registered from the write buffer's state at the start of the cycle
  tag_pinned := new_pinned;
  pin_first_valid := oldest < WB_LINES;
  if oldest < WB_LINES then pin_first := oldest; else undefine pin_first; end;

  -- drain engine: one line at a time, in line order
  wb_insert := false;
  wb_entry := first_free_job(JOBS);
  switch engine
  case D_IDLE:
    if true then
      found := false;
      for l: wb_t do
        if wb[l].state = OPEN
           & !(exists k: wb_t do wb[k].state = OPEN & wb[k].seq < wb[l].seq end) then
          pick := l;
          found := true;
        end;
      end;

      -- the oldest line waits while a read marked in it is in the table, or for one cycle
      -- while the intake merges a write into it
      if found then
        merging := (next_request.kind = FULL_WRITE | next_request.kind = PARTIAL_WRITE)
                   & next_request.line = wb[pick].line & !wb[pick].closed;
        if merging
           | (FAULT != FAULT_DRAIN_PASSES_READ & exists i: job_t do wb[pick].war[i] end) then
          found := false;
        end;
      end;
      if found then
        wb[pick].state := DRAIN_WAIT;
        engine_line := pick;
        engine := D_CHECK;
      end;
    end;
  case D_CHECK:
    alias l: wb[engine_line] do
      if !l.partial
         & !(exists k: wb_t do older_line(engine_line, k) & wb[k].state = LOOKUP end) then
        engine := D_JOB;
      elsif l.partial & !(exists k: wb_t do older_line(engine_line, k) end) then
        engine := D_MJOB;
      end;
    end;
  case D_MJOB:
    if wb_entry < JOBS then
      alias x: job[wb_entry] do
        x.valid := true;
        x.state := READY;
        x.kind := MERGE;
        x.line := wb[engine_line].line;
        x.owner := engine_line;
        x.previous := wb[engine_line].previous;
        x.miss[COUNTER] := false;
        x.miss[MAC] := false;
        x.pinwait := false;
      end;
      wb_insert := true;
      taken[wb_entry] := true;
      merge_job_done := false;
      engine := D_MWAIT;
    end;
  case D_MWAIT:
    if merge_job_done & (returning = 2 * SLOTS + 1 | FIXED != 0) then
      merge_job_done := false;
      engine := D_JOB;
    end;
  case D_JOB:
    if wb_entry < JOBS then
      alias x: job[wb_entry] do
        x.valid := true;
        x.state := READY;
        x.kind := DRAIN;
        x.line := wb[engine_line].line;
        x.owner := engine_line;
        undefine x.previous;
        x.miss[COUNTER] := false;
        x.miss[MAC] := false;
        x.pinwait := false;
      end;
      wb_insert := true;
      taken[wb_entry] := true;
      wb[engine_line].state := LOOKUP;
      wb[engine_line].lookup_done := false;
      wb[engine_line].issued := false;
      wb[engine_line].tagged := false;
      wb[engine_line].tag_done := false;
      wb[engine_line].cmd_done := false;
      contexts[context_count] := engine_line;
      context_count := context_count + 1;
      undefine engine_line;
      engine := D_IDLE;
    end;
  end;

  -- intake: a read takes a job entry, waits for the newest line of its address and closes it,
  -- and a write is taken at once, its line marked with the reads of its address in the table
  if next_request.kind = READ_REQUEST then
    if wb_insert then
      free_entry := first_free_job(wb_entry);
      reserve := READ_RESERVE + 1;
    else
      free_entry := first_free_job(JOBS);
      reserve := READ_RESERVE;
    end;
    if FAULT = FAULT_READS_TAKE_ALL then reserve := reserve - READ_RESERVE; end;
    if free_jobs() > reserve & free_entry < JOBS then
      d := next_request.line;
      found := false;
      for l: wb_t do
        if wb[l].state != FREE & wb[l].line = d & wb[l].newest then
          pick := l;
          found := true;
        end;
      end;
      taken[free_entry] := true;
      alias x: job[free_entry] do
        x.valid := true;
        x.kind := READ;
        x.line := d;
        x.previous := last_line[d];
        x.miss[COUNTER] := false;
        x.miss[MAC] := false;
        x.pinwait := false;
        if found & !reader_wake[pick] then
          x.state := WAIT_LINE;
          x.owner := pick;
          wb[pick].closed := true;
        else
          x.state := READY;
          undefine x.owner;
        end;
      end;
      issued := issued + 1;
      undefine next_request;
      next_request.kind := NO_REQUEST;
    end;
  elsif next_request.kind != NO_REQUEST then
    d := next_request.line;
    found := false;
    for l: wb_t do
      if wb[l].state = OPEN & !wb[l].closed & wb[l].line = d then
        pick := l;
        found := true;
      end;
    end;
    if found then
      wb[pick].partial := wb[pick].partial & next_request.kind = PARTIAL_WRITE;
      for i: job_t do
        wb[pick].war[i] := wb[pick].war[i] | war_entries[i];
      end;
      wb[pick].seq := issued;
      last_line[d] := issued + 1;
      issued := issued + 1;
      undefine next_request;
      next_request.kind := NO_REQUEST;
    elsif exists l: wb_t do wb[l].state = FREE end then
      for l: wb_t do
        if !found & wb[l].state = FREE then
          pick := l;
          found := true;
        end;
      end;
      for l: wb_t do
        if wb[l].state != FREE & wb[l].line = d then
          wb[l].newest := false;
          wb[l].closed := true;
        end;
      end;
      alias l: wb[pick] do
        l.state := OPEN;
        l.seq := issued;
        l.line := d;
        l.partial := next_request.kind = PARTIAL_WRITE;
        l.closed := false;
        l.newest := true;
        l.previous := last_line[d];
        l.war := war_entries;
      end;
      last_line[d] := issued + 1;
      issued := issued + 1;
      undefine next_request;
      next_request.kind := NO_REQUEST;
    end;
  end;

  -- A mark clears the cycle after its entry has left the table. An entry freed and taken again
  -- in one cycle clears it too, because the new job is not the read that was marked.
  for l: wb_t do
    if wb[l].state != FREE then
      for i: job_t do
        wb[l].war[i] := wb[l].war[i] & job_valid[i] & !taken[i];
      end;
    end;
  end;
end;

-- Scripts: 1 makes the set's dirty way the victim of a fill and then misses on it (M-10),
-- 2 sends reads that wait for a partial write line, 3 makes a way with a pending tag update the
-- least recently used one, 4 has a merge read and reads on three metadata lines of the set,
-- one of them pinned (M-9), 5 has a write between two reads of its line (M-1), 6 misses on all
-- three metadata lines, so that three fills of a cache run at once in its two ways
function scripted(n: seq_t; kind: request_kind_t; line: data_line_t): boolean;
begin
  switch SCRIPT
  case 1:
    switch n
    case 0: return kind = FULL_WRITE & line = 0;
    case 1: return kind = READ_REQUEST & line = 2;
    case 2: return kind = READ_REQUEST & line = 3;
    else return kind = READ_REQUEST & line = 0;
    end;
  case 2:
    if n = 0 then return kind = PARTIAL_WRITE & line = 0; end;
    return kind = READ_REQUEST & line = 0;
  case 3:
    switch n
    case 0: return kind = FULL_WRITE & line = 0;
    case 1: return kind = READ_REQUEST & line = 2;
    else return kind = FULL_WRITE & line = 3;
    end;
  case 4:
    switch n
    case 0: return kind = FULL_WRITE & line = 2;
    case 1: return kind = PARTIAL_WRITE & line = 1;
    case 2: return kind = READ_REQUEST & line = 0;
    else return kind = READ_REQUEST & line = 3;
    end;
  case 5:
    if n = 1 then return kind = FULL_WRITE & line = 0; end;
    return kind = READ_REQUEST & line = 0;
  case 6:
    switch n
    case 0: return kind = FULL_WRITE & line = 2;
    case 1: return kind = READ_REQUEST & line = 0;
    else return kind = READ_REQUEST & line = 3;
    end;
  else
    return true;
  end;
end;

-- The front end offers a request, which stays offered until it is accepted
ruleset kind: request_kind_t; line: data_line_t do
  rule "front end offers a request"
    kind != NO_REQUEST & next_request.kind = NO_REQUEST & issued < REQUESTS
    & (kind != READ_REQUEST | READS != 0) & (kind != PARTIAL_WRITE | PARTIALS != 0)
    & ((line = 0 & USE_A != 0) | (line = 1 & USE_A1 != 0) | (line = 2 & USE_B != 0)
       | (line = 3 & USE_C != 0))
    & scripted(issued, kind, line)
  ==>
  begin
    next_request.kind := kind;
    next_request.line := line;
  end;
end;

ruleset ready: boolean; buffer_done: boolean; returning: 0..2*SLOTS+1; mac_ready: boolean;
        expire: boolean do
  rule "clock"
    (FIXED = 0
     & (!ready | east_wanted())
     & (!buffer_done | buffer_busy)
     & (returning = 0
        | (returning <= 2 * SLOTS
           & cache[(returning - 1) / SLOTS].fill[(returning - 1) % SLOTS].state = F_WAIT)
        | (returning = 2 * SLOTS + 1 & engine = D_MWAIT & merge_job_done))
     & (!mac_ready | exists l: wb_t do wb[l].state = POST & wb[l].issued & !wb[l].tagged end)
     & (!expire | exists c: cache_id_t do exists f: slot_t do cache[c].fill[f].protect > 0 end end))
    | (FIXED != 0 & ready = east_wanted() & buffer_done = buffer_busy & returning = 0
       & mac_ready = (exists l: wb_t do wb[l].state = POST & wb[l].issued & !wb[l].tagged end)
       & !expire)
  ==>
  begin
    cycle(ready, buffer_done, returning, mac_ready, expire);
  end;
end;

-- The run ends here, so any other state where every cycle leaves it as it is is a deadlock
rule "quiescent"
  issued = REQUESTS & next_request.kind = NO_REQUEST
  & (forall j: job_t do !job[j].valid end)
  & (forall l: wb_t do wb[l].state = FREE end)
  & !st[1].valid & !st[2].valid & !st[3].valid & !st[4].valid & !st[5].valid
  & !u1 & !u2 & update_count = 0
==>
var value: value_t;
var found: boolean;
begin
  -- caches and memory hold the counter and tag of the last write of every line
  for d: data_line_t do
    for c: cache_id_t do
      found := false;
      for w: way_t do
        if cache[c].way[w].valid & cache[c].way[w].tag = meta_of(d) then
          value := cache[c].way[w].data[word_of(d)];
          found := true;
        end;
      end;
      if !found then value := memory_meta[c][meta_of(d)][word_of(d)]; end;
      assert value = assigned[d] "metadata lost an update";
    end;
    assert memory_data[d] = assigned[d] "memory does not hold the last write";
  end;
  finished := !finished;
end;

liveness "every request can complete"
  PROGRESS = 0
  | issued = REQUESTS & next_request.kind = NO_REQUEST
  & (forall j: job_t do !job[j].valid end)
  & (forall l: wb_t do wb[l].state = FREE end);
