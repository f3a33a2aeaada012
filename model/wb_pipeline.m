-- ==========================================================================
-- wb_pipeline.m
-- Cycle model of one slice's index and heat pipeline
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  SETS           : 2;
  WAYS           : 2;
  ROWS           : 2;
  COUNTER_MAX    : 3;
  THRESHOLD      : 1;
  ADDRESSES      : 4;
  SKID_DEPTH     : 3;
  SWEEP_INTERVAL : 3;
  SEQUENCE       : 4;

type
  SetId     : 0..SETS-1;
  WayId     : 0..WAYS-1;
  WayFind   : -1..WAYS-1;
  Outcome   : -2..WAYS-1;
  RowId     : 0..ROWS-1;
  Counter   : 0..COUNTER_MAX;
  Address   : 0..ADDRESSES-1;
  SkidIndex : 0..SKID_DEPTH;
  Sequence  : 0..SEQUENCE-1;
  SweepSlot : 0..SWEEP_INTERVAL-1;

  Way : record
    valid : boolean;
    tag   : Address;
  end;

  IndexRow : array [WayId] of Way;

  EntryPhase : enum { WAITING, IN_FLIGHT };

  SkidEntry : record
    address : Address;
    seq     : Sequence;
    phase   : EntryPhase;
  end;

  OpKind : enum { STORE, SWEEP };

  CancelKind : enum { NONE, OWN, BEHIND };

  -- One pipeline register. The rows are those read from the macros; the
  -- update register holds the rows to be written instead.
  Operation : record
    live    : boolean;
    kind    : OpKind;
    address : Address;
    seq     : Sequence;
    set     : SetId;
    row     : RowId;
    index   : IndexRow;
    heat    : Counter;
    cancel  : CancelKind;
    age     : 0..1;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  indexTable : array [SetId] of IndexRow;
  heatTable  : array [RowId] of Counter;

  skid       : array [0..SKID_DEPTH-1] of SkidEntry;
  skidCount  : SkidIndex;
  nextSeq    : Sequence;

  oddPhase   : boolean;
  sweepSlot  : SweepSlot;
  sweepRow   : RowId;

  issued     : Operation;
  registered : Operation;
  update     : Operation;

  -- sequential reference, changed when an operation is decided
  refIndex   : array [SetId] of IndexRow;
  refHeat    : array [RowId] of Counter;
  refSweep   : RowId;
  allocSeq   : Sequence;

-- --------------------------------------------------------------------------
-- Hashes
-- --------------------------------------------------------------------------

-- Address 0 and 3 meet on set and row, 2 shares set 0 with them, 1 shares
-- row 0 with them.
function SetOf(a: Address): SetId;
begin
  return (a = 1) ? 1 : 0;
end;

function RowOf(a: Address): RowId;
begin
  return (a = 2) ? 1 : 0;
end;

function HitWay(r: IndexRow; a: Address): WayFind;
begin
  for w: WayId do
    if r[w].valid & r[w].tag = a then
      return w;
    end;
  end;
  return -1;
end;

-- The way that the drain has read past is taken like an invalid one
function FreeWay(r: IndexRow; drained: WayFind): WayFind;
begin
  for w: WayId do
    if !r[w].valid | w = drained then
      return w;
    end;
  end;
  return -1;
end;

function Targets(o: Operation; s: SetId): boolean;
begin
  return o.live & o.kind = STORE & o.set = s;
end;

procedure Idle(var o: Operation);
begin
  undefine o;
  o.live := false;
end;

procedure ReturnToSkid(q: Sequence);
begin
  for k: 0..SKID_DEPTH-1 do
    if k < skidCount then
      if skid[k].seq = q then
        skid[k].phase := WAITING;
      end;
    end;
  end;
end;

procedure RemoveFromSkid(q: Sequence);
var found: boolean;
begin
  found := false;
  for k: 0..SKID_DEPTH-1 do
    if k < skidCount then
      if skid[k].seq = q then
        found := true;
      end;
      if found & k + 1 < skidCount then
        skid[k] := skid[k + 1];
      end;
    end;
  end;
  undefine skid[skidCount - 1];
  skidCount := skidCount - 1;
