-- Table-maintenance engine on one slice against concurrent lookups

const
  KEY_COUNT: 7;
  TEST_KEY_COUNT: 3;
  STASH_DEPTH: 2;
  KICK_LIMIT: 2;
  FAULT_LIMIT: 1;

  -- Edges between the table sample and the stash sample of a lookup. The
  -- slice compares the stash in the macro address cycle, so 0 is the design.
  STASH_LAG: 0;

type
  Key: 1..KEY_COUNT;
  TestKey: 1..TEST_KEY_COUNT;
  Way: 0..1;
  Bucket: 0..1;
  Slot: 0..1;
  StashIndex: 0..STASH_DEPTH - 1;
  KickCount: 0..KICK_LIMIT;
  FaultCount: 0..FAULT_LIMIT;
  LagCount: 0..STASH_LAG;

  Entry: record
    valid: boolean;
    key: Key;
    trans: boolean;
    bad: boolean;
  end;

  Match: enum { NO_MATCH, GOOD_MATCH, BAD_MATCH };
  Op: enum { OP_PROBE, OP_READ, OP_WRITE, OP_STASH_WRITE, OP_STASH_CLEAR, OP_STASH_READ };

  Request: record
    op: Op;
    key: Key;
    way: Way;
    bucket: Bucket;
    slot: Slot;
    index: StashIndex;
    entry: Entry;
  end;

  Response: record
    op: Op;
    bucket: array [Slot] of Entry;
    stashEntry: Entry;
    tableMatch: array [Way] of array [Slot] of Match;
    tableFree: array [Way] of array [Slot] of boolean;
    stashMatch: array [StashIndex] of Match;
  end;

  PortState: enum { PORT_IDLE, REQ_SENT, REQ_AT_SLICE, RSP_SENT, RSP_AT_ENGINE };

  -- phases follow the engine's states
  Phase: enum {
    IDLE, PROBE, UPDATE, PARK, CHOOSE, READ_VICTIM, STASH_VICTIM, OVERWRITE,
    RELEASE_OLD, READ_ALTERNATE, PLACE, RELEASE_HOME,
    DRAIN_READ, DRAIN_PROBE, DRAIN_PLACE, DRAIN_RELEASE
  };

  CmdKind: enum { INSERT, DELETE };
  Result: enum { INSERTED, UPDATED, PARKED, REFUSED, DELETED, NOT_FOUND };

  Engine: record
    phase: Phase;
    kind: CmdKind;
    key: TestKey;
    trans: boolean;
    result: Result;
    entry: Entry;
    victim: Entry;
    home: StashIndex;
    spare: StashIndex;
    way: Way;
    slot: Slot;
    kicks: KickCount;
    candidateFree: array [Way] of array [Slot] of boolean;
    readData: array [Slot] of Entry;
    tableLeft: array [Way] of array [Slot] of boolean;
    stashLeft: array [StashIndex] of boolean;
    firstCopy: boolean;
    drained: boolean;
    drainLeft: array [StashIndex] of boolean;
    drainSlot: StashIndex;
  end;

  Lookup: record
    active: boolean;
    key: Key;
    lagLeft: LagCount;
    tableGood: boolean;
    tableBad: boolean;
    expectHit: boolean;
    mustMiss: boolean;
  end;

var
  table: array [Way] of array [Bucket] of array [Slot] of Entry;
  stash: array [StashIndex] of Entry;
  port: PortState;
  req: Request;
  rsp: Response;
  eng: Engine;
  stashBusy: array [StashIndex] of boolean;
  lk: Lookup;

  -- what the fabric manager has been told
  present: array [Key] of boolean;
  committed: array [Key] of boolean;
  damaged: array [Key] of boolean;
  faults: FaultCount;
  refused: boolean;

-- hashes
-- Keys 1, 2 and 4 to 6 share way 0 bucket 0 and way 1 bucket 0. Key 3 and
-- key 7 each have one other bucket, so a kick can also succeed.
function bucketOf(w: Way; k: Key): Bucket;
begin
  switch k
  case 3: return w;
  case 7: return 1 - w;
  else return 0;
  end;
