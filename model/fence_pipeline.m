-- ============================================================================
-- fence_pipeline.m : fence, held queue and replay, cycle by cycle
-- ============================================================================

const
  SLOTS    : 2;
  ENTRIES  : 4;
  RESERVE  : 2;
  ACCESSES : 5;
  MISSQ    : 3;
  LATENCY  : 5;

  -- A hit appended in the cycle the replay reads its slot's tail takes the
  -- head directly. The working specification does not state this bypass.
  LINK_BYPASS : true;

  -- Broken variants, for the fault runs only
  FAULT_NO_MARK_WAIT  : false;
  FAULT_NO_FIRST_JUMP : false;

type
  SlotId  : 0..SLOTS-1;
  Target  : 0..SLOTS;
  Entry   : 0..ENTRIES-1;
  AccId   : 1..ACCESSES;
  AccNext : 1..ACCESSES+1;
  AccLast : 0..ACCESSES;
  Fill    : 0..ENTRIES;

  Phase : enum { ACTIVE, RELEASED, ENDED };

  Stage : record
    valid  : boolean;
    acc    : AccId;
    target : Target;
  end;

  ReplayStage : record
    valid : boolean;
    acc   : AccId;
    slot  : SlotId;
    last  : boolean;
  end;

  SlotState : record
    phase      : Phase;
    flushed    : boolean;
    head       : Entry;
    tail       : Entry;
    count      : Fill;
    first      : boolean;
    timed      : boolean;
    latency    : 0..LATENCY+1;
    hits       : AccLast;
    replayed   : AccLast;
    last_id    : AccLast;
    marked     : boolean;
  end;

var
  -- fence and held queue tables
  slot        : array [SlotId] of SlotState;
  header      : array [Entry] of AccId;
  link        : array [Entry] of Entry;
  free_list   : array [0..ENTRIES-1] of Entry;
  free_count  : Fill;
  order       : array [0..SLOTS-1] of SlotId;
  order_count : 0..SLOTS;

  -- pipeline registers
  acc_in_ready : boolean;
  in_stage     : Stage;
  cmp_stage    : Stage;
  miss_queue   : array [0..MISSQ-1] of AccId;
  miss_count   : 0..MISSQ;
  read_stage   : ReplayStage;
  out_stage    : ReplayStage;

  -- scoreboard
  next_id   : AccNext;
  done      : array [AccId] of boolean;
  last_miss : AccLast;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function TagActive(s : SlotId) : boolean;
begin
  return slot[s].phase != ENDED;
end;

function InFlight(s : SlotId) : boolean;
begin
  return (cmp_stage.valid & cmp_stage.target = s)
       | (in_stage.valid & in_stage.target = s & TagActive(s));
end;

function PendingOut(s : SlotId) : boolean;
begin
  return (read_stage.valid & read_stage.slot = s)
       | (out_stage.valid & out_stage.slot = s);
end;

function Quiescent() : boolean;
begin
  if in_stage.valid | cmp_stage.valid | read_stage.valid | out_stage.valid
     | miss_count > 0 then
    return false;
  end;
  for s : SlotId do
    if slot[s].phase != ENDED then
      return false;
    end;
  end;
  return true;
end;

-- No access to a page arrives after its flush report.
function AcceptOk(page : 0..SLOTS+1) : boolean;
begin
  if page > SLOTS then
    return true;
  end;
  if !acc_in_ready | next_id > ACCESSES then
    return false;
  end;
  if page = SLOTS then
    return true;
  end;
  if slot[page].phase = ENDED then
    return false;
  end;
  return !slot[page].flushed;
end;

function EventOk(event : 0..2*SLOTS) : boolean;
begin
  if event = 0 then
    return true;
  end;
  if event <= SLOTS then
    if slot[event-1].phase = ENDED then
      return false;
    end;
    return !slot[event-1].flushed;
  end;
  return slot[event-SLOTS-1].phase = ACTIVE;
end;

procedure ClearStage(var x : Stage);
begin
  x.valid := false;
  undefine x.acc;
  undefine x.target;
end;

procedure ClearReplay(var x : ReplayStage);
begin
  x.valid := false;
  undefine x.acc;
  undefine x.slot;
  undefine x.last;
end;

procedure EndSlot(s : SlotId);
begin
  slot[s].phase := ENDED;
  undefine slot[s].flushed;
  undefine slot[s].first;
end;

procedure DropOrder(s : SlotId);
begin
  if order_count > 0 then
    if order[0] = s then
      if order_count > 1 then
        order[0] := order[1];
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    elsif order_count > 1 then
      order_count := order_count - 1;
      undefine order[order_count];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "both tags active"
