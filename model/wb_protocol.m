-- ==========================================================================
-- wb_protocol.m
-- Message model of slices, PU control and drain
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  SLICES           : 2;
  STREAMS          : 1;
  QUARTER_LINES    : 2;
  WAYS             : 2;
  ADDRESSES        : 3;
  SLICE0_ADDRESSES : 3;
  SKID_DEPTH       : 2;
  CHANNEL_DEPTH    : 1;
  RECORD_DEPTH     : 1;
  PU_MODULUS       : 4;
  PU_LINES         : 4;
  -- RULE3_UNCLOSED false and LIVE_AT_ACCEPT true give the rules as first written
  IDLE_CLOSE       : false;
  RULE3_UNCLOSED   : true;
  LIVE_AT_ACCEPT   : false;

type
  SliceId    : 0..SLICES-1;
  StreamId   : 0..STREAMS-1;
  HalfId     : 0..1;
  LineId     : 0..QUARTER_LINES-1;
  LineCount  : 0..QUARTER_LINES;
  Address    : 0..ADDRESSES-1;
  PuNumber   : 0..PU_MODULUS-1;
  WayId      : 0..WAYS-1;
  WayFind    : -1..WAYS-1;
  StreamFind : -1..STREAMS-1;
  BankId     : 0..1;
  Offset     : 0..PU_LINES;
  SkidIndex  : 0..SKID_DEPTH;

  Slot : record
    stream : StreamId;
    half   : HalfId;
    line   : LineId;
  end;

  MessageKind : enum { STORE, CLOSE, READ };

  Message : record
    kind    : MessageKind;
    address : Address;
    stream  : StreamId;
    later   : boolean;
    slot    : Slot;
    pu      : PuNumber;
    bank    : BankId;
  end;

  SkidEntry : record
    address   : Address;
    stream    : StreamId;
    later     : boolean;
    allocated : boolean;
    slot      : Slot;
  end;

  FillState : record
    half  : HalfId;
    count : LineCount;
    ahead : boolean;
    pu    : PuNumber;
  end;

  SlotState : record
    valid : boolean;
    gen   : boolean;
  end;

  -- Checker state: the store that owns the slot, and what the drain must see.
  SlotGhost : record
    owned    : boolean;
    written  : boolean;
    address  : Address;
    pu       : PuNumber;
    mustDead : boolean;
    mustLive : boolean;
  end;

  WayState : record
    valid : boolean;
    tag   : Address;
    slot  : Slot;
    gen   : boolean;
  end;

  SliceState : record
    inbox         : array [0..CHANNEL_DEPTH-1] of Message;
    inboxCount    : 0..CHANNEL_DEPTH;
    skid          : array [0..SKID_DEPTH-1] of SkidEntry;
    skidCount     : SkidIndex;
    fill          : array [StreamId] of FillState;
    drained       : array [StreamId] of array [HalfId] of LineCount;
    slot          : array [StreamId] of array [HalfId] of array [LineId] of SlotState;
    ghost         : array [StreamId] of array [HalfId] of array [LineId] of SlotGhost;
    way           : array [WayId] of WayState;
  end;

  ClosedPu : record
    stream : StreamId;
    half   : HalfId;
    pu     : PuNumber;
  end;

  BankPhase : enum { FREE, FILLING, FULL };

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  slice         : array [SliceId] of SliceState;
  credit        : array [SliceId] of SkidIndex;

  openHalf      : array [StreamId] of HalfId;
  prevStarted   : array [StreamId] of boolean;
  closedQueue   : array [0..STREAMS-1] of ClosedPu;
  closedCount   : 0..STREAMS;

  draining      : boolean;
  drainStream   : StreamId;
  drainHalf     : HalfId;
  drainPu       : PuNumber;
  drainOffset   : Offset;
  drainBank     : BankId;
  bankPhase     : array [BankId] of BankPhase;
  bankLines     : array [BankId] of Offset;

  recordCount   : array [SliceId] of 0..RECORD_DEPTH;

  -- checker
  storesStopped : boolean;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function SliceOf(a: Address): SliceId;
