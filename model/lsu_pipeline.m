const
  thread_count: 2;
  way_count: 2;
  line_count: 2;
  depth: 1;
  junk: 2;

  -- rule switches, cleared only by the mutation runs
  forward_fill_data: true;
  wake_joiner: true;
  wake_same_edge: true;
  hold_ready_after_flush: true;
  hold_read_behind_write: true;
  protect_filled_way: true;

  -- reductions
  read_errors: false;
  write_errors: false;
  storing_threads: thread_count;
  serial_requests: false;

type
  thread_id: 0..thread_count-1;
  thread_or_none: 0..thread_count;
  way_id: 0..way_count-1;
  way_or_none: 0..way_count;
  line_id: 0..line_count-1;
  bit: 0..1;
  word: 0..2;
  slot_id: 0..depth-1;
  request_id: 0..2*line_count+1;
  event_id: 0..2*thread_count;
  op_kind: enum { load, store, fence };
  response: enum { okay, slverr };
  thread_state: enum { run, ready, waiting };
  wait_cause: enum { on_fill, on_fence, on_way };
  entry_state: enum { free, evict, address, first, last, install };
  outcome: enum { none, discard, answer_error, hit, fence_done, wait_fence,
                  join_fill, allocate, no_way };

  op_record: record
    valid: boolean;
    thread: thread_id;
    kind: op_kind;
    line: line_id;
    value: bit;
    replay: boolean;
    stale: boolean;
    forwarded: boolean;
    expect: bit;
    snapshot: array [way_id] of word;
  end;

  way_record: record
    valid: boolean;
    line: line_id;
    dirty: boolean;
    pending: boolean;
    data: word;
  end;

  thread_record: record
    state: thread_state;
    cause: wait_cause;
    owner: thread_id;
    wake: boolean;
    flushing: boolean;
    failed: boolean;
    refilled: boolean;
    kind: op_kind;
    line: line_id;
    value: bit;
    replay: boolean;
    wrong_path: boolean;
  end;

  entry_record: record
    state: entry_state;
    line: line_id;
    way: way_id;
    failed: boolean;
  end;

  store_record: record
    line: line_id;
    way: way_id;
    value: bit;
  end;

  buffer_record: record
    count: 0..depth;
    slot: array [slot_id] of store_record;
  end;

  beat_record: record
    full: boolean;
    entry: thread_id;
    data: bit;
    failed: boolean;
  end;

  writeback_record: record
    busy: boolean;
    line: line_id;
    data: bit;
  end;

  held_record: record
    way: way_or_none;
    data: bit;
  end;

var
  s1: op_record;
  s2: op_record;
  s3: op_record;
  cache: array [way_id] of way_record;
  thread: array [thread_id] of thread_record;
  entry: array [thread_id] of entry_record;
  buffer: array [thread_id] of buffer_record;
  incoming: beat_record;
  writeback: array [thread_id] of writeback_record;
  protect: array [way_id] of array [thread_id] of boolean;
  held: held_record;
  request_ready: boolean;
  flush: thread_or_none;
  restart: thread_or_none;
  core: thread_or_none;
  restart_pointer: thread_id;
  drain_pointer: thread_id;
  memory: array [line_id] of bit;
  reference: array [line_id] of bit;

procedure clear_op(var op: op_record);
begin
  op.valid := false;
  undefine op.thread;
  undefine op.kind;
  undefine op.line;
  undefine op.value;
  undefine op.replay;
  undefine op.stale;
  undefine op.forwarded;
  undefine op.expect;
  undefine op.snapshot;
end;

function hit_way(line: line_id): way_or_none;
begin
  for v: way_id do
    if cache[v].valid & cache[v].line = line then return v; end;
  end;
  return way_count;
end;

function reserved(v: way_id): boolean;
begin
  for e: thread_id do
    if entry[e].state != free & entry[e].way = v then return true; end;
  end;
  return false;
end;