end;

-- entry helpers
procedure clearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure makeEntry(var e: Entry; k: Key; t: boolean);
begin
  e.valid := true;
  e.key := k;
  e.trans := t;
  e.bad := false;
end;

function isFree(e: Entry): boolean;
begin
  return !e.valid | e.bad;
end;

function matchOf(e: Entry; k: Key): Match;
begin
  if !e.valid | e.key != k then
    return NO_MATCH;
  elsif e.bad then
    return BAD_MATCH;
  else
    return GOOD_MATCH;
  end;
end;

function goodCopies(k: Key): 0..10;
var n: 0..10;
begin
  n := 0;
  for w: Way do
    for s: Slot do
      if matchOf(table[w][bucketOf(w, k)][s], k) = GOOD_MATCH then n := n + 1; end;
    end;
  end;
  for i: StashIndex do
    if matchOf(stash[i], k) = GOOD_MATCH then n := n + 1; end;
  end;
  return n;
end;

function anyCopies(k: Key): 0..10;
var n: 0..10;
begin
  n := 0;
  for w: Way do
    for b: Bucket do
      for s: Slot do
        if matchOf(table[w][b][s], k) != NO_MATCH then n := n + 1; end;
      end;
    end;
  end;
  for i: StashIndex do
    if matchOf(stash[i], k) != NO_MATCH then n := n + 1; end;
  end;
  return n;
end;

-- expectations at one instant
function engineOn(k: Key): boolean;
begin
  return eng.phase != IDLE & eng.key = k;
end;

function expectHitNow(k: Key): boolean;
begin
  return present[k] & !damaged[k] & !(engineOn(k) & eng.kind = DELETE);
end;

function mustMissNow(k: Key): boolean;
begin
  return !present[k] & !engineOn(k);
end;

function transAllowed(k: Key; t: boolean): boolean;
begin
  return (present[k] & committed[k] = t)
       | (engineOn(k) & eng.kind = INSERT & eng.trans = t);
end;

-- lookup window bookkeeping
function canTick(): boolean;
begin
  return STASH_LAG = 0 | !lk.active | lk.lagLeft > 0;
end;

procedure tick();
begin
  if STASH_LAG > 0 & lk.active then
    lk.lagLeft := lk.lagLeft - 1;
  end;
end;

procedure narrowLookup();
begin
  if STASH_LAG > 0 & lk.active then
    lk.expectHit := lk.expectHit & expectHitNow(lk.key);
    lk.mustMiss := lk.mustMiss & mustMissNow(lk.key);
  end;
end;

-- update port, engine side
procedure send(r: Request);
begin
  assert port = PORT_IDLE "request issued while the port is busy";
  req := r;
  port := REQ_SENT;
end;

procedure sendProbe(k: Key);
var r: Request;
begin
  undefine r;
  r.op := OP_PROBE;
  r.key := k;
  send(r);
end;

procedure sendReadBucket(w: Way; b: Bucket);
var r: Request;
begin
  undefine r;
  r.op := OP_READ;
  r.way := w;
  r.bucket := b;
  send(r);
end;

procedure sendReadStash(i: StashIndex);
var r: Request;
begin
  undefine r;
  r.op := OP_STASH_READ;
  r.index := i;
  send(r);
end;

procedure sendWrite(w: Way; b: Bucket; s: Slot; e: Entry);
var r: Request;
begin
  undefine r;
  r.op := OP_WRITE;
  r.way := w;
  r.bucket := b;
  r.slot := s;
  r.entry := e;
  send(r);
end;

-- The engine keeps its own copy of the stash valid bits, written as it
-- issues a stash operation.
procedure sendStashWrite(i: StashIndex; e: Entry);
var r: Request;
begin
  stashBusy[i] := true;
  undefine r;
  r.op := OP_STASH_WRITE;
  r.index := i;
  r.entry := e;
  send(r);