begin
  if a < SLICE0_ADDRESSES then
    return 0;
  end;
  return (a - SLICE0_ADDRESSES) % (SLICES - 1) + 1;
end;

function IsClosed(s: StreamId; p: PuNumber): boolean;
begin
  return p >= 2;
end;

procedure Send(i: SliceId; m: Message);
begin
  assert slice[i].inboxCount < CHANNEL_DEPTH "channel overflow";
  slice[i].inbox[slice[i].inboxCount] := m;
  slice[i].inboxCount := slice[i].inboxCount + 1;
end;

function CloseInFlight(s: StreamId): boolean;
begin
  for i: SliceId do
    for k: 0..CHANNEL_DEPTH-1 do
      if k < slice[i].inboxCount then
        if slice[i].inbox[k].kind = CLOSE & slice[i].inbox[k].stream = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function FirstWaiting(i: SliceId): SkidIndex;
begin
  for k: 0..SKID_DEPTH-1 do
    if k < slice[i].skidCount then
      if !slice[i].skid[k].allocated then
        return k;
      end;
    end;
  end;
  return SKID_DEPTH;
end;

function HitWay(i: SliceId; a: Address): WayFind;
begin
  for w: WayId do
    if slice[i].way[w].valid & slice[i].way[w].tag = a then
      return w;
    end;
  end;
  return -1;
end;

-- A way of its half's previous contents is free once the drain has read its
-- line. It stays valid, and can still hit, until the last line is read.
function Drained(i: SliceId; w: WayId): boolean;
begin
  alias v: slice[i].way[w] do
    return v.valid & !v.gen & slice[i].drained[v.slot.stream][v.slot.half] > v.slot.line;
  end;
end;

function FreeWay(i: SliceId): WayFind;
begin
  for w: WayId do
    if !slice[i].way[w].valid | Drained(i, w) then
      return w;
    end;
  end;
  return -1;
end;

-- Flags seen by the top

function Done(i: SliceId; s: StreamId): boolean;
begin
  return slice[i].fill[s].ahead;
end;

function Used(i: SliceId; s: StreamId): boolean;
begin
  return slice[i].fill[s].ahead | slice[i].fill[s].count > 0;
end;

function Stall(i: SliceId; s: StreamId): boolean;
var k: SkidIndex;
begin
  k := FirstWaiting(i);
  if k = SKID_DEPTH then
    return false;
  end;
  return slice[i].skid[k].stream = s
       & slice[i].fill[s].ahead
       & slice[i].fill[s].count = QUARTER_LINES;
end;

-- Ways of a stream that rule 3 counts, drained ways left out. With
-- RULE3_UNCLOSED the full quarter of the open PU counts too while the slice
-- runs ahead.
function RuleWays(i: SliceId; s: StreamId): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: WayId do
    alias v: slice[i].way[w]; f: slice[i].fill[s] do
      if v.valid & v.slot.stream = s & !Drained(i, w) then
        if v.slot.half = f.half & v.gen then
          n := n + 1;
        elsif RULE3_UNCLOSED & f.ahead & v.slot.half != f.half & !v.gen then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function SetFull(i: SliceId): StreamFind;
var k: SkidIndex; cold: 0..WAYS; hot: 0..WAYS;
begin
  k := FirstWaiting(i);
  if k = SKID_DEPTH then
    return -1;
  end;
  if HitWay(i, slice[i].skid[k].address) != -1 | FreeWay(i) != -1 then
    return -1;
  end;
  cold := RuleWays(i, 0);
  hot := 0;
  if STREAMS > 1 then
    hot := RuleWays(i, STREAMS - 1);
  end;
  if cold = 0 & hot = 0 then
    return -1;
  end;
  if cold >= hot then
    return 0;
  end;
  return STREAMS - 1;
end;

function Quiet(i: SliceId; s: StreamId): boolean;
begin
  for k: 0..SKID_DEPTH-1 do
    if k < slice[i].skidCount then
      alias e: slice[i].skid[k] do
        if e.allocated & e.slot.stream = s & e.slot.half != slice[i].fill[s].half then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function StoresInFlight(i: SliceId): 0..CHANNEL_DEPTH;
