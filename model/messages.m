-- ============================================================================
-- messages.m : page migration messages between PME, MMU and accesses
-- ============================================================================

const
  PAGES        : 2;
  ACCESSES     : 3;
  HELD         : 3;
  RESERVE      : 1;
  MMU_OUT      : 2;
  REPLAY_STORE : 2;
  PIPE         : 1;
  FABRIC       : 2;
  MSG_DEPTH    : 2;
  QMAX         : 3;
  GARBAGE      : ACCESSES+1;

  -- Rule choices. SPLIT_ACK and REPLAY_FIRST are the two points on which
  -- the model departs from the working specification as written.
  SPLIT_ACK      : true;
  REPLAY_FIRST   : true;
  RESET_ANYTIME  : false;

  -- Broken variants, for the fault runs only
  FAULT_NO_DRAIN       : false;
  FAULT_ACK_EARLY      : false;
  FAULT_LAST_ON_FIRST  : false;
  FAULT_SHARED_STORE   : false;
  FAULT_NO_ABORT       : false;

type
  PageId   : 0..PAGES-1;
  Phys     : 0..2*PAGES-1;
  AccId    : 1..ACCESSES;
  AccCount : 0..ACCESSES+1;
  Value    : 0..ACCESSES+1;
  Count    : 0..QMAX;

  AccQueue : record
    count : Count;
    item  : array [0..QMAX-1] of AccId;
  end;

  -- requests, then acknowledgements
  MessageKind : enum { INVALIDATE, WRITE_ENTRY, RELEASE, ABORT,
                       INVALIDATE_DONE, ENTRY_WRITTEN, ABORT_DONE, FLUSHED };

  Message : record
    kind  : MessageKind;
    page  : PageId;
    epoch : boolean;
  end;

  MessageQueue : record
    count : 0..MSG_DEPTH;
    item  : array [0..MSG_DEPTH-1] of Message;
  end;

  Phase : enum { WAITING, ACTIVE, COPYING, COPIED, REWRITE, RELEASED, ENDED };
  Drain : enum { DRAIN_NONE, DRAIN_WAIT, DRAIN_DONE };

  Slot : record
    phase           : Phase;
    invalidate_sent : boolean;
    invalidate_done : boolean;
    flushed         : boolean;
    before_count    : 0..PIPE;
    drain           : Drain;
    drain_count     : 0..FABRIC;
    snapshot        : Value;
    held            : AccQueue;
  end;

  MmuEntry : record
    target     : Phys;
    hold       : boolean;
    ack_owed   : boolean;
    ack_epoch  : boolean;
    waiting    : AccQueue;
  end;

  Access : record
    page    : PageId;
    write   : boolean;
    expect  : Value;
    phys    : Phys;
    landed  : boolean;
    lost    : boolean;
  end;

var
  -- access stream
  next_access  : AccCount;
  access       : array [AccId] of Access;
  last_write   : array [PageId] of Value;
  last_landed  : array [PageId] of 0..ACCESSES;
  tainted      : array [PageId] of boolean;
  current      : array [PageId] of Value;

  -- memory
  memory       : array [Phys] of Value;
  owner        : array [Phys] of boolean;

  -- MMU
  entry        : array [PageId] of MmuEntry;
  mmu_out      : AccQueue;
  replay_store : AccQueue;
  requests     : MessageQueue;
  acks         : MessageQueue;

  -- PME
  slot         : array [PageId] of Slot;
  pipe         : AccQueue;
  held_total   : 0..HELD;
  epoch        : boolean;
  aborting     : boolean;
  abort_sent   : boolean;
  reset_done   : boolean;

  -- fabric behind acc_out
  fabric       : AccQueue;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure ClearQueue(var q : AccQueue);
begin
  q.count := 0;
  undefine q.item;
end;

procedure Push(var q : AccQueue; a : AccId; limit : Count);
begin
  assert q.count < limit "queue overflow";
  q.item[q.count] := a;
  q.count := q.count + 1;
end;