end;

function SkidSlot(q: Sequence): SkidIndex;
begin
  for k: 0..SKID_DEPTH-1 do
    if k < skidCount then
      if skid[k].seq = q then
        return k;
      end;
    end;
  end;
  return SKID_DEPTH;
end;

function OldestWaiting(): SkidIndex;
begin
  for k: 0..SKID_DEPTH-1 do
    if k < skidCount then
      if skid[k].phase = WAITING then
        return k;
      end;
    end;
  end;
  return SKID_DEPTH;
end;

-- --------------------------------------------------------------------------
-- Update stage
-- --------------------------------------------------------------------------

function IndexForwarded(previous: Operation; adjacent: boolean;
                        o: Operation): boolean;
begin
  return adjacent & previous.cancel = NONE
       & o.kind = STORE & previous.kind = STORE & previous.set = o.set;
end;

-- Decide the registered operation into the next update register. The
-- update register keeps the preceding operation for two edges, so it
-- supplies the forwarded rows when that operation issued in the slot just
-- before.
procedure Decide(previous: Operation; adjacent: boolean; var o: Operation;
                 blocked: boolean; drained: WayFind);
var w: WayFind; count: Counter;
begin
  o.age := 0;

  -- Only a store that could not allocate cancels the one behind it. A
  -- cancel passed on further would cancel the retry, and so on forever.
  if adjacent & previous.cancel = OWN then
    o.cancel := BEHIND;
    return;
  end;

  -- forwarding from the immediately preceding operation only
  if IndexForwarded(previous, adjacent, o) then
    o.index := previous.index;
  end;
  if adjacent & previous.cancel = NONE & previous.row = o.row then
    o.heat := previous.heat;
  end;

  assert o.heat = refHeat[o.row] "heat row differs from the sequential order";

  if o.kind = SWEEP then
    assert o.row = refSweep "sweep row differs from the sequential order";
    o.heat := o.heat / 2;
    refHeat[o.row] := o.heat;
    refSweep := (refSweep + 1) % ROWS;
    o.cancel := NONE;
    return;
  end;

  assert o.index = refIndex[o.set] "index set differs from the sequential order";

  -- a drained way keeps its tag, so a hit on it still wins
  w := HitWay(o.index, o.address);
  if w = -1 then
    w := FreeWay(o.index, drained);
  end;
  if w = -1 | blocked then
    o.cancel := OWN;
    return;
  end;

  assert o.seq = allocSeq "stores allocated out of acceptance order";
  allocSeq := (allocSeq + 1) % SEQUENCE;

  o.index[w].valid := true;
  o.index[w].tag := o.address;
  count := o.heat;
  if count < COUNTER_MAX then
    count := count + 1;
  end;
  o.heat := count;
  o.cancel := NONE;

  refIndex[o.set] := o.index;
  refHeat[o.row] := o.heat;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
begin
  for s: SetId do
    for w: WayId do
      undefine indexTable[s][w];
      indexTable[s][w].valid := false;
    end;
  end;
  for r: RowId do
    heatTable[r] := 0;
  end;
  refIndex := indexTable;
  refHeat := heatTable;

  undefine skid;
  skidCount := 0;
  nextSeq := 0;
  allocSeq := 0;

  oddPhase := false;
  sweepSlot := 0;
  sweepRow := 0;
  refSweep := 0;

  Idle(issued);
  Idle(registered);
  Idle(update);
end;

-- --------------------------------------------------------------------------
-- Clock edge
-- --------------------------------------------------------------------------

-- A drained way is offered only where it changes the way taken, so that no
-- edge is explored twice.
function DrainedChoice(drained: WayId): boolean;
var r: IndexRow;
begin
  if !registered.live | registered.kind != STORE then
    return false;
  end;
  r := registered.index;
  if IndexForwarded(update, update.live & update.age = 1, registered) then
    r := update.index;
  end;
  return HitWay(r, registered.address) = -1
       & FreeWay(r, drained) != FreeWay(r, -1);
end;

