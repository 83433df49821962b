-- Obidos-EMC bank pipeline model

const
  FAULT: 0;
  ROWS: 3;
  WAYS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  MISSES: 2;
  BUFFER: 4;
  STALE: 5;
  LOOKUPS: 3;
  GRADIENTS: 2;

type
  Row: scalarset(ROWS);
  Way: 0..WAYS-1;
  SlotId: 0..SLOTS-1;
  EntryId: 0..ENTRIES-1;
  MissId: 0..MISSES-1;
  Lag: 0..STALE;
  Half: 0..1;

  WayState: enum {INVALID, CLEAN, DIRTY, FILLING};
  Line: record
    state: WayState;
    row: Row;
    data: array [Half] of Lag;
  end;

  EntryState: enum {E_FREE, E_NEW, E_WAIT, E_DONE};
  Entry: record
    state: EntryState;
    row: Row;
    expect: Lag;
    waitSlot: array [SlotId] of boolean;
    reads: Half;
  end;

  SlotState: enum {S_FREE, S_NEW, S_ACTIVE};
  Slot: record
    state: SlotState;
    row: Row;
    full: boolean;
    written: Half;
    waitSlot: array [SlotId] of boolean;
    waitEntry: array [EntryId] of boolean;
  end;

  Miss: record
    busy: boolean;
    row: Row;
    way: Way;
  end;

  -- a pipeline stage holds at most one gradient row and one lookup
  Stage: record
    gradient: boolean;
    slot: SlotId;
    lookup: boolean;
    entry: EntryId;
    seen: array [Way] of boolean;
  end;

  BufferItem: record
    gradient: boolean;
    slot: SlotId;
    entry: EntryId;
  end;

var
  lookupsLeft: 0..LOOKUPS;
  gradientsLeft: 0..GRADIENTS;
  midRow: boolean;
  openSlot: SlotId;

  memory: array [Row] of Lag;
  line: array [Way] of Line;
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;
  miss: array [MissId] of Miss;

  enter: Stage;
  check: Stage;
  buffer: array [0..BUFFER-1] of BufferItem;
  bufferCount: 0..BUFFER;

-- data as counts of missing updates

function bump(x: Lag): Lag;
begin
  if x = STALE then
    return STALE;
  end;
  return x + 1;
end;

procedure acceptGradient(r: Row);
begin
  memory[r] := bump(memory[r]);
  for w: Way do
    if line[w].state != INVALID & line[w].row = r then
      for h: Half do
        if !isundefined(line[w].data[h]) then
          line[w].data[h] := bump(line[w].data[h]);
        end;
      end;
    end;
  end;
  for e: EntryId do
    if (entry[e].state = E_NEW | entry[e].state = E_WAIT) & entry[e].row = r then
      entry[e].expect := bump(entry[e].expect);
    end;
  end;
end;

-- table queries

function holds(w: Way; r: Row): boolean;
begin
  return line[w].state != INVALID & line[w].row = r;
end;

function present(r: Row): boolean;
begin
  return exists w: Way do holds(w, r) & line[w].state != FILLING endexists;
end;

function wayBusy(w: Way): boolean;
begin
  if line[w].state = INVALID then
    return false;
  end;
  if line[w].state = FILLING then
    return true;
  end;
  return (exists s: SlotId do
            (slot[s].state = S_ACTIVE | (FAULT = 3 & slot[s].state = S_NEW))
            & slot[s].row = line[w].row endexists)
       | (exists e: EntryId do
            entry[e].state = E_WAIT & entry[e].row = line[w].row endexists);
end;

function itemRow(item: BufferItem): Row;
begin
  if item.gradient then
    return slot[item.slot].row;
  end;
  return entry[item.entry].row;
end;

procedure pushBuffer(item: BufferItem);
begin
  buffer[bufferCount] := item;
  bufferCount := bufferCount + 1;
end;

procedure popBuffer();
begin
  for i: 0..BUFFER-2 do
    buffer[i] := buffer[i+1];
  end;
  undefine buffer[BUFFER-1];
  bufferCount := bufferCount - 1;
end;

-- Check one request. Returns false when it must wait for a way.
-- The caller allows one allocation per cycle.
function checkOne(item: BufferItem; var allocated: boolean; sameSlot: SlotId;
                  seen: array [Way] of boolean; snapshot: boolean;
                  fromBuffer: boolean): boolean;
var
  r: Row;
  found: boolean;
  victim: Way;
  m: MissId;
