const
  WAYS: 2;
  LINES: 3;
  REQS: 3;
  QUEUE: 3;
  FILLS: 3;
  VICTIMS: 1;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  ReqId: 0..REQS-1;
  Count: 0..REQS;
  FillId: 0..FILLS-1;
  VictimIndex: 0..VICTIMS-1;
  VictimCount: 0..VICTIMS;

  -- a value is the memory image of a line, a dirty image older than the
  -- run, or the bytes written by one request
  Kind: enum { MEMORY, OLD, WRITTEN };
  Value: record
    kind: Kind;
    line: Line;
    writer: ReqId;
  end;

  -- beat 0 carries half 0 of a line and beat 1 half 1, and a partial
  -- write changes half 0 only
  Data: record
    half0: Value;
    half1: Value;
  end;

  Op: enum { READ, PARTIAL, FULL };
  ReqState: enum { UNSENT, QUEUED, WAITING, ANSWERED };
  Request: record
    state: ReqState;
    op: Op;
    line: Line;
    expect: Data;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    data: Data;
  end;

  Near: record
    valid: boolean;
    dirty: boolean;
    home: Way;
    data: Data;
  end;

  FillState: enum { FREE, ALLOCATED, READ_SENT, BEAT0, COMPLETE };
  FillEntry: record
    state: FillState;
    line: Line;
    data: Data;
  end;

  VictimState: enum { LOADED, BEAT0_SENT };
  Victim: record
    state: VictimState;
    line: Line;
    data: Data;
  end;

  MemRead: record
    valid: boolean;
    line: Line;
    data: Data;
  end;

var
  way: array [Way] of Entry;
  near: Near;
  mru: Way;

  req: array [ReqId] of Request;
  sent: Count;

  fill: array [FillId] of FillEntry;
  victim: array [VictimIndex] of Victim;
  victims: VictimCount;

  mem: array [Line] of Data;
  mrd: array [FillId] of MemRead;
  fill_busy: boolean;
  fill_fid: FillId;
  wb_busy: boolean;
  wb_line: Line;
  wb_half0: Value;

  accepted: array [Line] of Data;
  committed: array [Line] of Data;

-- values

function memory_value(l: Line): Value;
var v: Value;
begin
  undefine v;
  v.kind := MEMORY;
  v.line := l;
  return v;
end;

function old_value(l: Line): Value;
var v: Value;
begin
  undefine v;
  v.kind := OLD;
  v.line := l;
  return v;
end;

function written_value(id: ReqId): Value;
var v: Value;
begin
  undefine v;
  v.kind := WRITTEN;
  v.writer := id;
  return v;
end;

function whole(v: Value): Data;
var d: Data;
begin
  d.half0 := v;
  d.half1 := v;
  return d;
end;

function apply_write(d: Data; op: Op; id: ReqId): Data;
var r: Data;
begin
  r := d;
  r.half0 := written_value(id);
  if op = FULL then
    r.half1 := written_value(id);
  end;
  return r;
end;

-- lookups into the bank's tables

function present(l: Line): boolean;
begin
  return exists w: Way do way[w].valid & way[w].line = l end;
end;

function way_of(l: Line): Way;
begin
  for w: Way do
    if way[w].valid & way[w].line = l then
      return w;
    end;
  end;
  error "way_of: line not present";
end;

function near_of(w: Way): boolean;
begin
  return near.valid & near.home = w;
end;

function held_for_writeback(l: Line): boolean;
begin
  return exists k: VictimIndex do k < victims & victim[k].line = l end;
end;

function fill_for(l: Line): boolean;
begin
  return exists f: FillId do fill[f].state != FREE & fill[f].line = l end;
end;

function outstanding(): Count;
var n: Count;
begin
  n := 0;
  for r: ReqId do
    if req[r].state = QUEUED | req[r].state = WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a request issues only when every older request to its line has left