function reserving_entry(v: way_id): thread_id;
begin
  for e: thread_id do
    if entry[e].state != free & entry[e].way = v then return e; end;
  end;
  error "no entry reserves the way";
end;

function filling_entry(line: line_id): thread_or_none;
begin
  for e: thread_id do
    if entry[e].state != free & entry[e].line = line then return e; end;
  end;
  return thread_count;
end;

function holds_store(v: way_id): boolean;
begin
  for t: thread_id do
    for i: slot_id do
      if i < buffer[t].count & buffer[t].slot[i].way = v then return true; end;
    end;
  end;
  return false;
end;

function eligible(v: way_id): boolean;
begin
  if reserved(v) | holds_store(v) then return false; end;
  for t: thread_id do
    if protect[v][t] then return false; end;
  end;
  return true;
end;

-- lookup at S3 on the registered state
function decide(): outcome;
var v: way_or_none;
begin
  if !s3.valid then return none; end;
  if thread[s3.thread].state != run then return discard; end;
  if s3.replay & thread[s3.thread].failed then return answer_error; end;
  if s3.kind = fence then
    if buffer[s3.thread].count = 0 then return fence_done; end;
    return wait_fence;
  end;
  v := hit_way(s3.line);
  if v != way_count then
    if reserved(v) then return join_fill; end;
    return hit;
  end;
  if filling_entry(s3.line) != thread_count then return join_fill; end;
  for u: way_id do
    if eligible(u) then return allocate; end;
  end;
  return no_way;
end;

function engine_busy(): boolean;
begin
  if incoming.full then return true; end;
  for e: thread_id do
    if entry[e].state = evict & !writeback[e].busy then return true; end;
  end;
  return false;
end;

function store_room(t: thread_or_none): boolean;
var count: 0..depth+4;
begin
  if t = thread_count then return true; end;
  count := buffer[t].count;
  if s1.valid & s1.thread = t & s1.kind = store then count := count + 1; end;
  if s2.valid & s2.thread = t & s2.kind = store then count := count + 1; end;
  if s3.valid & s3.thread = t & s3.kind = store then count := count + 1; end;
  return count < depth;
end;

-- request 0 is none, then a load and a store per line, then a fence
function request_kind(request: request_id): op_kind;
begin
  if request = 2 * line_count + 1 then return fence; end;
  if request > line_count then return store; end;
  return load;
end;

function request_line(request: request_id): line_id;
begin
  if request = 2 * line_count + 1 then return 0; end;
  if request > line_count then return request - line_count - 1; end;
  return request - 1;
end;

function request_allowed(request: request_id): boolean;
begin
  if request = 0 then return true; end;
  if core = thread_count | !request_ready then return false; end;
  if request_kind(request) = store & core >= storing_threads then return false; end;
  if serial_requests & (s1.valid | s2.valid | s3.valid) then return false; end;
  if thread[core].replay then
    return request_kind(request) = thread[core].kind
           & (thread[core].kind = fence | request_line(request) = thread[core].line);
  end;
  return true;
end;

-- event 0 is quiet, then a read beat and a write response per ID
function event_allowed(event: event_id; resp: response): boolean;
var id: thread_id;
begin
  if event = 0 then return resp = okay; end;
  if event <= thread_count then
    id := event - 1;
    return !incoming.full & (entry[id].state = first | entry[id].state = last)
           & (read_errors | resp = okay);
  end;
  id := event - thread_count - 1;
  return writeback[id].busy & (write_errors | resp = okay);
end;

procedure switch_out(t: thread_id; cause: wait_cause);
begin
  thread[t].state := waiting;
  thread[t].cause := cause;
  thread[t].wake := false;
  thread[t].flushing := true;
  thread[t].kind := s3.kind;
  thread[t].line := s3.line;
  if s3.kind = store then thread[t].value := s3.value; else undefine thread[t].value; end;
  thread[t].wrong_path := true;
  flush := t;
