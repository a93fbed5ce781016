-- Mynah-NTX slot protocol messages

const
  CORES : 1;
  SLOTS : 2;
  WORDS : 2;
  PORT_CREDITS : 2;

  -- core rules taken as assumptions
  RULE_COMMIT_ORDER : true;
  RULE_SQUASH_AFTER_WRITES : true;
  RULE_WORDS_BELOW_LENGTH : true;

type
  Core : scalarset(CORES);
  Slot : scalarset(SLOTS);
  Word : 0..WORDS-1;
  Length : 1..WORDS;
  -- a word is zero or carries the tag of its message
  Data : 0..2;
  Tag : 1..2;
  Credit : 0..PORT_CREDITS;
  Owed : 0..2;
  Op : enum { WRITE, COMMIT, SQUASH };

  Store : record
    op : Op;
    slot : Slot;
    word : Word;
    len : Length;
    data : Tag;
  end;

  -- core side of one slot
  Phase : enum { IDLE, OPEN, GIVEN, SQUASHED };
  CoreSlot : record
    phase : Phase;
    owed : Owed;
    len : Length;
    tag : Tag;
    short : boolean;
    pending : array [Word] of boolean;
  end;

  CoreState : record
    slot : array [Slot] of CoreSlot;
    order : array [0..2*SLOTS-1] of Store;
    order_count : 0..2*SLOTS;
    commits : array [0..SLOTS-1] of Slot;
    commit_count : 0..SLOTS;
    credits : Credit;
  end;

  -- NTX side
  SlotState : enum { FREE, COMMITTED, LEAVING };
  SquashState : enum { NONE, DROP, OWED };
  Tracker : record
    state : SlotState;
    mask : array [Word] of boolean;
    len : Length;
    word : array [Word] of Tag;
    squash : SquashState;
    commit_return : boolean;
    squash_return : boolean;
  end;

  Port : record
    fifo : array [0..PORT_CREDITS-1] of Store;
    fifo_count : Credit;
    credit_due : Credit;
    slot : array [Slot] of Tracker;
    queue : array [0..SLOTS-1] of Slot;
    queue_count : 0..SLOTS;
  end;

var
  core : array [Core] of CoreState;
  ntx : array [Core] of Port;
  draining : boolean;

-- functions

function Complete(t : Tracker) : boolean;
begin
  for w : Word do
    if w < t.len & !t.mask[w] then
      return false;
    end;
  end;
  return true;
end;

function HasPending(c : Core; s : Slot) : boolean;
begin
  return exists w : Word do core[c].slot[s].pending[w] end;
end;

procedure TidyCoreSlot(c : Core; s : Slot);
begin
  -- keep the tag while late writes of a squashed message still wait
  if core[c].slot[s].phase = IDLE & !HasPending(c, s) then
    undefine core[c].slot[s].len;
    undefine core[c].slot[s].tag;
    undefine core[c].slot[s].short;
  end;
end;

procedure FreeSlot(var t : Tracker);
begin
  t.state := FREE;
  undefine t.len;
  for w : Word do
    t.mask[w] := false;
    undefine t.word[w];
  end;
end;

function CountInFlight(c : Core; s : Slot) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i := 0 to 2*SLOTS-1 do
    if i < core[c].order_count then
      if core[c].order[i].slot = s then n := n + 1; end;
    end;
  end;
  for i := 0 to PORT_CREDITS-1 do
    if i < ntx[c].fifo_count then
      if ntx[c].fifo[i].op != WRITE & ntx[c].fifo[i].slot = s then n := n + 1; end;
    end;
  end;
  alias t : ntx[c].slot[s] do
    if t.state != FREE then n := n + 1; end;
    if t.squash != NONE then n := n + 1; end;
    if t.commit_return then n := n + 1; end;
    if t.squash_return then n := n + 1; end;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  for c : Core do
    if core[c].order_count != 0 | core[c].credits != PORT_CREDITS then return false; end;
    if ntx[c].fifo_count != 0 | ntx[c].queue_count != 0 then return false; end;
    for s : Slot do
      if HasPending(c, s) | core[c].slot[s].owed != 0 then return false; end;
      if ntx[c].slot[s].state != FREE then return false; end;
    end;
  end;
  return true;