var n: 0..CHANNEL_DEPTH;
begin
  n := 0;
  for k: 0..CHANNEL_DEPTH-1 do
    if k < slice[i].inboxCount then
      if slice[i].inbox[k].kind = STORE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function CloseWanted(s: StreamId): boolean;
begin
  if forall i: SliceId do Done(i, s) end then
    return true;
  end;
  if exists i: SliceId do Stall(i, s) end then
    return true;
  end;
  if exists i: SliceId do SetFull(i) = s end then
    return true;
  end;
  return IDLE_CLOSE & exists i: SliceId do Used(i, s) end;
end;

-- --------------------------------------------------------------------------
-- Slice steps
-- --------------------------------------------------------------------------

-- The drained counter is reset and the generation flipped for the half that
-- is left. Generations are kept relative to their half, so the flip inverts
-- the half's slots and ways, and drained contents always read false.
procedure LeaveHalf(i: SliceId; s: StreamId);
begin
  alias f: slice[i].fill[s] do
    assert slice[i].drained[s][f.half] = QUARTER_LINES
      "half left before its previous contents were drained";
    slice[i].drained[s][f.half] := 0;
    for l: LineId do
      alias cell: slice[i].slot[s][f.half][l] do
        if cell.valid then
          cell.gen := !cell.gen;
        end;
      end;
    end;
    for w: WayId do
      alias v: slice[i].way[w] do
        if v.valid & v.slot.stream = s & v.slot.half = f.half then
          v.gen := !v.gen;
        end;
      end;
    end;
    f.half := 1 - f.half;
    f.count := 0;
    f.pu := (f.pu + 1) % PU_MODULUS;
  end;
end;

procedure SliceClose(i: SliceId; s: StreamId; p: PuNumber);
begin
  alias f: slice[i].fill[s] do
    if f.ahead then
      assert f.pu = (p + 1) % PU_MODULUS "close for a PU that the slice does not hold";
      f.ahead := false;
      if f.count = QUARTER_LINES then
        LeaveHalf(i, s);
        f.ahead := true;
      end;
    else
      assert f.pu = p "close for a PU that the slice does not hold";
      LeaveHalf(i, s);
    end;
  end;
end;

procedure SliceRead(i: SliceId; m: Message);
begin
  alias s: m.slot.stream; h: m.slot.half; l: m.slot.line;
        cell: slice[i].slot[m.slot.stream][m.slot.half][m.slot.line];
        g: slice[i].ghost[m.slot.stream][m.slot.half][m.slot.line] do

    assert slice[i].drained[s][h] = l "drain read out of line order";

    if g.owned then
      assert g.pu = m.pu "drain read of a slot that holds another PU";
      assert g.written "drain read ahead of the append's bank write";
      if g.mustDead then
        assert !cell.valid "superseded copy drained live";
      end;
      if g.mustLive then
        assert cell.valid "newest copy drained dead";
      end;
    else
      assert !cell.valid "padding drained live";
    end;

    cell.valid := false;
    undefine cell.gen;
    undefine g;
    g.owned := false;

    slice[i].drained[s][h] := l + 1;
    if l + 1 = QUARTER_LINES then
      for w: WayId do
        alias v: slice[i].way[w] do
          if v.valid & v.slot.stream = s & v.slot.half = h
             & !v.gen then
            undefine v;
            v.valid := false;
          end;
        end;
      end;
    end;

    assert bankPhase[m.bank] = FILLING "drain response for a bank that is not filling";
    bankLines[m.bank] := bankLines[m.bank] + 1;
    if bankLines[m.bank] = PU_LINES then
      bankPhase[m.bank] := FULL;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
