-- Mynah-NTX port, tracker and egress pipeline

const
  -- run: 1 ports and banks, 2 egress, 3 bank fairness, 4 stray writes, 5 drain
  RUN : 1;

  -- core rules taken as assumptions
  RULE_COMMIT_ORDER : true;
  RULE_SQUASH_AFTER_WRITES : true;
  RULE_WORDS_BELOW_LENGTH : true;

  SLOTS : 2;
  WORDS : 2;
  BANKS : 2;
  PORT_CREDITS : 2;
  STORE_BUFFER : 2;
  GRANT_WAIT_LIMIT : 4;

  -- Port 0 is core 0 in full. The other ports are seen only as bank requests,
  -- and the other cores' messages only as queue heads at the egress.
  OTHER_PORTS : RUN = 3 ? 2 : 1;
  PORTS : OTHER_PORTS + 1;
  OTHER_PORT_REQUESTS : RUN = 1 | RUN = 3;
  OTHER_CORE_MESSAGES : RUN = 2;
  MESH_CREDITS : RUN = 2 ? 4 : 2;

  -- the final liveness pass of the checker is too slow for the larger runs
  CHECK_LIVENESS : RUN = 5;

  -- core 0 only writes slots that it holds, which keeps the banks busy
  CORE_STREAMS_WRITES : RUN = 3;

  -- core 0 may also send writes to slots that it does not hold
  STRAY_WRITES : RUN = 4;

  -- core 0 may leave a word out, so that its commit waits for a squash
  SHORT_MESSAGES : RUN = 5;

  WRITE_CHOICES : SLOTS * WORDS;
  ORDER_CHOICES : RULE_COMMIT_ORDER ? 1 : 2 * SLOTS;
  STRAY_CHOICES : STRAY_WRITES ? SLOTS * WORDS : 0;
  KEEPS_RULES : RULE_WORDS_BELOW_LENGTH & RULE_SQUASH_AFTER_WRITES & !STRAY_WRITES;
  OTHER_CHOICES : OTHER_PORTS = 1 ? BANKS + 1 : (BANKS + 1) * (BANKS + 1);

type
  PortId : 0..PORTS-1;
  OtherPort : 1..PORTS-1;
  Slot : 0..SLOTS-1;
  Word : 0..WORDS-1;
  Length : 1..WORDS;
  Bank : 0..BANKS-1;
  Credit : 0..PORT_CREDITS;
  FifoIndex : 0..PORT_CREDITS-1;
  Wait : 0..GRANT_WAIT_LIMIT;
  Choice : 0..WRITE_CHOICES + ORDER_CHOICES + STRAY_CHOICES;
  Op : enum { WRITE, COMMIT, SQUASH };

  -- core side
  Phase : enum { IDLE, OPEN, GIVEN, SQUASHED };
  CoreSlot : record
    phase : Phase;
    owed : 0..2;
    len : Length;
    short : boolean;
    pending : array [Word] of boolean;
  end;

  Order : record
    op : Op;
    slot : Slot;
    len : Length;
  end;

  CoreState : record
    slot : array [Slot] of CoreSlot;
    order : array [0..2*SLOTS-1] of Order;
    order_count : 0..2*SLOTS;
    commits : array [0..SLOTS-1] of Slot;
    commit_count : 0..SLOTS;
    credits : Credit;
  end;

  -- port
  Status : enum { WAIT, GRANT, DENY, LOST, DONE };
  Entry : record
    op : Op;
    slot : Slot;
    word : Word;
    len : Length;
    stray : boolean;
    status : Status;
    wait : Wait;
  end;

  -- tracker
  SlotState : enum { FREE, COMMITTED, LEAVING };
  SquashState : enum { NONE, DROP, OWED };
  SlotTrack : record
    state : SlotState;
    mask : array [Word] of boolean;
    len : Length;
    squash : SquashState;
    commit_return : boolean;
    squash_return : boolean;
  end;

  -- egress
  Read : record
    valid : boolean;
    own : boolean;
    slot : Slot;
    len : Length;
  end;
  Flit : enum { EMPTY, HEAD, TAIL };

  Ntx : record
    input_valid : boolean;
    input : Entry;
    fifo : array [FifoIndex] of Entry;
    count : Credit;
    credit_due : Credit;
    credit_pulse : boolean;

    slot : array [Slot] of SlotTrack;
    queue : array [0..SLOTS-1] of Slot;
    queue_count : 0..SLOTS;
    free_valid : boolean;
    free_slot : Slot;

    pointer : array [Bank] of PortId;
    lost : array [Bank] of array [PortId] of boolean;
    other_bank : array [OtherPort] of 0..BANKS;

    other_ready : boolean;
    busy : boolean;
    last_own : boolean;
    read_head : Read;
    read_tail : Read;
    flit : array [0..2] of Flit;
    last_pins : Flit;
    mesh_credits : 0..MESH_CREDITS;
    credit_in : boolean;
    mesh_held : 0..MESH_CREDITS;
  end;

  Requests : array [Bank] of array [PortId] of boolean;
  OtherRequests : array [OtherPort] of 0..BANKS;

