const
  WAYS: 2;
  LINES: 3;
  REQS: 3;
  QUEUE: 3;
  FILLS: 3;
  VICTIMS: 1;
  DEPTH: 7;
  SQUASH_LIMIT: 6;
  MISS_LIMIT: 1;

  -- proposed rule changes: 0 the rule as decided, 1 changed
  HELD_ROW_FOLLOWS_INSTALL: 1;
  WOKEN_BEFORE_INSTALL: 1;

  -- injected tag fault: 0 none, 1 one stuck bit, 2 two stuck bits
  FAULT_LOW: 0;
  FAULT_HIGH: 0;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  ReqId: 0..REQS-1;
  Count: 0..REQS;
  FillId: 0..FILLS-1;
  Age: 1..DEPTH;
  VictimIndex: 0..VICTIMS-1;
  VictimCount: 0..VICTIMS;
  Squashes: 0..SQUASH_LIMIT;
  Misses: 0..MISS_LIMIT;

  Kind: enum { MEMORY, OLD, WRITTEN };
  Value: record
    kind: Kind;
    line: Line;
    writer: ReqId;
  end;

  Op: enum { READ, PARTIAL, FULL };
  ReqState: enum { UNSENT, READY, ISSUED, WAITING, DONE };
  Request: record
    state: ReqState;
    op: Op;
    line: Line;
    squashes: Squashes;
    misses: Misses;
    woken: boolean;
  end;

  TagEntry: record
    valid: boolean;
    line: Line;
  end;
  Row: array [Way] of TagEntry;

  Near: record
    valid: boolean;
    dirty: boolean;
    home: Way;
  end;

  -- pipeline stages
  Work: enum { EMPTY, LOOKUP, INSTALL, SCRUB };
  TagError: enum { NONE, CORRECTABLE, UNCORRECTABLE };
  Stage: record
    work: Work;
    id: ReqId;
    fault: TagError;
    held: boolean;
  end;

  -- a committed operation, from its T1 to T1+7
  Source: enum { QUEUE_DATA, MERGE, FILL_DATA, NEAR_LINE, COPY };
  Pending: record
    valid: boolean;
    home_read: boolean;
    home_read_way: Way;
    home_expect: Value;
    home_value: Value;
    near_read: boolean;
    near_expect: Value;
    near_value: Value;
    home_write: boolean;
    home_write_way: Way;
    home_source: Source;
    near_write: boolean;
    near_source: Source;
    writer: ReqId;
    fill_value: Value;
    victim: boolean;
    victim_from_near: boolean;
    miss: boolean;
    miss_line: Line;
    release: boolean;
    release_fid: FillId;
    wb_alloc: boolean;
    wb_line: Line;
  end;

  FillState: enum { FREE, ALLOCATED, READ_SENT, COMPLETE, INSTALLING };
  FillEntry: record
    state: FillState;
    line: Line;
    data: Value;
  end;

  Victim: record
    line: Line;
    loaded: boolean;
    data: Value;
  end;

  Inject: enum { CLEAN, SINGLE, DOUBLE };

var
  -- tag partition
  row: Row;
  dirty: array [Way] of boolean;
  retired: array [Way] of boolean;
  mru: Way;
  near: Near;
  t0: Stage;
  t1: Stage;
  pend: array [Age] of Pending;

  req: array [ReqId] of Request;
  sent: Count;
  arrived: boolean;

  inst_valid: boolean;
  inst_fid: FillId;
  inst_issued: boolean;
  inst_squashes: Squashes;

  scrub_pending: boolean;
  scrub_owner_install: boolean;
  scrub_owner: ReqId;
  held_valid: boolean;
  held_row: Row;
  held_owner_install: boolean;
  held_owner: ReqId;
  finished: boolean;

  inject: Inject;
  inject_way: Way;
  inject_on: boolean;

  -- data arrays
  home_data: array [Way] of Value;
  near_data: Value;

  -- top buffers and memory
  fill: array [FillId] of FillEntry;
  victim: array [VictimIndex] of Victim;
  victims: VictimCount;
  mem: array [Line] of Value;

  -- ghost: newest committed value of each line, and lines an
  -- uncorrectable tag entry has dropped
  newest: array [Line] of Value;
  lost: array [Line] of boolean;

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