end;

-- form a word of the flit, zero beyond the length
function FlitWord(t : Tracker; w : Word) : Data;
begin
  if w < t.len then
    return t.word[w];
  else
    return 0;
  end;
end;

procedure TakeCommitOrder(c : Core; s : Slot);
begin
  assert core[c].commit_count > 0 & core[c].commits[0] = s
    "messages of one core leave in commit order";
  core[c].commit_count := core[c].commit_count - 1;
  for i := 0 to SLOTS-2 do
    if i < core[c].commit_count then
      core[c].commits[i] := core[c].commits[i+1];
    end;
  end;
  undefine core[c].commits[core[c].commit_count];
end;

procedure PopQueue(c : Core);
begin
  ntx[c].queue_count := ntx[c].queue_count - 1;
  for i := 0 to SLOTS-2 do
    if i < ntx[c].queue_count then
      ntx[c].queue[i] := ntx[c].queue[i+1];
    end;
  end;
  undefine ntx[c].queue[ntx[c].queue_count];
end;

-- apply one store as the slot state table says
procedure TakeStore(c : Core; st : Store);
begin
  alias t : ntx[c].slot[st.slot] do
    switch st.op
    case WRITE:
      if t.state = FREE then
        t.mask[st.word] := true;
        t.word[st.word] := st.data;
      elsif t.state = COMMITTED & !t.mask[st.word] & st.word < t.len then
        t.mask[st.word] := true;
        t.word[st.word] := st.data;
      else
        assert !(RULE_WORDS_BELOW_LENGTH & RULE_SQUASH_AFTER_WRITES)
          "write that the slot state does not expect";
      end;

    case COMMIT:
      assert t.state = FREE & t.squash = NONE & !t.commit_return
        "commit of a slot that the NTX still holds";
      t.state := COMMITTED;
      t.len := st.len;
      assert ntx[c].queue_count < SLOTS "commit queue overflow";
      ntx[c].queue[ntx[c].queue_count] := st.slot;
      ntx[c].queue_count := ntx[c].queue_count + 1;

    case SQUASH:
      assert t.squash = NONE & !t.squash_return "second squash before its return";
      if t.state = FREE then
        FreeSlot(t);
        t.squash_return := true;
      elsif t.state = COMMITTED & !Complete(t) then
        t.squash := DROP;
      else
        t.squash := OWED;
      end;
    end;
  end;
end;

-- start

startstate
begin
  draining := false;
  for c : Core do
    for s : Slot do
      core[c].slot[s].phase := IDLE;
      core[c].slot[s].owed := 0;
      undefine core[c].slot[s].len;
      undefine core[c].slot[s].tag;
      undefine core[c].slot[s].short;
      for w : Word do core[c].slot[s].pending[w] := false; end;
    end;
    for i := 0 to 2*SLOTS-1 do undefine core[c].order[i]; end;
    core[c].order_count := 0;
    for i := 0 to SLOTS-1 do undefine core[c].commits[i]; end;
    core[c].commit_count := 0;
    core[c].credits := PORT_CREDITS;

    for i := 0 to PORT_CREDITS-1 do undefine ntx[c].fifo[i]; end;
    ntx[c].fifo_count := 0;
    ntx[c].credit_due := 0;
    for s : Slot do
      FreeSlot(ntx[c].slot[s]);
      ntx[c].slot[s].squash := NONE;
      ntx[c].slot[s].commit_return := false;
      ntx[c].slot[s].squash_return := false;
    end;
    for i := 0 to SLOTS-1 do undefine ntx[c].queue[i]; end;
    ntx[c].queue_count := 0;
  end;
end;

-- core program

-- A core may leave out one word below the length, so that its commit waits
-- until the core squashes the slot. A duplicate commit looks the same.
ruleset c : Core; s : Slot; l : Length; d : Tag; skip : -1..WORDS-1; extra : boolean do
  rule "core starts a message"
    !draining & core[c].slot[s].phase = IDLE & core[c].slot[s].owed = 0
    & !HasPending(c, s) & skip < l
    & (extra -> (!RULE_WORDS_BELOW_LENGTH & l < WORDS))
  ==>
    alias held : core[c].slot[s] do
      held.phase := OPEN;
      held.len := l;
      held.tag := d;
      held.short := skip >= 0;
      for w : Word do
        held.pending[w] := (w < l & w != skip) | extra;
      end;
    end;
  end;