var
  core : CoreState;
  ntx : Ntx;

-- map the buffer of core 0 onto two banks
function BankOf(s : Slot; w : Word) : Bank;
begin
  return (s + w) % BANKS;
end;

function Complete(t : SlotTrack) : boolean;
begin
  for w : Word do
    if w < t.len & !t.mask[w] then return false; end;
  end;
  return true;
end;

-- write column of the slot state table
function TableStores(t : SlotTrack; w : Word) : boolean;
begin
  return t.state = FREE | (t.state = COMMITTED & !t.mask[w] & w < t.len);
end;

function HasPending(s : Slot) : boolean;
begin
  return exists w : Word do core.slot[s].pending[w] end;
end;

function CarriesWrite(valid : boolean; e : Entry; s : Slot) : boolean;
begin
  if !valid then return false; end;
  return e.op = WRITE & !e.stray & e.slot = s & e.status != DONE;
end;

-- stores waiting in the core's store buffer
function Buffered() : 0..SLOTS*WORDS + 2*SLOTS;
var n : 0..SLOTS*WORDS + 2*SLOTS;
begin
  n := core.order_count;
  for s : Slot do
    for w : Word do
      if core.slot[s].pending[w] then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Writes at the pins, in the input register or in the FIFO. A write that is
-- checked in this cycle sees the slot before it is freed, so it is dropped
-- if the table drops it there.
function WriteOnTheWay(s : Slot; was : Ntx; issue : -1..PORT_CREDITS-1) : boolean;
begin
  if CarriesWrite(ntx.input_valid, ntx.input, s) | CarriesWrite(was.input_valid, was.input, s) then
    return true;
  end;
  for i : FifoIndex do
    if CarriesWrite(i < was.count, was.fifo[i], s) then
      if i != issue | TableStores(was.slot[s], was.fifo[i].word) then return true; end;
    end;
  end;
  return false;
end;

function WordOnTheWay(s : Slot; w : Word) : boolean;
begin
  if CarriesWrite(ntx.input_valid, ntx.input, s) then
    if ntx.input.word = w then return true; end;
  end;
  for i : FifoIndex do
    if CarriesWrite(i < ntx.count, ntx.fifo[i], s) then
      if ntx.fifo[i].word = w then return true; end;
    end;
  end;
  return false;
end;

procedure TidyCoreSlot(s : Slot);
begin
  if core.slot[s].phase = IDLE & !HasPending(s) then
    undefine core.slot[s].len;
    undefine core.slot[s].short;
  end;
end;

-- free a slot, which must have no write of its message on the way
procedure FreeSlot(s : Slot; was : Ntx; issue : -1..PORT_CREDITS-1);
begin
  if !STRAY_WRITES then
    assert !WriteOnTheWay(s, was, issue) "slot freed while a write of its message is on the way";
  end;
  alias t : ntx.slot[s] do
    t.state := FREE;
    undefine t.len;
    t.squash := NONE;
    for w : Word do t.mask[w] := false; end;
  end;
end;

procedure OweCommitReturn(s : Slot);
begin
  assert !ntx.slot[s].commit_return "commit return owed twice";
  ntx.slot[s].commit_return := true;
end;

procedure OweSquashReturn(s : Slot);
begin
  assert !ntx.slot[s].squash_return "squash return owed twice";
  ntx.slot[s].squash_return := true;
