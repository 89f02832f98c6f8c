-- ----------------------------------------------------------------------------
-- wbq_msg.m  Write-back queue and controller message model
-- ----------------------------------------------------------------------------

const
  DEPTH : 2;
  LINES : 2;

type
  Addr   : scalarset(LINES);
  Index  : 0..DEPTH-1;
  Count  : 0..DEPTH;
  Status : enum { Free, Reserved, Queued, Killed, InBuffer };
  Port   : enum { Quiet, FirstOffered, SecondOffered };

  -- Stale is ghost state that marks data older than a host write to its line.
  Entry : record
    status : Status;
    addr   : Addr;
    stale  : boolean;
    rank   : Index;
  end;

  FirstHalf : record
    valid    : boolean;
    addr     : Addr;
    kill     : boolean;
    reserved : boolean;
  end;

var
  -- controller
  reading      : boolean;
  read_addr    : Addr;
  read_stale   : boolean;
  awaiting     : boolean;
  awaited_addr : Addr;

  -- partition
  in_reset          : boolean;
  first_after_reset : boolean;
  snoop_pending     : array [Addr] of boolean;
  first_half        : FirstHalf;
  entry             : array [Index] of Entry;
  head              : Index;
  tail              : Index;
  port              : Port;
  committed         : boolean;

  -- environment
  storm      : boolean;
  storm_addr : Addr;
  reset_used : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Next(i : Index) : Index;
begin
  return (i + 1) % DEPTH;
end;

function Occupied(e : Index) : boolean;
begin
  return entry[e].status = Queued
       | entry[e].status = Killed
       | entry[e].status = InBuffer;
end;

