-- Slice lookup pipeline and update slot, one rule per clock edge

const
  -- in_ready may drop once in any WINDOW cycles (32 in the slice). Below 5
  -- the window never delays a drop, so 5 is the smallest useful size.
  WINDOW: 5;

  -- edges a macro operation may wait before its slot
  WAIT_LIMIT: WINDOW - 2;

  -- Only slot 0 of each bucket is written. Slot 1 stays empty but is
  -- still read on every lookup.
  WRITE_SLOTS: 1;

  STASH_DEPTH: 2;
  OP_COUNT: 18;

  -- variants that must fail
  STASH_IN_L2: false;
  SLOT_IN_LOW_CYCLE: false;

type
  Key: 1..2;
  EntryKey: 0..2;
  Way: 0..1;
  Bank: 0..1;
  Slot: 0..1;
  StashIndex: 0..STASH_DEPTH - 1;
  OpIndex: 0..OP_COUNT;
  Gap: 0..WINDOW;
  WaitCount: 0..WAIT_LIMIT;

  OpKind: enum { WRITE, READ, STASH_WRITE, STASH_CLEAR };

  Update: record
    valid: boolean;
    kind: OpKind;
    way: Way;
    bank: Bank;
    slot: Slot;
    index: StashIndex;
    key: Key;
    wait: WaitCount;
  end;

  ReadBack: record
    valid: boolean;
    way: Way;
    bank: Bank;
    expect: array [Slot] of EntryKey;
  end;

  Accept: record
    valid: boolean;
    key: Key;
    seq: boolean;
  end;

  Compare: record
    valid: boolean;
    key: Key;
    seq: boolean;
    stashHit: boolean;
    expectHit: boolean;
  end;

  Buckets: record
    valid: boolean;
    key: Key;
    seq: boolean;
    stashHit: boolean;
    entries: array [Way] of array [Slot] of EntryKey;
    expectHit: boolean;
  end;

  Result: record
    valid: boolean;
    seq: boolean;
    hit: boolean;
    expectHit: boolean;
  end;

var
  table: array [Way] of array [Bank] of array [Slot] of boolean;
  macroOut: array [Way] of array [Bank] of array [Slot] of EntryKey;
  stash: array [StashIndex] of EntryKey;

  inReady: boolean;
  sinceLow: Gap;
  upd: Update;
  readBack: ReadBack;

  l0: Accept;
  l1: Compare;
  l2: Buckets;
  l3: Result;
  l4: Result;
  l5: Result;

  nextIn: boolean;
  nextOut: boolean;

-- hashes
-- With two buckets a way the bucket number is the bank bit. The two keys
-- use opposite banks in each way, so back-to-back lookups alternate banks.
function bankOf(w: Way; k: Key): Bank;
begin
  if k = 1 then return w; else return 1 - w; end;
end;

function ownerOf(w: Way; b: Bank): Key;
begin
  if bankOf(w, 1) = b then return 1; else return 2; end;
end;

function word(w: Way; b: Bank; s: Slot): EntryKey;
begin
  if table[w][b][s] then return ownerOf(w, b); else return 0; end;
end;

-- lookup as it stands after one edge
function snapshotHit(k: Key): boolean;
begin
  for i: StashIndex do
    if stash[i] = k then return true; end;
  end;
  for w: Way do
    for s: Slot do
      if word(w, bankOf(w, k), s) = k then return true; end;
    end;
  end;
  return false;
end;

-- update operations offered by the engine
function opOf(n: OpIndex): Update;
var u: Update;
var m: 0..OP_COUNT;
begin
  undefine u;
  u.valid := n > 0;
  m := n;
  if n > 0 then
    u.wait := 0;
  end;
  if n = 0 then
    return u;
  elsif m <= 8 then
    m := m - 1;
    u.kind := WRITE;
    u.way := m / 4;
    u.bank := (m / 2) % 2;
    u.slot := m % 2;
  elsif m <= 12 then
    m := m - 9;
    u.kind := READ;
    u.way := m / 2;
    u.bank := m % 2;
  elsif m <= 16 then
    m := m - 13;
    u.kind := STASH_WRITE;
    u.index := m / 2;
    u.key := m % 2 + 1;
  else
    u.kind := STASH_CLEAR;
    u.index := m - 17;
  end;
  return u;
end;

function opAllowed(n: OpIndex): boolean;
var u: Update;
begin
  if n = 0 then return true; end;
  u := opOf(n);
  return u.kind != WRITE | u.slot < WRITE_SLOTS;
end;

function isMacro(u: Update): boolean;
begin
  return u.valid & (u.kind = WRITE | u.kind = READ);
end;

procedure clock(headerKey: 0..2; op: OpIndex);
var
  accept: boolean;
  served: boolean;
  uses: array [Way] of array [Bank] of array [Slot] of 0..2;
  newOut: array [Way] of array [Bank] of array [Slot] of EntryKey;
  newL0: Accept;
  newL1: Compare;
  newL2: Buckets;
  newL3: Result;
  newReadBack: ReadBack;
  hit: boolean;
