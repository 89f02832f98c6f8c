-- ----------------------------------------------------------------------------
-- wbq_pipe.m  Write-back queue pipeline model, cycle by cycle
-- ----------------------------------------------------------------------------

const
  DEPTH  : 2;
  LINES  : 2;
  STAGES : 4;

type
  Addr   : scalarset(LINES);
  Index  : 0..DEPTH-1;
  Count  : 0..DEPTH;
  Row    : 0..2*DEPTH-1;
  Stage  : 0..STAGES-1;
  RdKind : enum { RdIdle, RdFirst, RdSecond };
  Status : enum { Free, Reserved, Queued, Killed, InBuffer };
  Phase  : enum { Empty, Loading, Ready, Committed };

  -- The fields stale, line, first_line and second_line are ghost state that
  -- follows the data. Stale marks data older than a host write to its line,
  -- and line names the line that owns the data.
  Half : record
    valid : boolean;
    last  : boolean;
    addr  : Addr;
    kill  : boolean;
    stale : boolean;
  end;

  FirstHalf : record
    valid    : boolean;
    addr     : Addr;
    kill     : boolean;
    reserved : boolean;
  end;

  Entry : record
    status : Status;
    addr   : Addr;
    rank   : Index;
  end;

  RowData : record
    line  : Addr;
    stale : boolean;
  end;

  Buffer : record
    phase       : Phase;
    addr        : Addr;
    stale       : boolean;
    first_line  : Addr;
    second_line : Addr;
  end;

var
  -- decoder
  pipe              : array [Stage] of Half;
  first_half        : FirstHalf;
  first_after_reset : boolean;

  -- snoop register
  s0_valid : boolean;
  s0_addr  : Addr;

  -- queue
  entry  : array [Index] of Entry;
  row    : array [Row] of RowData;
  head   : Index;
  tail   : Index;
  buffer : Buffer;

  -- controller, with the line whose second half is still to come
  awaiting     : boolean;
  awaited_addr : Addr;
  line_open    : boolean;
  line_addr    : Addr;
  line_stale   : boolean;

  -- inputs of the cycle being taken, undefined between cycles
  rd_kind   : RdKind;
  rd_addr   : Addr;
  snp_valid : boolean;
  snp_addr  : Addr;

  -- environment
  storm      : boolean;
  storm_addr : Addr;
  calm       : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Next(i : Index) : Index;
begin
  return (i + 1) % DEPTH;
end;

function Hit(a : Addr) : boolean;
begin
  return s0_valid & s0_addr = a;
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

-- S0 gates the first half in the cycle it holds a matching snoop.
function WbValid() : boolean;
begin
  return buffer.phase = Committed
       | (buffer.phase = Ready & !Hit(buffer.addr));
end;

function Drained() : boolean;
begin
  return Backlog() = 0 & buffer.phase = Empty & !awaiting;
end;

-- Inputs that change nothing are left out, so wb_ready is raised only while
-- a half is offered and a corrected verdict comes only with a second half.
function Accepts(ready : boolean; corrected : boolean) : boolean;
begin
  return !calm
       & (!ready | WbValid())
       & (!corrected | (pipe[STAGES - 1].valid & pipe[STAGES - 1].last));
end;

procedure ClearHalf(s : Stage);
begin
  pipe[s].valid := false;
  undefine pipe[s].last;
  undefine pipe[s].addr;
  undefine pipe[s].kill;
  undefine pipe[s].stale;
end;

procedure ClearFirstHalf();
begin
  first_half.valid := false;
  undefine first_half.addr;
  undefine first_half.kill;
  undefine first_half.reserved;
end;

procedure ClearBuffer();
begin
  buffer.phase := Empty;
  undefine buffer.addr;
  undefine buffer.stale;
  undefine buffer.first_line;
  undefine buffer.second_line;
end;

procedure FreeEntry(e : Index);
begin
  entry[e].status := Free;
  undefine entry[e].addr;
  undefine entry[e].rank;
  undefine row[2 * e];
  undefine row[2 * e + 1];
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

procedure ClearPartition();
begin
  for s : Stage do
    ClearHalf(s);
  end;
  ClearFirstHalf();
  first_after_reset := true;
  s0_valid := false;
  undefine s0_addr;
  for e : Index do
    FreeEntry(e);
  end;
  head := 0;
  tail := 0;
  ClearBuffer();
end;

-- A host write makes every uncommitted copy of its line stale, including a
-- first half presented in the same cycle.
procedure MarkStale(a : Addr);
begin
  if line_open & line_addr = a then
    line_stale := true;
  end;
  for s : Stage do
    if pipe[s].valid & pipe[s].addr = a then
      pipe[s].stale := true;
    end;
  end;
  for r : Row do
    if !isundefined(row[r].line) & row[r].line = a then
      row[r].stale := true;
    end;
  end;
  if buffer.phase = Loading | buffer.phase = Ready then
    if buffer.first_line = a
     | (!isundefined(buffer.second_line) & buffer.second_line = a) then
      buffer.stale := true;
    end;
  end;
