-- Command and result FIFOs between clk_ring and clk_core, with both resets

const
  DEPTH: 2;

  -- Three pin resets with one command outstanding take over two minutes.
  -- Two resets with two commands, which fills the FIFOs, are run separately.
  RESET_LIMIT: 3;
  OUTSTANDING_LIMIT: 1;

  -- false gives the protocol without the acknowledgement, which must fail
  HANDSHAKE: true;

  -- Start from every value of the handshake registers and synchronizers,
  -- with both pins asserted, as at power-up.
  POWER_UP: false;

  -- A pin held for its minimum of 4 cycles is seen for at least 3 edges.
  POWER_UP_EDGES: 3;

  -- A side closed by the other lets its held acknowledgement fall when its
  -- own reset arrives. false gives the handshake before that change.
  RESET_DROPS_ACK: true;

type
  Side: enum { RING, CORE };
  Pointer: 0..2 * DEPTH - 1;
  SlotIndex: 0..DEPTH - 1;
  Tag: 0..3;
  SyncIndex: 0..3;
  DeferMask: 0..15;
  ResetCount: 0..RESET_LIMIT;
  PowerUpFlags: 0..63;
  PowerUpCount: 0..POWER_UP_EDGES;
  OutCount: 0..OUTSTANDING_LIMIT;

  -- states of idt_reset_handshake
  HandshakeState: enum { OPEN, REQUEST, HELD, RELEASE };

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
    state: HandshakeState;
    pending: boolean;
    closedByOther: boolean;
    req: boolean;
    ack: boolean;
    wptr: Pointer;
    rptr: Pointer;
    sync: array [SyncIndex] of Sync;
  end;

var
  node: array [Side] of Node;
  fifo: array [Side] of array [SlotIndex] of Entry;
  resets: ResetCount;
  powerUpEdges: array [Side] of PowerUpCount;
  settling: boolean;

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

-- A side is in its own reset round from the pin until the other side has
-- seen its request fall, and its logic is held in reset for that time.
function ownRound(x: Side): boolean;
begin
  return node[x].pin | node[x].pending | node[x].state = REQUEST
         | node[x].state = HELD
         | (node[x].state = RELEASE & !node[x].closedByOther & node[x].sync[3].out = 1);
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
  case 2: if node[y].req then return 1; else return 0; end;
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

procedure resetLogic(x: Side);
begin
  if x = RING then
    forgetOutstanding();
    nextTag := 0;
  else
    busy := false;
    undefine busyTag;
    undefine busyLive;
    dropResult := false;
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

-- Power-up has settled once both ports are open and every synchronizer
-- shows what it samples.
function settled(): boolean;
begin
  for x: Side do
    if node[x].state != OPEN | node[x].pin then return false; end;
    for i: SyncIndex do
      if node[x].sync[i].out != source(x, i) then return false; end;
    end;
  end;
  return true;
end;

procedure clock(x: Side; pinChange: boolean; defer: DeferMask; act: boolean);
var
  otherReq: boolean;
  otherAck: boolean;
  pointersZero: boolean;
  clearing: boolean;
  stateNext: HandshakeState;
  pendingNext: boolean;
  closedNext: boolean;
  roundNext: boolean;
  sources: array [SyncIndex] of Pointer;