-- One rule per edge. The environment picks whether a store arrives, the
-- outcome for a store that reaches its update, and whether the drain frees a
-- way. The outcome is a missing slot or record credit (-2), nothing (-1), or
-- the way of its set that the drain has read by then. A refused store takes
-- no way, so the two choices share one parameter to keep the rule count down.
ruleset arrive: 0..ADDRESSES; outcome: Outcome; freeSet: 0..SETS; freeWay: WayId do
  rule "core_clk edge"
    (arrive = ADDRESSES | skidCount < SKID_DEPTH)
    & (freeSet < SETS | freeWay = 0)
    & (outcome != -2 | (registered.live & registered.kind = STORE))
    & (outcome < 0 | DrainedChoice(outcome))
  ==>
  var next: Operation; k: SkidIndex; waiting: boolean; candidate: Sequence;
      adjacent: boolean;
  begin
    -- issue choice is made on the state before the edge, so a store
    -- cancelled at this edge cannot issue again at it
    k := OldestWaiting();
    waiting := k < SKID_DEPTH;
    if waiting then
      candidate := skid[k].seq;
    else
      undefine candidate;
    end;

    adjacent := update.live & update.age = 1;

    -- write stage, odd edges only
    if update.live & update.age = 0 & update.cancel = NONE then
      assert oddPhase "table write on an even edge";
      heatTable[update.row] := update.heat;
      if update.kind = STORE then
        indexTable[update.set] := update.index;
      end;
    end;

    -- update stage
    if registered.live then
      next := registered;
      Decide(update, adjacent, next, outcome = -2, (outcome < 0) ? -1 : outcome);
      if next.kind = STORE then
        if next.cancel = NONE then
          RemoveFromSkid(next.seq);
        else
          ReturnToSkid(next.seq);
        end;
      end;
      if next.kind = SWEEP & next.cancel = NONE then
        sweepRow := (sweepRow + 1) % ROWS;
      end;
      update := next;
    elsif update.live then
      if update.age = 0 then
        update.age := 1;
      else
        Idle(update);
      end;
    end;

    -- read data registered
    registered := issued;
    Idle(issued);

    -- issue, even edges only; every SWEEP_INTERVAL-th slot is the sweep's
    if !oddPhase then
      if sweepSlot = 0 then
        issued.live := true;
        issued.kind := SWEEP;
        issued.row := sweepRow;
        issued.heat := heatTable[sweepRow];
      elsif waiting then
        k := SkidSlot(candidate);
        skid[k].phase := IN_FLIGHT;
        issued.live := true;
        issued.kind := STORE;
        issued.address := skid[k].address;
        issued.seq := candidate;
        issued.set := SetOf(skid[k].address);
        issued.row := RowOf(skid[k].address);
        issued.index := indexTable[issued.set];
        issued.heat := heatTable[issued.row];
      end;
      if issued.live then
        issued.cancel := NONE;
      end;
      sweepSlot := (sweepSlot + 1) % SWEEP_INTERVAL;
    end;
    oddPhase := !oddPhase;

    -- drain frees a way of a set that no store in flight names
    if freeSet < SETS then
      if !Targets(issued, freeSet) & !Targets(registered, freeSet)
         & !Targets(update, freeSet) then
        undefine indexTable[freeSet][freeWay];
        indexTable[freeSet][freeWay].valid := false;
        undefine refIndex[freeSet][freeWay];
        refIndex[freeSet][freeWay].valid := false;
      end;
    end;

    -- store accepted into the skid
    if arrive < ADDRESSES then
      skid[skidCount].address := arrive;
      skid[skidCount].seq := nextSeq;
      skid[skidCount].phase := WAITING;
      skidCount := skidCount + 1;
      nextSeq := (nextSeq + 1) % SEQUENCE;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "tables match the sequential order when the pipeline is empty"
  (!issued.live & !registered.live
   & (!update.live | update.age = 1 | update.cancel != NONE))
  -> (indexTable = refIndex & heatTable = refHeat);

invariant "sweep pointer matches the sequential order"
  sweepRow = refSweep;

invariant "one operation issues every two cycles"
  !(issued.live & registered.live);