end;

-- Every copy that S0 was compared with in this cycle must now carry a kill.
procedure CheckResolved(a : Addr);
begin
  for s : Stage do
    if s > 0 & pipe[s].valid & pipe[s].addr = a then
      assert pipe[s].kill "decode stage missed a snoop";
    end;
  end;
  if first_half.valid & first_half.addr = a then
    assert first_half.kill "first-half record missed a snoop";
  end;
  for e : Index do
    if entry[e].status = Queued & entry[e].addr = a then
      error "queued entry missed a snoop";
    end;
  end;
  if (buffer.phase = Loading | buffer.phase = Ready) & buffer.addr = a then
    error "write-back buffer missed a snoop";
  end;
end;

procedure Init();
begin
  awaiting := false;
  undefine awaited_addr;
  line_open := false;
  undefine line_addr;
  undefine line_stale;
  undefine rd_kind;
  undefine rd_addr;
  undefine snp_valid;
  undefine snp_addr;
  calm := false;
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

-- The host writes one line in every cycle and never another.
ruleset a : Addr do
  startstate "snoop storm"
  begin
    storm := true;
    storm_addr := a;
    Init();
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Step(ready : boolean; corrected : boolean);
var
  commit      : boolean;
  complete    : boolean;
  drop        : boolean;
  skip        : boolean;
  take        : boolean;
  enqueue     : boolean;
  sram_write  : boolean;
  load_first  : boolean;
  load_second : boolean;
  last_valid  : boolean;
  last_addr   : Addr;
begin
  alias p3 : pipe[STAGES - 1] do

    -- Decisions from this cycle's registers
    commit := ready & buffer.phase = Ready;
    complete := ready & buffer.phase = Committed;
    drop := (buffer.phase = Loading | buffer.phase = Ready) & Hit(buffer.addr);
    skip := entry[head].status = Killed;

    take := false;
    enqueue := false;
    -- A replacing first half keeps the reservation of the record it replaces.
    if p3.valid & !p3.last then
      take := (first_half.valid & first_half.reserved) | entry[tail].status = Free;
    elsif p3.valid then
      enqueue := first_half.valid & first_half.addr = p3.addr & corrected
               & first_half.reserved
               & !(first_half.kill | Hit(first_half.addr) | p3.kill | Hit(p3.addr));
    end;
    sram_write := take | enqueue;

    -- Enqueue writes win the SRAM port, and a head entry that S0 kills in
    -- this cycle is not read.
    load_second := !sram_write & buffer.phase = Loading & !drop;
    load_first := !sram_write & buffer.phase = Empty
                & entry[head].status = Queued & !Hit(entry[head].addr);

    -- Controller side of the write-back port
    if commit then
      assert !awaiting "first half arrived while a second half was awaited";
      assert !buffer.stale "write-back older than a host write";
      assert buffer.first_line = buffer.addr & buffer.second_line = buffer.addr
        "write-back carries another line's data";
      assert entry[head].rank = 0 "write-back out of ring order";
      awaiting := true;
      awaited_addr := buffer.addr;
    end;
    if complete then
      assert awaiting & awaited_addr = buffer.addr "unexpected second half";
      awaiting := false;
      undefine awaited_addr;
    end;

    -- Snoop kills in the queue
    for e : Index do
      if entry[e].status = Queued & Hit(entry[e].addr) then
        entry[e].status := Killed;
        undefine row[2 * e];
        undefine row[2 * e + 1];
      end;
    end;
    if first_half.valid & Hit(first_half.addr) then
      first_half.kill := true;
    end;

    -- Write-back buffer and head
    if commit then
      buffer.phase := Committed;
      undefine buffer.stale;
      undefine buffer.first_line;
      undefine buffer.second_line;
    end;
    if complete | drop then
      ClearBuffer();
      Retire();
    elsif skip then
      Retire();
    end;
    if load_second then
      buffer.phase := Ready;
      buffer.second_line := row[2 * head + 1].line;
      buffer.stale := buffer.stale | row[2 * head + 1].stale;
      undefine row[2 * head + 1];
    end;
    if load_first then
      entry[head].status := InBuffer;
      buffer.phase := Loading;
      buffer.addr := entry[head].addr;
      buffer.stale := row[2 * head].stale;
      buffer.first_line := row[2 * head].line;
      undefine row[2 * head];
    end;

    -- P3: first-half record and enqueue
    if p3.valid & !p3.last then
      if take then
        entry[tail].status := Reserved;
        entry[tail].addr := p3.addr;
        row[2 * tail].line := p3.addr;
        row[2 * tail].stale := p3.stale;
      end;
      first_half.valid := true;
      first_half.addr := p3.addr;
      first_half.kill := p3.kill | Hit(p3.addr);
      first_half.reserved := take;
    elsif p3.valid then
      if enqueue then
        entry[tail].rank := Backlog();
        entry[tail].status := Queued;
        row[2 * tail + 1].line := p3.addr;
        row[2 * tail + 1].stale := p3.stale;
        tail := Next(tail);
      elsif first_half.valid & first_half.reserved then
        FreeEntry(tail);
      end;
      ClearFirstHalf();
    end;

    -- Decode stages
    for s := STAGES - 1 to 1 by -1 do
      pipe[s] := pipe[s - 1];
      if pipe[s].valid & Hit(pipe[s].addr) then
        pipe[s].kill := true;
      end;
    end;

    -- Read return, accepted into P0. The first line after reset and a
    -- second half that does not continue the open line may hold data of
    -- any age, so both are taken as stale.
    if rd_kind = RdIdle then
      ClearHalf(0);
    else
      pipe[0].valid := true;
      pipe[0].last := rd_kind = RdSecond;
      pipe[0].addr := rd_addr;
      pipe[0].kill := first_after_reset;
      if rd_kind = RdFirst then
        pipe[0].stale := first_after_reset;
        line_open := true;
        line_addr := rd_addr;
        line_stale := first_after_reset;
      else
        pipe[0].stale := !(line_open & line_addr = rd_addr) | line_stale;
        line_open := false;
        undefine line_addr;
        undefine line_stale;
      end;
      first_after_reset := false;
    end;

    -- Snoop register
    last_valid := s0_valid;
    if s0_valid then
      last_addr := s0_addr;
    end;
    s0_valid := snp_valid;
    if snp_valid then
      s0_addr := snp_addr;
      MarkStale(snp_addr);
    else
      undefine s0_addr;
    end;

    if last_valid then
      CheckResolved(last_addr);
    end;

    if calm & Drained() then
      calm := false;
    end;

    undefine rd_kind;
    undefine rd_addr;
    undefine snp_valid;
    undefine snp_addr;
  end;