begin
  r := itemRow(item);

  -- The ways that a waiting request needs must only free up, so its wait is bounded.
  if bufferCount > 0 & !fromBuffer then
    error "a later request was checked while an earlier one waits for a way";
  end;

  -- compare with the tags, bypassed unless a fault takes the stale read
  found := false;
  for w: Way do
    if holds(w, r) & (!snapshot | seen[w]) then
      found := true;
    end;
  end;

  -- allocate a way on a miss
  if !found then
    if allocated then
      return false;
    end;
    for w: Way do
      if isundefined(victim) & !wayBusy(w) & !holds(w, r) then
        victim := w;
      end;
    end;
    for k: MissId do
      if isundefined(m) & !miss[k].busy then
        m := k;
      end;
    end;
    if isundefined(victim) | isundefined(m) then
      return false;
    end;
    if line[victim].state = DIRTY then
      if line[victim].data[0] != line[victim].data[1] then
        error "a partly updated line was written back";
      end;
      memory[line[victim].row] := line[victim].data[0];
    end;
    undefine line[victim];
    line[victim].state := FILLING;
    line[victim].row := r;
    miss[m].busy := true;
    miss[m].row := r;
    miss[m].way := victim;
    allocated := true;
  end;

  -- record what the request waits for
  if item.gradient then
    alias s: slot[item.slot] do
      for t: SlotId do
        s.waitSlot[t] := slot[t].state = S_ACTIVE & slot[t].row = r;
      end;
      for e: EntryId do
        s.waitEntry[e] := FAULT != 5 & entry[e].state = E_WAIT & entry[e].row = r;
      end;
      s.state := S_ACTIVE;
    end;
  else
    alias n: entry[item.entry] do
      for t: SlotId do
        n.waitSlot[t] := slot[t].state = S_ACTIVE & slot[t].row = r
                         & !(FAULT = 2 & !isundefined(sameSlot) & t = sameSlot);
      end;
      n.reads := 0;
      n.state := E_WAIT;
    end;
  end;
  return true;
end;

procedure releaseSlot(s: SlotId);
begin
  for e: EntryId do
    if entry[e].state = E_WAIT then
      entry[e].waitSlot[s] := false;
    end;
  end;
  for t: SlotId do
    if slot[t].state = S_ACTIVE then
      slot[t].waitSlot[s] := false;
    end;
  end;
  undefine slot[s];
  slot[s].state := S_FREE;
end;

startstate
begin
  lookupsLeft := LOOKUPS;
  gradientsLeft := GRADIENTS;
  midRow := false;
  undefine openSlot;
  for r: Row do
    memory[r] := 0;
  end;
  undefine line;
  for w: Way do
    line[w].state := INVALID;
  end;
  undefine entry;
  for e: EntryId do
    entry[e].state := E_FREE;
  end;
  undefine slot;
  for s: SlotId do
    slot[s].state := S_FREE;
  end;
  undefine miss;
  for m: MissId do
    miss[m].busy := false;
  end;
  undefine enter;
  enter.gradient := false;
  enter.lookup := false;
  undefine check;
  check.gradient := false;
  check.lookup := false;
  undefine buffer;
  bufferCount := 0;
end;

