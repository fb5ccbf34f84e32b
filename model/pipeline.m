-- SIZES

const
  WAYS: 2;
  LINES: 4;                       -- all in the one modelled set
  RUN_LINES: 3;                   -- lines that a run from an empty set may use
  ENTRIES: 1;                     -- LINE_BUFFERS
  REPLAY_DEPTH: 4;
  BUDGET: 4;                      -- port operations in one run
  LANES: 2;
  SETTLE: 3;                      -- walker wait after the release command

type
  way_t: 0..WAYS-1;
  way_find_t: 0..WAYS;            -- WAYS means none
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  entry_find_t: 0..ENTRIES;       -- ENTRIES means none
  lane_t: 0..LANES-1;
  mask_t: 1..3;                   -- bit i selects lane i
  bit_t: 0..1;
  age_t: 0..WAYS-1;
  slot_t: 0..REPLAY_DEPTH-1;
  count_t: 0..REPLAY_DEPTH;
  settle_t: 0..SETTLE;
  lanes_t: array [lane_t] of bit_t;
  flags_t: array [lane_t] of boolean;

  kind_t: enum { IDLE, READ, WRITE, INSTALL, WALK };
  start_t: enum { RESET, SPILLED, FILLING, SPILLING };

  -- Write data is one bit, repeated in every selected lane. At most one write in a run
  -- carries 1 (the tracked write), which is enough to expose a lost, stale or early value.
  op_r: record
    kind: kind_t;
    line: line_t;
    mask: mask_t;
    value: bit_t;
    checked: boolean;             -- the one read whose data is compared
    replay: boolean;              -- pass of the replay head
    behind: boolean;              -- accepted while the replay queue held an operation
    entry: entry_t;               -- install
  end;

  tag_r: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    age: age_t;
    lane_valid: flags_t;
  end;

  set_t: array [way_t] of tag_r;

  s3_r: record
    kind: kind_t;                 -- IDLE when nothing happens in S3
    tag_write: boolean;           -- every operation writes its set back from S3
    tags: set_t;
    way: way_t;
    writes: boolean;
    wmask: flags_t;
    wdata: lanes_t;
    respond: boolean;             -- a checked read leaves through S4
    rdata: lanes_t;
    push: boolean;                -- a spill, fill read or done enters the message stream
    set_filter: boolean;
    clear_filter: boolean;
  end;

  fill_r: record
    busy: boolean;
    line: line_t;
    way: way_t;
    lanes: flags_t;               -- lane-valid bits when the fill was taken
    sent: boolean;                -- the fill read was pushed in S3
    arrived: boolean;             -- the last beat has landed
    issued: boolean;              -- the install is in the pipeline
    checked: boolean;
    data: lanes_t;
  end;

  spill_r: record
    busy: boolean;
    pushed: boolean;
    after_done: boolean;          -- pushed behind the done, so the drop need not wait
    line: line_t;
    lane_valid: flags_t;
    data: lanes_t;
  end;

var
  s0_read: op_r;
  s0_write: op_r;
  read_older: boolean;            -- with both port registers full, the read goes first
  read_ready: boolean;
  write_ready: boolean;
  s2: op_r;
  s2_near: boolean;               -- take the set from the S3 register
  s2_far: boolean;                -- take the set from the S4 copy
  s2_macro: set_t;                -- tag macro output, kept only when it is used
  s3: s3_r;
  s4_tags: set_t;                 -- kept only in the cycle after the write
  tag_macro: set_t;
  data: array [way_t] of lanes_t;
  spilled: boolean;
  fill: array [entry_t] of fill_r;
  spill: array [entry_t] of spill_r;
  queue: array [slot_t] of op_r;
  queue_count: count_t;
  head_in_pipe: boolean;
  wake: boolean;
  spill_wait: boolean;            -- the head last failed for want of a spill entry alone
  parked: boolean;                -- it waits for that alone and is not passing, set only inside a cycle
  command: boolean;               -- dn_release_valid in the coming cycle
  release_used: boolean;
  releasing: boolean;             -- from the command until dn_release_end
  walk_pending: boolean;
  walking: boolean;
  settle: settle_t;
  done_queued: boolean;
  end_pulse: boolean;             -- dn_release_end in the coming cycle
  end_due: boolean;
  memory: array [line_t] of lanes_t;
  ghost: array [line_t] of lanes_t;
  expect: lanes_t;
  checked_in_flight: boolean;
  tracked_used: boolean;
  ops_left: 0..BUDGET;
  line_used: array [line_t] of boolean;
  line_limit: 0..LINES;