begin
  for i: SliceId do
    undefine slice[i];
    slice[i].inboxCount := 0;
    slice[i].skidCount := 0;
    for s: StreamId do
      slice[i].fill[s].half := 0;
      slice[i].fill[s].count := 0;
      slice[i].fill[s].ahead := false;
      slice[i].fill[s].pu := 0;
      for h: HalfId do
        slice[i].drained[s][h] := QUARTER_LINES;
        for l: LineId do
          slice[i].slot[s][h][l].valid := false;
          slice[i].ghost[s][h][l].owned := false;
        end;
      end;
    end;
    for w: WayId do
      slice[i].way[w].valid := false;
    end;
    credit[i] := SKID_DEPTH;
    recordCount[i] := 0;
  end;

  for s: StreamId do
    openHalf[s] := 0;
    prevStarted[s] := true;
  end;
  undefine closedQueue;
  closedCount := 0;

  draining := false;
  undefine drainStream;
  undefine drainPu;
  undefine drainHalf;
  undefine drainOffset;
  undefine drainBank;
  for b: BankId do
    bankPhase[b] := FREE;
    undefine bankLines[b];
  end;

  storesStopped := false;
end;

-- --------------------------------------------------------------------------
-- Store source and ingress
-- --------------------------------------------------------------------------

-- The stream is chosen here because heat is not modelled. Any choice is
-- allowed, so every hot and cold mix is covered.
ruleset a: Address; s: StreamId do
  rule "store accepted"
    !storesStopped
    & (forall j: SliceId do credit[j] > 0 end)
    & slice[SliceOf(a)].inboxCount < CHANNEL_DEPTH
  ==>
  var m: Message; i: SliceId;
  begin
    i := SliceOf(a);

    -- every earlier copy of the line loses its claim to be live
    for k: 0..CHANNEL_DEPTH-1 do
      if k < slice[i].inboxCount then
        if slice[i].inbox[k].kind = STORE & slice[i].inbox[k].address = a then
          slice[i].inbox[k].later := true;
        end;
      end;
    end;
    for k: 0..SKID_DEPTH-1 do
      if k < slice[i].skidCount then
        if !slice[i].skid[k].allocated & slice[i].skid[k].address = a then
          slice[i].skid[k].later := true;
        end;
      end;
    end;
    for t: StreamId do
      for h: HalfId do
        for l: LineId do
          alias g: slice[i].ghost[t][h][l] do
            if g.owned & g.address = a then
              g.mustLive := false;
              if LIVE_AT_ACCEPT & !IsClosed(t, g.pu) then
                g.mustDead := true;
              end;
            end;
          end;
        end;
      end;
    end;

    undefine m;
    m.kind := STORE;
    m.address := a;
    m.stream := s;
    m.later := false;
    Send(i, m);
    credit[i] := credit[i] - 1;
  end;
end;

-- With one skid entry a waiting store already stops the source, because
-- st_ready needs a credit for every slice.
rule "store source stops"
  SKID_DEPTH > 1 & !storesStopped
==>
begin
  storesStopped := true;
end;

-- --------------------------------------------------------------------------
-- Slice
-- --------------------------------------------------------------------------

