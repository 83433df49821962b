-- Obidos-EMC message model

const
  FAULT: 0;
  STALE: 5;
  LOOKUPS: 3;
  GRADIENTS: 3;
  COMMITS: 1;
  FLUSHES: 1;
  ROWS: 3;
  WAYS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  MISSES: 2;
  WRITES: 1;
  INQ: 2;
  BUFFER: 4;
  AW_CREDITS: 1;
  W_CREDITS: 1;
  W_BEATS: 1;

type
  Row: scalarset(ROWS);
  Way: 0..WAYS-1;
  SlotId: 0..SLOTS-1;
  EntryId: 0..ENTRIES-1;
  MissId: 0..MISSES-1;
  Lag: 0..STALE;
  Half: 0..1;
  Epoch: 0..1;
  Generation: 0..1;

  InKind: enum {IN_LOOKUP, IN_GRAD, IN_FLUSH};
  InItem: record
    kind: InKind;
    row: Row;
    expect: Lag;
    epoch: Epoch;
    generation: Generation;
  end;

  WayState: enum {INVALID, CLEAN, DIRTY, FILLING};
  Line: record
    state: WayState;
    row: Row;
    data: array [Half] of Lag;
  end;

  EntryState: enum {E_FREE, E_HELD, E_WAIT, E_DONE};
  Entry: record
    state: EntryState;
    row: Row;
    expect: Lag;
    waitSlot: array [SlotId] of boolean;
    reads: 0..1;
  end;

  SlotState: enum {S_FREE, S_HELD, S_ACTIVE};
  Slot: record
    state: SlotState;
    row: Row;
    epoch: Epoch;
    generation: Generation;
    full: boolean;
    written: 0..2;
    waitSlot: array [SlotId] of boolean;
    waitEntry: array [EntryId] of boolean;
  end;

  BufferItem: record
    grad: boolean;
    entry: EntryId;
    slot: SlotId;
  end;

  MissState: enum {M_FREE, M_NEED_AR, M_AR_STATION, M_AR_PORT};
  Miss: record
    state: MissState;
    row: Row;
    way: Way;
  end;

  Write: record
    row: Row;
    data: array [Half] of Lag;
    awIssued: boolean;
    wIssued: 0..W_BEATS;
    awDone: boolean;
    wDone: 0..W_BEATS;
  end;

  FlushState: enum {F_IDLE, F_DRAIN, F_WALK, F_WAIT_B};

var
  -- top input stage
  inq: array [0..INQ-1] of InItem;
  inCount: 0..INQ;
  midRow: boolean;
  lastHeld: boolean;
  lookupCredits: 0..ENTRIES;
  gradCredits: 0..SLOTS;
  gradHold: boolean;
  flushPending: boolean;
  flushBusy: boolean;
  commitBusy: boolean;
  epoch: Epoch;
  pairGeneration: array [Epoch] of Generation;

  -- requests the environment may still send
  lookupsLeft: 0..LOOKUPS;
  gradientsLeft: 0..GRADIENTS;
  flushesLeft: 0..FLUSHES;
  commitsLeft: 0..COMMITS;

  -- memory
  memory: array [Row] of Lag;

  -- bank
  line: array [Way] of Line;
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;
  buffer: array [0..BUFFER-1] of BufferItem;
  bufferCount: 0..BUFFER;
  openSlot: SlotId;
  miss: array [MissId] of Miss;
  writes: array [0..WRITES-1] of Write;
  writeCount: 0..WRITES;
  flushState: FlushState;
  walkWay: 0..WAYS;

  -- AR release at the port
  arAwAhead: 0..WRITES;
  arWlastAhead: 0..WRITES;
  arEarlier: 0..WRITES;

-- functions

function holdsRow(w: Way; r: Row): boolean;
begin
  return line[w].state != INVALID & line[w].row = r;
end;