-- tables

function present_in(r: Row; l: Line): boolean;
begin
  return exists w: Way do r[w].valid & !retired[w] & r[w].line = l end;
end;

function way_in(r: Row; l: Line): Way;
begin
  for w: Way do
    if r[w].valid & !retired[w] & r[w].line = l then
      return w;
    end;
  end;
  error "way_in: line not present";
end;

function present(l: Line): boolean;
begin
  return present_in(row, l);
end;

function way_of(l: Line): Way;
begin
  return way_in(row, l);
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
    if req[r].state = READY | req[r].state = ISSUED | req[r].state = WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

function expect(l: Line): Value;
var v: Value;
begin
  if lost[l] then
    undefine v;
    return v;
  end;
  return newest[l];
end;

-- conflict record

-- a write that lands at or after the read slot (T1+3) of the operation in
-- T1 is pending for it, and one landing exactly then also takes the port

function home_write_pending(w: Way): boolean;
begin
  return exists k: Age do k <= 4 & pend[k].valid & pend[k].home_write &
    pend[k].home_write_way = w end;
end;

function near_write_pending(): boolean;
begin
  return exists k: Age do k <= 4 & pend[k].valid & pend[k].near_write end;
end;

function near_read_slot_taken(): boolean;
begin
  return pend[4].valid & pend[4].near_write;
end;

function copy_in_flight(): boolean;
begin
  return exists k: Age do k <= 4 & pend[k].valid & pend[k].near_write &
    pend[k].near_source = COPY end;
end;

-- the queue issues the oldest request whose older requests to the same
-- line are all in the pipeline already

function eligible(id: ReqId): boolean;
begin
  return req[id].state = READY &
    !(exists r: ReqId do r < id &
        (req[r].state = READY | req[r].state = WAITING) &
        req[r].line = req[id].line end);
end;

function wb_room(): boolean;
var n: 0..VICTIMS + DEPTH;
begin
  n := victims;
  for k: Age do
    if pend[k].valid & pend[k].wb_alloc & k <= 2 then
      n := n + 1;
    end;
  end;
  return n < VICTIMS;
end;

function row_error(s: Stage): TagError;
begin
  if s.held | !inject_on | retired[inject_way] then
    return NONE;
  end;
  if inject = SINGLE then
    return CORRECTABLE;
  end;
  return UNCORRECTABLE;
end;

-- data movement at T1+2, T1+3 and T1+7

procedure cycle5(var p: Pending);
var done: boolean;
begin
  if p.miss & !fill_for(p.miss_line) then
    done := false;
    for f: FillId do
      if !done & fill[f].state = FREE then
        fill[f].state := ALLOCATED;
        fill[f].line := p.miss_line;
        done := true;
      end;
    end;
    if !done then
      error "fill buffer overflow";
    end;
  end;
  if p.release then
    fill[p.release_fid].state := FREE;
    undefine fill[p.release_fid].line;
    undefine fill[p.release_fid].data;
  end;
  if p.wb_alloc then
    if victims = VICTIMS then
      error "writeback buffer overflow";
    end;
    victim[victims].line := p.wb_line;
    victim[victims].loaded := false;
    victims := victims + 1;
  end;
  p.miss := false;
  undefine p.miss_line;
  p.release := false;
  undefine p.release_fid;
  p.wb_alloc := false;
  undefine p.wb_line;
end;

procedure cycle6(var p: Pending);
begin
  if p.home_read then
    if pend[DEPTH].valid & pend[DEPTH].home_write &
       pend[DEPTH].home_write_way = p.home_read_way then
      error "home way read and written in one cycle";
    end;
    p.home_value := home_data[p.home_read_way];
    if !isundefined(p.home_expect.kind) then
      assert p.home_value = p.home_expect "home way read returned stale data";
    end;
    undefine p.home_expect;
  end;
  if p.near_read then
    if pend[DEPTH].valid & pend[DEPTH].near_write then
      error "near way read and written in one cycle";
    end;
    p.near_value := near_data;
    if !isundefined(p.near_expect.kind) then
      assert p.near_value = p.near_expect "near way read returned stale data";
    end;
    undefine p.near_expect;
  end;
  p.home_read := false;
  undefine p.home_read_way;
  p.near_read := false;

  -- keep only what the cycle 10 writes still need
  if !(p.home_write & p.home_source = NEAR_LINE) & !(p.victim & p.victim_from_near) then
    undefine p.near_value;
  end;
  if !(p.near_write & p.near_source = COPY) & !(p.victim & !p.victim_from_near) then
    undefine p.home_value;
  end;