procedure Pop(var q : AccQueue);
begin
  for i := 0 to QMAX-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure Send(var q : MessageQueue; kind : MessageKind; page : PageId;
               message_epoch : boolean);
begin
  assert q.count < MSG_DEPTH "message queue overflow";
  q.item[q.count].kind := kind;
  q.item[q.count].page := page;
  q.item[q.count].epoch := message_epoch;
  q.count := q.count + 1;
end;

procedure PopMessage(var q : MessageQueue);
begin
  for i := 0 to MSG_DEPTH-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure SendRequest(kind : MessageKind; page : PageId);
begin
  Send(requests, kind, page, epoch);
end;

procedure SendAck(kind : MessageKind; page : PageId; ack_epoch : boolean);
begin
  Send(acks, kind, page, ack_epoch);
end;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function Source(p : PageId) : Phys;
begin
  return p;
end;

function Destination(p : PageId) : Phys;
begin
  return PAGES + p;
end;

function TagActive(p : PageId) : boolean;
begin
  return slot[p].phase != WAITING & slot[p].phase != ENDED;
end;

function QueueHasPage(q : AccQueue; p : PageId) : boolean;
begin
  for i := 0 to QMAX-1 do
    if i < q.count then
      if access[q.item[i]].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function AcceptReady() : boolean;
begin
  return !aborting & held_total + RESERVE < HELD & pipe.count < PIPE;
end;

procedure ClearSlot(p : PageId);
begin
  slot[p].phase := ENDED;
  undefine slot[p].invalidate_sent;
  undefine slot[p].invalidate_done;
  undefine slot[p].flushed;
  undefine slot[p].before_count;
  undefine slot[p].drain;
  undefine slot[p].drain_count;
  undefine slot[p].snapshot;
  ClearQueue(slot[p].held);
end;

-- Compare at acceptance. The fence pipeline has its own model.
procedure Accept(a : AccId);
var
  hit : boolean;
begin
  hit := false;
  for p : PageId do
    if TagActive(p) & access[a].phys = Source(p) then
      cover "old translation held after the copy started"
        slot[p].phase != ACTIVE;
      Push(slot[p].held, a, QMAX);
      held_total := held_total + 1;
      hit := true;
    end;
  end;
  if !hit then
    Push(pipe, a, PIPE);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle"
begin
  next_access := 1;
  undefine access;
  for p : PageId do
    last_write[p] := 0;
    last_landed[p] := 0;
    tainted[p] := false;
    current[p] := 0;
    entry[p].target := Source(p);
    entry[p].hold := false;
    entry[p].ack_owed := false;
    undefine entry[p].ack_epoch;
    ClearQueue(entry[p].waiting);
    slot[p].phase := WAITING;
    slot[p].invalidate_sent := false;
    slot[p].invalidate_done := false;
    slot[p].flushed := false;
    undefine slot[p].before_count;
    slot[p].drain := DRAIN_NONE;
    undefine slot[p].drain_count;
    undefine slot[p].snapshot;
    ClearQueue(slot[p].held);
  end;
  for x : Phys do
    if x < PAGES then
      memory[x] := 0;
    else
      memory[x] := GARBAGE;
    end;
    owner[x] := x < PAGES;
  end;
  ClearQueue(mmu_out);
  ClearQueue(replay_store);
  requests.count := 0;
  undefine requests.item;
  acks.count := 0;
  undefine acks.item;
  ClearQueue(pipe);
  ClearQueue(fabric);
  held_total := 0;
  epoch := false;
  aborting := false;
  abort_sent := false;
  reset_done := false;
end;

-- ----------------------------------------------------------------------------
-- Access stream
-- ----------------------------------------------------------------------------

ruleset p : PageId; w : boolean do
  rule "issue access"
    next_access <= ACCESSES
  ==>
  var
    a : AccId;
  begin
    a := next_access;
    access[a].page := p;
    access[a].write := w;
    access[a].landed := false;
    access[a].lost := false;
    if w then
      access[a].expect := a;
      last_write[p] := a;
    else
      access[a].expect := last_write[p];
    end;
    Push(entry[p].waiting, a, QMAX);
    next_access := next_access + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- MMU