function Backlog() : Count;
var n : Count;
begin
  n := 0;
  for e : Index do
    if Occupied(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function Distance(e : Index) : Index;
begin
  return (e + DEPTH - head) % DEPTH;
end;

function WbValid() : boolean;
begin
  return port = SecondOffered
       | (port = FirstOffered & !snoop_pending[entry[head].addr]);
end;

procedure FreeEntry(e : Index);
begin
  entry[e].status := Free;
  undefine entry[e].addr;
  undefine entry[e].stale;
  undefine entry[e].rank;
end;

procedure KillEntry(e : Index);
begin
  entry[e].status := Killed;
  undefine entry[e].stale;
end;

procedure Retire();
begin
  FreeEntry(head);
  for e : Index do
    if Occupied(e) then
      entry[e].rank := entry[e].rank - 1;
    end;
  end;
  head := Next(head);
end;

procedure ClearFirstHalf();
begin
  first_half.valid := false;
  undefine first_half.addr;
  undefine first_half.kill;
  undefine first_half.reserved;
end;

procedure ClearPartition();
begin
  for a : Addr do
    snoop_pending[a] := storm & storm_addr = a;
  end;
  ClearFirstHalf();
  for e : Index do
    FreeEntry(e);
  end;
  head := 0;
  tail := 0;
  port := Quiet;
  committed := false;
  first_after_reset := true;
end;

procedure Init();
begin
  reading := false;
  undefine read_addr;
  undefine read_stale;
  awaiting := false;
  undefine awaited_addr;
  in_reset := false;
  reset_used := false;
  ClearPartition();
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

startstate "quiet host"
begin
  storm := false;
  undefine storm_addr;
  Init();
end;

-- The host writes one line in every cycle, so that line's snoop stays
-- pending and no other line is ever snooped.
ruleset a : Addr do
  startstate "snoop storm"
  begin
    storm := true;
    storm_addr := a;
    Init();
  end;
end;

-- ----------------------------------------------------------------------------
-- Controller messages
-- ----------------------------------------------------------------------------

ruleset a : Addr; returns_old : boolean do
  rule "host write"
    (!storm | a = storm_addr)
    & (!returns_old | (reading & read_addr = a))
  ==>
  begin
    if !in_reset then
      snoop_pending[a] := true;
    end;

    for e : Index do
      if entry[e].status != Free & entry[e].addr = a then
        if entry[e].status = Reserved
         | entry[e].status = Queued
         | (entry[e].status = InBuffer & !committed) then
          entry[e].stale := true;
        end;
      end;
    end;

    if returns_old then
      read_stale := true;
    end;
  end;
end;

-- A half presented while the partition was in reset may carry data older
-- than a host write that the partition never saw.
ruleset a : Addr; returns_old : boolean do
  rule "first half"
    !in_reset & (!returns_old | first_after_reset)
  ==>
  var take : boolean;
  begin
    reading := true;
    read_addr := a;
    read_stale := returns_old;

    -- A replacing first half keeps the reservation of the record it replaces.
    take := (first_half.valid & first_half.reserved) | entry[tail].status = Free;
    first_half.valid := true;
    first_half.addr := a;
    first_half.kill := first_after_reset;
    first_half.reserved := take;
    first_after_reset := false;

    if take then
      entry[tail].status := Reserved;
      entry[tail].addr := a;
      entry[tail].stale := returns_old;
      undefine entry[tail].rank;
    end;
  end;
end;

ruleset corrected : boolean do
  rule "second half"
    !in_reset & reading
  ==>
  var a : Addr; stale : boolean;
  begin
    a := read_addr;
    stale := read_stale;
    reading := false;
    undefine read_addr;
    undefine read_stale;
    first_after_reset := false;

    if first_half.valid & first_half.addr = a & corrected
     & !first_half.kill & first_half.reserved then
      entry[tail].rank := Backlog();
      entry[tail].status := Queued;
      entry[tail].stale := entry[tail].stale | stale;
      tail := Next(tail);
    elsif first_half.valid & first_half.reserved then
      FreeEntry(tail);
    end;
    ClearFirstHalf();
  end;
end;

rule "commit"
  port = FirstOffered & WbValid()
==>
begin
  assert !awaiting "first half arrived while a second half was awaited";
  assert !entry[head].stale "write-back older than a host write";
  assert entry[head].rank = 0 "write-back out of ring order";

  awaiting := true;
  awaited_addr := entry[head].addr;
  committed := true;
  undefine entry[head].stale;
  port := SecondOffered;
end;

rule "second half accepted"
  port = SecondOffered
==>
begin
  assert awaiting & awaited_addr = entry[head].addr "unexpected second half";

  awaiting := false;
  undefine awaited_addr;
  committed := false;
  port := Quiet;
  Retire();
end;

-- The model takes one reset. The states after it repeat those before it,
-- and a second reset would let a stuck queue reach the empty state.
ruleset keep_read : boolean do
  rule "core reset"
    !reset_used & !in_reset
  ==>
  begin
    ClearPartition();
    in_reset := true;
    reset_used := true;
    awaiting := false;
    undefine awaited_addr;
    if !keep_read then
      reading := false;
      undefine read_addr;
      undefine read_stale;
    end;
  end;
end;

rule "reset release"
  in_reset
==>
begin
  in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Partition messages
-- ----------------------------------------------------------------------------

ruleset a : Addr do
  rule "snoop compare"
    snoop_pending[a]
  ==>
  begin
    if first_half.valid & first_half.addr = a then
      first_half.kill := true;
    end;

    for e : Index do
      if entry[e].status = Queued & entry[e].addr = a then
        KillEntry(e);
      end;
    end;

    if entry[head].status = InBuffer & !committed & entry[head].addr = a then
      port := Quiet;
      Retire();
    end;

    if !(storm & storm_addr = a) then
      snoop_pending[a] := false;
    end;
  end;
end;

rule "skip killed line"
  entry[head].status = Killed
==>
begin
  Retire();
end;

rule "load buffer"
  entry[head].status = Queued
==>
begin
  entry[head].status := InBuffer;
  committed := false;
end;

rule "offer first half"
  entry[head].status = InBuffer & !committed & port = Quiet
==>
begin
  port := FirstOffered;
end;

rule "withdraw first half"
  port = FirstOffered
==>
begin
  port := Quiet;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "second half held after commit"
  awaiting = (port = SecondOffered)
  & (awaiting -> (entry[head].status = InBuffer & entry[head].addr = awaited_addr));

invariant "buffer holds the head line"
  forall e : Index do
    entry[e].status = InBuffer -> e = head
  end
  & (port != Quiet -> entry[head].status = InBuffer)
  & (committed -> entry[head].status = InBuffer);

invariant "one reservation at the tail"
  forall e : Index do
    entry[e].status = Reserved
      -> (e = tail & first_half.valid & first_half.reserved
          & entry[e].addr = first_half.addr)
  end
  & ((first_half.valid & first_half.reserved) -> entry[tail].status = Reserved);

invariant "ring order"
  forall e : Index do
    Occupied(e) = (Distance(e) < Backlog())
    & (Occupied(e) -> entry[e].rank = Distance(e))
  end
  & tail = (head + Backlog()) % DEPTH;

liveness "queue drains"
  forall e : Index do
    entry[e].status = Free
  end
  & port = Quiet & !awaiting;