end;

function idle(p: Pending): boolean;
begin
  return !p.home_read & !p.near_read & !p.home_write & !p.near_write &
    !p.victim & !p.miss & !p.release & !p.wb_alloc;
end;

procedure cycle10(p: Pending);
var k: VictimIndex; found: boolean;
begin
  if p.home_write then
    switch p.home_source
    case QUEUE_DATA, MERGE:
      home_data[p.home_write_way] := written_value(p.writer);
    case FILL_DATA:
      home_data[p.home_write_way] := p.fill_value;
    case NEAR_LINE:
      home_data[p.home_write_way] := p.near_value;
    else
      error "bad home write source";
    end;
  end;
  if p.near_write then
    switch p.near_source
    case QUEUE_DATA, MERGE:
      near_data := written_value(p.writer);
    case COPY:
      near_data := p.home_value;
    else
      error "bad near write source";
    end;
  end;
  if p.victim then
    found := false;
    for j: VictimIndex do
      if !found & j < victims & !victim[j].loaded then
        k := j;
        found := true;
      end;
    end;
    if !found then
      error "victim data with no writeback entry";
    end;
    victim[k].loaded := true;
    if p.victim_from_near then
      victim[k].data := p.near_value;
    else
      victim[k].data := p.home_value;
    end;
  end;
end;

-- T1 squash, scrub request and held row

procedure squash_t1();
begin
  switch t1.work
  case LOOKUP:
    req[t1.id].state := READY;
    if req[t1.id].squashes = SQUASH_LIMIT then
      error "operation squashed without end";
    end;
    req[t1.id].squashes := req[t1.id].squashes + 1;
  case INSTALL:
    inst_issued := false;
    if inst_squashes = SQUASH_LIMIT then
      error "install squashed without end";
    end;
    inst_squashes := inst_squashes + 1;
  else
    error "scrub squashed";
  end;

  -- the operation behind it in T0 goes back too
  switch t0.work
  case LOOKUP:
    req[t0.id].state := READY;
  case INSTALL:
    inst_issued := false;
  case SCRUB:
    scrub_pending := true;
  else
  end;
  undefine t0;
  t0.work := EMPTY;
end;

procedure tag_error_seen();
begin
  if !scrub_pending & t0.work != SCRUB then
    scrub_pending := true;
    scrub_owner_install := t1.work = INSTALL;
    if t1.work = LOOKUP then
      scrub_owner := t1.id;
    else
      undefine scrub_owner;
    end;
  end;
end;

procedure release_held();
begin
  if held_valid &
     ((t1.work = INSTALL & held_owner_install) |
      (t1.work = LOOKUP & !held_owner_install & held_owner = t1.id)) then
    held_valid := false;
    undefine held_row;
    undefine held_owner_install;
    undefine held_owner;
  end;
end;

-- start: any legal contents of the set and any injected tag fault

ruleset line0: Line; line1: Line; fill0: 0..2; fill1: 0..2; near_state: 0..4;
        start_mru: Way; fault: FAULT_LOW..FAULT_HIGH; fault_way: Way do
