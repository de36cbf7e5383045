const
  thread_count: 2;
  way_count: 2;
  line_count: 2;

  -- rule switches, cleared only by the mutation runs
  hold_read_behind_write: true;
  invalidate_every_victim: true;
  protect_filled_way: true;
  reset_with_interconnect: true;
  allow_reset: false;

  -- reductions for the three-line run
  read_errors: true;
  write_errors: true;
  toggle_stores: false;
  storing_threads: thread_count;

type
  thread_id: 0..thread_count-1;
  way_id: 0..way_count-1;
  line_id: 0..line_count-1;
  bit: 0..1;
  op_kind: enum { load, store };
  response: enum { okay, slverr };
  thread_state: enum { idle, replay, waiting, blocked };
  entry_state: enum { free, evict, address, first, last };
  outcome: enum { hit, join_fill, allocate, no_way, error_reply };

  way_record: record
    valid: boolean;
    line: line_id;
    dirty: boolean;
    data: bit;
  end;

  thread_record: record
    state: thread_state;
    kind: op_kind;
    line: line_id;
    value: bit;
    owner: thread_id;
    failed: boolean;
    refilled: boolean;
  end;

  entry_record: record
    state: entry_state;
    line: line_id;
    way: way_id;
    failed: boolean;
  end;

  store_record: record
    valid: boolean;
    line: line_id;
    way: way_id;
    value: bit;
  end;

  writeback_record: record
    busy: boolean;
    line: line_id;
  end;

  address_message: record
    valid: boolean;
    line: line_id;
  end;

  read_message: record
    beats: 0..2;
    data: bit;
  end;

  data_message: record
    valid: boolean;
    data: bit;
  end;

  write_response: record
    valid: boolean;
    resp: response;
  end;

var
  cache: array [way_id] of way_record;
  thread: array [thread_id] of thread_record;
  entry: array [thread_id] of entry_record;
  buffer: array [thread_id] of store_record;
  writeback: array [thread_id] of writeback_record;
  protect: array [way_id] of array [thread_id] of boolean;
  ar: array [thread_id] of address_message;
  r: array [thread_id] of read_message;
  aw: array [thread_id] of address_message;
  w: array [thread_id] of data_message;
  b: array [thread_id] of write_response;
  memory: array [line_id] of bit;
  reference: array [line_id] of bit;

function reserved(v: way_id): boolean;
begin
  for e: thread_id do
    if entry[e].state != free & entry[e].way = v then return true; end;
  end;
  return false;
end;

function eligible(v: way_id): boolean;
begin
  if reserved(v) then return false; end;
  for t: thread_id do
    if buffer[t].valid & buffer[t].way = v then return false; end;
    if protect[v][t] then return false; end;
  end;
  return true;
end;

function hit_way(line: line_id): 0..way_count;
begin
  for v: way_id do
    if cache[v].valid & cache[v].line = line then return v; end;
  end;
  return way_count;
end;

function reserving_entry(v: way_id): thread_id;
begin
  for e: thread_id do
    if entry[e].state != free & entry[e].way = v then return e; end;
  end;
  error "no entry reserves the way";
end;

function filling_entry(line: line_id): 0..thread_count;
begin
  for e: thread_id do
    if entry[e].state != free & entry[e].line = line then return e; end;
  end;
  return thread_count;
end;

function lookup(t: thread_id; line: line_id): outcome;
var v: 0..way_count;
begin
  if thread[t].failed then return error_reply; end;
  v := hit_way(line);
  if v < way_count then
    if reserved(v) then return join_fill; end;
    return hit;
  end;
  if filling_entry(line) < thread_count then return join_fill; end;
  for u: way_id do
    if eligible(u) then return allocate; end;
  end;
  return no_way;
end;

procedure wake_blocked();
begin
  for t: thread_id do
    if thread[t].state = blocked then thread[t].state := replay; end;
  end;
end;

procedure retire(t: thread_id);
begin
  thread[t].state := idle;
  undefine thread[t].kind;
  undefine thread[t].line;
  undefine thread[t].value;
  undefine thread[t].owner;
  thread[t].refilled := false;
end;