end;

procedure TakeCommitOrder(s : Slot);
begin
  assert core.commit_count > 0 & core.commits[0] = s "messages of one core leave in commit order";
  core.commit_count := core.commit_count - 1;
  for i := 0 to SLOTS-2 do
    if i < core.commit_count then core.commits[i] := core.commits[i+1]; end;
  end;
  undefine core.commits[core.commit_count];
end;

procedure PopQueue();
begin
  ntx.queue_count := ntx.queue_count - 1;
  for i := 0 to SLOTS-2 do
    if i < ntx.queue_count then ntx.queue[i] := ntx.queue[i+1]; end;
  end;
  undefine ntx.queue[ntx.queue_count];
end;

-- check word w of a message as the egress reads it
procedure CheckRead(r : Read; w : Word; t : SlotTrack);
begin
  if r.own then
    assert t.state = LEAVING "egress reads a slot that is not leaving";
    if w < r.len then
      assert t.mask[w] "egress reads a word that was not stored";
    end;
    assert r.len = core.slot[r.slot].len "message carries the length the core committed";
  end;
end;

function CountInFlight(s : Slot) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i := 0 to 2*SLOTS-1 do
    if i < core.order_count then
      if core.order[i].slot = s then n := n + 1; end;
    end;
  end;
  if ntx.input_valid then
    if ntx.input.op != WRITE & ntx.input.slot = s then n := n + 1; end;
  end;
  for i : FifoIndex do
    if i < ntx.count then
      if ntx.fifo[i].op != WRITE & ntx.fifo[i].slot = s then n := n + 1; end;
    end;
  end;
  alias t : ntx.slot[s] do
    if t.state != FREE then n := n + 1; end;
    if t.squash != NONE then n := n + 1; end;
    if t.commit_return then n := n + 1; end;
    if t.squash_return then n := n + 1; end;
  end;
  if ntx.free_valid then
    if ntx.free_slot = s then n := n + 1; end;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  if core.order_count != 0 | core.credits != PORT_CREDITS then return false; end;
  if ntx.input_valid | ntx.count != 0 | ntx.credit_due != 0 | ntx.credit_pulse then
    return false;
  end;
  if ntx.queue_count != 0 | ntx.free_valid | ntx.other_ready then return false; end;
  for s : Slot do
    if HasPending(s) | core.slot[s].owed != 0 then return false; end;
    if ntx.slot[s].state != FREE | ntx.slot[s].commit_return | ntx.slot[s].squash_return then
      return false;
    end;
  end;
  if ntx.read_head.valid | ntx.read_tail.valid | ntx.mesh_held != 0 | ntx.credit_in then
    return false;
  end;
  return forall i : 0..2 do ntx.flit[i] = EMPTY end;
end;

-- core stores at the pins

function CanPresent(k : Choice) : boolean;
var i : 0..2*SLOTS;
    s : Slot;
begin
  if k = 0 then
    return !exists j : Choice do j != 0 & CanPresent(j) end;
  end;
  if core.credits = 0 then return false; end;

  if k <= WRITE_CHOICES then
    return core.slot[(k-1) / WORDS].pending[(k-1) % WORDS];
  end;

  if k <= WRITE_CHOICES + ORDER_CHOICES then
    i := k - WRITE_CHOICES - 1;
    if i >= core.order_count then return false; end;
    s := core.order[i].slot;
    if core.order[i].op = SQUASH & RULE_SQUASH_AFTER_WRITES & HasPending(s) then
      return false;
    end;

    -- out of order, a commit may pass only commits of other slots
    for j := 0 to 2*SLOTS-1 do
      if j < i then
        if core.order[j].op != COMMIT | core.order[j].slot = s | core.order[i].op != COMMIT then
          return false;
        end;
      end;
    end;
    return true;
  end;

  -- one stray write at a time
  if ntx.input_valid then
    if ntx.input.stray then return false; end;
  end;
  return !exists i : FifoIndex do i < ntx.count & ntx.fifo[i].stray end;
end;

procedure Present(k : Choice);
var i : 0..2*SLOTS;
    s : Slot;
    w : Word;