end;

procedure sendStashClear(i: StashIndex);
var r: Request;
begin
  stashBusy[i] := false;
  undefine r;
  r.op := OP_STASH_CLEAR;
  r.index := i;
  send(r);
end;

-- ownership on the slice
-- An entry may be dropped only if it is free, if it is being rewritten with
-- its own key, if it is being deleted, or if another good copy exists.
procedure checkLoss(e: Entry; sameKey: boolean);
begin
  if e.valid & !e.bad & !sameKey & !(eng.kind = DELETE & e.key = eng.key) then
    assert goodCopies(e.key) >= 2 "last copy of a live entry overwritten";
  end;
end;

-- update port, slice side
procedure applyRequest();
var r: Response;
var e: Entry;
begin
  undefine r;
  r.op := req.op;

  switch req.op
  case OP_PROBE:
    for w: Way do
      for s: Slot do
        r.tableMatch[w][s] := matchOf(table[w][bucketOf(w, req.key)][s], req.key);
        r.tableFree[w][s] := isFree(table[w][bucketOf(w, req.key)][s]);
      end;
    end;
    for i: StashIndex do
      r.stashMatch[i] := matchOf(stash[i], req.key);
    end;

  case OP_READ:
    r.bucket := table[req.way][req.bucket];

  case OP_STASH_READ:
    r.stashEntry := stash[req.index];

  case OP_WRITE:
    e := table[req.way][req.bucket][req.slot];
    if req.entry.valid then
      assert bucketOf(req.way, req.entry.key) = req.bucket "entry written outside its buckets";
      checkLoss(e, e.valid & e.key = req.entry.key);
    else
      assert e.valid "clear of an empty table slot";
      checkLoss(e, false);
    end;
    table[req.way][req.bucket][req.slot] := req.entry;

  case OP_STASH_WRITE:
    e := stash[req.index];
    assert isFree(e) | e.key = req.entry.key "stash write over a parked entry";
    checkLoss(e, e.valid & e.key = req.entry.key);
    stash[req.index] := req.entry;

    -- the key is live from its first stash write
    if eng.kind = INSERT & req.entry.key = eng.key then
      present[eng.key] := true;
    end;

  case OP_STASH_CLEAR:
    e := stash[req.index];
    assert e.valid "clear of an empty stash slot";
    checkLoss(e, false);
    clearEntry(stash[req.index]);
  end;

  rsp := r;
  port := RSP_SENT;
end;

-- engine
procedure finish(res: Result);
begin
  refused := res = REFUSED;
  switch res
  case INSERTED, UPDATED, PARKED:
    assert eng.kind = INSERT "insert result for a delete";
    present[eng.key] := true;
    committed[eng.key] := eng.trans;
    damaged[eng.key] := false;
  case REFUSED:
    assert eng.kind = INSERT "insert result for a delete";
    present[eng.key] := false;
    damaged[eng.key] := false;
  case DELETED, NOT_FOUND:
    assert eng.kind = DELETE "delete result for an insert";
    present[eng.key] := false;
    damaged[eng.key] := false;
  end;

  assert anyCopies(eng.key) <= 1 "key held twice";
  if !present[eng.key] then
    assert anyCopies(eng.key) = 0 "copy left after delete or refusal";
  end;

  undefine eng;
  eng.phase := IDLE;
end;

function freeStashIndex(): 0..STASH_DEPTH;
begin
  for i: StashIndex do
    if !stashBusy[i] then return i; end;
  end;
  return STASH_DEPTH;
end;

function anyParked(): boolean;
begin
  return exists i: StashIndex do stashBusy[i] end;
end;

procedure sendProbeOfKey();
begin
  eng.phase := PROBE;
  sendProbe(eng.key);
end;