-- LOOKUPS

function selects(m: mask_t; i: lane_t): boolean;
begin
  if i = 0 then
    return m % 2 = 1;
  end;
  return m / 2 = 1;
end;

function idle_op(): op_r;
var
  o: op_r;
begin
  undefine o;
  o.kind := IDLE;
  return o;
end;

function idle_s3(): s3_r;
var
  r: s3_r;
begin
  undefine r;
  r.kind := IDLE;
  r.tag_write := false;
  r.writes := false;
  r.respond := false;
  r.push := false;
  r.set_filter := false;
  r.clear_filter := false;
  return r;
end;

function hit_way(t: set_t; x: line_t): way_find_t;
begin
  for w: way_t do
    if t[w].valid & t[w].line = x then
      return w;
    end;
  end;
  return WAYS;
end;

function complete(t: set_t; w: way_t): boolean;
begin
  return forall i: lane_t do t[w].lane_valid[i] end;
end;

-- The set as the next operation will see it: the S3 register until it is written
function latest(): set_t;
begin
  if s3.tag_write then
    return s3.tags;
  end;
  return tag_macro;
end;

function free_fill(): entry_find_t;
begin
  for e: entry_t do
    if !fill[e].busy then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_spill(): entry_find_t;
begin
  for e: entry_t do
    if !spill[e].busy then
      return e;
    end;
  end;
  return ENTRIES;
end;

function reserved(w: way_t): boolean;
begin
  return exists e: entry_t do fill[e].busy & fill[e].way = w end;
end;

function matches_entry(o: op_r): boolean;
begin
  if exists e: entry_t do fill[e].busy & fill[e].line = o.line end then
    return true;
  end;
  if exists e: entry_t do spill[e].busy & spill[e].line = o.line end then
    return true;
  end;
  -- A later operation of a queued line waits behind it, also while the read port is open
  if !o.replay then
    return exists k: slot_t do k < queue_count & queue[k].line = o.line end;
  end;
  return false;
end;

-- Blocked ways are reserved ones, the way that the operation in S3 writes and the way
-- holding the line of a read that waits in its port register. Then an invalid way,
-- then the oldest.
function victim(t: set_t): way_find_t;
var
  best: way_find_t;
begin
  best := WAYS;
  for w: way_t do
    if !reserved(w) & !(s3.writes & s3.way = w)
       & !(s0_read.kind = READ & t[w].valid & t[w].line = s0_read.line) then
      if best = WAYS then
        best := w;
      elsif t[best].valid & !t[w].valid then
        best := w;
      elsif t[best].valid = t[w].valid & t[w].age > t[best].age then
        best := w;
      end;
    end;
  end;
  return best;
end;

procedure touch(var t: set_t; h: way_t);
var
  a: age_t;
begin
  a := t[h].age;
  for w: way_t do
    if t[w].age < a then
      t[w].age := t[w].age + 1;
    end;
  end;
  t[h].age := 0;
end;

procedure clear_tag(var t: set_t; w: way_t);
var
  a: age_t;
begin
  a := t[w].age;
  undefine t[w];
  t[w].valid := false;
  t[w].age := a;
end;

procedure enqueue(o: op_r);
begin
  if queue_count = REPLAY_DEPTH then
    error "replay queue overflow";
  end;
  queue[queue_count] := o;
  queue[queue_count].replay := false;
  queue_count := queue_count + 1;
end;