startstate "set contents"
begin
  undefine row;
  undefine near;
  undefine t0;
  undefine t1;
  undefine pend;
  undefine req;
  undefine inst_fid;
  undefine scrub_owner;
  undefine scrub_owner_install;
  undefine held_row;
  undefine held_owner_install;
  undefine held_owner;
  undefine home_data;
  undefine near_data;
  undefine fill;
  undefine victim;

  for l: Line do
    mem[l] := memory_value(l);
    newest[l] := mem[l];
    lost[l] := false;
  end;

  -- fill 0 invalid, 1 clean, 2 dirty
  for w: Way do
    row[w].valid := false;
    dirty[w] := false;
    retired[w] := false;
  end;
  if fill0 > 0 then
    row[0].valid := true;
    row[0].line := line0;
    dirty[0] := fill0 = 2;
    home_data[0] := mem[line0];
  end;
  if fill1 > 0 & !(fill0 > 0 & line1 = line0) then
    row[1].valid := true;
    row[1].line := line1;
    dirty[1] := fill1 = 2;
    home_data[1] := mem[line1];
  end;
  for w: Way do
    if row[w].valid & dirty[w] then
      home_data[w] := old_value(row[w].line);
      newest[row[w].line] := home_data[w];
    end;
  end;

  -- near 0 invalid, 1 and 2 clean and dirty copy of way 0, 3 and 4 of way 1
  near.valid := false;
  if near_state > 0 then
    near.home := (near_state - 1) / 2;
    if row[near.home].valid then
      near.valid := true;
      near.dirty := (near_state - 1) % 2 = 1;
      near_data := home_data[near.home];
      if near.dirty then
        dirty[near.home] := true;
        near_data := old_value(row[near.home].line);
        newest[row[near.home].line] := near_data;
      end;
    else
      undefine near;
      near.valid := false;
    end;
  end;
  mru := start_mru;

  inject_way := fault_way;
  switch fault
  case 0:
    inject := CLEAN;
    inject_way := 0;
  case 1:
    inject := SINGLE;
  else
    inject := DOUBLE;
  end;
  inject_on := false;

  t0.work := EMPTY;
  t1.work := EMPTY;
  for k: Age do
    pend[k].valid := false;
  end;
  for r: ReqId do
    req[r].state := UNSENT;
  end;
  sent := 0;
  arrived := false;
  inst_valid := false;
  inst_issued := false;
  inst_squashes := 0;
  scrub_pending := false;
  held_valid := false;
  finished := false;
  for f: FillId do
    fill[f].state := FREE;
  end;
  victims := 0;
end;
end;

-- mesh request, at most one a cycle, taken while the queue has room

ruleset op: Op; l: Line do
rule "request"
  !arrived & sent < REQS & outstanding() < QUEUE
==>
begin
  req[sent].state := READY;
  req[sent].op := op;
  req[sent].line := l;
  req[sent].squashes := 0;
  req[sent].misses := 0;
  req[sent].woken := false;
  sent := sent + 1;
  arrived := true;
end;
end;

-- the injected tag fault appears at any time

rule "tag fault"
  inject != CLEAN & !inject_on
==>
begin
  inject_on := true;
end;

-- memory: a read is answered by a whole fill, at any time

ruleset f: FillId do
rule "fill"
  fill[f].state = READ_SENT
==>
begin
  fill[f].data := mem[fill[f].line];
  fill[f].state := COMPLETE;
end;
end;

-- memory: the oldest loaded victim drains

rule "writeback"
  victims > 0 & victim[0].loaded
==>
var l: Line;
begin
  l := victim[0].line;
  if !lost[l] then
    assert victim[0].data = newest[l] "memory received stale data";
  end;
  mem[l] := victim[0].data;
  for k: VictimIndex do
    if k + 1 < victims then
      victim[k] := victim[k + 1];
    end;
  end;
  victims := victims - 1;
  undefine victim[victims];
end;

-- end of the run

function drained(): boolean;
begin
  return t0.work = EMPTY & t1.work = EMPTY &
    (forall k: Age do !pend[k].valid end);
end;

function quiet(): boolean;
begin
  return sent = REQS & drained() & !inst_valid & !scrub_pending &
    (forall r: ReqId do req[r].state = DONE end) &
    (forall f: FillId do fill[f].state = FREE end) &
    victims = 0;
end;

-- the clock stops once every request is answered and the buffers are
-- empty, so a state in which the clock alone can fire and changes nothing
-- is a deadlock

rule "finished"
  quiet()
==>
begin
  finished := !finished;
end;