-- drain pass
procedure drainNext();
var found: boolean;
begin
  found := false;
  for i: StashIndex do
    if !found & eng.drainLeft[i] then
      found := true;
      eng.drainLeft[i] := false;
      eng.drainSlot := i;
      eng.phase := DRAIN_READ;
      sendReadStash(i);
    end;
  end;

  if !found then
    eng.drained := true;
    undefine eng.drainLeft;
    undefine eng.drainSlot;
    undefine eng.victim;
    if eng.kind = INSERT then
      sendProbeOfKey();
    else
      finish(eng.result);
    end;
  end;
end;

procedure drainStart();
begin
  eng.drainLeft := stashBusy;
  drainNext();
end;

-- rewrite or clear every copy of a present key, in probe order
procedure updateNext();
var found: boolean;
var e: Entry;
begin
  found := false;
  if eng.kind = INSERT & eng.firstCopy then
    makeEntry(e, eng.key, eng.trans);
  else
    clearEntry(e);
  end;

  for w: Way do
    for s: Slot do
      if !found & eng.tableLeft[w][s] then
        found := true;
        eng.tableLeft[w][s] := false;
        sendWrite(w, bucketOf(w, eng.key), s, e);
      end;
    end;
  end;
  for i: StashIndex do
    if !found & eng.stashLeft[i] then
      found := true;
      eng.stashLeft[i] := false;
      if e.valid then
        sendStashWrite(i, e);
      else
        sendStashClear(i);
      end;
    end;
  end;
  eng.firstCopy := false;

  if !found then
    undefine eng.tableLeft;
    undefine eng.stashLeft;
    undefine eng.firstCopy;
    if eng.kind = DELETE & anyParked() then
      drainStart();
    else
      finish(eng.result);
    end;
  end;
end;

-- place the entry in hand, kick a victim or park
procedure choose();
var placed: boolean;
begin
  placed := false;
  for w: Way do
    for s: Slot do
      if !placed & eng.candidateFree[w][s] then
        placed := true;
        eng.way := w;
        eng.slot := s;
        eng.phase := PLACE;
        sendWrite(w, bucketOf(w, eng.entry.key), s, eng.entry);
      end;
    end;
  end;

  if !placed then
    if eng.kicks != KICK_LIMIT & freeStashIndex() < STASH_DEPTH then
      eng.spare := freeStashIndex();
      eng.phase := CHOOSE;
    else
      finish(PARKED);
    end;
  end;
end;