procedure access(t: thread_id; victim: way_id);
var v: 0..way_count;
var e: 0..thread_count;
var value: bit;
var ended: boolean;
begin
  alias th: thread[t] do

  switch lookup(t, th.line)
  case error_reply:
    th.failed := false;
    retire(t);

  case hit:
    v := hit_way(th.line);
    if th.kind = load then
      if buffer[t].valid & buffer[t].line = th.line then
        value := buffer[t].value;
      else
        value := cache[v].data;
        assert value = reference[th.line] "load returns a stale value";
      end;
    else
      assert !buffer[t].valid "store finds its buffer full";
      buffer[t].valid := true;
      buffer[t].line := th.line;
      buffer[t].way := v;
      buffer[t].value := th.value;
      cache[v].dirty := true;
    end;
    retire(t);

  case join_fill:
    assert !th.refilled "refilled access missed";
    v := hit_way(th.line);
    if v < way_count then
      e := reserving_entry(v);
    else
      e := filling_entry(th.line);
    end;
    th.state := waiting;
    th.owner := e;

  case allocate:
    assert !th.refilled "refilled access missed";
    assert entry[t].state = free "entry of a running thread in use";
    entry[t].state := evict;
    entry[t].line := th.line;
    entry[t].way := victim;
    entry[t].failed := false;
    th.state := waiting;
    th.owner := t;

  case no_way:
    assert !th.refilled "refilled access missed";
    th.state := blocked;
  end;
  th.refilled := false;

  ended := false;
  for u: way_id do
    if protect[u][t] then protect[u][t] := false; ended := true; end;
  end;
  if ended then wake_blocked(); end;
  end;
end;

procedure finish_fill(e: thread_id);
begin
  alias en: entry[e] do
  if !en.failed then
    cache[en.way].valid := true;
    cache[en.way].line := en.line;
    cache[en.way].dirty := false;
  end;
  for t: thread_id do
    if thread[t].state = waiting & thread[t].owner = e then
      thread[t].state := replay;
      undefine thread[t].owner;
      if en.failed then
        thread[t].failed := true;
      else
        if protect_filled_way then protect[en.way][t] := true; end;
        thread[t].refilled := thread[t].line = en.line;
      end;
    end;
  end;
  en.state := free;
  undefine en.line;
  undefine en.way;
  undefine en.failed;
  wake_blocked();
  end;
end;

procedure receive_beat(e: thread_id; resp: response; data: bit);
begin
  alias en: entry[e] do
  switch en.state
  case first:
    if resp = okay then
      cache[en.way].data := data;
    else
      cache[en.way].data := 1 - data;
      en.failed := true;
    end;
    en.state := last;
  case last:
    if resp = slverr then en.failed := true; end;
    finish_fill(e);
  else
    error "unexpected read data";
  end;
  end;
end;

procedure receive_write_response(t: thread_id; resp: response);
begin
  if !writeback[t].busy then error "unexpected write response"; end;
  if resp = slverr then
    reference[writeback[t].line] := memory[writeback[t].line];
  end;
  writeback[t].busy := false;
  undefine writeback[t].line;
end;

procedure clear_all();
begin
  for v: way_id do
    cache[v].valid := false;
    undefine cache[v].line;
    undefine cache[v].dirty;
    undefine cache[v].data;
    for t: thread_id do protect[v][t] := false; end;
  end;
  for t: thread_id do
    thread[t].failed := false;
    retire(t);
    entry[t].state := free;
    undefine entry[t].line;
    undefine entry[t].way;
    undefine entry[t].failed;
    buffer[t].valid := false;
    undefine buffer[t].line;
    undefine buffer[t].way;
    undefine buffer[t].value;
    writeback[t].busy := false;
    undefine writeback[t].line;
  end;
end;

procedure clear_channels();
begin
  for t: thread_id do
    ar[t].valid := false;
    undefine ar[t].line;
    r[t].beats := 0;
    undefine r[t].data;
    aw[t].valid := false;
    undefine aw[t].line;
    w[t].valid := false;
    undefine w[t].data;
    b[t].valid := false;
    undefine b[t].resp;
  end;
end;

startstate
begin
  clear_all();
  clear_channels();
  for x: line_id do
    memory[x] := 0;
    reference[x] := 0;
  end;
end;

-- core side
ruleset t: thread_id; kind: op_kind; line: line_id; value: bit; victim: way_id do
  rule "issue"
    thread[t].state = idle
    & (kind = store | value = 0)
    & (kind = load | !toggle_stores | value != reference[line])
    & (kind = load | t < storing_threads)
    & (kind = load | !buffer[t].valid)
    & (lookup(t, line) = allocate -> eligible(victim))
    & (lookup(t, line) != allocate -> victim = 0)
  ==>
  begin
    thread[t].kind := kind;
    thread[t].line := line;
    if kind = store then thread[t].value := value; end;
    access(t, victim);
  end;
end;

ruleset t: thread_id; victim: way_id do
  rule "reissue"
    thread[t].state = replay
    & (thread[t].kind = load | !buffer[t].valid)
    & (lookup(t, thread[t].line) = allocate -> eligible(victim))
    & (lookup(t, thread[t].line) != allocate -> victim = 0)
  ==>
  begin
    access(t, victim);
  end;
end;