function present(r: Row): boolean;
begin
  return exists w: Way do holdsRow(w, r) & line[w].state != FILLING endexists;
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
            (slot[s].state = S_ACTIVE | (FAULT = 6 & slot[s].state = S_HELD))
            & slot[s].row = line[w].row endexists)
       | (exists e: EntryId do
            entry[e].state = E_WAIT & entry[e].row = line[w].row endexists);
end;

function bufferFree(): boolean;
begin
  return forall i: 0..WRITES-1 do i >= writeCount | writes[i].wIssued = W_BEATS endforall;
end;

function writeOf(r: Row): boolean;
begin
  return exists i: 0..WRITES-1 do i < writeCount & writes[i].row = r endexists;
end;

function freeMiss(): boolean;
begin
  return exists m: MissId do miss[m].state = M_FREE endexists;
end;

function rowsOfEpoch(e: Epoch): boolean;
begin
  return (exists i: 0..INQ-1 do
            i < inCount & inq[i].kind = IN_GRAD & inq[i].epoch = e endexists)
       | (exists s: SlotId do slot[s].state != S_FREE & slot[s].epoch = e endexists);
end;

function fetching(): boolean;
begin
  return exists m: MissId do
           miss[m].state = M_AR_STATION | miss[m].state = M_AR_PORT
         endexists;
end;

procedure popBuffer();
begin
  for i: 0..BUFFER-2 do
    buffer[i] := buffer[i+1];
  end;
  undefine buffer[BUFFER-1];
  bufferCount := bufferCount - 1;
end;

procedure pushBuffer(grad: boolean; e: EntryId; s: SlotId);
begin
  if grad then
    buffer[bufferCount].grad := true;
    buffer[bufferCount].slot := s;
  else
    buffer[bufferCount].grad := false;
    buffer[bufferCount].entry := e;
  end;
  bufferCount := bufferCount + 1;
end;

-- mark the head request as checked against the line that holds its row
procedure enterHead(r: Row);
var
  item: BufferItem;
begin
  item := buffer[0];
  if item.grad then
    alias s: slot[item.slot] do
      for t: SlotId do
        s.waitSlot[t] := slot[t].state = S_ACTIVE & slot[t].row = r;
      end;
      for e: EntryId do
        s.waitEntry[e] := FAULT != 7 & entry[e].state = E_WAIT & entry[e].row = r;
      end;
      s.state := S_ACTIVE;
    end;
  else
    alias n: entry[item.entry] do
      for t: SlotId do
        n.waitSlot[t] := slot[t].state = S_ACTIVE & slot[t].row = r;
      end;
      n.reads := 0;
      n.state := E_WAIT;
    end;
  end;
  popBuffer();
end;

function headRow(): Row;
begin
  if buffer[0].grad then
    return slot[buffer[0].slot].row;
  end;
  return entry[buffer[0].entry].row;
end;

procedure loadWrite(w: Way);
begin
  writes[writeCount].row := line[w].row;
  writes[writeCount].data := line[w].data;
  writes[writeCount].awIssued := false;
  writes[writeCount].wIssued := 0;
  writes[writeCount].awDone := false;
  writes[writeCount].wDone := 0;
  writeCount := writeCount + 1;
end;

procedure releaseSlot(s: SlotId);
begin
  for e: EntryId do
    if entry[e].state = E_WAIT then
      entry[e].waitSlot[s] := false;
    end;
  end;
  for t: SlotId do
    if slot[t].state != S_FREE then
      slot[t].waitSlot[s] := false;
    end;
  end;
  undefine slot[s];
  slot[s].state := S_FREE;
  gradCredits := gradCredits + 1;
end;

procedure releaseReader(e: EntryId);
begin
  for t: SlotId do
    if slot[t].state != S_FREE then
      slot[t].waitEntry[e] := false;
    end;
  end;
end;