ruleset i: SliceId do

  rule "slice takes message"
    slice[i].inboxCount > 0
  ==>
  var m: Message;
  begin
    m := slice[i].inbox[0];
    for k: 0..CHANNEL_DEPTH-1 do
      if k + 1 < slice[i].inboxCount then
        slice[i].inbox[k] := slice[i].inbox[k + 1];
      end;
    end;
    undefine slice[i].inbox[slice[i].inboxCount - 1];
    slice[i].inboxCount := slice[i].inboxCount - 1;

    switch m.kind
    case STORE:
      assert slice[i].skidCount < SKID_DEPTH "store without a skid entry";
      alias e: slice[i].skid[slice[i].skidCount] do
        e.address := m.address;
        e.stream := m.stream;
        e.later := m.later;
        e.allocated := false;
        undefine e.slot;
      end;
      slice[i].skidCount := slice[i].skidCount + 1;
    case CLOSE:
      SliceClose(i, m.stream, m.pu);
    case READ:
      SliceRead(i, m);
    end;
  end;

  -- A store that cannot be allocated stays in its entry and retries, which
  -- is the cancel of the pipeline seen from outside.
  rule "slice allocates"
    FirstWaiting(i) < SKID_DEPTH
  ==>
  var k: SkidIndex; s: StreamId; w: WayFind; sl: Slot;
  begin
    k := FirstWaiting(i);
    s := slice[i].skid[k].stream;
    alias e: slice[i].skid[k]; f: slice[i].fill[s] do
      if recordCount[i] < RECORD_DEPTH
         & f.count < QUARTER_LINES
         & slice[i].drained[s][f.half] > f.count
         & (HitWay(i, e.address) != -1 | FreeWay(i) != -1) then

        sl.stream := s;
        sl.half := f.half;
        sl.line := f.count;
        assert !slice[i].ghost[s][sl.half][sl.line].owned
          "slot written while its previous contents are undrained";

        -- supersede the earlier copy only while its slot still holds it
        w := HitWay(i, e.address);
        if w != -1 then
          alias v: slice[i].way[w];
                old: slice[i].slot[v.slot.stream][v.slot.half][v.slot.line];
                oldGhost: slice[i].ghost[v.slot.stream][v.slot.half][v.slot.line] do
            if old.valid then
              if old.gen = v.gen then
                assert oldGhost.owned & oldGhost.address = e.address
                  "superseded bit cleared on a slot that holds another line";
                old.valid := false;
                undefine old.gen;
              end;
            end;
          end;
        else
          w := FreeWay(i);
          slice[i].way[w].valid := true;
          slice[i].way[w].tag := e.address;
        end;
        slice[i].way[w].slot := sl;
        slice[i].way[w].gen := true;

        -- every copy of the line in a PU that is not closed must now drain dead
        for t: StreamId do
          for h: HalfId do
            for l: LineId do
              alias other: slice[i].ghost[t][h][l] do
                if other.owned & other.address = e.address & !IsClosed(t, other.pu) then
                  other.mustDead := true;
                end;
              end;
            end;
          end;
        end;

        alias cell: slice[i].slot[s][sl.half][sl.line];
              g: slice[i].ghost[s][sl.half][sl.line] do
          cell.valid := true;
          cell.gen := true;
          g.owned := true;
          g.written := false;
          g.address := e.address;
          g.pu := f.pu;
          g.mustDead := LIVE_AT_ACCEPT & e.later;
          g.mustLive := !e.later;
        end;

        recordCount[i] := recordCount[i] + 1;

        e.allocated := true;
        e.slot := sl;
        undefine e.later;

        f.count := f.count + 1;
        if f.count = QUARTER_LINES & !f.ahead then
          LeaveHalf(i, s);
          f.ahead := true;
        end;
      end;
    end;
  end;

  rule "slice writes bank"
    slice[i].skidCount > 0 & slice[i].skid[0].allocated
  ==>
  begin
    alias e: slice[i].skid[0] do
      slice[i].ghost[e.slot.stream][e.slot.half][e.slot.line].written := true;
    end;
    for k: 0..SKID_DEPTH-1 do
      if k + 1 < slice[i].skidCount then
        slice[i].skid[k] := slice[i].skid[k + 1];
      end;
    end;
    undefine slice[i].skid[slice[i].skidCount - 1];
    slice[i].skidCount := slice[i].skidCount - 1;

    assert credit[i] < SKID_DEPTH "credit returned twice";
    credit[i] := credit[i] + 1;
  end;

end;

-- --------------------------------------------------------------------------
-- PU control
-- --------------------------------------------------------------------------

-- PU numbers are kept relative to the open PU of their stream, so states
-- that differ only by a rotation of the numbers are one state.
procedure RenumberPus(s: StreamId);
begin
  for i: SliceId do
    slice[i].fill[s].pu := (slice[i].fill[s].pu + PU_MODULUS - 1) % PU_MODULUS;
    for h: HalfId do
      for l: LineId do
        alias g: slice[i].ghost[s][h][l] do
          if g.owned then
            g.pu := (g.pu + PU_MODULUS - 1) % PU_MODULUS;
          end;
        end;
      end;
    end;
    for k: 0..CHANNEL_DEPTH-1 do
      if k < slice[i].inboxCount then
        alias m: slice[i].inbox[k] do
          if (m.kind = CLOSE & m.stream = s) | (m.kind = READ & m.slot.stream = s) then
            m.pu := (m.pu + PU_MODULUS - 1) % PU_MODULUS;
          end;
        end;
      end;
    end;
  end;
  for k: 0..STREAMS-1 do
    if k < closedCount then
      if closedQueue[k].stream = s then
        closedQueue[k].pu := (closedQueue[k].pu + PU_MODULUS - 1) % PU_MODULUS;
      end;
    end;
  end;
  if draining then
    if drainStream = s then
      drainPu := (drainPu + PU_MODULUS - 1) % PU_MODULUS;
    end;
  end;