procedure dequeue_head();
begin
  for k: 0..REPLAY_DEPTH-2 do
    queue[k] := queue[k+1];
  end;
  undefine queue[REPLAY_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- An operation that cannot finish replays. A port operation goes to the tail,
-- the head stays where it is.
procedure replay_op(o: op_r; want_of_victim: boolean; var enqueued: boolean);
begin
  if o.replay then
    head_in_pipe := false;
  else
    -- Wake-ups before this S2 cycle are seen by its own outcome
    if queue_count = 0 then
      wake := false;
    end;
    enqueue(o);
    enqueued := true;
  end;
  if want_of_victim & !parked then
    wake := true;
  end;
end;

procedure finish_op(o: op_r);
begin
  if o.replay then
    dequeue_head();
    head_in_pipe := false;
    wake := true;
  end;
end;

-- Data macro read in S2, forwarded from the write in S3 at the same edge.
function read_way(w: way_t): lanes_t;
var
  d: lanes_t;
begin
  d := data[w];
  if s3.writes & s3.way = w then
    for i: lane_t do
      if s3.wmask[i] then
        d[i] := s3.wdata[i];
      end;
    end;
  end;
  return d;
end;

procedure take_spill(t: set_t; w: way_t);
var
  s: entry_t;
begin
  s := free_spill();
  spill[s].busy := true;
  spill[s].pushed := false;
  spill[s].after_done := false;
  spill[s].line := t[w].line;
  spill[s].lane_valid := t[w].lane_valid;
  spill[s].data := data[w];      -- no forwarding: the way that S3 writes is never a victim
end;

procedure take_fill(e: entry_t; x: line_t; w: way_t; lanes: flags_t; checked: boolean);
begin
  fill[e].busy := true;
  fill[e].line := x;
  fill[e].way := w;
  fill[e].lanes := lanes;
  fill[e].sent := false;
  fill[e].arrived := false;
  fill[e].issued := false;
  fill[e].checked := checked;
  undefine fill[e].data;
end;

-- STAGE S2

-- The filter bit is read here and written in S3, so an operation misses the write of
-- the one ahead of it.
procedure stage2(var next3: s3_r; var enqueued: boolean);
var
  o: op_r;
  t: set_t;
  h: way_find_t;
  v: way_find_t;
  e: entry_find_t;
  c: way_find_t;
  dirty_victim: boolean;
  filter: boolean;
  d: lanes_t;
  none: flags_t;
  waits_for_spill: boolean;
begin
  o := s2;
  filter := spilled;
  next3 := idle_s3();
  waits_for_spill := false;
  if o.kind = IDLE then
    return;
  end;

  if s2_near then
    t := s3.tags;
  elsif s2_far then
    t := s4_tags;
  else
    t := s2_macro;
  end;
  next3.tag_write := true;

  switch o.kind
  case WALK:
    for w: way_t do
      if t[w].valid then
        clear_tag(t, w);
      end;
    end;
    next3.push := true;
    next3.clear_filter := true;

  case INSTALL:
    e := o.entry;
    h := fill[e].way;
    next3.kind := INSTALL;
    next3.way := h;
    next3.writes := true;
    d := read_way(h);
    for i: lane_t do
      next3.wmask[i] := !fill[e].lanes[i];
      if next3.wmask[i] then
        d[i] := fill[e].data[i];
      end;
      next3.wdata[i] := fill[e].data[i];
    end;
    if fill[e].checked then
      next3.respond := true;
      next3.rdata := d;
    end;
    t[h].valid := true;
    t[h].line := fill[e].line;
    for i: lane_t do
      t[h].lane_valid[i] := true;
    end;
    touch(t, h);
    undefine fill[e];
    fill[e].busy := false;

  else
    -- Every pass is an access of its hit or victim way, a replay included
    h := hit_way(t, o.line);
    if h != WAYS then
      c := h;
    else
      c := victim(t);
    end;
    if c != WAYS then
      touch(t, c);
      next3.way := c;
    end;

    if matches_entry(o) then
      replay_op(o, false, enqueued);

    elsif o.kind = READ & h != WAYS & complete(t, h) then
      next3.kind := READ;
      if o.checked then
        next3.respond := true;
        next3.rdata := read_way(h);
      end;
      finish_op(o);

    elsif o.kind = READ & h != WAYS then
      e := free_fill();
      if e = ENTRIES then
        replay_op(o, false, enqueued);
      else
        take_fill(e, o.line, h, t[h].lane_valid, o.checked);
        next3.kind := READ;
        next3.push := true;
        finish_op(o);
      end;

    elsif o.kind = WRITE & h != WAYS then
      next3.kind := WRITE;
      next3.writes := true;
      for i: lane_t do
        next3.wmask[i] := selects(o.mask, i);
        next3.wdata[i] := o.value;
        if selects(o.mask, i) then
          t[h].lane_valid[i] := true;
        end;
      end;
      t[h].dirty := true;
      finish_op(o);

    elsif c = WAYS then
      replay_op(o, true, enqueued);

    else
      v := c;
      dirty_victim := t[v].valid & t[v].dirty;
      if dirty_victim & free_spill() = ENTRIES then
        replay_op(o, false, enqueued);
        waits_for_spill := true;
      elsif dirty_victim & !o.replay & queue_count > 0 then
        -- Spill entries go to the queue first, so that open ports never starve the head
        replay_op(o, false, enqueued);
      elsif o.kind = READ & filter & free_fill() = ENTRIES then
        replay_op(o, false, enqueued);

      elsif o.kind = READ & filter then
        -- Reserve the way and take a fill entry
        if dirty_victim then
          take_spill(t, v);
          next3.set_filter := true;
        end;
        clear_tag(t, v);
        t[v].line := o.line;
        t[v].dirty := false;
        for i: lane_t do
          none[i] := false;
          t[v].lane_valid[i] := false;
        end;
        take_fill(free_fill(), o.line, v, none, o.checked);
        next3.kind := READ;
        next3.push := true;
        finish_op(o);

      else
        if dirty_victim then
          take_spill(t, v);
          next3.set_filter := true;
          next3.push := true;
        end;
        next3.kind := o.kind;
        next3.writes := true;
        t[v].valid := true;
        t[v].line := o.line;
        t[v].dirty := o.kind = WRITE;
        for i: lane_t do
          if o.kind = WRITE & selects(o.mask, i) then
            next3.wmask[i] := true;
            next3.wdata[i] := o.value;
            t[v].lane_valid[i] := true;
          else
            next3.wmask[i] := !filter;
            next3.wdata[i] := 0;
            t[v].lane_valid[i] := !filter;
          end;
        end;
        if o.kind = READ & o.checked then
          next3.respond := true;
          next3.rdata := next3.wdata;
        end;
        finish_op(o);
      end;
    end;
  end;

  -- The head, or an operation that enters the empty queue, records why it waits
  if o.kind = READ | o.kind = WRITE then
    if o.replay | (enqueued & queue_count = 1) then
      spill_wait := waits_for_spill;
    end;
  end;

  next3.tags := t;
end;

-- STAGE S1 SELECTION

function install_ready(): entry_find_t;
begin
  for e: entry_t do
    if fill[e].busy & fill[e].arrived & !fill[e].issued then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- Ghost memory follows acceptance order, which is the order in which operations first
-- leave S1. The walk step takes the release's place in that order, because every
-- operation accepted up to the command has left S1 by then.
procedure accept_in_order(o: op_r);
begin
  if o.kind = WRITE then
    for i: lane_t do
      if selects(o.mask, i) then
        ghost[o.line][i] := o.value;
      end;
    end;
  elsif o.kind = WALK then
    for x: line_t do
      for i: lane_t do
        ghost[x][i] := 0;
      end;
    end;
  elsif o.checked then
    expect := ghost[o.line];
  end;
end;

function owner_busy(): boolean;
begin
  return queue_count > 0
       | exists e: entry_t do fill[e].busy | spill[e].busy end;
end;

-- ONE CLOCK CYCLE

procedure cycle(rd: op_r; wr: op_r; tie_read_first: boolean);
var
  next3: s3_r;
  next1: op_r;
  e: entry_find_t;
  enqueued: boolean;
  close: boolean;
  close_read: boolean;
  wake_before: boolean;
  queue_held: boolean;
  inside: 0..3;
  walk_start: boolean;
  old_macro: set_t;
  read_held: boolean;
  write_held: boolean;
begin
  -- Conditions of this cycle, before any register changes
  walk_start := walk_pending & !walking & settle = 0 & !owner_busy();
  close := command | releasing | install_ready() != ENTRIES;
  parked := queue_count > 0 & spill_wait & !head_in_pipe & !queue[0].behind;
  wake_before := wake;
  queue_held := queue_count > 0;

  -- S4 response
  if s3.respond then
    for i: lane_t do
      assert s3.rdata[i] = expect[i] "read returned a value other than the last write";
    end;
    checked_in_flight := false;
    undefine expect;
  end;

  -- S2 outcome
  enqueued := false;
  stage2(next3, enqueued);

  -- S3 writes at the same edge
  old_macro := tag_macro;
  if s3.writes then
    for i: lane_t do
      if s3.wmask[i] then
        data[s3.way][i] := s3.wdata[i];
      end;
    end;
  end;
  if s3.tag_write then
    tag_macro := s3.tags;
  end;
  if s3.set_filter then
    spilled := true;
  end;
  if s3.clear_filter then
    spilled := false;
  end;
  if s3.push then
    for k: entry_t do
      if spill[k].busy & !spill[k].pushed then
        spill[k].pushed := true;
        spill[k].after_done := done_queued;
      end;
      if fill[k].busy then
        fill[k].sent := true;
      end;
    end;
    if s3.clear_filter then
      done_queued := true;
    end;
  end;

  -- S1 takes the older port register first, then install, walker, replay head.
  -- S1 has no register of its own and loads its choice into S2.
  next1 := idle_op();
  if s0_read.kind != IDLE & (s0_write.kind = IDLE | read_older) then
    next1 := s0_read;
    s0_read := idle_op();
    accept_in_order(next1);
  elsif s0_write.kind != IDLE then
    next1 := s0_write;
    s0_write := idle_op();
    accept_in_order(next1);
  elsif install_ready() != ENTRIES then
    e := install_ready();
    fill[e].issued := true;
    next1.kind := INSTALL;
    next1.entry := e;
    if !parked then
      wake := true;
    end;
  elsif walking then
    next1.kind := WALK;
    walking := false;
    walk_pending := false;
    accept_in_order(next1);
  elsif queue_count > 0 & !head_in_pipe & wake then
    next1 := queue[0];
    next1.replay := true;
    head_in_pipe := true;
    wake := false;
  end;

  -- Tag bypass selects registered in S1
  undefine s2_macro;
  undefine s4_tags;
  if next1.kind != IDLE then
    s2_near := s2.kind != IDLE;
    s2_far := s3.tag_write;
    if !s2_near & !s2_far then
      s2_macro := old_macro;
    end;
  else
    s2_near := false;
    s2_far := false;
  end;
  if next1.kind != IDLE & s2_far & !s2_near then
    s4_tags := s3.tags;
  end;
  s2 := next1;
  s3 := next3;

  -- Walker
  if command then
    walk_pending := true;
    releasing := true;
    settle := SETTLE;
    command := false;
  elsif settle != 0 then
    settle := settle - 1;
  end;
  if walk_start then
    walking := true;
  end;
  if end_pulse then
    releasing := false;
    end_pulse := false;
  end;

  -- Port registers
  read_held := s0_read.kind != IDLE;
  write_held := s0_write.kind != IDLE;
  if rd.kind != IDLE then
    ops_left := ops_left - 1;
    s0_read := rd;
    s0_read.behind := queue_held;
    if rd.checked then
      checked_in_flight := true;
    end;
  end;
  if wr.kind != IDLE then
    ops_left := ops_left - 1;
    s0_write := wr;
    s0_write.behind := queue_held;
    if wr.value = 1 then
      tracked_used := true;
    end;
  end;
  if s0_read.kind != IDLE & s0_write.kind != IDLE then
    if read_held then
      read_older := true;
    elsif write_held then
      read_older := false;
    else
      read_older := tie_read_first;
    end;
  else
    undefine read_older;
  end;

  -- Registered readies. The write port closes while the queue holds an operation. The read
  -- port stays open while the head waits for a spill entry alone, as long as the queue has an
  -- entry for every port operation inside the bank and for the one that it may accept.
  inside := 0;
  if (s2.kind = READ | s2.kind = WRITE) & !s2.replay then
    inside := inside + 1;
  end;
  if s0_read.kind != IDLE then
    inside := inside + 1;
  end;
  if s0_write.kind != IDLE then
    inside := inside + 1;
  end;
  close_read := close | (queue_count > 0 & !(parked & !wake_before)) | queue_count + inside >= REPLAY_DEPTH;
  close := close | queue_count > 0;
  read_ready := !close_read & !(s0_read.kind != IDLE & s0_write.kind != IDLE & !read_older);
  write_ready := !close & !(s0_read.kind != IDLE & s0_write.kind != IDLE & read_older);
  undefine parked;
end;

function read_op(x: line_t; checked: boolean): op_r;
var
  o: op_r;
begin
  o := idle_op();
  o.kind := READ;
  o.line := x;
  o.checked := checked;
  o.replay := false;
  o.behind := false;
  return o;
end;

function write_op(x: line_t; m: mask_t; value: bit_t): op_r;
var
  o: op_r;
begin
  o := idle_op();
  o.kind := WRITE;
  o.line := x;
  o.mask := m;
  o.value := value;
  o.checked := false;
  o.replay := false;
  o.behind := false;
  return o;
end;

-- A run from an empty set uses at most RUN_LINES lines, which keeps its state space that of
-- the earlier three-line model.
function lines_fit(x: line_t; y: line_t): boolean;
var
  n: 0..LINES+2;
begin
  n := 0;
  for z: line_t do
    if line_used[z] then
      n := n + 1;
    end;
  end;
  if !line_used[x] then
    n := n + 1;
  end;
  if y != x & !line_used[y] then
    n := n + 1;
  end;
  return n <= line_limit;
end;

function may_read(x: line_t; checked: boolean): boolean;
begin
  return read_ready & ops_left > 0 & (checked -> !checked_in_flight) & lines_fit(x, x);
end;

function may_write(x: line_t; value: bit_t): boolean;
begin
  return write_ready & ops_left > 0 & (value = 1 -> !tracked_used) & lines_fit(x, x);
end;

rule "idle cycle"
  true
==>
begin
  cycle(idle_op(), idle_op(), false);
end;

ruleset x: line_t; checked: boolean do
  rule "read"
    may_read(x, checked)
  ==>
  begin
    line_used[x] := true;
    cycle(read_op(x, checked), idle_op(), false);
  end;
end;

-- Masks are both lanes or lane 0 alone.
ruleset x: line_t; m: mask_t; value: bit_t do
  rule "write"
    may_write(x, value) & m != 2
  ==>
  begin
    line_used[x] := true;
    cycle(idle_op(), write_op(x, m, value), false);
  end;
end;

ruleset x: line_t; checked: boolean; y: line_t; m: mask_t; value: bit_t; tie_read_first: boolean do
  rule "read and write"
    may_read(x, checked) & may_write(y, value) & ops_left > 1 & m != 2
    & lines_fit(x, y)
  ==>
  begin
    line_used[x] := true;
    line_used[y] := true;
    cycle(read_op(x, checked), write_op(y, m, value), tie_read_first);
  end;
end;

-- NEXT LEVEL AND RELEASE

-- Fill beats, spill departures and release pulses land between two cycles. Either
-- side of a cycle is explored, which covers an event in the same cycle as a failed
-- pass. A fill can arrive at any time after its read was pushed, because the read may
-- leave ahead of earlier spills of other lines.
ruleset e: entry_t do
  rule "fill arrives"
    fill[e].busy & fill[e].sent & !fill[e].arrived
  ==>
  begin
    fill[e].arrived := true;
    fill[e].data := memory[fill[e].line];
  end;

  -- The entry is free once the spill's second beat is in the output register.
  rule "spill leaves"
    spill[e].busy & spill[e].pushed
  ==>
  begin
    for i: lane_t do
      if spill[e].lane_valid[i] then
        memory[spill[e].line][i] := spill[e].data[i];
      end;
    end;
    undefine spill[e];
    spill[e].busy := false;
    wake := true;
  end;
end;

-- The model has one owner, so a release discards every line.
rule "release command"
  !release_used
==>
begin
  release_used := true;
  command := true;
end;

-- The drop follows every spill pushed before the done. A spill pushed after the done
-- may still leave before the drop, while other banks have not reported done.
rule "drop taken"
  done_queued & !exists e: entry_t do spill[e].busy & !spill[e].after_done end
==>
begin
  done_queued := false;
  for x: line_t do
    for i: lane_t do
      memory[x][i] := 0;
    end;
  end;
  end_due := true;
end;

rule "release end"
  end_due
==>
begin
  end_due := false;
  end_pulse := true;
end;

-- RESET

-- A run starts with every way invalid, either after a reset, or after the owner has
-- spilled (misses need fills at once), or with that and a fill already outstanding. The
-- fourth start has both ways valid, the older one dirty, and a spill of a third line that
-- has not left, so that a miss on the fourth line waits for the spill entry at once.
procedure start_run(start: start_t);
var
  first: boolean;
  placed: 0..3;
begin
  s0_read := idle_op();
  s0_write := idle_op();
  undefine read_older;
  read_ready := true;
  write_ready := true;
  s2 := idle_op();
  s2_near := false;
  s2_far := false;
  undefine s2_macro;
  s3 := idle_s3();
  undefine s4_tags;
  for w: way_t do
    undefine tag_macro[w];
    tag_macro[w].valid := false;
    tag_macro[w].age := w;
    for i: lane_t do
      data[w][i] := 0;
    end;
  end;
  spilled := start != RESET;
  for e: entry_t do
    undefine fill[e];
    fill[e].busy := false;
    undefine spill[e];
    spill[e].busy := false;
  end;
  undefine queue;
  queue_count := 0;
  head_in_pipe := false;
  wake := false;
  spill_wait := false;
  undefine parked;
  command := false;
  release_used := false;
  releasing := false;
  walk_pending := false;
  walking := false;
  settle := 0;
  done_queued := false;
  end_pulse := false;
  end_due := false;
  for x: line_t do
    for i: lane_t do
      memory[x][i] := 0;
      ghost[x][i] := 0;
    end;
  end;
  undefine expect;
  checked_in_flight := false;
  tracked_used := false;
  ops_left := BUDGET;
  for x: line_t do
    line_used[x] := false;
  end;
  if start = SPILLING then
    line_limit := LINES;
  else
    line_limit := RUN_LINES;
  end;

  -- Lines are symmetric, so the outstanding fill takes the first one.
  if start = FILLING then
    first := true;
    for x: line_t do
      if first then
        tag_macro[WAYS-1].line := x;
        tag_macro[WAYS-1].dirty := false;
        for i: lane_t do
          tag_macro[WAYS-1].lane_valid[i] := false;
        end;
        fill[0].busy := true;
        fill[0].line := x;
        fill[0].way := WAYS-1;
        for i: lane_t do
          fill[0].lanes[i] := false;
        end;
        fill[0].sent := true;
        fill[0].arrived := false;
        fill[0].issued := false;
        fill[0].checked := false;
        line_used[x] := true;
        first := false;
      end;
    end;
  end;

  -- Way 0 dirty and older, way 1 clean, the spill of a third line still in its entry
  if start = SPILLING then
    placed := 0;
    for x: line_t do
      if placed < 2 then
        tag_macro[placed].valid := true;
        tag_macro[placed].line := x;
        tag_macro[placed].dirty := placed = 0;
        tag_macro[placed].age := 1 - placed;
        for i: lane_t do
          tag_macro[placed].lane_valid[i] := true;
        end;
        line_used[x] := true;
        placed := placed + 1;
      elsif placed = 2 then
        spill[0].busy := true;
        spill[0].pushed := true;
        spill[0].after_done := false;
        spill[0].line := x;
        for i: lane_t do
          spill[0].lane_valid[i] := true;
          spill[0].data[i] := 0;
        end;
        line_used[x] := true;
        placed := 3;
      end;
    end;
  end;
end;

ruleset start: start_t do
  startstate "start"
  begin
    start_run(start);
  end;
end;

function drained(): boolean;
begin
  return s0_read.kind = IDLE & s0_write.kind = IDLE & s2.kind = IDLE
       & s3.kind = IDLE & !s3.tag_write & queue_count = 0
       & !command & !releasing & !done_queued & !end_due & !end_pulse
       & forall e: entry_t do !fill[e].busy & !spill[e].busy end;
end;

-- A drained run whose budget is spent starts again, so that the deadlock check
-- reports only a run that cannot drain.
rule "run drained"
  ops_left = 0 & drained() & read_ready & write_ready
==>
begin
  start_run(RESET);
end;

-- PROPERTIES

function one_way_per_line(): boolean;
var
  t: set_t;
begin
  t := latest();
  for v: way_t do
    for w: way_t do
      if v != w & t[v].valid & t[w].valid & t[v].line = t[w].line then
        return false;
      end;
    end;
  end;
  for e: entry_t do
    if fill[e].busy then
      if exists i: lane_t do fill[e].lanes[i] end then
        if hit_way(t, fill[e].line) != fill[e].way then
          return false;
        end;
      elsif hit_way(t, fill[e].line) != WAYS then
        return false;
      end;
    end;
  end;
  return true;
end;

function ages_distinct(): boolean;
var
  t: set_t;
begin
  t := latest();
  return forall v: way_t do forall w: way_t do v != w -> t[v].age != t[w].age end end;
end;

invariant "one way per line"
  one_way_per_line();

invariant "ages are a permutation"
  ages_distinct();

-- Only operations accepted with the queue empty can open the read port, so the queue drains
-- once they have left.
invariant "a head accepted behind the queue keeps both ports closed"
  queue_count > 0 & queue[0].behind -> !read_ready & !write_ready;

-- With nothing in flight every lane holds its last write in the bank or at the next level.
invariant "no lost posted write"
  drained()
  -> forall x: line_t do forall i: lane_t do
       (hit_way(tag_macro, x) != WAYS & tag_macro[hit_way(tag_macro, x)].lane_valid[i])
         ? data[hit_way(tag_macro, x)][i] = ghost[x][i]
         : memory[x][i] = ghost[x][i]
     end end;

-- Cases that the run must reach
cover "set taken from the S4 copy"
  s2.kind != IDLE & s2_far & !s2_near;

cover "filter read misses the write in S3"
  s3.set_filter & !spilled & (s2.kind = READ | s2.kind = WRITE);

cover "operation accepted with the command reaches S2 just before the walker checks"
  walk_pending & settle = 1 & (s2.kind = READ | s2.kind = WRITE) & !s2.replay;

cover "read of a released line after dn_release_end"
  release_used & !releasing & !command & !done_queued & !end_due & s2.kind = READ & s2.checked;

cover "replay queue full"
  queue_count = REPLAY_DEPTH;

cover "read from the port reaches S2 while the head waits for a spill entry"
  queue_count > 0 & spill_wait & s2.kind = READ & !s2.replay;

cover "an operation of the waiting write's line queued behind it"
  queue_count >= 2 & spill_wait & queue[0].kind = WRITE & queue[1].line = queue[0].line;

cover "a checked read leaves while a write waits for a spill entry"
  queue_count > 0 & spill_wait & queue[0].kind = WRITE & s3.respond & s3.kind = READ;

cover "a read accepted behind a waiting head waits for a spill entry at the head"
  queue_count > 0 & queue[0].behind & spill_wait & !head_in_pipe;