ruleset t: thread_id do
  rule "drain"
    buffer[t].valid
  ==>
  begin
    cache[buffer[t].way].data := buffer[t].value;
    reference[buffer[t].line] := buffer[t].value;
    buffer[t].valid := false;
    undefine buffer[t].line;
    undefine buffer[t].way;
    undefine buffer[t].value;
    wake_blocked();
  end;
end;

-- refill and write-back engine
ruleset e: thread_id do
  rule "victim"
    entry[e].state = evict & !writeback[e].busy
  ==>
  var v: way_id;
  begin
    v := entry[e].way;
    if cache[v].valid & cache[v].dirty then
      writeback[e].busy := true;
      writeback[e].line := cache[v].line;
      aw[e].valid := true;
      aw[e].line := cache[v].line;
      w[e].valid := true;
      w[e].data := cache[v].data;
      cache[v].valid := false;
    elsif invalidate_every_victim then
      cache[v].valid := false;
    end;
    if !cache[v].valid then
      undefine cache[v].line;
      undefine cache[v].dirty;
      undefine cache[v].data;
    end;
    entry[e].state := address;
  end;

  rule "read address"
    entry[e].state = address
    & !(hold_read_behind_write
        & exists u: thread_id do writeback[u].busy & writeback[u].line = entry[e].line end)
  ==>
  begin
    assert !ar[e].valid & r[e].beats = 0 "second read on one ID";
    ar[e].valid := true;
    ar[e].line := entry[e].line;
    entry[e].state := first;
  end;
end;

-- interconnect and memory
ruleset t: thread_id do
  rule "accept read"
    ar[t].valid
  ==>
  begin
    r[t].beats := 2;
    r[t].data := memory[ar[t].line];
    ar[t].valid := false;
    undefine ar[t].line;
  end;

  rule "accept write"
    aw[t].valid & w[t].valid & !b[t].valid
  ==>
  begin
    memory[aw[t].line] := w[t].data;
    aw[t].valid := false;
    undefine aw[t].line;
    w[t].valid := false;
    undefine w[t].data;
    b[t].valid := true;
    b[t].resp := okay;
  end;

  rule "refuse write"
    write_errors & aw[t].valid & w[t].valid & !b[t].valid
  ==>
  begin
    aw[t].valid := false;
    undefine aw[t].line;
    w[t].valid := false;
    undefine w[t].data;
    b[t].valid := true;
    b[t].resp := slverr;
  end;
end;

ruleset t: thread_id; resp: response do
  rule "read beat"
    r[t].beats > 0 & (read_errors | resp = okay)
  ==>
  var data: bit;
  begin
    data := r[t].data;
    r[t].beats := r[t].beats - 1;
    if r[t].beats = 0 then undefine r[t].data; end;
    receive_beat(t, resp, data);
  end;
end;

ruleset t: thread_id do
  rule "write response"
    b[t].valid
  ==>
  var resp: response;
  begin
    resp := b[t].resp;
    b[t].valid := false;
    undefine b[t].resp;
    receive_write_response(t, resp);
  end;
end;

-- reset of the core domain
rule "reset"
  allow_reset
==>
begin
  clear_all();
  if reset_with_interconnect then clear_channels(); end;
  for x: line_id do reference[x] := memory[x]; end;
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
  forall t: thread_id do
    buffer[t].valid ->
      (cache[buffer[t].way].valid & cache[buffer[t].way].line = buffer[t].line
       & !reserved(buffer[t].way))
  end;

-- data
invariant "cached data current"
  forall v: way_id do
    cache[v].valid -> cache[v].data = reference[cache[v].line]
  end;

invariant "clean line matches memory"
  forall v: way_id do
    (cache[v].valid & !cache[v].dirty) -> cache[v].data = memory[cache[v].line]
  end;

invariant "memory current after drain"
  forall x: line_id do
    (hit_way(x) = way_count
     & !exists t: thread_id do writeback[t].busy & writeback[t].line = x end)
    -> memory[x] = reference[x]
  end;

-- progress
-- an entry's owner waits on it, so a thread that completes has also freed its entry
ruleset t: thread_id do
  liveness "thread completes" thread[t].state = idle;
end;

cover "thread blocked" line_count <= way_count | exists t: thread_id do thread[t].state = blocked end;
cover "thread joined" exists t: thread_id do thread[t].state = waiting & thread[t].owner != t end;
cover "read held behind write"
  exists e: thread_id do exists u: thread_id do
    entry[e].state = address & writeback[u].busy & writeback[u].line = entry[e].line
  end end;
cover "failed fill answered" !read_errors | exists t: thread_id do thread[t].failed end;
cover "two fills in flight" entry[0].state = first & entry[1].state = last;