function eligible(id: ReqId): boolean;
begin
  return req[id].state = QUEUED &
    !(exists r: ReqId do r < id &
        (req[r].state = QUEUED | req[r].state = WAITING) &
        req[r].line = req[id].line end);
end;

-- mesh side of the response channel

procedure respond(id: ReqId; d: Data);
begin
  if req[id].state != QUEUED then
    error "response for a request that is not outstanding";
  end;
  for r: ReqId do
    if r < id & req[r].state != ANSWERED & req[r].state != UNSENT &
       req[r].line = req[id].line then
      error "responses for one line out of acceptance order";
    end;
  end;
  if req[id].op = READ then
    assert d = req[id].expect "read returned data other than the last accepted write";
  end;
  req[id].state := ANSWERED;
  undefine req[id].op;
  undefine req[id].line;
  undefine req[id].expect;
end;

-- fill buffer

procedure report_miss(l: Line);
var done: boolean;
begin
  if !fill_for(l) then
    done := false;
    for f: FillId do
      if !done & fill[f].state = FREE then
        fill[f].state := ALLOCATED;
        fill[f].line := l;
        done := true;
      end;
    end;
    if !done then
      error "fill buffer overflow";
    end;
  end;
end;

procedure fill_beat(f: FillId; last: boolean; v: Value);
begin
  switch fill[f].state
  case READ_SENT:
    if last then
      error "fill beat 1 without beat 0";
    end;
    fill[f].data.half0 := v;
    fill[f].state := BEAT0;
  case BEAT0:
    if !last then
      error "fill beat 0 twice";
    end;
    fill[f].data.half1 := v;
    fill[f].state := COMPLETE;
    assert fill[f].data = committed[fill[f].line] "fill returned stale data";
  else
    error "fill beat for an id with no read outstanding";
  end;
end;

procedure free_fill(f: FillId);
begin
  fill[f].state := FREE;
  undefine fill[f].line;
  undefine fill[f].data;
end;

-- writeback buffer

procedure push_victim(l: Line; d: Data);
begin
  if victims = VICTIMS then
    error "writeback buffer overflow";
  end;
  victim[victims].state := LOADED;
  victim[victims].line := l;
  victim[victims].data := d;
  victims := victims + 1;
end;

procedure pop_victim();
begin
  for k: VictimIndex do
    if k + 1 < victims then
      victim[k] := victim[k + 1];
    end;
  end;
  victims := victims - 1;
  undefine victim[victims];
end;

-- memory side of the writeback port

procedure wb_beat(l: Line; last: boolean; v: Value);
begin
  if !last then
    if wb_busy then
      error "writeback beat 0 before the last beat of the previous line";
    end;
    wb_busy := true;
    wb_line := l;
    wb_half0 := v;
  else
    if !wb_busy | wb_line != l then
      error "writeback last beat without its beat 0";
    end;
    mem[l].half0 := wb_half0;
    mem[l].half1 := v;
    assert mem[l] = committed[l] "memory received stale data";
    wb_busy := false;
    undefine wb_line;
    undefine wb_half0;
  end;
end;

-- start: any legal contents of the set, buffers empty