-- One rule is one clock cycle. The parameters are this cycle's inputs: a
-- lookup, a gradient beat (0 none, 1 first, 2 last), a fill and a response
-- leaving.
ruleset lookupRow: Row; lookupOn: boolean; gradientRow: Row; beat: 0..2;
        fillMiss: 0..MISSES; respond: boolean do
  rule "cycle"
    (lookupOn -> lookupsLeft > 0
                 & exists e: EntryId do entry[e].state = E_FREE endexists)
    & (beat = 1 -> !midRow & gradientsLeft > 0
                   & exists s: SlotId do slot[s].state = S_FREE endexists)
    & (beat = 2 -> midRow)
    & (fillMiss < MISSES -> miss[fillMiss].busy)
  ==>
  var
    allocated: boolean;
    stalled: boolean;
    done: boolean;
    item: BufferItem;
    next: Stage;
    e: EntryId;
    s: SlotId;
    same: SlotId;
    noSlot: SlotId;
  begin
    -- lanes write one half of the oldest row that may go on
    done := false;
    for t: SlotId do
      if !done
         & slot[t].state = S_ACTIVE
         & present(slot[t].row)
         & (slot[t].written = 0 | slot[t].full)
         & (forall u: SlotId do !slot[t].waitSlot[u] endforall)
         & (forall n: EntryId do !slot[t].waitEntry[n] endforall) then
        done := true;
        for w: Way do
          if holds(w, slot[t].row) then
            alias d: line[w].data[slot[t].written] do
              if d = 0 then
                error "a line holds an update that was never accepted";
              end;
              if d != STALE then
                d := d - 1;
              end;
            end;
            line[w].state := DIRTY;
          end;
        end;
        if slot[t].written = 1 then
          releaseSlot(t);
        else
          slot[t].written := 1;
        end;
      end;
    end;

    -- one lookup read
    done := false;
    for n: EntryId do
      if !done
         & entry[n].state = E_WAIT
         & present(entry[n].row)
         & (forall u: SlotId do !entry[n].waitSlot[u] endforall) then
        done := true;
        for w: Way do
          if holds(w, entry[n].row) & line[w].data[entry[n].reads] != entry[n].expect then
            error "lookup read a row that is not the reference";
          end;
        end;
        if entry[n].reads = 1 then
          undefine entry[n];
          entry[n].state := E_DONE;
          for u: SlotId do
            if slot[u].state = S_ACTIVE then
              slot[u].waitEntry[n] := false;
            end;
          end;
        else
          entry[n].reads := 1;
        end;
      end;
    end;

    -- fill
    if fillMiss < MISSES then
      alias w: line[miss[fillMiss].way] do
        w.data[0] := memory[miss[fillMiss].row];
        w.data[1] := memory[miss[fillMiss].row];
        w.state := CLEAN;
      end;
      undefine miss[fillMiss];
      miss[fillMiss].busy := false;
    end;

    -- responses leave
    if respond then
      for n: EntryId do
        if entry[n].state = E_DONE then
          entry[n].state := E_FREE;
        end;
      end;
    end;

    -- retry the request that waits at the head of the input buffer
    allocated := false;
    stalled := bufferCount > 0;
    if bufferCount > 0 then
      if checkOne(buffer[0], allocated, noSlot, check.seen, false, true) then
        popBuffer();
      end;
    end;

    -- check stage, gradient first, held while an earlier request waits
    if check.gradient then
      undefine item;
      item.gradient := true;
      item.slot := check.slot;
      if (stalled & FAULT != 4)
         | !checkOne(item, allocated, noSlot, check.seen, FAULT = 1, false) then
        pushBuffer(item);
        stalled := true;
      end;
    end;
    if check.lookup then
      undefine item;
      item.gradient := false;
      item.entry := check.entry;
      if check.gradient then
        same := check.slot;
      end;
      if (stalled & FAULT != 4)
         | !checkOne(item, allocated, same, check.seen, FAULT = 1, false) then
        pushBuffer(item);
      end;
    end;

    -- entry stage to check stage
    check := enter;

    -- accept this cycle's inputs, gradient first
    undefine next;
    next.gradient := false;
    next.lookup := false;
    if FAULT = 1 then
      for w: Way do
        next.seen[w] := line[w].state != INVALID;
      end;
    end;
    if beat = 1 then
      gradientsLeft := gradientsLeft - 1;
      acceptGradient(gradientRow);
      for t: SlotId do
        if isundefined(s) & slot[t].state = S_FREE then
          s := t;
        end;
      end;
      slot[s].state := S_NEW;
      slot[s].row := gradientRow;
      slot[s].full := false;
      slot[s].written := 0;
      undefine slot[s].waitSlot;
      undefine slot[s].waitEntry;
      next.gradient := true;
      next.slot := s;
      openSlot := s;
      midRow := true;
    end;
    if beat = 2 then
      slot[openSlot].full := true;
      undefine openSlot;
      midRow := false;
    end;
    if lookupOn then
      lookupsLeft := lookupsLeft - 1;
      for n: EntryId do
        if isundefined(e) & entry[n].state = E_FREE then
          e := n;
        end;
      end;
      entry[e].state := E_NEW;
      entry[e].row := lookupRow;
      entry[e].expect := 0;
      next.lookup := true;
      next.entry := e;
    end;
    enter := next;
  end;
endruleset;

-- ownership

invariant "one copy of a row"
  forall v: Way do forall w: Way do
    v = w | line[v].state = INVALID | line[w].state = INVALID | line[v].row != line[w].row
  endforall endforall;

invariant "miss entry owns a filling way"
  forall m: MissId do
    !miss[m].busy
    | (line[miss[m].way].state = FILLING & line[miss[m].way].row = miss[m].row)
  endforall;

-- every accepted request completes

liveness "can drain"
  !midRow & bufferCount = 0 & !enter.gradient & !enter.lookup
  & !check.gradient & !check.lookup
  & (forall e: EntryId do entry[e].state = E_FREE endforall)
  & (forall s: SlotId do slot[s].state = S_FREE endforall)
  & (forall m: MissId do !miss[m].busy endforall);