end;

procedure end_protection(t: thread_id; var ended: boolean);
begin
  for v: way_id do
    if protect[v][t] then protect[v][t] := false; ended := true; end;
  end;
end;

procedure pipeline_step(request: request_id; event: event_id; resp: response; victim: way_id);
var before_cache: array [way_id] of way_record;
var before_entry: array [thread_id] of entry_record;
var before_buffer: array [thread_id] of buffer_record;
var before_thread: array [thread_id] of thread_record;
var before_s1: op_record;
var before_s2: op_record;
var before_s3: op_record;
var before_incoming: beat_record;
var before_writeback: array [thread_id] of writeback_record;
var before_held: held_record;
var before_flush: thread_or_none;
var before_restart: thread_or_none;
var decision: outcome;
var completed: thread_or_none;
var drained: boolean;
var ended: boolean;
var engine_slot: boolean;
var tag_written: way_or_none;
var v: way_or_none;
var e: thread_or_none;
var t: thread_id;
var result: word;
var moved: op_record;
var fresh: op_record;
var found: boolean;
var kind: op_kind;
var line: line_id;
var value: bit;
var id: thread_id;
begin
  before_cache := cache;
  before_entry := entry;
  before_buffer := buffer;
  before_thread := thread;
  before_s1 := s1;
  before_s2 := s2;
  before_s3 := s3;
  before_incoming := incoming;
  before_writeback := writeback;
  before_held := held;
  before_flush := flush;
  before_restart := restart;
  decision := decide();
  engine_slot := !before_s1.valid & engine_busy();
  completed := thread_count;
  drained := false;
  ended := false;
  tag_written := way_count;
  flush := thread_count;
  restart := thread_count;
  held.way := way_count;
  undefine held.data;

  -- S3 on registered tags, held writes included
  if decision != none & decision != discard then
    t := s3.thread;
    assert !s3.stale "operation of a discarded path acts";
    if s3.replay then
      if thread[t].refilled then
        assert decision = hit "refilled access missed";
        thread[t].refilled := false;
      end;
      end_protection(t, ended);
    end;
  end;
  switch decision
  case none, discard:
  case answer_error:
    thread[s3.thread].failed := false;
  case fence_done:
  case wait_fence:
    switch_out(s3.thread, on_fence);
  case hit:
    v := hit_way(s3.line);
    if s3.kind = load then
      if s3.forwarded then
        result := s3.expect;
      -- the load read its data one edge before this way was filled
      elsif forward_fill_data & before_held.way = v then
        result := before_held.data;
      else
        result := s3.snapshot[v];
      end;
      assert result = s3.expect "load returns a stale value";
    else
      t := s3.thread;
      assert buffer[t].count < depth "store finds its buffer full";
      buffer[t].slot[buffer[t].count].line := s3.line;
      buffer[t].slot[buffer[t].count].way := v;
      buffer[t].slot[buffer[t].count].value := s3.value;
      buffer[t].count := buffer[t].count + 1;
      if !cache[v].dirty & !cache[v].pending then cache[v].pending := true; end;
    end;
  case join_fill:
    t := s3.thread;
    v := hit_way(s3.line);
    if v != way_count then
      e := reserving_entry(v);
    else
      e := filling_entry(s3.line);
    end;
    switch_out(t, on_fill);
    thread[t].owner := e;
  case allocate:
    t := s3.thread;
    assert entry[t].state = free "entry of a running thread in use";
    entry[t].state := evict;
    entry[t].line := s3.line;
    entry[t].way := victim;
    entry[t].failed := false;
    switch_out(t, on_fill);
    thread[t].owner := t;
  case no_way:
    switch_out(s3.thread, on_way);
  end;

  -- array slot of S1
  if engine_slot then
    if before_incoming.full then
      e := before_incoming.entry;
      alias en: entry[e] do
      if en.state = install then
        v := en.way;
        if en.failed | before_incoming.failed then
          cache[v].data := junk;
        else
          cache[v].valid := true;
          cache[v].line := en.line;
          cache[v].dirty := false;
          cache[v].data := before_incoming.data;
          held.way := v;
          held.data := before_incoming.data;
        end;
        cache[v].pending := false;
        tag_written := v;
        completed := e;
      else
        if before_incoming.failed then en.failed := true; end;
      end;
      end;
      incoming.full := false;
      undefine incoming.entry;
      undefine incoming.data;
      undefine incoming.failed;
    else
      found := false;
      for d: thread_id do
        if !found & before_entry[d].state = evict & !before_writeback[d].busy then
          found := true;
          v := before_entry[d].way;
          if cache[v].valid & (cache[v].dirty | cache[v].pending) then
            writeback[d].busy := true;
            writeback[d].line := cache[v].line;
            writeback[d].data := cache[v].data;
          end;
          cache[v].valid := false;
          undefine cache[v].line;
          undefine cache[v].dirty;
          cache[v].data := junk;
          tag_written := v;
          entry[d].state := address;
        end;
      end;
    end;
  end;

  -- drain into a slot without a data read
  if !engine_slot & !(before_s1.valid & before_s1.kind = load) then
    for i: thread_id do
      t := (drain_pointer + i) % thread_count;
      if !drained & before_buffer[t].count > 0 then
        drained := true;
        alias head: before_buffer[t].slot[0] do
        cache[head.way].data := head.value;
        reference[head.line] := head.value;
        end;
        for j: slot_id do
          if j + 1 < buffer[t].count then buffer[t].slot[j] := buffer[t].slot[j + 1]; end;
        end;
        buffer[t].count := buffer[t].count - 1;
        undefine buffer[t].slot[buffer[t].count];
        drain_pointer := (t + 1) % thread_count;
      end;
    end;
  end;

  -- dirty-pending bits into free tag macros
  if !(before_s1.valid & before_s1.kind != fence) then
    for u: way_id do
      if before_cache[u].pending & u != tag_written then
        cache[u].pending := false;
        if cache[u].valid then cache[u].dirty := true; end;
      end;
    end;
  end;

  -- read address
  for d: thread_id do
    if before_entry[d].state = address
       & !(hold_read_behind_write
           & exists u: thread_id do
               before_writeback[u].busy & before_writeback[u].line = before_entry[d].line
             end)
    then
      entry[d].state := first;
    end;
  end;

  -- interconnect
  if event > 0 & event <= thread_count then
    id := event - 1;
    alias en: entry[id] do
    incoming.full := true;
    incoming.entry := id;
    incoming.failed := resp = slverr;
    if before_entry[id].state = first then
      undefine incoming.data;
      en.state := last;
    else
      incoming.data := memory[en.line];
      en.state := install;
    end;
    end;
  elsif event > thread_count then
    id := event - thread_count - 1;
    if resp = okay then
      memory[writeback[id].line] := writeback[id].data;
    else
      reference[writeback[id].line] := memory[writeback[id].line];
    end;
    writeback[id].busy := false;
    undefine writeback[id].line;
    undefine writeback[id].data;
  end;

  -- fill completion wakes its waiters
  if completed != thread_count then
    alias en: entry[completed] do
    for u: thread_id do
      if thread[u].state = waiting & thread[u].cause = on_fill & thread[u].owner = completed
         & (wake_joiner | before_thread[u].state = waiting) then
        thread[u].wake := true;
        undefine thread[u].owner;
        if en.failed | before_incoming.failed then
          thread[u].failed := true;
        else
          if protect_filled_way then protect[en.way][u] := true; end;
          thread[u].refilled := thread[u].line = en.line;
        end;
      end;
    end;
    en.state := free;
    undefine en.line;
    undefine en.way;
    undefine en.failed;
    end;
  end;

  -- waits on a way end with any fill, protection or drain
  if completed != thread_count | ended | drained then
    for u: thread_id do
      if thread[u].state = waiting & thread[u].cause = on_way
         & (wake_same_edge | before_thread[u].state = waiting) then
        thread[u].wake := true;
      end;
    end;
  end;

  -- ready once the flush window is over
  for u: thread_id do
    if thread[u].state = waiting & before_thread[u].state = waiting
       & (!hold_ready_after_flush | !before_thread[u].flushing) then
      if (thread[u].cause = on_fence & buffer[u].count = 0)
         | (thread[u].cause != on_fence & thread[u].wake) then
        thread[u].state := ready;
        undefine thread[u].cause;
        undefine thread[u].owner;
        thread[u].wake := false;
      end;
    end;
    if before_thread[u].flushing then thread[u].flushing := false; end;
  end;

  -- restart when no thread runs
  if !exists u: thread_id do thread[u].state = run end then
    found := false;
    for i: thread_id do
      t := (restart_pointer + i) % thread_count;
      if !found & thread[t].state = ready then
        found := true;
        thread[t].state := run;
        restart := t;
        restart_pointer := (t + 1) % thread_count;
      end;
    end;
  end;

  -- pipeline registers
  if before_s2.valid & thread[before_s2.thread].state = run then
    s3 := before_s2;
    if flush = before_s2.thread then s3.stale := true; end;
  else
    clear_op(s3);
  end;

  if before_s1.valid & thread[before_s1.thread].state = run then
    moved := before_s1;
    if flush = before_s1.thread then moved.stale := true; end;
    if moved.kind = load then
      for u: way_id do
        if before_cache[u].valid then
          moved.snapshot[u] := before_cache[u].data;
        else
          moved.snapshot[u] := junk;
        end;
      end;
      moved.forwarded := false;
      moved.expect := reference[moved.line];
      t := moved.thread;
      for i: slot_id do
        if i < before_buffer[t].count & before_buffer[t].slot[i].line = moved.line then
          moved.forwarded := true;
          moved.expect := before_buffer[t].slot[i].value;
        end;
      end;
      if before_s3.valid & before_s3.thread = t & before_s3.kind = store
         & before_s3.line = moved.line then
        moved.forwarded := true;
        moved.expect := before_s3.value;
      end;
      if before_s2.valid & before_s2.thread = t & before_s2.kind = store
         & before_s2.line = moved.line then
        moved.forwarded := true;
        moved.expect := before_s2.value;
      end;
    end;
    s2 := moved;
  else
    clear_op(s2);
  end;

  if request != 0 & thread[core].state = run then
    kind := request_kind(request);
    line := request_line(request);
    if thread[core].replay then
      if kind = store then value := thread[core].value; end;
    else
      value := 1 - reference[line];
    end;
    fresh.valid := true;
    fresh.thread := core;
    fresh.kind := kind;
    fresh.line := line;
    if kind = store then fresh.value := value; else undefine fresh.value; end;
    fresh.replay := thread[core].replay;
    fresh.stale := thread[core].wrong_path;
    undefine fresh.forwarded;
    undefine fresh.expect;
    undefine fresh.snapshot;
    s1 := fresh;
    if thread[core].replay then
      thread[core].replay := false;
      undefine thread[core].kind;
      undefine thread[core].line;
      undefine thread[core].value;
    end;
  else
    clear_op(s1);
  end;

  -- core follows the fetch port one cycle later
  if before_restart != thread_count then
    core := before_restart;
    thread[core].wrong_path := false;
    thread[core].replay := !isundefined(thread[core].kind);
  elsif before_flush != thread_count then
    core := thread_count;
  end;

  request_ready := !engine_busy() & store_room(core);