begin
  -- egress sample
  if l5.valid then
    assert l5.seq = nextOut "header lost, repeated or out of order";
    assert l5.hit = l5.expectHit "hit differs from the snapshot";
    nextOut := !nextOut;
  end;

  -- update read data, one edge after its macro slot
  if readBack.valid then
    for s: Slot do
      assert macroOut[readBack.way][readBack.bank][s] = readBack.expect[s]
        "update read returned the wrong word";
    end;
  end;
  undefine newReadBack;
  newReadBack.valid := false;

  -- L4 and L5, without the remap table
  l5 := l4;
  l4 := l3;

  -- L3 compare and merge
  undefine newL3;
  newL3.valid := l2.valid;
  if l2.valid then
    hit := l2.stashHit;
    for w: Way do
      for s: Slot do
        if l2.entries[w][s] = l2.key then hit := true; end;
      end;
    end;
    newL3.seq := l2.seq;
    newL3.hit := hit;
    newL3.expectHit := l2.expectHit;
  end;

  -- L2 bank select from the macro outputs
  undefine newL2;
  newL2.valid := l1.valid;
  if l1.valid then
    for w: Way do
      for s: Slot do
        newL2.entries[w][s] := macroOut[w][bankOf(w, l1.key)][s];
      end;
    end;
    newL2.key := l1.key;
    newL2.seq := l1.seq;
    newL2.stashHit := l1.stashHit;
    newL2.expectHit := l1.expectHit;
    if STASH_IN_L2 then
      newL2.stashHit := false;
      for i: StashIndex do
        if stash[i] = l1.key then newL2.stashHit := true; end;
      end;
    end;
  end;

  -- macro operations at this edge
  for w: Way do
    for b: Bank do
      for s: Slot do
        uses[w][b][s] := 0;
        undefine newOut[w][b][s];
      end;
    end;
  end;

  -- L1 stash compare, macros take the lookup address
  undefine newL1;
  newL1.valid := l0.valid;
  if l0.valid then
    newL1.key := l0.key;
    newL1.seq := l0.seq;
    newL1.stashHit := false;
    for i: StashIndex do
      if stash[i] = l0.key then newL1.stashHit := true; end;
    end;
    newL1.expectHit := snapshotHit(l0.key);
    for w: Way do
      for s: Slot do
        uses[w][bankOf(w, l0.key)][s] := uses[w][bankOf(w, l0.key)][s] + 1;
        newOut[w][bankOf(w, l0.key)][s] := word(w, bankOf(w, l0.key), s);
      end;
    end;
  end;

  -- update port
  -- A macro operation takes the edge that ends an idle L1 cycle. A stash
  -- operation applies at the edge after the one that captured it.
  served := false;
  if isMacro(upd) & ((!SLOT_IN_LOW_CYCLE & !l0.valid) | (SLOT_IN_LOW_CYCLE & !inReady)) then
    served := true;
    if upd.kind = WRITE then
      uses[upd.way][upd.bank][upd.slot] := uses[upd.way][upd.bank][upd.slot] + 1;
      table[upd.way][upd.bank][upd.slot] := !table[upd.way][upd.bank][upd.slot];
    else
      newReadBack.valid := true;
      newReadBack.way := upd.way;
      newReadBack.bank := upd.bank;
      for s: Slot do
        uses[upd.way][upd.bank][s] := uses[upd.way][upd.bank][s] + 1;
        newOut[upd.way][upd.bank][s] := word(upd.way, upd.bank, s);
        newReadBack.expect[s] := word(upd.way, upd.bank, s);
      end;
    end;
  elsif upd.valid & !isMacro(upd) then
    served := true;
    switch upd.kind
    case STASH_WRITE: stash[upd.index] := upd.key;
    case STASH_CLEAR: stash[upd.index] := 0;
    end;
  end;

  for w: Way do
    for b: Bank do
      for s: Slot do
        assert uses[w][b][s] <= 1 "two operations on one macro at one edge";
      end;
    end;
  end;

  -- ingress
  accept := headerKey > 0 & inReady;
  undefine newL0;
  newL0.valid := accept;
  if accept then
    newL0.key := headerKey;
    newL0.seq := nextIn;
    nextIn := !nextIn;
  end;

  -- in_ready drop for a waiting macro operation
  if isMacro(upd) & !served & accept & sinceLow + 1 >= WINDOW then
    inReady := false;
    sinceLow := 0;
  else
    inReady := true;
    if sinceLow < WINDOW then sinceLow := sinceLow + 1; end;
  end;

  if served then
    undefine upd;
    upd.valid := false;
  elsif upd.valid then
    assert upd.wait < WAIT_LIMIT "update starved";
    upd.wait := upd.wait + 1;
  end;

  -- engine offers the next operation
  if op > 0 then
    upd := opOf(op);
  end;

  macroOut := newOut;
  readBack := newReadBack;
  l3 := newL3;
  l2 := newL2;
  l1 := newL1;
  l0 := newL0;
end;

startstate
begin
  for w: Way do
    for b: Bank do
      for s: Slot do
        table[w][b][s] := false;
      end;
    end;
  end;
  undefine macroOut;
  for i: StashIndex do
    stash[i] := 0;
  end;

  inReady := true;
  sinceLow := WINDOW;
  undefine upd;
  upd.valid := false;
  undefine readBack;
  readBack.valid := false;

  undefine l0;
  l0.valid := false;
  undefine l1;
  l1.valid := false;
  undefine l2;
  l2.valid := false;
  undefine l3;
  l3.valid := false;
  undefine l4;
  l4.valid := false;
  undefine l5;
  l5.valid := false;

  nextIn := false;
  nextOut := false;
end;

-- One edge. The engine sends a new operation only when the last one has
-- been answered.
ruleset headerKey: 0..2; op: OpIndex do
  rule "clock edge"
    opAllowed(op) & (op = 0 | (!upd.valid & !readBack.valid))
  ==>
  begin
    clock(headerKey, op);
  end;
end;

cover "in_ready dropped for a waiting write" !inReady & upd.valid & upd.kind = WRITE;
cover "update waits out the window" upd.valid & upd.wait = WAIT_LIMIT;
cover "update read answered" readBack.valid;
cover "stash hit in L1" l1.valid & l1.stashHit;
