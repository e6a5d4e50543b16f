-- Command and result FIFOs between clk_ring and clk_core, with both resets

const
  DEPTH: 2;

  -- Three pin resets with one command outstanding take three minutes. Two
  -- resets with two commands, which fills the FIFOs, are run separately.
  RESET_LIMIT: 3;
  OUTSTANDING_LIMIT: 1;

  -- false gives the protocol without the acknowledgement, which must fail
  HANDSHAKE: true;

type
  Side: enum { RING, CORE };
  Pointer: 0..2 * DEPTH - 1;
  SlotIndex: 0..DEPTH - 1;
  Tag: 0..3;
  SyncIndex: 0..3;
  DeferMask: 0..15;
  ResetCount: 0..RESET_LIMIT;
  OutCount: 0..OUTSTANDING_LIMIT;

  -- handshake of a side in reset
  ResetStep: enum { ACK_LOW, ACK_HIGH, CLEARED };

  -- what the entry in a FIFO slot has been through
  History: enum { EMPTY, PENDING, TAKEN, DISCARDED };

  -- live while the ring still waits for the answer
  Entry: record
    history: History;
    tag: Tag;
    live: boolean;
  end;

  -- A synchronized pointer shows the old or the new value, because Gray
  -- code moves one bit per step. The reset clear moves more than one bit,
  -- but the reader is closed while it crosses.
  Sync: record
    out: Pointer;
    late: boolean;
  end;

  -- Each side writes one FIFO (the ring the commands, the core the results)
  -- and reads the other.
  Node: record
    pin: boolean;
    inReset: boolean;
    step: ResetStep;
    ack: boolean;
    open: boolean;
    wptr: Pointer;
    rptr: Pointer;
    sync: array [SyncIndex] of Sync;
  end;

var
  node: array [Side] of Node;
  fifo: array [Side] of array [SlotIndex] of Entry;
  resets: ResetCount;

  -- ring bookkeeping
  nextTag: Tag;
  outCount: OutCount;
  outTags: array [0..OUTSTANDING_LIMIT - 1] of Tag;

  -- engine in clk_core
  busy: boolean;
  busyTag: Tag;
  busyLive: boolean;
  dropResult: boolean;

function peer(x: Side): Side;
begin
  if x = RING then return CORE; else return RING; end;
end;

-- A side in reset closes its port at once but raises its reset request
-- only after it has seen the peer acknowledgement low, so the peer can
-- never hold the acknowledgement high across a low pulse that was missed.
function requesting(y: Side): boolean;
begin
  return node[y].inReset & (!HANDSHAKE | node[y].step != ACK_LOW);
end;

-- synchronizers carry the peer read pointer, the peer write pointer, the
-- peer reset request and the peer acknowledgement, in that order
function source(x: Side; i: SyncIndex): Pointer;
var y: Side;
begin
  y := peer(x);
  switch i
  case 0: return node[y].rptr;
  case 1: return node[y].wptr;
  case 2: if requesting(y) then return 1; else return 0; end;
  else if node[y].ack then return 1; else return 0; end;
  end;
end;

function maskBit(m: DeferMask; i: SyncIndex): boolean;
begin
  switch i
  case 0: return m % 2 = 1;
  case 1: return (m / 2) % 2 = 1;
  case 2: return (m / 4) % 2 = 1;
  else return (m / 8) % 2 = 1;
  end;
end;

function deferAllowed(x: Side; m: DeferMask): boolean;
begin
  for i: SyncIndex do
    if maskBit(m, i) & (node[x].sync[i].out = source(x, i) | node[x].sync[i].late) then
      return false;
    end;
  end;
  return true;
end;

function peerRead(x: Side): Pointer;
begin
  return node[x].sync[0].out;
end;

function peerWrite(x: Side): Pointer;
begin
  return node[x].sync[1].out;
end;

function used(w: Pointer; r: Pointer): 0..2 * DEPTH - 1;
begin
  return (w + 2 * DEPTH - r) % (2 * DEPTH);
end;