-- Data are kept as the number of accepted gradient rows that a copy still
-- lacks, so the state space does not grow with the count of rows applied.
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
  for i: 0..WRITES-1 do
    if i < writeCount & writes[i].row = r then
      for h: Half do
        writes[i].data[h] := bump(writes[i].data[h]);
      end;
    end;
  end;
  for e: EntryId do
    if (entry[e].state = E_HELD | entry[e].state = E_WAIT) & entry[e].row = r then
      entry[e].expect := bump(entry[e].expect);
    end;
  end;
  for i: 0..INQ-1 do
    if i < inCount & inq[i].kind = IN_LOOKUP & inq[i].row = r then
      inq[i].expect := bump(inq[i].expect);
    end;
  end;
end;

-- start state

startstate
begin
  lookupsLeft := LOOKUPS;
  gradientsLeft := GRADIENTS;
  flushesLeft := FLUSHES;
  commitsLeft := COMMITS;
  undefine inq;
  inCount := 0;
  midRow := false;
  lastHeld := false;
  lookupCredits := ENTRIES;
  gradCredits := SLOTS;
  gradHold := false;
  flushPending := false;
  flushBusy := false;
  commitBusy := false;
  epoch := 0;
  pairGeneration[0] := 0;
  pairGeneration[1] := 0;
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
  undefine buffer;
  bufferCount := 0;
  undefine openSlot;
  undefine miss;
  for m: MissId do
    miss[m].state := M_FREE;
  end;
  undefine writes;
  writeCount := 0;
  flushState := F_IDLE;
  walkWay := 0;
  arAwAhead := 0;
  arWlastAhead := 0;
  arEarlier := 0;
end;

-- accept a lookup at the port

ruleset r: Row do
  rule "accept lookup"
    inCount < INQ & lookupsLeft > 0
  ==>
  begin
    lookupsLeft := lookupsLeft - 1;
    inq[inCount].kind := IN_LOOKUP;
    inq[inCount].row := r;
    inq[inCount].expect := 0;
    inCount := inCount + 1;
  end;
endruleset;

-- accept a gradient row's first beat

ruleset r: Row do
  rule "accept first beat"
    inCount < INQ & !midRow & !lastHeld & !gradHold & gradientsLeft > 0
  ==>
  begin
    gradientsLeft := gradientsLeft - 1;
    inq[inCount].kind := IN_GRAD;
    inq[inCount].row := r;
    inq[inCount].epoch := epoch;
    inq[inCount].generation := pairGeneration[epoch];
    inCount := inCount + 1;
    acceptGradient(r);
    midRow := true;
  end;
endruleset;

rule "accept last beat"
  midRow & (FAULT != 3 | !gradHold)
==>
begin
  midRow := false;
  lastHeld := true;
end;

-- A later beat follows its own first beat only, so it passes a lookup that waits for credit.
rule "forward last beat"
  lastHeld
  & !(exists i: 0..INQ-1 do i < inCount & inq[i].kind = IN_GRAD endexists)
  & (FAULT != 1 | inCount = 0)
==>
begin
  slot[openSlot].full := true;
  undefine openSlot;
  lastHeld := false;
end;

-- forward in acceptance order

ruleset i: 0..INQ-1 do
  rule "forward request"
    i < inCount
    & (i = 0
       | (FAULT = 2 & inq[i].kind != IN_FLUSH
          & forall j: 0..INQ-1 do j >= i | inq[j].kind != inq[i].kind endforall))
    & (inq[i].kind != IN_LOOKUP | lookupCredits > 0)
    & (inq[i].kind != IN_GRAD | gradCredits > 0)
    & (inq[i].kind != IN_FLUSH | !lastHeld)
  ==>
  var
    item: InItem;
    e: EntryId;
    s: SlotId;
  begin
    item := inq[i];
    for j: 0..INQ-2 do
      if j >= i then
        inq[j] := inq[j+1];
      end;
    end;
    undefine inq[INQ-1];
    inCount := inCount - 1;
    switch item.kind
    case IN_LOOKUP:
      lookupCredits := lookupCredits - 1;
      for k: EntryId do
        if isundefined(e) & entry[k].state = E_FREE then
          e := k;
        end;
      end;
      entry[e].state := E_HELD;
      entry[e].row := item.row;
      entry[e].expect := item.expect;
      pushBuffer(false, e, 0);
    case IN_GRAD:
      gradCredits := gradCredits - 1;
      for k: SlotId do
        if isundefined(s) & slot[k].state = S_FREE then
          s := k;
        end;
      end;
      slot[s].state := S_HELD;
      slot[s].row := item.row;
      slot[s].epoch := item.epoch;
      slot[s].generation := item.generation;
      slot[s].full := false;
      slot[s].written := 0;
      openSlot := s;
      pushBuffer(true, 0, s);
    case IN_FLUSH:
      flushState := F_DRAIN;
    endswitch;
  end;