-- ----------------------------------------------------------------------------

ruleset p : PageId do
  rule "mmu translates"
    !entry[p].hold & entry[p].waiting.count > 0 & mmu_out.count < MMU_OUT
  ==>
  var
    a : AccId;
  begin
    a := entry[p].waiting.item[0];
    Pop(entry[p].waiting);
    access[a].phys := entry[p].target;
    Push(mmu_out, a, MMU_OUT);
  end;

  -- Old translations are counted as long as they wait for acc_in.
  rule "mmu reports old translations taken"
    entry[p].ack_owed & acks.count < MSG_DEPTH
    & (FAULT_ACK_EARLY | !QueueHasPage(mmu_out, p))
  ==>
  begin
    if SPLIT_ACK then
      SendAck(FLUSHED, p, entry[p].ack_epoch);
    else
      SendAck(INVALIDATE_DONE, p, entry[p].ack_epoch);
    end;
    entry[p].ack_owed := false;
    undefine entry[p].ack_epoch;
  end;
end;

rule "mmu takes request"
  requests.count > 0 & acks.count < MSG_DEPTH
==>
var
  r : Message;
begin
  r := requests.item[0];
  PopMessage(requests);
  switch r.kind
  case INVALIDATE:
    assert !entry[r.page].hold "invalidate of an entry already held";
    entry[r.page].hold := true;
    entry[r.page].ack_owed := true;
    entry[r.page].ack_epoch := r.epoch;
    if SPLIT_ACK then
      SendAck(INVALIDATE_DONE, r.page, r.epoch);
    end;
  case WRITE_ENTRY:
    assert entry[r.page].hold "entry written while not held";
    entry[r.page].target := Destination(r.page);
    SendAck(ENTRY_WRITTEN, r.page, r.epoch);
  case RELEASE:
    assert entry[r.page].hold "release of an entry not held";
    entry[r.page].hold := false;
  case ABORT:
    for q : PageId do
      entry[q].hold := false;
      entry[q].ack_owed := false;
      undefine entry[q].ack_epoch;
    end;
    SendAck(ABORT_DONE, 0, r.epoch);
  else
    error "acknowledgement on the request port";
  end;
end;

-- ----------------------------------------------------------------------------
-- acc_in, acc_out and the fabric
-- ----------------------------------------------------------------------------

rule "acc_in takes a new translation"
  mmu_out.count > 0 & AcceptReady()
  & (!REPLAY_FIRST | replay_store.count = 0)
==>
var
  a : AccId;
begin
  a := mmu_out.item[0];
  Pop(mmu_out);
  Accept(a);
end;

rule "acc_in takes a replayed access"
  replay_store.count > 0 & AcceptReady()
==>
var
  a : AccId;
begin
  cover "replay taken while a new translation waits" mmu_out.count > 0;
  a := replay_store.item[0];
  Pop(replay_store);
  Accept(a);
end;

rule "acc_out"
  pipe.count > 0 & fabric.count < FABRIC
==>
var
  a : AccId;
begin
  a := pipe.item[0];
  Pop(pipe);
  Push(fabric, a, FABRIC);
  for p : PageId do
    if !isundefined(slot[p].before_count) then
      if slot[p].before_count > 0 then
        slot[p].before_count := slot[p].before_count - 1;
      end;
    end;
  end;
end;

rule "access lands"
  fabric.count > 0
==>
var
  a : AccId;
  p : PageId;
begin
  a := fabric.item[0];
  Pop(fabric);
  p := access[a].page;

  assert owner[access[a].phys] "ownership: access lands on a page without the data";
  assert a > last_landed[p] "order: access overtakes an earlier one to its address";
  if access[a].write then
    memory[access[a].phys] := a;
    current[p] := a;
    owner[Source(p)] := Source(p) = access[a].phys;
    owner[Destination(p)] := Destination(p) = access[a].phys;
  elsif !tainted[p] then
    assert memory[access[a].phys] = access[a].expect "data: read returns a stale value";
  end;
  last_landed[p] := a;
  access[a].landed := true;

  for q : PageId do
    if slot[q].phase = ACTIVE then
      if slot[q].drain = DRAIN_WAIT then
        if slot[q].drain_count > 0 then
          slot[q].drain_count := slot[q].drain_count - 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- PME page steps