begin
  undefine ntx.input;
  ntx.input_valid := k != 0;
  if k = 0 then return; end;

  core.credits := core.credits - 1;
  ntx.input.status := WAIT;
  ntx.input.stray := false;

  if k <= WRITE_CHOICES then
    s := (k-1) / WORDS;
    w := (k-1) % WORDS;
    ntx.input.op := WRITE;
    ntx.input.slot := s;
    ntx.input.word := w;
    core.slot[s].pending[w] := false;
    TidyCoreSlot(s);

  elsif k <= WRITE_CHOICES + ORDER_CHOICES then
    i := k - WRITE_CHOICES - 1;
    ntx.input.op := core.order[i].op;
    ntx.input.slot := core.order[i].slot;
    if ntx.input.op = COMMIT then ntx.input.len := core.order[i].len; end;
    for j := 0 to 2*SLOTS-2 do
      if j >= i then core.order[j] := core.order[j+1]; end;
    end;
    undefine core.order[2*SLOTS-1];
    core.order_count := core.order_count - 1;

  else
    i := k - WRITE_CHOICES - ORDER_CHOICES - 1;
    ntx.input.op := WRITE;
    ntx.input.slot := i / WORDS;
    ntx.input.word := i % WORDS;
    ntx.input.stray := true;
  end;
end;

procedure ReturnToCore(s : Slot);
begin
  alias held : core.slot[s] do
    assert held.owed > 0 "return of a slot the core holds";
    held.owed := held.owed - 1;
    if held.owed = 0 then
      held.phase := IDLE;
      TidyCoreSlot(s);
    end;
  end;
end;

-- port issue

function InFlight(e : Entry) : boolean;
begin
  return e.status = GRANT | e.status = DENY | e.status = LOST;
end;

-- The port sees the grant of last cycle's request only after it has chosen
-- this cycle's operation, so that request still counts as outstanding here.
-- A denied write is therefore issued again one cycle after the younger one.
function IssueIndex(was : Ntx) : -1..PORT_CREDITS-1;
var outstanding : 0..PORT_CREDITS;
    e : Entry;
begin
  outstanding := 0;
  for i : FifoIndex do
    if i < was.count then
      if InFlight(was.fifo[i]) then outstanding := outstanding + 1; end;
    end;
  end;

  for i : FifoIndex do
    if i < was.count then
      e := was.fifo[i];
      if e.status = LOST | e.status = WAIT then
        if e.op != WRITE then
          if i = 0 then return i; else return -1; end;
        end;
        if e.status = WAIT & outstanding >= 2 then return -1; end;
        for j : FifoIndex do
          if j < was.count & j != i then
            if was.fifo[j].op = WRITE & InFlight(was.fifo[j])
               & BankOf(was.fifo[j].slot, was.fifo[j].word) = BankOf(e.slot, e.word) then
              return -1;
            end;
          end;
        end;
        return i;
      end;
    end;
  end;
  return -1;
end;

-- take a commit or a squash into the tracker
procedure TakeOrder(e : Entry; was : Ntx; issue : -1..PORT_CREDITS-1);
begin
  alias old : was.slot[e.slot] do
    if e.op = COMMIT then
      assert old.state = FREE & old.squash = NONE "commit of a slot that the NTX still holds";
      assert ntx.queue_count < SLOTS "commit queue overflow";
      ntx.slot[e.slot].state := COMMITTED;
      ntx.slot[e.slot].len := e.len;
      ntx.queue[ntx.queue_count] := e.slot;
      ntx.queue_count := ntx.queue_count + 1;
    else
      assert old.squash = NONE & !old.squash_return "second squash before its return";
      if old.state = FREE then
        FreeSlot(e.slot, was, issue);
        OweSquashReturn(e.slot);
      elsif old.state = COMMITTED & !Complete(old) then
        ntx.slot[e.slot].squash := DROP;
      elsif old.state = LEAVING & was.read_tail.valid & was.read_tail.own
            & was.read_tail.slot = e.slot then
        -- the tail read frees the slot in this same cycle
        OweSquashReturn(e.slot);
      else
        ntx.slot[e.slot].squash := OWED;
      end;
    end;
  end;
end;