endruleset;

-- flush and commit commands from the ring

rule "flush command"
  !flushBusy & flushesLeft > 0
==>
begin
  flushesLeft := flushesLeft - 1;
  flushBusy := true;
  flushPending := true;
end;

rule "flush takes effect"
  flushPending & inCount < INQ & (FAULT = 3 | !midRow)
==>
begin
  inq[inCount].kind := IN_FLUSH;
  inCount := inCount + 1;
  flushPending := false;
  gradHold := true;
end;

rule "commit command"
  !commitBusy & commitsLeft > 0
==>
begin
  commitsLeft := commitsLeft - 1;
  commitBusy := true;
end;

rule "commit takes effect"
  commitBusy & !midRow & (FAULT = 4 | !rowsOfEpoch(1 - epoch))
==>
begin
  pairGeneration[1 - epoch] := 1 - pairGeneration[1 - epoch];
  epoch := 1 - epoch;
  commitBusy := false;
end;

-- deliver a response and check its data

ruleset e: EntryId do
  rule "deliver response"
    entry[e].state = E_DONE
  ==>
  begin
    undefine entry[e];
    entry[e].state := E_FREE;
    lookupCredits := lookupCredits + 1;
  end;
endruleset;

-- check the head of the bank input buffer

rule "check head present"
  bufferCount > 0
  & exists w: Way do
      holdsRow(w, headRow()) & (FAULT != 5 | line[w].state != FILLING)
    endexists
==>
begin
  enterHead(headRow());
end;

ruleset w: Way do
  rule "check head allocates"
    bufferCount > 0
    & !(exists v: Way do
          holdsRow(v, headRow()) & (FAULT != 5 | line[v].state != FILLING)
        endexists)
    & !wayBusy(w)
    & freeMiss()
    & (line[w].state != DIRTY | (bufferFree() & writeCount < WRITES))
  ==>
  var
    r: Row;
    m: MissId;
  begin
    r := headRow();
    if line[w].state = DIRTY & FAULT != 12 then
      loadWrite(w);
    end;
    undefine line[w];
    line[w].state := FILLING;
    line[w].row := r;
    for k: MissId do
      if isundefined(m) & miss[k].state = M_FREE then
        m := k;
      end;
    end;
    miss[m].state := M_NEED_AR;
    miss[m].row := r;
    miss[m].way := w;
    enterHead(r);
  end;
endruleset;

-- update lanes

ruleset s: SlotId do
  rule "lane writes half"
    slot[s].state = S_ACTIVE
    & present(slot[s].row)
    & (forall t: SlotId do !slot[s].waitSlot[t] endforall)
    & (forall e: EntryId do !slot[s].waitEntry[e] endforall)
    & (slot[s].written = 0 | slot[s].full)
  ==>
  var
    h: Half;
  begin
    if pairGeneration[slot[s].epoch] != slot[s].generation then
      error "a row used a pair that changed after it was accepted";
    end;
    h := slot[s].written;
    for w: Way do
      if holdsRow(w, slot[s].row) then
        if line[w].data[h] = 0 then
          error "a line holds an update that was never accepted";
        end;
        if line[w].data[h] != STALE then
          line[w].data[h] := line[w].data[h] - 1;
        end;
        line[w].state := DIRTY;
      end;
    end;
    if h = 1 then
      releaseSlot(s);
    else
      slot[s].written := 1;
    end;
  end;