procedure takeResponse();
var e: Entry;
var hit: boolean;
begin
  switch eng.phase
  case PROBE:
    assert rsp.op = OP_PROBE "unexpected response to probe";
    hit := false;
    for w: Way do
      for s: Slot do
        eng.tableLeft[w][s] := rsp.tableMatch[w][s] != NO_MATCH;
        hit := hit | eng.tableLeft[w][s];
      end;
    end;
    for i: StashIndex do
      eng.stashLeft[i] := rsp.stashMatch[i] != NO_MATCH;
      hit := hit | eng.stashLeft[i];
    end;

    if hit then
      eng.firstCopy := true;
      if eng.kind = INSERT then eng.result := UPDATED; else eng.result := DELETED; end;
      eng.phase := UPDATE;
      updateNext();
    else
      undefine eng.tableLeft;
      undefine eng.stashLeft;
      if eng.kind = DELETE then
        eng.result := NOT_FOUND;
        if anyParked() then drainStart(); else finish(NOT_FOUND); end;
      elsif freeStashIndex() < STASH_DEPTH then
        eng.home := freeStashIndex();
        eng.candidateFree := rsp.tableFree;
        makeEntry(e, eng.key, eng.trans);
        eng.entry := e;
        eng.kicks := 0;
        eng.phase := PARK;
        sendStashWrite(eng.home, e);
      elsif !eng.drained then
        drainStart();
      else
        finish(REFUSED);
      end;
    end;

  case UPDATE:
    assert rsp.op = OP_WRITE | rsp.op = OP_STASH_WRITE | rsp.op = OP_STASH_CLEAR
      "unexpected response to rewrite";
    updateNext();

  case PARK:
    assert rsp.op = OP_STASH_WRITE "unexpected response to stash write";
    choose();

  case READ_VICTIM:
    assert rsp.op = OP_READ "unexpected response to bucket read";
    eng.readData := rsp.bucket;
    eng.victim := eng.readData[eng.slot];
    eng.phase := STASH_VICTIM;
    sendStashWrite(eng.spare, eng.victim);

  case STASH_VICTIM:
    assert rsp.op = OP_STASH_WRITE "unexpected response to stash write";
    eng.phase := OVERWRITE;
    sendWrite(eng.way, bucketOf(eng.way, eng.entry.key), eng.slot, eng.entry);

  case OVERWRITE:
    assert rsp.op = OP_WRITE "unexpected response to write";
    eng.phase := RELEASE_OLD;
    sendStashClear(eng.home);

  case RELEASE_OLD:
    assert rsp.op = OP_STASH_CLEAR "unexpected response to stash clear";
    eng.entry := eng.victim;
    eng.home := eng.spare;
    eng.way := 1 - eng.way;
    eng.kicks := eng.kicks + 1;
    undefine eng.victim;
    undefine eng.spare;
    undefine eng.slot;
    undefine eng.readData;
    eng.phase := READ_ALTERNATE;
    sendReadBucket(eng.way, bucketOf(eng.way, eng.entry.key));

  case READ_ALTERNATE:
    assert rsp.op = OP_READ "unexpected response to bucket read";
    eng.readData := rsp.bucket;
    for w: Way do
      for s: Slot do
        eng.candidateFree[w][s] := w = eng.way & isFree(rsp.bucket[s]);
      end;
    end;
    choose();

  case PLACE:
    assert rsp.op = OP_WRITE "unexpected response to write";
    eng.phase := RELEASE_HOME;
    sendStashClear(eng.home);

  case RELEASE_HOME:
    assert rsp.op = OP_STASH_CLEAR "unexpected response to stash clear";
    finish(INSERTED);

  -- A parked entry that fails parity stays parked and keeps its slot.
  case DRAIN_READ:
    assert rsp.op = OP_STASH_READ "unexpected response to stash read";
    if rsp.stashEntry.valid & !rsp.stashEntry.bad then
      eng.victim := rsp.stashEntry;
      eng.phase := DRAIN_PROBE;
      sendProbe(eng.victim.key);
    else
      drainNext();
    end;

  case DRAIN_PROBE:
    assert rsp.op = OP_PROBE "unexpected response to probe";
    for w: Way do
      for s: Slot do
        if eng.phase = DRAIN_PROBE & rsp.tableFree[w][s] then
          eng.way := w;
          eng.slot := s;
          eng.phase := DRAIN_PLACE;
          sendWrite(w, bucketOf(w, eng.victim.key), s, eng.victim);
        end;
      end;
    end;
    if eng.phase = DRAIN_PROBE then
      drainNext();
    end;

  case DRAIN_PLACE:
    assert rsp.op = OP_WRITE "unexpected response to write";
    eng.phase := DRAIN_RELEASE;
    sendStashClear(eng.drainSlot);

  case DRAIN_RELEASE:
    assert rsp.op = OP_STASH_CLEAR "unexpected response to stash clear";
    undefine eng.way;
    undefine eng.slot;
    drainNext();

  else
    error "response while the engine expects none";
  end;
end;

-- lookup result on the slice
procedure lookupResult(k: Key; good: boolean; bad: boolean;
                       expectHit: boolean; mustMiss: boolean);
begin
  if expectHit then
    assert good & !bad "live key missed";
  end;
  if mustMiss then
    assert !good & !bad "deleted key found";
  end;
end;

procedure checkTrans(e: Entry; k: Key);
begin
  if matchOf(e, k) = GOOD_MATCH then
    assert transAllowed(k, e.trans) "wrong translation";
  end;
end;