end;

ruleset c : Core; s : Slot do
  rule "core commits"
    !draining & core[c].slot[s].phase = OPEN
  ==>
    alias held : core[c].slot[s]; count : core[c].order_count do
      core[c].order[count].op := COMMIT;
      core[c].order[count].slot := s;
      core[c].order[count].len := held.len;
      count := count + 1;
      core[c].commits[core[c].commit_count] := s;
      core[c].commit_count := core[c].commit_count + 1;
      held.owed := held.owed + 1;
      held.phase := GIVEN;
    end;
  end;

  -- a squash after the commit is the recovery from a stuck commit
  rule "core squashes"
    core[c].slot[s].phase != SQUASHED
    & (!draining | (core[c].slot[s].phase = GIVEN & core[c].slot[s].short))
  ==>
    alias held : core[c].slot[s]; count : core[c].order_count do
      core[c].order[count].op := SQUASH;
      core[c].order[count].slot := s;
      count := count + 1;
      held.owed := held.owed + 1;
      held.phase := SQUASHED;
    end;
  end;
end;

-- drain the store buffer

ruleset c : Core; s : Slot; w : Word do
  rule "store buffer drains a write"
    core[c].slot[s].pending[w] & core[c].credits > 0
  ==>
    alias entry : ntx[c].fifo[ntx[c].fifo_count] do
      entry.op := WRITE;
      entry.slot := s;
      entry.word := w;
      entry.data := core[c].slot[s].tag;
    end;
    ntx[c].fifo_count := ntx[c].fifo_count + 1;
    core[c].credits := core[c].credits - 1;
    core[c].slot[s].pending[w] := false;
    TidyCoreSlot(c, s);
  end;
end;

ruleset c : Core; i : 0..2*SLOTS-1 do
  rule "store buffer drains a commit or squash"
    i < core[c].order_count & core[c].credits > 0
    & (i = 0
       | (!RULE_COMMIT_ORDER & core[c].order[i].op = COMMIT
          & forall j : 0..2*SLOTS-1 do
              j < i -> (core[c].order[j].op = COMMIT
                        & core[c].order[j].slot != core[c].order[i].slot)
            end))
    & (core[c].order[i].op = COMMIT | !RULE_SQUASH_AFTER_WRITES
       | !HasPending(c, core[c].order[i].slot))
  ==>
    ntx[c].fifo[ntx[c].fifo_count] := core[c].order[i];
    ntx[c].fifo_count := ntx[c].fifo_count + 1;
    core[c].credits := core[c].credits - 1;
    for j := 0 to 2*SLOTS-2 do
      if j >= i then core[c].order[j] := core[c].order[j+1]; end;
    end;
    undefine core[c].order[2*SLOTS-1];
    core[c].order_count := core[c].order_count - 1;
  end;
end;

-- take stores and return credits

ruleset c : Core do
  rule "port takes a store"
    ntx[c].fifo_count > 0
  ==>
    TakeStore(c, ntx[c].fifo[0]);
    for i := 0 to PORT_CREDITS-2 do
      ntx[c].fifo[i] := ntx[c].fifo[i+1];
    end;
    undefine ntx[c].fifo[PORT_CREDITS-1];
    ntx[c].fifo_count := ntx[c].fifo_count - 1;
    ntx[c].credit_due := ntx[c].credit_due + 1;
  end;

  rule "port returns a credit"
    ntx[c].credit_due > 0
  ==>
    ntx[c].credit_due := ntx[c].credit_due - 1;
    assert core[c].credits < PORT_CREDITS "more credits returned than used";
    core[c].credits := core[c].credits + 1;
  end;
end;

-- drop, pick and send messages