endruleset;

-- lookup reads, two per response

ruleset e: EntryId do
  rule "lookup reads"
    entry[e].state = E_WAIT
    & present(entry[e].row)
    & (forall t: SlotId do !entry[e].waitSlot[t] endforall)
  ==>
  var
    h: Half;
  begin
    h := entry[e].reads;
    for w: Way do
      if holdsRow(w, entry[e].row) & line[w].data[h] != entry[e].expect then
        error "lookup read a row that is not the reference";
      end;
    end;
    if h = 1 then
      entry[e].state := E_DONE;
      undefine entry[e].row;
      undefine entry[e].expect;
      undefine entry[e].waitSlot;
      undefine entry[e].reads;
      releaseReader(e);
    else
      entry[e].reads := 1;
    end;
  end;
endruleset;

-- write-back issue from the line buffer

function awAtStation(): 0..WRITES;
var
  count: 0..WRITES;
begin
  count := 0;
  for i: 0..WRITES-1 do
    if i < writeCount & writes[i].awIssued & !writes[i].awDone then
      count := count + 1;
    end;
  end;
  return count;
end;

function wAtStation(): 0..W_BEATS * WRITES;
var
  count: 0..W_BEATS * WRITES;
begin
  count := 0;
  for i: 0..WRITES-1 do
    if i < writeCount then
      count := count + writes[i].wIssued - writes[i].wDone;
    end;
  end;
  return count;
end;

ruleset i: 0..WRITES-1 do
  rule "issue aw"
    i < writeCount
    & !writes[i].awIssued
    & (forall j: 0..WRITES-1 do j >= i | writes[j].awIssued endforall)
    & awAtStation() < AW_CREDITS
  ==>
  begin
    writes[i].awIssued := true;
  end;

  rule "issue w"
    i < writeCount
    & writes[i].awIssued
    & writes[i].wIssued < W_BEATS
    & wAtStation() < W_CREDITS
  ==>
  begin
    writes[i].wIssued := writes[i].wIssued + 1;
  end;
endruleset;

-- fetch issue

ruleset m: MissId do
  rule "issue ar"
    miss[m].state = M_NEED_AR
    & !fetching()
    & bufferFree()
    & (FAULT = 9 | !writeOf(miss[m].row))
  ==>
  begin
    miss[m].state := M_AR_STATION;
    arEarlier := writeCount;
    arAwAhead := 0;
    arWlastAhead := 0;
    for i: 0..WRITES-1 do
      if i < writeCount then
        if !writes[i].awDone then
          arAwAhead := arAwAhead + 1;
        end;
        if writes[i].wDone < W_BEATS then
          arWlastAhead := arWlastAhead + 1;
        end;
      end;
    end;
  end;
endruleset;

-- release the fetch to the port after every earlier write's AW and WLAST

ruleset m: MissId do
  rule "port ar"
    miss[m].state = M_AR_STATION
    & arAwAhead = 0
    & (FAULT = 10 | arWlastAhead = 0)
  ==>
  begin
    for i: 0..WRITES-1 do
      if i < arEarlier & (!writes[i].awDone | writes[i].wDone < W_BEATS) then
        error "fetch passed the port before an earlier write burst";
      end;
    end;
    miss[m].state := M_AR_PORT;
    arEarlier := 0;
  end;
endruleset;

-- write channels at the port, each with its own back-pressure

rule "port aw"
  exists i: 0..WRITES-1 do
    i < writeCount & writes[i].awIssued & !writes[i].awDone
  endexists
==>
var
  done: boolean;
begin
  done := false;
  for i: 0..WRITES-1 do
    if !done & i < writeCount & writes[i].awIssued & !writes[i].awDone then
      writes[i].awDone := true;
      done := true;
    end;
  end;
  if arAwAhead > 0 then
    arAwAhead := arAwAhead - 1;
  end;
end;

rule "port w"
  exists i: 0..WRITES-1 do
    i < writeCount & writes[i].wDone < writes[i].wIssued
  endexists