begin
  for s : SlotId do
    slot[s].phase := ACTIVE;
    slot[s].flushed := false;
    undefine slot[s].head;
    undefine slot[s].tail;
    slot[s].count := 0;
    undefine slot[s].first;
    undefine slot[s].timed;
    undefine slot[s].latency;
    slot[s].hits := 0;
    slot[s].replayed := 0;
    slot[s].last_id := 0;
    slot[s].marked := false;
  end;
  undefine header;
  undefine link;
  for i := 0 to ENTRIES-1 do
    free_list[i] := i;
  end;
  free_count := ENTRIES;
  undefine order;
  order_count := 0;

  acc_in_ready := true;
  ClearStage(in_stage);
  ClearStage(cmp_stage);
  undefine miss_queue;
  miss_count := 0;
  ClearReplay(read_stage);
  ClearReplay(out_stage);

  next_id := 1;
  for a : AccId do
    done[a] := false;
  end;
  last_miss := 0;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- page: a slot's page, SLOTS for any other page, SLOTS+1 for no access.
-- event: 0 none, 1..SLOTS flush report of slot event-1,
-- SLOTS+1..2*SLOTS entry-written acknowledgement (release) of slot event-SLOTS-1.
ruleset page : 0..SLOTS+1; out_ready : boolean; replay_ready : boolean;
        event : 0..2*SLOTS do
rule "cycle"
  AcceptOk(page) & EventOk(event)
  & (out_ready | miss_count > 0)
  & (replay_ready | out_stage.valid)
==>
var
  start_active : array [SlotId] of boolean;
  read_valid   : boolean;
  read_entry   : Entry;
  read_slot    : SlotId;
  pick         : Target;
  new_entry    : Entry;
  nonempty     : boolean;
  freed_valid  : boolean;
  freed        : Entry;
  s            : SlotId;
  a            : AccId;
  t            : Target;