function tableHas(k: Key; m: Match): boolean;
begin
  for w: Way do
    for s: Slot do
      if matchOf(table[w][bucketOf(w, k)][s], k) = m then return true; end;
    end;
  end;
  return false;
end;

function stashHas(k: Key; m: Match): boolean;
begin
  for i: StashIndex do
    if matchOf(stash[i], k) = m then return true; end;
  end;
  return false;
end;

procedure checkTableTrans(k: Key);
begin
  for w: Way do
    for s: Slot do
      checkTrans(table[w][bucketOf(w, k)][s], k);
    end;
  end;
end;

procedure checkStashTrans(k: Key);
begin
  for i: StashIndex do
    checkTrans(stash[i], k);
  end;
end;

startstate
begin
  for w: Way do
    for b: Bucket do
      for s: Slot do
        clearEntry(table[w][b][s]);
      end;
    end;
  end;
  for i: StashIndex do
    clearEntry(stash[i]);
    stashBusy[i] := false;
  end;

  -- background entries fill both buckets of keys 1 and 2
  makeEntry(table[0][0][0], 4, false);
  makeEntry(table[0][0][1], 5, false);
  makeEntry(table[1][0][0], 6, false);
  makeEntry(table[1][0][1], 7, false);

  for k: Key do
    present[k] := k > TEST_KEY_COUNT;
    committed[k] := false;
    damaged[k] := false;
  end;
  faults := 0;
  refused := false;

  undefine req;
  undefine rsp;
  port := PORT_IDLE;
  undefine eng;
  eng.phase := IDLE;
  undefine lk;
  lk.active := false;
end;

-- fabric manager
-- Only key 1 changes its translation. The others keep one value, which
-- cuts the states and loses no ordering case.
ruleset k: TestKey; t: boolean do
  rule "insert"
    eng.phase = IDLE & port = PORT_IDLE & canTick() & (k = 1 | !t)
  ==>
  begin
    tick();
    refused := false;
    undefine eng;
    eng.kind := INSERT;
    eng.key := k;
    eng.trans := t;
    eng.drained := false;
    sendProbeOfKey();
    narrowLookup();
  end;
end;

ruleset k: TestKey do
  rule "delete"
    eng.phase = IDLE & port = PORT_IDLE & canTick()
  ==>
  begin
    tick();
    refused := false;
    undefine eng;
    eng.kind := DELETE;
    eng.key := k;
    eng.drained := false;
    sendProbeOfKey();
    narrowLookup();
  end;
end;

-- update port
rule "request reaches slice"
  STASH_LAG > 0 & port = REQ_SENT & canTick()
==>
begin
  tick();
  port := REQ_AT_SLICE;
end;

rule "slice applies request"
  (port = REQ_AT_SLICE | (STASH_LAG = 0 & port = REQ_SENT)) & canTick()
==>
begin
  tick();
  applyRequest();
  undefine req;
  narrowLookup();
end;

rule "response reaches engine"
  STASH_LAG > 0 & port = RSP_SENT & canTick()
==>
begin
  tick();
  port := RSP_AT_ENGINE;
end;

rule "engine takes response"
  (port = RSP_AT_ENGINE | (STASH_LAG = 0 & port = RSP_SENT)) & canTick()
==>
begin
  tick();
  port := PORT_IDLE;
  takeResponse();
  undefine rsp;
  narrowLookup();
end;

-- victim choice stands for the LFSR
-- The first kick may take any of the four slots. Later kicks stay in the
-- way of the bucket just read.
ruleset w: Way; s: Slot do
  rule "engine picks victim"
    eng.phase = CHOOSE & (eng.kicks = 0 | w = eng.way)
  ==>
  begin
    eng.slot := s;
    if eng.kicks = 0 then
      eng.way := w;
      eng.phase := READ_VICTIM;
      sendReadBucket(w, bucketOf(w, eng.entry.key));
    else
      eng.victim := eng.readData[s];
      eng.phase := STASH_VICTIM;
      sendStashWrite(eng.spare, eng.victim);
    end;
  end;