-- one clock edge, with cot the copy-on-touch enable seen by T1

ruleset cot: boolean do
rule "clock"
  !quiet()
==>
var
  p: Pending;
  commit: boolean;
  row_write: boolean;
  l: Line;
  w: Way;
  h: Way;
  v: Way;
  found: boolean;
  pick: boolean;
  next: Stage;
  r: Row;
begin
  -- committed operations: cycle 5 events, cycle 6 reads, cycle 10 writes
  if pend[2].valid then
    cycle5(pend[2]);
  end;
  if pend[3].valid then
    cycle6(pend[3]);
  end;
  if pend[DEPTH].valid then
    cycle10(pend[DEPTH]);
  end;

  -- T1
  undefine p;
  p.valid := false;
  p.home_read := false;
  p.near_read := false;
  p.home_write := false;
  p.near_write := false;
  p.victim := false;
  p.miss := false;
  p.release := false;
  p.wb_alloc := false;
  commit := false;
  row_write := false;

  -- the row T1 compares: the held row for the replay after a scrub
  if t1.work != EMPTY & t1.held then
    r := held_row;
  else
    r := row;
  end;

  switch t1.work
  case EMPTY:

  case LOOKUP:
    l := req[t1.id].line;
    if t1.fault != NONE then
      tag_error_seen();
      squash_t1();
    elsif !present_in(r, l) then
      commit := true;
      req[t1.id].state := WAITING;
      if !lost[l] then
        if req[t1.id].misses = MISS_LIMIT then
          error "request missed again after its fill";
        end;
        req[t1.id].misses := req[t1.id].misses + 1;
      end;
      p.miss := true;
      p.miss_line := l;
    else
      w := way_in(r, l);
      switch req[t1.id].op
      case READ:
        if near_of(w) & near.dirty then
          if near_write_pending() then
            squash_t1();
          else
            commit := true;
            p.near_read := true;
            p.near_expect := expect(l);
          end;
        elsif near_of(w) then
          if near_read_slot_taken() | copy_in_flight() then
            if home_write_pending(w) then
              squash_t1();
            else
              commit := true;
              p.home_read := true;
              p.home_read_way := w;
              p.home_expect := expect(l);
            end;
          else
            commit := true;
            p.near_read := true;
            p.near_expect := expect(l);
          end;
        elsif home_write_pending(w) then
          squash_t1();
        else
          commit := true;
          p.home_read := true;
          p.home_read_way := w;
          p.home_expect := expect(l);
          if cot & !(near.valid & near.dirty & near_write_pending()) then
            if near.valid & near.dirty then
              h := near.home;
              p.near_read := true;
              p.near_expect := expect(r[h].line);
              p.home_write := true;
              p.home_write_way := h;
              p.home_source := NEAR_LINE;
              dirty[h] := true;
            end;
            p.near_write := true;
            p.near_source := COPY;
            near.valid := true;
            near.dirty := false;
            near.home := w;
          end;
        end;
      case PARTIAL, FULL:
        if near_of(w) then
          if copy_in_flight() |
             (req[t1.id].op = PARTIAL & near_write_pending()) then
            squash_t1();
          else
            commit := true;
            if req[t1.id].op = PARTIAL then
              p.near_read := true;
              p.near_expect := expect(l);
              p.near_source := MERGE;
            else
              p.near_source := QUEUE_DATA;
            end;
            p.near_write := true;
            p.writer := t1.id;
            near.dirty := true;
            dirty[w] := true;
            newest[l] := written_value(t1.id);
          end;
        else
          if req[t1.id].op = PARTIAL & home_write_pending(w) then
            squash_t1();
          else
            commit := true;
            if req[t1.id].op = PARTIAL then
              p.home_read := true;
              p.home_read_way := w;
              p.home_expect := expect(l);
              p.home_source := MERGE;
            else
              p.home_source := QUEUE_DATA;
            end;
            p.home_write := true;
            p.home_write_way := w;
            p.writer := t1.id;
            dirty[w] := true;
            newest[l] := written_value(t1.id);
          end;
        end;
      end;
      if commit then
        mru := w;
        for q: ReqId do
          if q < t1.id & req[q].state != UNSENT & req[q].state != DONE &
             req[q].line = l then
            error "responses for one line out of acceptance order";
          end;
        end;
        req[t1.id].state := DONE;
        undefine req[t1.id];
        req[t1.id].state := DONE;
      end;
    end;
    if commit then
      release_held();
      if req[t1.id].state != DONE then
        req[t1.id].squashes := 0;
        req[t1.id].woken := false;
      end;
    end;

  case INSTALL:
    l := fill[inst_fid].line;
    if t1.fault != NONE then
      tag_error_seen();
      squash_t1();
    elsif present_in(r, l) then
      commit := true;
      p.release := true;
      p.release_fid := inst_fid;
    else
      -- victim: lowest invalid way, else the one not most recently used
      found := false;
      for u: Way do
        if !found & !retired[u] & !r[u].valid then
          v := u;
          found := true;
        end;
      end;
      if !found then
        for u: Way do
          if !found & !retired[u] & u != mru then
            v := u;
            found := true;
          end;
        end;
      end;
      if !found then
        for u: Way do
          if !found & !retired[u] then
            v := u;
            found := true;
          end;
        end;
      end;
      if !found then
        error "no way to install into";
      end;

      if r[v].valid & near_of(v) & near.dirty & near_write_pending() then
        squash_t1();
      elsif r[v].valid & !(near_of(v) & near.dirty) & dirty[v] &
            home_write_pending(v) then
        squash_t1();
      else
        commit := true;
        row_write := true;
        if r[v].valid & (dirty[v] | (near_of(v) & near.dirty)) then
          p.victim := true;
          p.wb_alloc := true;
          p.wb_line := r[v].line;
          if near_of(v) & near.dirty then
            p.victim_from_near := true;
            p.near_read := true;
            p.near_expect := expect(r[v].line);
          else
            p.victim_from_near := false;
            p.home_read := true;
            p.home_read_way := v;
            p.home_expect := expect(r[v].line);
          end;
        end;
        if near_of(v) then
          undefine near;
          near.valid := false;
        end;
        p.home_write := true;
        p.home_write_way := v;
        p.home_source := FILL_DATA;
        p.fill_value := fill[inst_fid].data;
        p.release := true;
        p.release_fid := inst_fid;

        -- the row written is the row compared, with the new entry
        row := r;
        row[v].valid := true;
        row[v].line := l;
        dirty[v] := false;
        mru := v;
        for q: ReqId do
          if req[q].state = WAITING then
            if req[q].line = l then
              req[q].state := READY;
              req[q].woken := WOKEN_BEFORE_INSTALL = 1;
            end;
          end;
        end;
        if HELD_ROW_FOLLOWS_INSTALL = 1 & held_valid then
          held_row := row;
        end;
      end;
    end;
    if commit then
      release_held();
      inst_valid := false;
      inst_issued := false;
      undefine inst_fid;
      inst_squashes := 0;
    end;

  case SCRUB:
    commit := true;
    row_write := true;
    if t1.fault = UNCORRECTABLE then
      w := inject_way;
      if row[w].valid then
        l := row[w].line;
        if dirty[w] | (near_of(w) & near.dirty) then
          lost[l] := true;
        end;

        -- requests to the dropped line must fetch it again
        for q: ReqId do
          if req[q].state != UNSENT & req[q].state != DONE then
            if req[q].line = l then
              req[q].misses := 0;
            end;
          end;
        end;
        row[w].valid := false;
        undefine row[w].line;
      end;
      if near_of(w) then
        undefine near;
        near.valid := false;
      end;
      retired[w] := true;
    end;
    held_valid := true;
    held_row := row;
    held_owner_install := scrub_owner_install;
    if scrub_owner_install then
      undefine held_owner;
    else
      held_owner := scrub_owner;
    end;
    undefine scrub_owner_install;
    undefine scrub_owner;
  end;

  if commit & t1.work != SCRUB & t1.work != EMPTY then
    p.valid := true;
  end;

  -- record moves on
  for k := DEPTH to 2 by -1 do
    pend[k] := pend[k - 1];
    if pend[k].valid & idle(pend[k]) then
      undefine pend[k];
      pend[k].valid := false;
    end;
  end;
  if p.valid & (p.home_read | p.near_read | p.home_write | p.near_write |
                p.miss | p.release | p.wb_alloc | p.victim) then
    pend[1] := p;
  else
    undefine pend[1];
    pend[1].valid := false;
  end;
  if !pend[DEPTH].valid then
    undefine pend[DEPTH];
    pend[DEPTH].valid := false;
  end;

  -- T0 moves to T1; its row came from the macro, from the row being
  -- written by the operation now entering T2, or from the held row
  next := t0;
  if next.work != EMPTY then
    next.held := false;
    if !row_write & held_valid then
      if next.work = INSTALL then
        next.held := held_owner_install;
      elsif next.work = LOOKUP then
        next.held := !held_owner_install & held_owner = next.id;
      end;
    end;
    if row_write then
      next.fault := NONE;
    else
      next.fault := row_error(next);
    end;
  end;
  t1 := next;

  -- issue into T0, none in the cycle after a row write
  undefine t0;
  t0.work := EMPTY;
  if !row_write then
    if scrub_pending then
      t0.work := SCRUB;
      scrub_pending := false;
    elsif inst_valid & !inst_issued & wb_room() &
          !(exists q: ReqId do eligible(q) & req[q].woken end) then
      t0.work := INSTALL;
      inst_issued := true;
    else
      pick := false;
      for q: ReqId do
        if !pick & eligible(q) then
          t0.work := LOOKUP;
          t0.id := q;
          req[q].state := ISSUED;
          pick := true;
        end;
      end;
    end;
  end;

  -- install slot takes the lowest complete fill
  if !inst_valid then
    found := false;
    for f: FillId do
      if !found & fill[f].state = COMPLETE then
        fill[f].state := INSTALLING;
        inst_valid := true;
        inst_fid := f;
        inst_issued := false;
        inst_squashes := 0;
        found := true;
      end;
    end;
  end;

  -- memory reads, none for a line in the writeback buffer
  for f: FillId do
    if fill[f].state = ALLOCATED & !held_for_writeback(fill[f].line) then
      fill[f].state := READ_SENT;
    end;
  end;

  arrived := false;