ruleset line0: Line; line1: Line; fill0: 0..2; fill1: 0..2; near_state: 0..4; start_mru: Way do
startstate "set contents"
begin
  undefine way;
  undefine near;
  undefine req;
  undefine fill;
  undefine victim;
  undefine mrd;
  undefine wb_line;
  undefine wb_half0;
  undefine fill_fid;

  for l: Line do
    mem[l] := whole(memory_value(l));
    accepted[l] := mem[l];
    committed[l] := mem[l];
  end;

  -- fill 0 invalid, 1 clean, 2 dirty
  for w: Way do
    way[w].valid := false;
  end;
  if fill0 > 0 then
    way[0].valid := true;
    way[0].line := line0;
    way[0].dirty := fill0 = 2;
    way[0].data := mem[line0];
  end;
  if fill1 > 0 & !(fill0 > 0 & line1 = line0) then
    way[1].valid := true;
    way[1].line := line1;
    way[1].dirty := fill1 = 2;
    way[1].data := mem[line1];
  end;
  for w: Way do
    if way[w].valid & way[w].dirty then
      way[w].data := whole(old_value(way[w].line));
      committed[way[w].line] := way[w].data;
      accepted[way[w].line] := way[w].data;
    end;
  end;

  -- near 0 invalid, 1 and 2 clean and dirty copy of way 0, 3 and 4 of way 1
  near.valid := false;
  if near_state > 0 then
    near.home := (near_state - 1) / 2;
    if way[near.home].valid then
      near.valid := true;
      near.dirty := (near_state - 1) % 2 = 1;
      near.data := way[near.home].data;
      if near.dirty then
        way[near.home].dirty := true;
        near.data := whole(old_value(way[near.home].line));
        committed[way[near.home].line] := near.data;
        accepted[way[near.home].line] := near.data;
      end;
    else
      undefine near;
      near.valid := false;
    end;
  end;
  mru := start_mru;

  for r: ReqId do
    req[r].state := UNSENT;
  end;
  sent := 0;
  for f: FillId do
    fill[f].state := FREE;
    mrd[f].valid := false;
  end;
  victims := 0;
  fill_busy := false;
  wb_busy := false;
end;
end;

-- mesh requests

ruleset op: Op; l: Line do
rule "request"
  sent < REQS & outstanding() < QUEUE
==>
begin
  req[sent].state := QUEUED;
  req[sent].op := op;
  req[sent].line := l;
  if op = READ then
    req[sent].expect := accepted[l];
  else
    accepted[l] := apply_write(accepted[l], op, sent);
  end;
  sent := sent + 1;
end;
end;

-- lookup, committed at once, where choice serves a clean near hit from
-- its home way and copies a read hit on a home way to the near way

ruleset id: ReqId; choice: boolean do
rule "lookup"
  eligible(id)
==>
var
  l: Line;
  w: Way;
  h: Way;
  d: Data;
begin
  l := req[id].line;
  if !present(l) then
    req[id].state := WAITING;
    report_miss(l);
  else
    w := way_of(l);
    mru := w;
    switch req[id].op
    case READ:
      if near_of(w) then
        if near.dirty | !choice then
          d := near.data;
        else
          d := way[w].data;
        end;
      else
        d := way[w].data;
        if choice then
          if near.valid & near.dirty then
            h := near.home;
            way[h].data := near.data;
            way[h].dirty := true;
          end;
          near.valid := true;
          near.dirty := false;
          near.home := w;
          near.data := way[w].data;
        end;
      end;
      respond(id, d);
    case PARTIAL, FULL:
      if near_of(w) then
        near.data := apply_write(near.data, req[id].op, id);
        near.dirty := true;
        committed[l] := near.data;
      else
        way[w].data := apply_write(way[w].data, req[id].op, id);
        committed[l] := way[w].data;
      end;
      way[w].dirty := true;
      undefine d;
      respond(id, d);
    end;
  end;
end;
end;

-- fill buffer to memory

ruleset f: FillId do
rule "memory read"
  fill[f].state = ALLOCATED & !held_for_writeback(fill[f].line)
==>
begin
  if mrd[f].valid then
    error "memory read with an id already outstanding";
  end;
  mrd[f].valid := true;
  mrd[f].line := fill[f].line;
  mrd[f].data := mem[fill[f].line];
  fill[f].state := READ_SENT;
end;
end;

-- memory returns fills in any order, the two beats of one back to back

ruleset f: FillId do
rule "fill beat 0"
  mrd[f].valid & !fill_busy
==>
begin
  fill_beat(f, false, mrd[f].data.half0);
  fill_busy := true;
  fill_fid := f;
end;
end;

rule "fill beat 1"
  fill_busy
==>
begin
  fill_beat(fill_fid, true, mrd[fill_fid].data.half1);
  mrd[fill_fid].valid := false;
  undefine mrd[fill_fid].line;
  undefine mrd[fill_fid].data;
  fill_busy := false;
  undefine fill_fid;