end;

-- ----------------------------------------------------------------------------
-- Controller
-- ----------------------------------------------------------------------------

ruleset ready : boolean; corrected : boolean do
  rule "cycle"
    Accepts(ready, corrected) & !storm
  ==>
  begin
    rd_kind := RdIdle;
    snp_valid := false;
    Step(ready, corrected);
  end;
end;

ruleset kind : RdKind; a : Addr; ready : boolean; corrected : boolean do
  rule "cycle with read"
    kind != RdIdle & Accepts(ready, corrected) & !storm
  ==>
  begin
    rd_kind := kind;
    rd_addr := a;
    snp_valid := false;
    Step(ready, corrected);
  end;
end;

ruleset s : Addr; ready : boolean; corrected : boolean do
  rule "cycle with host write"
    Accepts(ready, corrected) & (!storm | s = storm_addr)
  ==>
  begin
    rd_kind := RdIdle;
    snp_valid := true;
    snp_addr := s;
    Step(ready, corrected);
  end;
end;

ruleset kind : RdKind; a : Addr; s : Addr; ready : boolean; corrected : boolean do
  rule "cycle with read and host write"
    kind != RdIdle & Accepts(ready, corrected) & (!storm | s = storm_addr)
  ==>
  begin
    rd_kind := kind;
    rd_addr := a;
    snp_valid := true;
    snp_addr := s;
    Step(ready, corrected);
  end;
end;

-- From here on the controller returns no more reads and accepts every
-- write-back half, so the queue must drain without help.
rule "controller goes quiet"
  !calm & !Drained()
==>
begin
  calm := true;
end;

ruleset corrected : boolean do
  rule "quiet cycle"
    calm & (!corrected | (pipe[STAGES - 1].valid & pipe[STAGES - 1].last))
  ==>
  begin
    rd_kind := RdIdle;
    snp_valid := storm;
    if storm then
      snp_addr := storm_addr;
    end;
    Step(WbValid(), corrected);
  end;
end;

rule "core reset"
  !calm
==>
begin
  ClearPartition();
  awaiting := false;
  undefine awaited_addr;

  -- Host writes during the reset are not snooped.
  if line_open then
    line_stale := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "second half held after commit"
  awaiting = (buffer.phase = Committed)
  & (awaiting -> buffer.addr = awaited_addr);

invariant "buffer holds the head line"
  forall e : Index do
    entry[e].status = InBuffer -> e = head
  end
  & (buffer.phase != Empty) = (entry[head].status = InBuffer);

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

invariant "rows belong to their entry"
  forall e : Index do
    (entry[e].status = Reserved
       -> (row[2 * e].line = entry[e].addr & isundefined(row[2 * e + 1].line)))
    & (entry[e].status = Queued
       -> (row[2 * e].line = entry[e].addr & row[2 * e + 1].line = entry[e].addr))
  end;