==>
var
  done: boolean;
begin
  done := false;
  for i: 0..WRITES-1 do
    if !done & i < writeCount & writes[i].wDone < writes[i].wIssued then
      writes[i].wDone := writes[i].wDone + 1;
      done := true;
      if writes[i].wDone = W_BEATS & arWlastAhead > 0 then
        arWlastAhead := arWlastAhead - 1;
      end;
    end;
  end;
end;

-- memory performs a write and responds, in address order

rule "memory writes"
  writeCount > 0 & writes[0].awDone & writes[0].wDone = W_BEATS
==>
begin
  if writes[0].data[0] != writes[0].data[1] then
    error "a partly updated line was written back";
  end;
  memory[writes[0].row] := writes[0].data[0];
  for i: 0..WRITES-1 do
    if i + 1 < writeCount then
      writes[i] := writes[i+1];
    end;
  end;
  undefine writes[writeCount - 1];
  writeCount := writeCount - 1;
  if arEarlier > 0 then
    arEarlier := arEarlier - 1;
  end;
end;

-- read data, written into the way as it arrives

ruleset m: MissId do
  rule "fill"
    miss[m].state = M_AR_PORT
  ==>
  begin
    line[miss[m].way].data[0] := memory[miss[m].row];
    line[miss[m].way].data[1] := memory[miss[m].row];
    line[miss[m].way].state := CLEAN;
    undefine miss[m];
    miss[m].state := M_FREE;
  end;
endruleset;

-- flush in the bank

rule "flush drained"
  flushState = F_DRAIN
  & forall s: SlotId do slot[s].state = S_FREE endforall
==>
begin
  flushState := F_WALK;
  walkWay := 0;
end;

rule "flush walks a way"
  flushState = F_WALK
  & walkWay < WAYS
  & (FAULT = 11
     | line[walkWay].state != DIRTY
     | (bufferFree() & writeCount < WRITES))
==>
begin
  if line[walkWay].state = DIRTY & FAULT != 11 then
    loadWrite(walkWay);
    line[walkWay].state := CLEAN;
  end;
  walkWay := walkWay + 1;
end;

rule "flush walk ends"
  flushState = F_WALK & walkWay = WAYS
==>
begin
  flushState := F_WAIT_B;
  walkWay := 0;
end;

rule "flush done"
  flushState = F_WAIT_B & writeCount = 0
==>
begin
  for r: Row do
    if memory[r] != 0 then
      error "memory is not up to date after a flush";
    end;
  end;
  flushState := F_IDLE;
  flushBusy := false;
  gradHold := false;
end;

-- ownership

invariant "one copy of a row"
  forall v: Way do forall w: Way do
    v = w | line[v].state = INVALID | line[w].state = INVALID | line[v].row != line[w].row
  endforall endforall;

invariant "clean line equals memory"
  forall w: Way do
    line[w].state != CLEAN
    | writeOf(line[w].row)
    | (memory[line[w].row] = line[w].data[0] & memory[line[w].row] = line[w].data[1])
  endforall;

invariant "miss entry owns a filling way"
  forall m: MissId do
    miss[m].state = M_FREE
    | (line[miss[m].way].state = FILLING & line[miss[m].way].row = miss[m].row)
  endforall;

-- every accepted request completes

function drained(): boolean;
begin
  return inCount = 0 & !midRow & !lastHeld & bufferCount = 0 & writeCount = 0
         & !flushPending & flushState = F_IDLE & !commitBusy
         & (forall e: EntryId do entry[e].state = E_FREE endforall)
         & (forall s: SlotId do slot[s].state = S_FREE endforall)
         & (forall m: MissId do miss[m].state = M_FREE endforall);
end;

-- Stay in the end state once every request has been sent and has completed.
-- Any other state without a successor is reported as a deadlock.
rule "all requests completed"
  lookupsLeft = 0 & gradientsLeft = 0 & flushesLeft = 0 & commitsLeft = 0 & drained()
==>
begin
end;


liveness "can drain"
  drained();