end;

startstate
begin
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  for v: way_id do
    cache[v].valid := false;
    undefine cache[v].line;
    undefine cache[v].dirty;
    cache[v].pending := false;
    cache[v].data := junk;
    for t: thread_id do protect[v][t] := false; end;
  end;
  for t: thread_id do
    if t = 0 then thread[t].state := run; else thread[t].state := ready; end;
    undefine thread[t].cause;
    undefine thread[t].owner;
    thread[t].wake := false;
    thread[t].flushing := false;
    thread[t].failed := false;
    thread[t].refilled := false;
    undefine thread[t].kind;
    undefine thread[t].line;
    undefine thread[t].value;
    thread[t].replay := false;
    thread[t].wrong_path := false;
    entry[t].state := free;
    undefine entry[t].line;
    undefine entry[t].way;
    undefine entry[t].failed;
    buffer[t].count := 0;
    undefine buffer[t].slot;
    writeback[t].busy := false;
    undefine writeback[t].line;
    undefine writeback[t].data;
  end;
  incoming.full := false;
  undefine incoming.entry;
  undefine incoming.data;
  undefine incoming.failed;
  held.way := way_count;
  undefine held.data;
  request_ready := true;
  flush := thread_count;
  restart := thread_count;
  core := 0;
  restart_pointer := 1;
  drain_pointer := 0;
  for x: line_id do
    memory[x] := 0;
    reference[x] := 0;
  end;