ruleset c : Core do
  rule "tracker drops a squashed message at the queue head"
    ntx[c].queue_count > 0 & ntx[c].slot[ntx[c].queue[0]].squash = DROP
  ==>
    alias s : ntx[c].queue[0]; t : ntx[c].slot[ntx[c].queue[0]] do
      TakeCommitOrder(c, s);
      FreeSlot(t);
      t.squash := NONE;
      assert !t.commit_return & !t.squash_return "return owed twice";
      t.commit_return := true;
      t.squash_return := true;
    end;
    PopQueue(c);
  end;

  rule "egress picks the queue head"
    ntx[c].queue_count > 0
    & ntx[c].slot[ntx[c].queue[0]].squash != DROP
    & Complete(ntx[c].slot[ntx[c].queue[0]])
  ==>
    alias s : ntx[c].queue[0] do
      TakeCommitOrder(c, s);
      ntx[c].slot[s].state := LEAVING;
    end;
    PopQueue(c);
  end;
end;

ruleset c : Core; s : Slot do
  rule "egress issues the tail read"
    ntx[c].slot[s].state = LEAVING
  ==>
    alias t : ntx[c].slot[s]; held : core[c].slot[s] do
      assert held.phase = GIVEN | held.phase = SQUASHED "message leaves from a slot the core holds";
      for w : Word do
        if w < held.len then
          assert FlitWord(t, w) = held.tag "message carries the word the core wrote";
        else
          assert FlitWord(t, w) = 0 "message carries zero beyond its length";
        end;
      end;
      assert t.len = held.len "message carries the length the core committed";
      FreeSlot(t);
      assert !t.commit_return "commit return owed twice";
      t.commit_return := true;
      if t.squash = OWED then
        assert !t.squash_return "squash return owed twice";
        t.squash_return := true;
      end;
      t.squash := NONE;
    end;
  end;

  rule "tracker returns a slot for a commit"
    ntx[c].slot[s].commit_return
  ==>
    ntx[c].slot[s].commit_return := false;
    alias held : core[c].slot[s] do
      assert held.owed > 0 "return of a slot the core holds";
      held.owed := held.owed - 1;
      if held.owed = 0 then held.phase := IDLE; TidyCoreSlot(c, s); end;
    end;
  end;

  rule "tracker returns a slot for a squash"
    ntx[c].slot[s].squash_return
  ==>
    ntx[c].slot[s].squash_return := false;
    alias held : core[c].slot[s] do
      assert held.owed > 0 "return of a slot the core holds";
      held.owed := held.owed - 1;
      if held.owed = 0 then held.phase := IDLE; TidyCoreSlot(c, s); end;
    end;
  end;
end;

-- stop the cores for the liveness check

rule "cores stop issuing"
  !draining
==>
  draining := true;
end;

rule "cores resume"
  draining & Quiet()
==>
  draining := false;
end;

-- properties

invariant "core holds only slots that the NTX has freed"
  forall c : Core do forall s : Slot do
    core[c].slot[s].owed = 0 ->
      (ntx[c].slot[s].state = FREE & ntx[c].slot[s].squash = NONE
       & !ntx[c].slot[s].commit_return & !ntx[c].slot[s].squash_return)
  end end;

invariant "one return per accepted commit and per squash"
  forall c : Core do forall s : Slot do
    core[c].slot[s].owed = CountInFlight(c, s)
  end end;

invariant "store credits are conserved"
  forall c : Core do
    core[c].credits + ntx[c].fifo_count + ntx[c].credit_due = PORT_CREDITS
  end;

liveness "every message leaves or is dropped and every core gets its slots back"
  draining & Quiet();

cover "commit waits for its words"
  exists c : Core do exists s : Slot do
    ntx[c].slot[s].state = COMMITTED & !Complete(ntx[c].slot[s])
  end end;

cover "two messages of one core queued"
  exists c : Core do ntx[c].queue_count = SLOTS end;

cover "squashed message waits for the queue head"
  exists c : Core do exists s : Slot do
    ntx[c].slot[s].squash = DROP & ntx[c].queue[0] != s
  end end;

cover "squash races a leaving message"
  exists c : Core do exists s : Slot do
    ntx[c].slot[s].state = LEAVING & ntx[c].slot[s].squash = OWED
  end end;

cover "two returns owed for one slot"
  exists c : Core do exists s : Slot do
    ntx[c].slot[s].commit_return & ntx[c].slot[s].squash_return
  end end;