-- ----------------------------------------------------------------------------

ruleset p : PageId do
  rule "tag becomes active"
    slot[p].phase = WAITING & !aborting
    & (p = 0 | slot[p-1].phase != WAITING)
  ==>
  begin
    slot[p].phase := ACTIVE;
    slot[p].before_count := pipe.count;
  end;

  rule "send invalidate"
    TagActive(p) & !slot[p].invalidate_sent & requests.count < MSG_DEPTH
  ==>
  begin
    SendRequest(INVALIDATE, p);
    slot[p].invalidate_sent := true;
  end;

  rule "raise drain"
    slot[p].phase = ACTIVE & slot[p].drain = DRAIN_NONE
    & (FAULT_NO_DRAIN | slot[p].before_count = 0)
    & slot[p].invalidate_done
  ==>
  begin
    slot[p].drain := DRAIN_WAIT;
    cover "drain waits for an access behind acc_out" fabric.count > 0;
    if FAULT_NO_DRAIN then
      slot[p].drain_count := 0;
    else
      slot[p].drain_count := fabric.count;
    end;
  end;

  rule "drain taken"
    slot[p].phase = ACTIVE & slot[p].drain = DRAIN_WAIT & slot[p].drain_count = 0
  ==>
  begin
    slot[p].drain := DRAIN_DONE;
    undefine slot[p].drain_count;
  end;

  rule "copy reads source"
    slot[p].phase = ACTIVE & slot[p].drain = DRAIN_DONE
    & (p = 0 | (slot[p-1].phase != WAITING & slot[p-1].phase != ACTIVE))
  ==>
  begin
    slot[p].snapshot := memory[Source(p)];
    owner[Source(p)] := false;
    slot[p].phase := COPYING;
    undefine slot[p].before_count;
  end;

  rule "copy writes destination"
    slot[p].phase = COPYING
  ==>
  begin
    memory[Destination(p)] := slot[p].snapshot;
    undefine slot[p].snapshot;
    owner[Destination(p)] := true;
    slot[p].phase := COPIED;
  end;

  rule "send write entry"
    slot[p].phase = COPIED & requests.count < MSG_DEPTH
  ==>
  begin
    SendRequest(WRITE_ENTRY, p);
    slot[p].phase := REWRITE;
  end;

  rule "replay header"
    slot[p].phase = RELEASED & slot[p].held.count > 0
    & replay_store.count < REPLAY_STORE
    & (!FAULT_SHARED_STORE | mmu_out.count + replay_store.count < MMU_OUT)
  ==>
  var
    a    : AccId;
    last : boolean;
  begin
    a := slot[p].held.item[0];
    Pop(slot[p].held);
    held_total := held_total - 1;
    last := slot[p].held.count = 0 & slot[p].flushed;

    assert entry[p].hold "replay of a page whose hold has ended";
    access[a].phys := entry[p].target;
    Push(replay_store, a, REPLAY_STORE);
    if last | FAULT_LAST_ON_FIRST then
      entry[p].hold := false;
    end;
    if last then
      ClearSlot(p);
    end;
  end;

  -- A list that emptied before the end is closed by a release request.
  rule "send release"
    slot[p].phase = RELEASED & slot[p].held.count = 0 & slot[p].flushed
    & requests.count < MSG_DEPTH
  ==>
  begin
    SendRequest(RELEASE, p);
    ClearSlot(p);
  end;
end;

rule "PME takes acknowledgement"
  acks.count > 0
==>
var
  k : Message;