begin
  for x : SlotId do
    start_active[x] := TagActive(x);
  end;
  read_valid := false;
  freed_valid := false;

  -- acc_out
  if miss_count > 0 & out_ready then
    a := miss_queue[0];
    assert a > last_miss "misses leave out of order";
    assert !done[a] "access sent twice";
    done[a] := true;
    last_miss := a;
    for i := 0 to MISSQ-2 do
      if i + 1 < miss_count then
        miss_queue[i] := miss_queue[i+1];
      end;
    end;
    miss_count := miss_count - 1;
    undefine miss_queue[miss_count];
  end;

  -- mmu_replay
  if out_stage.valid & replay_ready then
    s := out_stage.slot;
    a := out_stage.acc;
    assert !slot[s].marked "header after the last mark";
    assert a > slot[s].last_id "held headers replay out of order";
    assert !done[a] "access replayed twice";
    if !isundefined(slot[s].timed) then
      if slot[s].timed then
        assert slot[s].latency + 1 <= LATENCY "first header later than the replay latency";
      end;
      undefine slot[s].timed;
      undefine slot[s].latency;
    end;
    done[a] := true;
    slot[s].last_id := a;
    slot[s].replayed := slot[s].replayed + 1;
    if out_stage.last then
      assert slot[s].replayed = slot[s].hits & !InFlight(s) & slot[s].count = 0
             "last mark on a header that is not the final one";
      slot[s].marked := true;
    end;
    ClearReplay(out_stage);
  end;

  -- replay output register
  if read_stage.valid & !out_stage.valid then
    out_stage := read_stage;
    ClearReplay(read_stage);
  end;

  -- replay read: a new page's first header, else the oldest list
  if !read_stage.valid then
    pick := SLOTS;
    if !FAULT_NO_FIRST_JUMP then
      for i := 0 to SLOTS-1 do
        if pick = SLOTS & i < order_count then
          if slot[order[i]].first & slot[order[i]].count > 0 then
            pick := order[i];
          end;
        end;
      end;
    end;
    for i := 0 to SLOTS-1 do
      if pick = SLOTS & i < order_count then
        if slot[order[i]].count > 0 then
          pick := order[i];
        end;
      end;
    end;
    if pick != SLOTS then
      s := pick;
      if order[0] != s then
        cover "new page's first header ahead of an older list"
          slot[order[0]].count > 0;
      end;
      read_valid := true;
      read_slot := s;
      read_entry := slot[s].head;
      read_stage.valid := true;
      read_stage.acc := header[read_entry];
      read_stage.slot := s;
      slot[s].count := slot[s].count - 1;
      if slot[s].count > 0 then
        slot[s].head := link[read_entry];
      else
        undefine slot[s].head;
        undefine slot[s].tail;
      end;
      slot[s].first := false;
      freed_valid := true;
      freed := read_entry;
      read_stage.last := slot[s].count = 0 & slot[s].flushed
                         & (FAULT_NO_MARK_WAIT | !InFlight(s));
      cover "mark waits for a hit in flight"
        slot[s].count = 0 & slot[s].flushed & InFlight(s);
      if read_stage.last then
        EndSlot(s);
        DropOrder(s);
      end;
    end;
  end;

  -- held-queue write and miss queue
  if cmp_stage.valid then
    a := cmp_stage.acc;
    t := cmp_stage.target;
    if t = SLOTS then
      assert miss_count < MISSQ "miss queue overflow";
      miss_queue[miss_count] := a;
      miss_count := miss_count + 1;
    else
      s := t;
      assert slot[s].phase != ENDED "hit written to a slot that has ended";
      assert free_count > 0 "hit with no free held entry";
      new_entry := free_list[0];
      for i := 0 to ENTRIES-2 do
        if i + 1 < free_count then
          free_list[i] := free_list[i+1];
        end;
      end;
      free_count := free_count - 1;
      undefine free_list[free_count];

      if read_valid then
        assert new_entry != read_entry "header read and written at one address";
      end;
      header[new_entry] := a;
      undefine link[new_entry];

      nonempty := slot[s].count > 0;
      cover "hit written while its list is read" read_valid & read_slot = s;
      cover "hit written in the cycle its list empties"
        read_valid & read_slot = s & !nonempty;
      if !LINK_BYPASS & read_valid then
        assert !(read_slot = s & slot[s].count = 0) "link read and written at one address";
      end;
      if nonempty then
        if read_valid then
          assert slot[s].tail != read_entry "link read and written at one address";
        end;
        link[slot[s].tail] := new_entry;
      else
        slot[s].head := new_entry;
      end;
      slot[s].tail := new_entry;
      slot[s].count := slot[s].count + 1;
      slot[s].hits := slot[s].hits + 1;
    end;
  end;

  -- entry freed by the replay read
  if freed_valid then
    free_list[free_count] := freed;
    free_count := free_count + 1;
    undefine header[freed];
    undefine link[freed];
  end;

  -- compare, against the tags at the start of the cycle
  if in_stage.valid then
    cmp_stage.valid := true;
    cmp_stage.acc := in_stage.acc;
    if in_stage.target < SLOTS then
      if start_active[in_stage.target] then
        cmp_stage.target := in_stage.target;
      else
        cmp_stage.target := SLOTS;
      end;
    else
      cmp_stage.target := SLOTS;
    end;
  else
    ClearStage(cmp_stage);
  end;

  -- acc_in
  if page <= SLOTS then
    in_stage.valid := true;
    in_stage.acc := next_id;
    in_stage.target := page;
    next_id := next_id + 1;
  else
    ClearStage(in_stage);
  end;

  -- release latency
  for x : SlotId do
    if !isundefined(slot[x].timed) then
      if slot[x].timed then
        if !replay_ready then
          slot[x].timed := false;
          slot[x].latency := 0;
        elsif slot[x].latency <= LATENCY then
          slot[x].latency := slot[x].latency + 1;
        end;
      end;
    end;
  end;

  -- acknowledgements
  if event > 0 & event <= SLOTS then
    slot[event-1].flushed := true;
  end;
  if event > SLOTS then
    s := event - SLOTS - 1;
    cover "release with a hit in flight" InFlight(s);
    slot[s].phase := RELEASED;
    slot[s].first := true;
    slot[s].timed := slot[s].count > 0 & slot[s].replayed = 0;
    slot[s].latency := 0;
    order[order_count] := s;
    order_count := order_count + 1;
  end;

  -- release request for a list that emptied before its end
  for x : SlotId do
    if slot[x].phase = RELEASED then
      if slot[x].flushed & slot[x].count = 0 & !InFlight(x) & !PendingOut(x) then
        assert slot[x].replayed = slot[x].hits "release request with headers outstanding";
        cover "release request after headers" slot[x].hits > 0;
        EndSlot(x);
        DropOrder(x);
      end;
    end;
  end;

  acc_in_ready := free_count > RESERVE & MISSQ - miss_count > RESERVE;
end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

function Used() : 0..ENTRIES*SLOTS;
var
  sum : 0..ENTRIES*SLOTS;
begin
  sum := 0;
  for s : SlotId do
    sum := sum + slot[s].count;
  end;
  return sum;
end;

invariant "every held entry is either free or in one list"
  Used() + free_count = ENTRIES;

cover "held queue full"
  free_count = 0;

invariant "nothing lost at quiescence"
  Quiescent() ->
  forall a : AccId do
    a >= next_id | done[a]
  end;

invariant "every ended page has all its headers replayed"
  forall s : SlotId do
    (slot[s].phase = ENDED & !PendingOut(s)) -> slot[s].replayed = slot[s].hits
  end;

liveness "quiescence is reachable"
  Quiescent();