end;
end;

-- ownership

invariant "one way per line"
  forall a: Way do forall b: Way do
    a != b & row[a].valid & row[b].valid & !retired[a] & !retired[b]
      -> row[a].line != row[b].line
  end end;

invariant "near entry has a valid home way"
  near.valid -> row[near.home].valid & !retired[near.home];

invariant "dirty near copy marks its home way dirty"
  near.valid & near.dirty -> dirty[near.home];

invariant "one fill entry per line"
  forall a: FillId do forall b: FillId do
    a != b & fill[a].state != FREE & fill[b].state != FREE -> fill[a].line != fill[b].line
  end end;

invariant "one writeback entry per line"
  forall a: VictimIndex do forall b: VictimIndex do
    a != b & a < victims & b < victims -> victim[a].line != victim[b].line
  end end;

invariant "held row matches the tag row"
  held_valid -> held_row = row;

invariant "no memory read of a line with a writeback pending"
  forall f: FillId do
    fill[f].state = READ_SENT -> !held_for_writeback(fill[f].line)
  end;

-- data, once the pipeline has drained

invariant "no dirty data dropped"
  drained() ->
  forall l: Line do
    lost[l] |
    ((present(l) & near_of(way_of(l)) & near.dirty
        -> near_data = newest[l])
     &
     (present(l) & near_of(way_of(l)) & !near.dirty
        -> near_data = newest[l])
     &
     (present(l) & !(near_of(way_of(l)) & near.dirty)
        -> home_data[way_of(l)] = newest[l] &
           (dirty[way_of(l)] | mem[l] = newest[l]))
     &
     (!present(l) & held_for_writeback(l)
        -> forall k: VictimIndex do
             k < victims & victim[k].line = l -> victim[k].data = newest[l]
           end)
     &
     (!present(l) & !held_for_writeback(l) -> mem[l] = newest[l]))
  end;