end;

ruleset request: request_id; event: event_id; resp: response; victim: way_id do
  rule "cycle"
    request_allowed(request)
    & event_allowed(event, resp)
    & (decide() = allocate -> eligible(victim))
    & (decide() != allocate -> victim = 0)
  ==>
  begin
    pipeline_step(request, event, resp, victim);
  end;
end;

-- ownership
invariant "line in one way"
  forall u: way_id do forall v: way_id do
    (u != v & cache[u].valid & cache[v].valid) -> cache[u].line != cache[v].line
  end end;

invariant "cached line has no write-back"
  forall v: way_id do forall t: thread_id do
    cache[v].valid -> !(writeback[t].busy & writeback[t].line = cache[v].line)
  end end;

invariant "cached line not fetched"
  forall v: way_id do forall e: thread_id do
    (cache[v].valid & entry[e].state != free) -> entry[e].line != cache[v].line
  end end;

invariant "one fill per line"
  forall d: thread_id do forall e: thread_id do
    (d != e & entry[d].state != free & entry[e].state != free) -> entry[d].line != entry[e].line
  end end;

invariant "committed store keeps its line"
  forall t: thread_id do forall i: slot_id do
    i < buffer[t].count ->
      (cache[buffer[t].slot[i].way].valid
       & cache[buffer[t].slot[i].way].line = buffer[t].slot[i].line
       & !reserved(buffer[t].slot[i].way))
  end end;