-- ring answers its outstanding commands with an error and forgets them
procedure forgetOutstanding();
begin
  outCount := 0;
  undefine outTags;
  for x: Side do
    for s: SlotIndex do
      if fifo[x][s].history = PENDING then fifo[x][s].live := false; end;
    end;
  end;
  if busy then busyLive := false; end;
end;

procedure clearPointers(x: Side);
begin
  node[x].wptr := 0;
  node[x].rptr := 0;
  for y: Side do
    for s: SlotIndex do
      if fifo[y][s].history = PENDING then fifo[y][s].history := DISCARDED; end;
    end;
  end;
end;

procedure enterReset(x: Side);
begin
  node[x].inReset := true;
  node[x].open := false;
  node[x].step := ACK_LOW;
  if x = RING then
    forgetOutstanding();
    nextTag := 0;
  else
    busy := false;
    undefine busyTag;
    undefine busyLive;
    dropResult := false;
  end;
  if !HANDSHAKE then
    clearPointers(x);
  end;
end;

-- normal operation
procedure ringWork(issue: boolean);
var s: SlotIndex;
begin
  -- result
  if peerWrite(RING) != node[RING].rptr then
    s := node[RING].rptr % DEPTH;
    switch fifo[CORE][s].history
    case TAKEN: error "result delivered twice";
    case DISCARDED: error "discarded result delivered";
    case EMPTY: error "stale result slot read";
    end;
    assert outCount > 0 "result with no command outstanding";
    assert fifo[CORE][s].live "result of a failed or forgotten command";
    assert fifo[CORE][s].tag = outTags[0] "result for the wrong command";
    fifo[CORE][s].history := TAKEN;
    for j: 0..OUTSTANDING_LIMIT - 1 do
      if j + 1 < outCount then outTags[j] := outTags[j + 1]; end;
    end;
    undefine outTags[outCount - 1];
    outCount := outCount - 1;
    node[RING].rptr := (node[RING].rptr + 1) % (2 * DEPTH);
  end;

  -- command
  if issue & outCount < OUTSTANDING_LIMIT
     & used(node[RING].wptr, peerRead(RING)) < DEPTH then
    s := node[RING].wptr % DEPTH;
    fifo[RING][s].history := PENDING;
    fifo[RING][s].tag := nextTag;
    fifo[RING][s].live := true;
    outTags[outCount] := nextTag;
    outCount := outCount + 1;
    nextTag := (nextTag + 1) % 4;
    node[RING].wptr := (node[RING].wptr + 1) % (2 * DEPTH);
  end;
end;

procedure coreWork(finish: boolean);
var s: SlotIndex;
begin
  -- result
  if busy & finish & !dropResult
     & used(node[CORE].wptr, peerRead(CORE)) < DEPTH then
    s := node[CORE].wptr % DEPTH;
    fifo[CORE][s].history := PENDING;
    fifo[CORE][s].tag := busyTag;
    fifo[CORE][s].live := busyLive;
    node[CORE].wptr := (node[CORE].wptr + 1) % (2 * DEPTH);
    busy := false;
    undefine busyTag;
    undefine busyLive;
  end;

  -- command
  if !busy & peerWrite(CORE) != node[CORE].rptr then
    s := node[CORE].rptr % DEPTH;
    switch fifo[RING][s].history
    case TAKEN: error "command executed twice";
    case DISCARDED: error "command executed after being discarded";
    case EMPTY: error "stale command slot executed";
    end;
    fifo[RING][s].history := TAKEN;
    busy := true;
    busyTag := fifo[RING][s].tag;
    busyLive := fifo[RING][s].live;
    node[CORE].rptr := (node[CORE].rptr + 1) % (2 * DEPTH);
  end;
end;

procedure clock(x: Side; pinChange: boolean; defer: DeferMask; act: boolean);
var
  peerInReset: boolean;
  peerAck: boolean;
  peerZero: boolean;
  sources: array [SyncIndex] of Pointer;