end;

-- install of a complete fill, only while the writeback buffer has room

ruleset f: FillId do
rule "install"
  fill[f].state = COMPLETE & victims < VICTIMS
==>
var
  l: Line;
  v: Way;
  found: boolean;
begin
  l := fill[f].line;
  if present(l) then
    free_fill(f);
  else
    found := false;
    for w: Way do
      if !found & !way[w].valid then
        v := w;
        found := true;
      end;
    end;
    if !found then
      v := 1 - mru;
    end;

    if way[v].valid then
      if near_of(v) & near.dirty then
        push_victim(way[v].line, near.data);
      elsif way[v].dirty then
        push_victim(way[v].line, way[v].data);
      end;
    end;
    if near_of(v) then
      undefine near;
      near.valid := false;
    end;

    way[v].valid := true;
    way[v].line := l;
    way[v].dirty := false;
    way[v].data := fill[f].data;
    mru := v;

    for r: ReqId do
      if req[r].state = WAITING & req[r].line = l then
        req[r].state := QUEUED;
      end;
    end;
    free_fill(f);
  end;
end;
end;

-- writeback drain, oldest first, two beats

rule "writeback beat 0"
  victims > 0 & victim[0].state = LOADED
==>
begin
  wb_beat(victim[0].line, false, victim[0].data.half0);
  victim[0].state := BEAT0_SENT;
end;

rule "writeback beat 1"
  victims > 0 & victim[0].state = BEAT0_SENT
==>
begin
  wb_beat(victim[0].line, true, victim[0].data.half1);
  pop_victim();
end;

-- end of the run

function quiet(): boolean;
begin
  return sent = REQS &
    (forall r: ReqId do req[r].state = ANSWERED end) &
    (forall f: FillId do fill[f].state = FREE & !mrd[f].valid end) &
    victims = 0 & !fill_busy & !wb_busy;
end;

rule "idle"
  quiet()
==>
begin
end;

-- ownership

invariant "one way per line"
  forall a: Way do forall b: Way do
    a != b & way[a].valid & way[b].valid -> way[a].line != way[b].line
  end end;

invariant "one fill entry per line"
  forall a: FillId do forall b: FillId do
    a != b & fill[a].state != FREE & fill[b].state != FREE -> fill[a].line != fill[b].line
  end end;

invariant "one writeback entry per line"
  forall a: VictimIndex do forall b: VictimIndex do
    a != b & a < victims & b < victims -> victim[a].line != victim[b].line
  end end;

invariant "near entry has a valid home way"
  near.valid -> way[near.home].valid;

invariant "clean near copy duplicates its home way"
  near.valid & !near.dirty -> near.data = way[near.home].data;

invariant "dirty near copy marks its home way dirty"
  near.valid & near.dirty -> way[near.home].dirty;

invariant "present line has no writeback pending"
  forall l: Line do present(l) -> !held_for_writeback(l) end;

invariant "present line has no fill pending"
  forall l: Line do present(l) -> !fill_for(l) end;

-- data: the newest copy of every line is where the tables say

invariant "no dirty data dropped"
  forall l: Line do
    (present(l) & near_of(way_of(l)) & near.dirty
       -> near.data = committed[l])
    &
    (present(l) & !(near_of(way_of(l)) & near.dirty)
       -> way[way_of(l)].data = committed[l] &
          (way[way_of(l)].dirty | mem[l] = committed[l]))
    &
    (!present(l) & held_for_writeback(l)
       -> forall k: VictimIndex do
            k < victims & victim[k].line = l -> victim[k].data = committed[l]
          end)
    &
    (!present(l) & !held_for_writeback(l) -> mem[l] = committed[l])
  end;

invariant "no memory read of a line with a writeback pending"
  forall f: FillId do mrd[f].valid -> !held_for_writeback(mrd[f].line) end;

-- every request is answered

liveness "all answered"
  forall r: ReqId do req[r].state = ANSWERED end;