end;

-- parity faults between commands
ruleset w: Way; b: Bucket; s: Slot do
  rule "parity fault in table"
    faults < FAULT_LIMIT & eng.phase = IDLE & port = PORT_IDLE
    & table[w][b][s].valid & !table[w][b][s].bad
  ==>
  begin
    faults := faults + 1;
    table[w][b][s].bad := true;
    damaged[table[w][b][s].key] := true;
    narrowLookup();
  end;
end;

ruleset i: StashIndex do
  rule "parity fault in stash"
    faults < FAULT_LIMIT & eng.phase = IDLE & port = PORT_IDLE
    & stash[i].valid & !stash[i].bad
  ==>
  begin
    faults := faults + 1;
    stash[i].bad := true;
    damaged[stash[i].key] := true;
    narrowLookup();
  end;
end;

-- lookups
ruleset k: Key do
  rule "lookup"
    STASH_LAG = 0
  ==>
  begin
    checkTableTrans(k);
    checkStashTrans(k);
    lookupResult(k, tableHas(k, GOOD_MATCH) | stashHas(k, GOOD_MATCH),
                 tableHas(k, BAD_MATCH) | stashHas(k, BAD_MATCH),
                 expectHitNow(k), mustMissNow(k));
  end;

  rule "lookup samples tables"
    STASH_LAG > 0 & !lk.active
  ==>
  begin
    checkTableTrans(k);
    lk.active := true;
    lk.key := k;
    lk.lagLeft := STASH_LAG;
    lk.tableGood := tableHas(k, GOOD_MATCH);
    lk.tableBad := tableHas(k, BAD_MATCH);
    lk.expectHit := expectHitNow(k);
    lk.mustMiss := mustMissNow(k);
  end;
end;

rule "lookup samples stash"
  STASH_LAG > 0 & lk.active
==>
begin
  checkStashTrans(lk.key);
  lookupResult(lk.key, lk.tableGood | stashHas(lk.key, GOOD_MATCH),
               lk.tableBad | stashHas(lk.key, BAD_MATCH),
               lk.expectHit, lk.mustMiss);
  undefine lk;
  lk.active := false;
end;

-- invariants
invariant "stash copy matches the stash"
  eng.phase != IDLE | forall i: StashIndex do stashBusy[i] = stash[i].valid end;

invariant "at most one copy of a key between commands"
  eng.phase != IDLE | forall k: Key do anyCopies(k) <= 1 end;

liveness "engine returns to idle"
  eng.phase = IDLE & port = PORT_IDLE;

-- reachability of the cases that matter
cover "victim kicked" eng.phase = RELEASE_OLD;
cover "kick limit reached" eng.phase = READ_ALTERNATE & eng.kicks = KICK_LIMIT;
cover "entry parked between commands" eng.phase = IDLE & exists i: StashIndex do stashBusy[i] end;
cover "stash full between commands" eng.phase = IDLE & forall i: StashIndex do stashBusy[i] end;
cover "insert probes again after the drain" eng.phase = PROBE & eng.kind = INSERT & eng.drained;
cover "insert refused" refused;
cover "parked entry drained" eng.phase = DRAIN_RELEASE;
cover "parked key rewritten" eng.phase = UPDATE & port = REQ_SENT & req.op = OP_STASH_WRITE;
cover "parked key deleted" eng.phase = UPDATE & port = REQ_SENT & req.op = OP_STASH_CLEAR;
cover "drain passes over a parity error"
  FAULT_LIMIT = 0
  | (eng.phase = DRAIN_READ & port = RSP_SENT & rsp.stashEntry.valid & rsp.stashEntry.bad);
cover "write over a parity error"
  FAULT_LIMIT = 0
  | (port = REQ_SENT & req.op = OP_WRITE & table[req.way][req.bucket][req.slot].valid
     & table[req.way][req.bucket][req.slot].bad);