-- data
invariant "cached data current"
  forall v: way_id do
    cache[v].valid -> cache[v].data = reference[cache[v].line]
  end;

invariant "clean line matches memory"
  forall v: way_id do
    (cache[v].valid & !cache[v].dirty & !cache[v].pending) -> cache[v].data = memory[cache[v].line]
  end;

invariant "memory current after drain"
  forall x: line_id do
    (hit_way(x) = way_count
     & !exists t: thread_id do writeback[t].busy & writeback[t].line = x end)
    -> memory[x] = reference[x]
  end;

-- progress
ruleset t: thread_id do
  liveness "thread made ready" thread[t].state != waiting;
  liveness "fill ends" entry[t].state = free;
end;

cover "load hits a fill through the held tag" s3.valid & s3.kind = load & held.way != way_count;
cover "joiner of a finishing fill"
  !wake_joiner | exists t: thread_id do thread[t].state = waiting & thread[t].cause = on_fill & thread[t].flushing & thread[t].wake end;
cover "fence waits" depth = 1 | exists t: thread_id do thread[t].state = waiting & thread[t].cause = on_fence end;
cover "read held behind write"
  line_count <= way_count | exists e: thread_id do exists u: thread_id do
    entry[e].state = address & writeback[u].busy & writeback[u].line = entry[e].line
  end end;