-- serve losers first, then round robin
function Winner(b : Bank; request : Requests; was : Ntx) : -1..PORTS-1;
var port : PortId;
    losers : boolean;
begin
  losers := exists x : PortId do request[b][x] & was.lost[b][x] end;
  for i := 0 to PORTS-1 do
    port := (was.pointer[b] + i) % PORTS;
    if request[b][port] & (!losers | was.lost[b][port]) then
      return port;
    end;
  end;
  return -1;
end;

-- one clock cycle

procedure Clock(k : Choice; other : OtherRequests; ready : boolean; mesh_credit : boolean);
var was : Ntx;
    request : Requests;
    issue : -1..PORT_CREDITS-1;
    taken : boolean;
    winner : -1..PORTS-1;
    popped : Credit;
    fifo : array [FifoIndex] of Entry;
    count : Credit;
    picked : boolean;
    own_first : boolean;
    head : Slot;
    return_valid : boolean;
    return_slot : Slot;
begin
  was := ntx;
  issue := IssueIndex(was);

  -- take the pulses and present the core's store
  if was.credit_pulse then
    assert core.credits < PORT_CREDITS "more credits returned than used";
    core.credits := core.credits + 1;
  end;
  if was.free_valid then
    ReturnToCore(was.free_slot);
  end;
  Present(k);

  -- send the flit at the pins and count mesh credits
  if was.flit[2] = TAIL then
    assert was.last_pins = HEAD "tail flit follows its head";
  end;
  if was.last_pins = HEAD then
    assert was.flit[2] = TAIL "head and tail leave back to back";
  end;
  ntx.last_pins := was.flit[2];
  if was.flit[2] != EMPTY then
    assert ntx.mesh_held < MESH_CREDITS "flit sent without a mesh credit";
    ntx.mesh_held := ntx.mesh_held + 1;
  end;
  if mesh_credit then
    ntx.mesh_held := ntx.mesh_held - 1;
  end;
  ntx.credit_in := mesh_credit;
  if was.credit_in then
    assert ntx.mesh_credits < MESH_CREDITS "mesh credit counter overflow";
    ntx.mesh_credits := ntx.mesh_credits + 1;
  end;
  ntx.flit[2] := was.flit[1];
  ntx.flit[1] := was.flit[0];
  ntx.flit[0] := EMPTY;

  -- read the tail and free the slot
  undefine ntx.read_tail;
  ntx.read_tail.valid := false;
  if was.read_tail.valid then
    ntx.flit[0] := TAIL;
    if was.read_tail.own then
      alias s : was.read_tail.slot do
        CheckRead(was.read_tail, 1, was.slot[s]);
        if was.slot[s].squash = OWED then OweSquashReturn(s); end;
        FreeSlot(s, was, issue);
        OweCommitReturn(s);
      end;
    end;
  end;

  -- read the head
  if was.read_head.valid then
    assert !was.read_tail.valid "head and tail reads in one cycle";
    if was.read_head.own then
      CheckRead(was.read_head, 0, was.slot[was.read_head.slot]);
    end;
    ntx.flit[0] := HEAD;
    ntx.read_tail := was.read_head;
  end;

  -- drop a squashed message at the queue head
  if was.queue_count > 0 then
    head := was.queue[0];
    if was.slot[head].squash = DROP then
      TakeCommitOrder(head);
      FreeSlot(head, was, issue);
      OweCommitReturn(head);
      OweSquashReturn(head);
      PopQueue();
    end;
  end;

  -- pick a message, round robin between core 0 and the others
  undefine ntx.read_head;
  ntx.read_head.valid := false;
  picked := false;
  if !was.busy & was.mesh_credits >= 2 then
    own_first := !was.last_own | !was.other_ready;
    if own_first & was.queue_count > 0 then
      head := was.queue[0];
      if was.slot[head].state = COMMITTED & was.slot[head].squash != DROP
         & Complete(was.slot[head]) then
        picked := true;
        TakeCommitOrder(head);
        ntx.slot[head].state := LEAVING;
        ntx.read_head.valid := true;
        ntx.read_head.own := true;
        ntx.read_head.slot := head;
        ntx.read_head.len := was.slot[head].len;
        PopQueue();
        ntx.last_own := true;
      end;
    end;
    if !picked & was.other_ready then
      picked := true;
      ntx.read_head.valid := true;
      ntx.read_head.own := false;
      ntx.last_own := false;
    end;
    if picked then
      ntx.mesh_credits := ntx.mesh_credits - 2;
    end;
  end;
  ntx.busy := picked;
  ntx.other_ready := (was.other_ready & !(picked & !ntx.read_head.own)) | ready;

  -- issue one operation and check a write against its slot
  for b : Bank do
    for x : PortId do request[b][x] := false; end;
  end;
  taken := false;
  if issue >= 0 then
    alias e : ntx.fifo[issue] do
      if e.op = WRITE then
        if e.status = WAIT then e.wait := 0; end;
        if TableStores(was.slot[e.slot], e.word) then
          request[BankOf(e.slot, e.word)][0] := true;
        else
          assert !KEEPS_RULES "write that the slot state does not expect";
          e.status := DONE;
          undefine e.wait;
        end;
      else
        TakeOrder(e, was, issue);
        taken := true;
      end;
    end;
  end;
  for x : OtherPort do
    if other[x] < BANKS then request[other[x]][x] := true; end;
    ntx.other_bank[x] := other[x];
  end;

  -- arbitrate each bank
  for b : Bank do
    winner := Winner(b, request, was);
    if winner >= 0 then
      ntx.pointer[b] := (winner + 1) % PORTS;
      for x : PortId do
        if request[b][x] then ntx.lost[b][x] := x != winner; end;
      end;
    end;
  end;
  if issue >= 0 then
    alias e : ntx.fifo[issue] do
      if e.op = WRITE & e.status != DONE then
        if Winner(BankOf(e.slot, e.word), request, was) = 0 then
          e.status := GRANT;
        else
          e.status := DENY;
        end;
      end;
    end;
  end;

  -- write the SRAM and set the mask bit for last cycle's grants
  for i : FifoIndex do
    if i < was.count & i != issue then
      alias e : ntx.fifo[i] do
        if e.status = GRANT then
          assert TableStores(was.slot[e.slot], e.word)
            "a write that the state table drops reaches the buffer";
          ntx.slot[e.slot].mask[e.word] := true;
          e.status := DONE;
          undefine e.wait;
        elsif e.status = DENY then
          e.status := LOST;
        end;
      end;
    end;
  end;

  -- count the wait of writes not yet granted
  for i : FifoIndex do
    if i < was.count then
      alias e : ntx.fifo[i] do
        if e.status = DENY | e.status = LOST then
          assert e.wait < GRANT_WAIT_LIMIT "write waits too long for its bank";
          e.wait := e.wait + 1;
        end;
      end;
    end;
  end;

  -- retire in port order and write the FIFO from the input register
  popped := 0;
  count := 0;
  undefine fifo;
  for i : FifoIndex do
    if i < was.count then
      if count = 0 & (ntx.fifo[i].status = DONE | (taken & issue = i)) then
        popped := popped + 1;
      else
        fifo[count] := ntx.fifo[i];
        count := count + 1;
      end;
    end;
  end;
  if was.input_valid then
    assert count < PORT_CREDITS "store FIFO overflow";
    fifo[count] := was.input;
    count := count + 1;
  end;
  ntx.fifo := fifo;
  ntx.count := count;

  -- return credits one a cycle
  ntx.credit_due := ntx.credit_due + popped;
  ntx.credit_pulse := ntx.credit_due > 0;
  if ntx.credit_pulse then ntx.credit_due := ntx.credit_due - 1; end;

  -- return one slot a cycle, commit returns first
  return_valid := false;
  for s : Slot do
    if !return_valid & was.slot[s].commit_return then
      return_valid := true;
      return_slot := s;
      ntx.slot[s].commit_return := false;
    end;
  end;
  for s : Slot do
    if !return_valid & was.slot[s].squash_return then
      return_valid := true;
      return_slot := s;
      ntx.slot[s].squash_return := false;
    end;
  end;
  ntx.free_valid := return_valid;
  undefine ntx.free_slot;
  if return_valid then ntx.free_slot := return_slot; end;