begin
  peerInReset := node[x].sync[2].out = 1;
  peerAck := node[x].sync[3].out = 1;
  peerZero := peerRead(x) = 0 & peerWrite(x) = 0;
  for i: SyncIndex do
    sources[i] := source(x, i);
  end;

  -- reset and port control
  if node[x].pin & !node[x].inReset then
    enterReset(x);

  -- A side in reset waits for the peer acknowledgement to be low and then
  -- high, so a level left over from an earlier reset is never taken.
  elsif node[x].inReset then
    if !HANDSHAKE then
      if !node[x].pin then node[x].inReset := false; end;
    elsif node[x].step = ACK_LOW then
      if !peerAck then node[x].step := ACK_HIGH; end;
    elsif node[x].step = ACK_HIGH then
      if peerAck then
        clearPointers(x);
        node[x].step := CLEARED;
      end;
    elsif !node[x].pin then
      node[x].inReset := false;
    end;

  elsif node[x].open & peerInReset then
    node[x].open := false;
    clearPointers(x);
    if x = RING then
      forgetOutstanding();
    end;

    -- The engine finishes its command, so the tables stay consistent, but
    -- the result belongs to the ring before its reset and is dropped.
    if x = CORE & busy then
      dropResult := true;
    end;

  elsif !node[x].open then
    if HANDSHAKE then
      if !node[x].ack & !peerInReset & !peerAck
         & node[x].wptr = 0 & node[x].rptr = 0 then
        node[x].open := true;
      end;
    elsif !peerInReset & peerZero & node[x].wptr = 0 & node[x].rptr = 0 then
      node[x].open := true;
    end;

  elsif x = RING then
    ringWork(act);
  else
    coreWork(act);
  end;

  -- acknowledgement of the peer reset
  -- It is raised only by a closed port and falls only once the peer pointers
  -- read zero, so a peer never takes an old level for a new reset.
  if HANDSHAKE then
    if !node[x].open & peerInReset then
      node[x].ack := true;
    elsif node[x].ack & !peerInReset & peerZero then
      node[x].ack := false;
    end;
  end;

  -- dropped result
  if x = CORE & busy & act & dropResult then
    busy := false;
    undefine busyTag;
    undefine busyLive;
    dropResult := false;
  end;

  -- synchronizers, each signal late by one edge at most
  for i: SyncIndex do
    if node[x].sync[i].out = sources[i] then
      node[x].sync[i].late := false;
    elsif maskBit(defer, i) then
      node[x].sync[i].late := true;
    else
      node[x].sync[i].out := sources[i];
      node[x].sync[i].late := false;
    end;
  end;

  -- pin reset, already synchronized in its own domain
  if pinChange then
    if !node[x].pin then resets := resets + 1; end;
    node[x].pin := !node[x].pin;
  end;
end;

startstate
begin
  for x: Side do
    node[x].pin := false;
    node[x].inReset := false;
    undefine node[x].step;
    node[x].ack := false;
    node[x].open := true;
    node[x].wptr := 0;
    node[x].rptr := 0;
    for s: SlotIndex do
      undefine fifo[x][s];
      fifo[x][s].history := EMPTY;
    end;
  end;
  for x: Side do
    for i: SyncIndex do
      node[x].sync[i].out := source(x, i);
      node[x].sync[i].late := false;
    end;
  end;
  resets := 0;
  nextTag := 0;
  outCount := 0;
  undefine outTags;
  busy := false;
  undefine busyTag;
  undefine busyLive;
  dropResult := false;
end;

ruleset x: Side; pinChange: boolean; defer: DeferMask; act: boolean do
  rule "clock edge"
    deferAllowed(x, defer) & (!pinChange | node[x].pin | resets < RESET_LIMIT)
  ==>
  begin
    clock(x, pinChange, defer, act);
  end;
end;

liveness "both ports open and quiet"
  node[RING].open & node[CORE].open & !node[RING].pin & !node[CORE].pin
  & outCount = 0 & !busy;

cover "ring reset with a command in the FIFO"
  node[RING].inReset & exists s: SlotIndex do fifo[RING][s].history = PENDING end;
cover "core reset with a command outstanding" node[CORE].inReset & node[RING].open & outCount > 0;
cover "both in reset" node[RING].inReset & node[CORE].inReset;
cover "pin released before the handshake"
  node[RING].inReset & !node[RING].pin & node[RING].step != CLEARED;