end;

ruleset s: StreamId do
  rule "top closes open PU"
    prevStarted[s]
    & !CloseInFlight(s)
    & (forall i: SliceId do slice[i].inboxCount < CHANNEL_DEPTH end)
    & CloseWanted(s)
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := CLOSE;
    m.stream := s;
    m.pu := 0;
    for i: SliceId do
      Send(i, m);
    end;

    closedQueue[closedCount].stream := s;
    closedQueue[closedCount].half := openHalf[s];
    closedQueue[closedCount].pu := 0;
    closedCount := closedCount + 1;
    openHalf[s] := 1 - openHalf[s];
    prevStarted[s] := false;
    RenumberPus(s);
  end;
end;

-- --------------------------------------------------------------------------
-- Drain
-- --------------------------------------------------------------------------

ruleset b: BankId do
  rule "drain starts"
    !draining
    & closedCount > 0
    & bankPhase[b] = FREE
    & (b = 0 | bankPhase[0] != FREE)
    & !CloseInFlight(closedQueue[0].stream)
    & (forall i: SliceId do Quiet(i, closedQueue[0].stream) end)
  ==>
  begin
    draining := true;
    drainStream := closedQueue[0].stream;
    drainPu := closedQueue[0].pu;
    drainHalf := closedQueue[0].half;
    drainOffset := 0;
    drainBank := b;
    bankPhase[b] := FILLING;
    bankLines[b] := 0;
    prevStarted[drainStream] := true;

    for k: 0..STREAMS-1 do
      if k + 1 < closedCount then
        closedQueue[k] := closedQueue[k + 1];
      end;
    end;
    undefine closedQueue[closedCount - 1];
    closedCount := closedCount - 1;
  end;
end;

rule "drain reads"
  draining & slice[drainOffset % SLICES].inboxCount < CHANNEL_DEPTH
==>
var m: Message;
begin
  undefine m;
  m.kind := READ;
  m.slot.stream := drainStream;
  m.slot.half := drainHalf;
  m.slot.line := drainOffset / SLICES;
  m.pu := drainPu;
  m.bank := drainBank;
  Send(drainOffset % SLICES, m);

  drainOffset := drainOffset + 1;
  if drainOffset = PU_LINES then
    draining := false;
    undefine drainStream;
    undefine drainPu;
    undefine drainHalf;
    undefine drainOffset;
    undefine drainBank;
  end;
end;

ruleset b: BankId do
  rule "back end takes PU"
    bankPhase[b] = FULL
  ==>
  begin
    bankPhase[b] := FREE;
    undefine bankLines[b];
  end;
end;

-- --------------------------------------------------------------------------
-- Records
-- --------------------------------------------------------------------------

ruleset i: SliceId do
  rule "FTL takes record"
    recordCount[i] > 0
  ==>
  begin
    recordCount[i] := recordCount[i] - 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "credits match skid entries and stores in flight"
  forall i: SliceId do
    credit[i] + slice[i].skidCount + StoresInFlight(i) = SKID_DEPTH
  end;

invariant "at most one closed PU per stream waits for the drain"
  STREAMS = 1 | closedCount < 2 | closedQueue[0].stream != closedQueue[1].stream;

liveness "every accepted store is appended"
  forall i: SliceId do
    FirstWaiting(i) = SKID_DEPTH
    & forall k: 0..CHANNEL_DEPTH-1 do
        k >= slice[i].inboxCount | slice[i].inbox[k].kind != STORE
      end
  end;

liveness "every closed PU is drained"
  closedCount = 0 & !draining
  & forall b: BankId do bankPhase[b] = FREE end;