begin
  k := acks.item[0];
  PopMessage(acks);
  if k.epoch = epoch then
    switch k.kind
    case INVALIDATE_DONE:
      if !TagActive(k.page) then
        error "invalidate acknowledgement for an idle slot";
      end;
      assert slot[k.page].invalidate_sent & !slot[k.page].invalidate_done
             "unexpected invalidate acknowledgement";
      slot[k.page].invalidate_done := true;
      slot[k.page].flushed := !SPLIT_ACK;
    case FLUSHED:
      if !TagActive(k.page) then
        error "flush report for an idle slot";
      end;
      assert SPLIT_ACK & slot[k.page].invalidate_done & !slot[k.page].flushed
             "unexpected flush report";
      slot[k.page].flushed := true;
    case ENTRY_WRITTEN:
      assert slot[k.page].phase = REWRITE "unexpected entry-written acknowledgement";
      slot[k.page].phase := RELEASED;
    case ABORT_DONE:
      assert aborting & abort_sent "unexpected abort acknowledgement";
      aborting := false;
      abort_sent := false;
    else
      error "request on the acknowledgement port";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Traffic is stopped for the reset, so no translated access is waiting
-- for acc_in unless RESET_ANYTIME is set.
rule "core reset"
  !reset_done & (RESET_ANYTIME | mmu_out.count = 0)
==>
begin
  cover "core reset with a hold outstanding"
    exists p : PageId do entry[p].hold end;
  for i := 0 to QMAX-1 do
    if i < pipe.count then
      access[pipe.item[i]].lost := true;
    end;
  end;
  for p : PageId do
    for i := 0 to QMAX-1 do
      if i < slot[p].held.count then
        access[slot[p].held.item[i]].lost := true;
      end;
    end;
  end;
  for a : AccId do
    if !isundefined(access[a].lost) then
      if access[a].lost & access[a].write then
        tainted[access[a].page] := true;
      end;
    end;
  end;

  -- Every copy of a page that holds its latest write owns it again
  for p : PageId do
    ClearSlot(p);
    owner[Source(p)] := memory[Source(p)] = current[p];
    owner[Destination(p)] := memory[Destination(p)] = current[p];
  end;
  ClearQueue(pipe);
  held_total := 0;
  epoch := !epoch;
  aborting := !FAULT_NO_ABORT;
  abort_sent := false;
  reset_done := true;
end;

rule "send abort"
  aborting & !abort_sent & requests.count < MSG_DEPTH
==>
begin
  SendRequest(ABORT, 0);
  abort_sent := true;
end;

-- ----------------------------------------------------------------------------
-- Quiescence and checks
-- ----------------------------------------------------------------------------

function AllDone() : boolean;
begin
  if next_access <= ACCESSES then
    return false;
  end;
  for a : AccId do
    if !access[a].landed & !access[a].lost then
      return false;
    end;
  end;
  for p : PageId do
    if slot[p].phase != ENDED | entry[p].hold | entry[p].ack_owed then
      return false;
    end;
  end;
  return requests.count = 0 & acks.count = 0 & !aborting;
end;

rule "quiescent"
  AllDone()
==>
begin
end;

cover "acc_in closed by the reserve while a released page replays"
  held_total + RESERVE >= HELD
  & exists p : PageId do slot[p].phase = RELEASED & slot[p].held.count > 0 end;

invariant "data: the page holding the data has every write"
  AllDone() ->
  forall p : PageId do
    tainted[p]
    | (owner[entry[p].target] & memory[entry[p].target] = last_write[p])
  end;

invariant "ownership: migration ends at the destination"
  (AllDone() & !reset_done) ->
  forall p : PageId do
    owner[Destination(p)] & !owner[Source(p)]
    & entry[p].target = Destination(p)
  end;

function HeldSum() : 0..PAGES*QMAX;
var
  sum : 0..PAGES*QMAX;
begin
  sum := 0;
  for p : PageId do
    sum := sum + slot[p].held.count;
  end;
  return sum;
end;

invariant "held count matches the lists"
  held_total = HeldSum();

liveness "quiescence is reachable"
  AllDone();