end;

-- start

startstate
begin
  for s : Slot do
    core.slot[s].phase := IDLE;
    core.slot[s].owed := 0;
    undefine core.slot[s].len;
    undefine core.slot[s].short;
    for w : Word do core.slot[s].pending[w] := false; end;
  end;
  undefine core.order;
  core.order_count := 0;
  undefine core.commits;
  core.commit_count := 0;
  core.credits := PORT_CREDITS;

  undefine ntx;
  ntx.input_valid := false;
  ntx.count := 0;
  ntx.credit_due := 0;
  ntx.credit_pulse := false;
  for s : Slot do
    ntx.slot[s].state := FREE;
    ntx.slot[s].squash := NONE;
    for w : Word do ntx.slot[s].mask[w] := false; end;
    ntx.slot[s].commit_return := false;
    ntx.slot[s].squash_return := false;
  end;
  ntx.queue_count := 0;
  ntx.free_valid := false;
  for b : Bank do
    ntx.pointer[b] := 0;
    for x : PortId do ntx.lost[b][x] := false; end;
  end;
  for x : OtherPort do ntx.other_bank[x] := BANKS; end;
  ntx.other_ready := false;
  ntx.busy := false;
  ntx.last_own := false;
  ntx.read_head.valid := false;
  ntx.read_tail.valid := false;
  for i := 0 to 2 do ntx.flit[i] := EMPTY; end;
  ntx.last_pins := EMPTY;
  ntx.mesh_credits := MESH_CREDITS;
  ntx.credit_in := false;
  ntx.mesh_held := 0;