begin
  otherReq := node[x].sync[2].out = 1;
  otherAck := node[x].sync[3].out = 1;
  pointersZero := node[x].wptr = 0 & node[x].rptr = 0
                  & peerRead(x) = 0 & peerWrite(x) = 0;
  for i: SyncIndex do
    sources[i] := source(x, i);
  end;

  -- Work through the port, which is open in OPEN. The RTL may still work at
  -- the edge that first sees the pin, because its logic reset is registered,
  -- and that is the same as working one edge earlier.
  if node[x].state = OPEN & !node[x].pin then
    if x = RING then
      ringWork(act);
    else
      coreWork(act);
    end;
  end;

  -- next state, as in idt_reset_handshake
  stateNext := node[x].state;
  pendingNext := false;
  closedNext := node[x].closedByOther;
  clearing := false;
  switch node[x].state
  case OPEN:
    if node[x].pin then
      stateNext := REQUEST;
      closedNext := false;
      clearing := !HANDSHAKE;
    elsif otherReq then
      stateNext := RELEASE;
      closedNext := true;
      clearing := true;
    end;

  -- Without the handshake the side clears at the pin and leaves once the
  -- pin falls.
  case REQUEST:
    closedNext := false;
    if !HANDSHAKE then
      if !node[x].pin then stateNext := RELEASE; end;
    else
      clearing := otherAck;
      if !node[x].pin & otherAck & pointersZero then
        stateNext := HELD;
      end;
    end;

  -- The slices' clearing walk is left out, so HELD lasts one edge.
  case HELD:
    closedNext := false;
    if node[x].pin then
      stateNext := REQUEST;
    else
      stateNext := RELEASE;
    end;

  -- A reset that arrives while the other side still acknowledges waits in
  -- pending, so that the old acknowledgement is never taken for a new one.
  case RELEASE:
    if !HANDSHAKE then
      if node[x].pin then
        stateNext := REQUEST;
        closedNext := false;
        clearing := true;
      elsif !otherReq & pointersZero then
        stateNext := OPEN;
      end;
    elsif node[x].pin | node[x].pending then
      if otherAck then
        pendingNext := true;
        if RESET_DROPS_ACK then
          closedNext := false;
        end;
      else
        stateNext := REQUEST;
        closedNext := false;
      end;
    elsif !otherReq & !otherAck & (!node[x].closedByOther | pointersZero) then
      stateNext := OPEN;
    end;
  end;

  if clearing then
    clearPointers(x);
  end;

  -- The ring answers what is outstanding with an error when the core closes
  -- it, and a command that runs in the engine when the core port closes
  -- finishes, so the tables stay consistent, but its result is dropped.
  if node[x].state = OPEN & stateNext != OPEN then
    if x = RING then
      forgetOutstanding();
    elsif busy then
      dropResult := true;
    end;
  end;

  -- own reset round
  roundNext := node[x].pin | pendingNext | stateNext = REQUEST | stateNext = HELD
               | (stateNext = RELEASE & !closedNext & otherAck);
  if roundNext then
    resetLogic(x);
  end;

  -- request and acknowledgement registers
  node[x].req := HANDSHAKE & (stateNext = REQUEST | stateNext = HELD)
                 | !HANDSHAKE & stateNext = REQUEST;
  node[x].ack := HANDSHAKE & stateNext != OPEN
                 & (otherReq | node[x].ack & closedNext);
  node[x].state := stateNext;
  node[x].pending := pendingNext;
  node[x].closedByOther := closedNext;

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

  if settling & settled() then
    settling := false;
  end;

  -- pin reset, already synchronized in its own domain
  if powerUpEdges[x] > 0 then
    powerUpEdges[x] := powerUpEdges[x] - 1;
  end;
  if pinChange then
    if !node[x].pin then resets := resets + 1; end;
    node[x].pin := !node[x].pin;
  end;
end;

-- At power-up each side starts with any value of its state, pending,
-- closedByOther, req and ack, and its synchronizers show any value of the
-- other side's req and ack. Both pins are asserted. The pointers start at
-- zero, because each side clears them in its own round before it opens.
function flag(flags: PowerUpFlags; i: 0..5): boolean;
begin
  switch i
  case 0: return flags % 2 = 1;
  case 1: return (flags / 2) % 2 = 1;
  case 2: return (flags / 4) % 2 = 1;
  case 3: return (flags / 8) % 2 = 1;
  case 4: return (flags / 16) % 2 = 1;
  else return (flags / 32) % 2 = 1;
  end;
end;

procedure powerUp(x: Side; state: HandshakeState; flags: PowerUpFlags);
begin
  node[x].state := state;
  node[x].pending := flag(flags, 0);
  node[x].closedByOther := flag(flags, 1);
  node[x].req := flag(flags, 2);
  node[x].ack := flag(flags, 3);
  node[x].sync[2].out := flag(flags, 4) ? 1 : 0;
  node[x].sync[3].out := flag(flags, 5) ? 1 : 0;
end;

ruleset ringState: HandshakeState; coreState: HandshakeState;
        ringFlags: PowerUpFlags; coreFlags: PowerUpFlags do
  startstate "power-up"
  begin
    for x: Side do
      node[x].pin := POWER_UP;
      node[x].state := OPEN;
      node[x].pending := false;
      node[x].closedByOther := false;
      node[x].req := false;
      node[x].ack := false;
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
    if POWER_UP then
      powerUp(RING, ringState, ringFlags);
      powerUp(CORE, coreState, coreFlags);
    end;
    resets := 0;
    settling := POWER_UP;
    for x: Side do
      powerUpEdges[x] := POWER_UP ? POWER_UP_EDGES : 0;
    end;
    nextTag := 0;
    outCount := 0;
    undefine outTags;
    busy := false;
    undefine busyTag;
    undefine busyLive;
    dropResult := false;
  end;
end;

ruleset x: Side; pinChange: boolean; defer: DeferMask; act: boolean do
  rule "clock edge"
    deferAllowed(x, defer)
    & (!pinChange | node[x].pin & powerUpEdges[x] = 0
       | !node[x].pin & !settling & resets < RESET_LIMIT)
  ==>
  begin
    clock(x, pinChange, defer, act);
  end;
end;

liveness "both ports open and quiet"
  node[RING].state = OPEN & node[CORE].state = OPEN
  & !node[RING].pin & !node[CORE].pin & outCount = 0 & !busy;

cover "ring reset with a command in the FIFO"
  ownRound(RING) & exists s: SlotIndex do fifo[RING][s].history = PENDING end;
cover "core reset with a command outstanding"
  ownRound(CORE) & node[RING].state = OPEN & outCount > 0;
cover "both in reset" ownRound(RING) & ownRound(CORE);
cover "pin released before the handshake"
  node[RING].state = REQUEST & !node[RING].pin & node[RING].sync[3].out = 0;