end;

-- core program

ruleset s : Slot; w : Word do
  rule "core writes a slot that it holds"
    CORE_STREAMS_WRITES & s = 0 & core.slot[s].phase = IDLE & core.slot[s].owed = 0
    & !core.slot[s].pending[w] & Buffered() < STORE_BUFFER
  ==>
    core.slot[s].pending[w] := true;
  end;
end;

ruleset s : Slot; l : Length; skip : -1..WORDS-1; extra : boolean do
  rule "core starts a message"
    !CORE_STREAMS_WRITES & core.slot[s].phase = IDLE & core.slot[s].owed = 0 & !HasPending(s)
    & Buffered() + l + (extra ? 1 : 0) <= STORE_BUFFER
    & skip < l & (skip >= 0 -> SHORT_MESSAGES)
    & (extra -> (!RULE_WORDS_BELOW_LENGTH & l < WORDS))
  ==>
    core.slot[s].phase := OPEN;
    core.slot[s].len := l;
    core.slot[s].short := skip >= 0;
    for w : Word do
      core.slot[s].pending[w] := (w < l & w != skip) | extra;
    end;
  end;
end;

ruleset s : Slot do
  rule "core commits"
    core.slot[s].phase = OPEN & Buffered() < STORE_BUFFER
  ==>
    alias count : core.order_count do
      core.order[count].op := COMMIT;
      core.order[count].slot := s;
      core.order[count].len := core.slot[s].len;
      count := count + 1;
    end;
    core.commits[core.commit_count] := s;
    core.commit_count := core.commit_count + 1;
    core.slot[s].owed := core.slot[s].owed + 1;
    core.slot[s].phase := GIVEN;
  end;

  rule "core squashes"
    !CORE_STREAMS_WRITES & core.slot[s].phase != SQUASHED & Buffered() < STORE_BUFFER
  ==>
    alias count : core.order_count do
      core.order[count].op := SQUASH;
      core.order[count].slot := s;
      count := count + 1;
    end;
    core.slot[s].owed := core.slot[s].owed + 1;
    core.slot[s].phase := SQUASHED;
  end;
end;

-- clock

function OtherRequest(o : 0..OTHER_CHOICES-1; x : OtherPort) : 0..BANKS;
begin
  if x = 1 then return o % (BANKS + 1); else return o / (BANKS + 1); end;
end;

-- a port never requests one bank in two cycles running
function OtherMayRequest(o : 0..OTHER_CHOICES-1) : boolean;
var b : 0..BANKS;
begin
  for x : OtherPort do
    b := OtherRequest(o, x);
    if b != BANKS & b = ntx.other_bank[x] then return false; end;
  end;
  return true;
end;

ruleset k : Choice; o : 0..OTHER_CHOICES-1; ready : boolean; mesh_credit : boolean do
  rule "clock"
    (mesh_credit -> ntx.mesh_held > 0)
    & (ready -> (OTHER_CORE_MESSAGES & !ntx.other_ready))
    & (o = OTHER_CHOICES - 1 | (OTHER_PORT_REQUESTS & OtherMayRequest(o)))
    & CanPresent(k)
  ==>
  var other : OtherRequests;
  begin
    for x : OtherPort do other[x] := OtherRequest(o, x); end;
    Clock(k, other, ready, mesh_credit);
  end;
end;

-- properties

invariant "core holds only slots that the NTX has freed"
  forall s : Slot do
    core.slot[s].owed = 0 ->
      (ntx.slot[s].state = FREE & ntx.slot[s].squash = NONE
       & !ntx.slot[s].commit_return & !ntx.slot[s].squash_return)
  end;

invariant "one return per accepted commit and per squash"
  forall s : Slot do
    core.slot[s].owed = CountInFlight(s)
  end;

invariant "store credits are conserved"
  core.credits + (ntx.input_valid ? 1 : 0) + ntx.count + ntx.credit_due
    + (ntx.credit_pulse ? 1 : 0) = PORT_CREDITS;

invariant "mesh credits are conserved"
  ntx.mesh_credits + (ntx.read_head.valid ? 2 : 0) + (ntx.read_tail.valid ? 1 : 0)
    + (ntx.flit[0] != EMPTY ? 1 : 0) + (ntx.flit[1] != EMPTY ? 1 : 0)
    + (ntx.flit[2] != EMPTY ? 1 : 0) + ntx.mesh_held + (ntx.credit_in ? 1 : 0)
    = MESH_CREDITS;

-- A core squash could hide a message that waits for ever, so this is checked
-- as a safety property instead of by liveness.
invariant "a committed message that is not complete has its words on the way"
  forall s : Slot do
    (ntx.slot[s].state = COMMITTED & ntx.slot[s].squash = NONE & !core.slot[s].short) ->
      forall w : Word do
        (w < ntx.slot[s].len & !ntx.slot[s].mask[w]) ->
          (core.slot[s].pending[w] | WordOnTheWay(s, w))
      end
  end;

liveness "every message leaves or is dropped and the core gets its slots back"
  !CHECK_LIVENESS | Quiet();

-- each cover is required only in the runs that can reach it

cover "commit waits for its words"
  CORE_STREAMS_WRITES
  | exists s : Slot do ntx.slot[s].state = COMMITTED & !Complete(ntx.slot[s]) end;

cover "younger write stored ahead of a denied one"
  !OTHER_PORT_REQUESTS
  | (ntx.count = 2 & InFlight(ntx.fifo[0]) & ntx.fifo[1].op = WRITE
     & ntx.fifo[1].status = DONE);

cover "write waits the longest time for its bank"
  RUN != 3
  | exists i : FifoIndex do
      i < ntx.count & (ntx.fifo[i].status = DENY | ntx.fifo[i].status = LOST)
      & ntx.fifo[i].wait = GRANT_WAIT_LIMIT
    end;

cover "other core's message picked ahead of a ready one of core 0"
  !OTHER_CORE_MESSAGES
  | (ntx.read_head.valid & !ntx.read_head.own & ntx.queue_count > 0
     & ntx.slot[ntx.queue[0]].state = COMMITTED & Complete(ntx.slot[ntx.queue[0]]));

cover "tail read and the next pick in one cycle"
  !OTHER_CORE_MESSAGES | (ntx.read_head.valid & ntx.flit[0] = TAIL);

cover "squashed message dropped at the queue head"
  !SHORT_MESSAGES
  | (ntx.queue_count > 0 & ntx.slot[ntx.queue[0]].squash = DROP);

cover "squash races a leaving message"
  CORE_STREAMS_WRITES
  | exists s : Slot do ntx.slot[s].state = LEAVING & ntx.slot[s].squash = OWED end;

cover "two returns owed for one slot"
  CORE_STREAMS_WRITES
  | exists s : Slot do ntx.slot[s].commit_return & ntx.slot[s].squash_return end;
