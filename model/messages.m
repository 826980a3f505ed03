-- vlsq message-level ordering model

const
  -- fixes of the design review, cleared one at a time by the Makefile
  FIX_R1: true;
  FIX_R3: true;
  FIX_R6: true;
  FIX_R7: true;

  SLOTS: 3;
  ELEMS: 2;
  BANKS: 2;
  ADDRS: 3;
  FLUSHES: 1;
  SEQS: 10;
  ENTRIES: 2;
  TRACKS: 2;
  CREDITS: 1;

  LOAD_SLOT: 1;

type
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Elem: 0..ELEMS-1;
  Bank: 0..BANKS-1;
  Addr: 0..ADDRS-1;
  Seq: 0..SEQS-1;
  SeqLevel: 0..SEQS;
  Value: 0..SLOTS;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Track: 0..TRACKS-1;
  Gen: 0..1;

  OpState: enum { FREE, WAITING, RANGED, ISSUED, GENERATED, LEFT };

  Op: record
    state: OpState;
    seq: Seq;
    addr: array [Elem] of Addr;
    sent: array [Elem] of boolean;
    done: array [Elem] of boolean;
    value: array [Elem] of Value;
  end;

  Element: record
    seq: Seq;
    slot: Slot;
    elem: Elem;
    addr: Addr;
  end;

  StoreEntry: record
    valid: boolean;
    committed: boolean;
    killed: boolean;
    item: Element;
  end;

  LoadTrack: record
    valid: boolean;
    waiting: boolean;
    entry: Entry;
    gen: Gen;
    item: Element;
  end;

  Slice: record
    entry: array [Entry] of StoreEntry;
    gen: array [Entry] of Gen;
    head: Entry;
    used: EntryCount;
    track: array [Track] of LoadTrack;
    commitSeq: SeqLevel;
    credits: 0..CREDITS;
  end;

var
  -- core
  committed: SlotCount;
  nextSeq: SeqLevel;
  flushes: 0..FLUSHES;

  -- addresses of each instruction
  program: array [Slot] of array [Elem] of Addr;

  -- op queue and address generation
  op: array [Slot] of Op;
  agu: SlotCount;

  -- bank slices and the L1 banks
  slice: array [Bank] of Slice;
  owed: array [Bank] of 0..CREDITS;
  memory: array [Addr] of Value;
  idle: boolean;

-- program helpers

function isStore(s: Slot): boolean;
begin
  return s != LOAD_SLOT;
end;

function bankOf(a: Addr): Bank;
begin
  return a % BANKS;
end;

function live(s: Slot): boolean;
begin
  return op[s].state != FREE;
end;

function known(s: Slot): boolean;
begin
  return live(s) & op[s].state != WAITING;
end;

function low(s: Slot): Addr;
begin
  if op[s].addr[0] < op[s].addr[1] then return op[s].addr[0]; end;
  return op[s].addr[1];
end;

function high(s: Slot): Addr;
begin
  if op[s].addr[0] > op[s].addr[1] then return op[s].addr[0]; end;
  return op[s].addr[1];
end;

function overlap(s: Slot; t: Slot): boolean;
begin
  return low(s) <= high(t) & low(t) <= high(s);
end;

function writes(s: Slot; a: Addr): boolean;
begin
  return exists e: Elem do op[s].addr[e] = a end;
end;

-- a load is safe once no older store has an unknown range
function safe(s: Slot): boolean;
begin
  return forall t: Slot do
    (t < s & isStore(t) & live(t)) -> known(t)
  end;
end;

function generated(s: Slot): boolean;
begin
  return op[s].state = GENERATED | op[s].state = LEFT;
end;

function finished(s: Slot): boolean;
begin
  return s < committed & forall e: Elem do op[s].done[e] end;
end;

-- dispatch and kill

procedure freeOp(s: Slot);
begin
  undefine op[s];
  op[s].state := FREE;
end;

-- the core dispatches at once, and again at once after a kill
procedure dispatch(s: Slot);
begin
  if nextSeq = SEQS then error "model ran out of op ids"; end;
  alias o: op[s] do
    if o.state != FREE then error "dispatch into a live slot"; end;
    undefine o;
    o.state := WAITING;
    o.seq := nextSeq;
    for e: Elem do
      o.sent[e] := false;
      o.done[e] := false;
    end;
  end;
  nextSeq := nextSeq + 1;
end;

procedure killSlice(b: Bank; k: Seq);
begin
  alias sl: slice[b] do

    -- mark store entries
    for i: Entry do
      if sl.entry[i].valid then
        if sl.entry[i].item.seq >= k then sl.entry[i].killed := true; end;
      end;
    end;

    -- drop tracked loads
    for i: Track do
      if sl.track[i].valid then
        if sl.track[i].item.seq >= k then
          undefine sl.track[i];
          sl.track[i].valid := false;
        end;
      end;
    end;
  end;
end;

-- kill op seq k and every younger op
procedure kill(k: Seq);
begin
  for s: Slot do
    if live(s) then
      if op[s].seq >= k then freeOp(s); end;
    end;
  end;
  if agu != SLOTS then
    if !live(agu) then agu := SLOTS; end;
  end;
  if FIX_R6 then
    for b: Bank do killSlice(b, k); end;
  end;
  for s: Slot do
    if !live(s) then dispatch(s); end;
  end;
end;

-- op queue: a load leaves once it can no longer be squashed, a store once generated
procedure settle();
begin
  for s: Slot do
    if op[s].state = GENERATED then
      if isStore(s) | (FIX_R1 & safe(s)) | (!FIX_R1 & s < committed) then
        op[s].state := LEFT;
      end;
    end;
  end;
end;

-- a store range resolves: squash the oldest younger issued load that overlaps
procedure squashCheck(s: Slot);
begin
  for t: Slot do
    if t > s & !isStore(t) & (op[t].state = ISSUED | op[t].state = GENERATED) then
      if overlap(s, t) then
        if t < committed then error "squash names a committed load"; end;
        kill(op[t].seq);
        return;
      end;
    end;
  end;
end;

procedure commitSlice(b: Bank; level: SeqLevel);
begin
  alias sl: slice[b] do
    if level < sl.commitSeq then error "commit boundary moved back"; end;
    sl.commitSeq := level;
    for i: Entry do
      if sl.entry[i].valid then
        if sl.entry[i].item.seq < sl.commitSeq then sl.entry[i].committed := true; end;
      end;
    end;
  end;
end;

-- L1 bank side

procedure l1Store(b: Bank; x: Element);
begin
  if owed[b] = CREDITS then error "store request without a credit"; end;
  owed[b] := owed[b] + 1;

  if !live(x.slot) | op[x.slot].seq != x.seq | x.slot >= committed then
    error "store of a killed or uncommitted op reaches L1";
  end;

  -- older stores in this bank first
  for t: Slot do
    if t < x.slot & isStore(t) then
      if !known(t) then error "store reaches L1 before an older store has a range"; end;
      for e: Elem do
        if bankOf(op[t].addr[e]) = b & !op[t].done[e] then
          error "store reaches L1 ahead of an older store element";
        end;
      end;
    end;
  end;

  -- no older load still waiting for these bytes
  for t: Slot do
    if t < x.slot & !isStore(t) then
      for e: Elem do
        if op[t].addr[e] = x.addr & !op[t].done[e] then
          error "younger store reaches L1 ahead of an older waiting load";
        end;
      end;
    end;
  end;

  memory[x.addr] := x.slot + 1;
  op[x.slot].done[x.elem] := true;
end;

procedure l1Load(b: Bank; x: Element);
begin
  if owed[b] = CREDITS then error "load request without a credit"; end;
  owed[b] := owed[b] + 1;
  if x.seq >= nextSeq then error "load data for an op never dispatched"; end;

  -- data of a killed load is dropped by the core
  if live(x.slot) then
    if op[x.slot].seq = x.seq then
      if op[x.slot].done[x.elem] then error "second data return for one element"; end;
      op[x.slot].done[x.elem] := true;
      op[x.slot].value[x.elem] := memory[x.addr];
    end;
  end;
end;

startstate
begin
  committed := 0;
  nextSeq := 0;
  flushes := 0;
  undefine program;
  for s: Slot do freeOp(s); end;
  agu := SLOTS;
  for b: Bank do
    undefine slice[b];
    for i: Entry do
      slice[b].entry[i].valid := false;
      slice[b].gen[i] := 0;
    end;
    slice[b].head := 0;
    slice[b].used := 0;
    for i: Track do slice[b].track[i].valid := false; end;
    slice[b].commitSeq := 0;
    slice[b].credits := CREDITS;
    owed[b] := 0;
  end;
  for a: Addr do memory[a] := 0; end;
  idle := false;
  for s: Slot do dispatch(s); end;
end;

-- core: the last scalar writeback or index vector of an op fixes its addresses
-- An op dispatched again after a kill is the same instruction, so it keeps
-- the addresses of its first run.
ruleset s: Slot; a0: Addr; a1: Addr do
  rule "range"
    op[s].state = WAITING
    & (isundefined(program[s][0]) | (a0 = 0 & a1 = 0))
  ==>
  begin
    if isundefined(program[s][0]) then
      program[s][0] := a0;
      program[s][1] := a1;
    end;
    op[s].addr := program[s];
    op[s].state := RANGED;
    if isStore(s) then squashCheck(s); end;
    settle();
  end;
end;

-- issue select; the load-wait table is free to let a load go ahead or hold it
function mayIssue(s: Slot; predict: boolean): boolean;
begin
  for t: Slot do
    if t < s & live(t) then
      if isStore(s) then
        if FIX_R3 & !generated(t) then return false; end;
      elsif isStore(t) & !generated(t) then
        if known(t) then
          if overlap(s, t) then return false; end;
        elsif !predict then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

ruleset s: Slot; predict: boolean do
  rule "issue"
    agu = SLOTS & op[s].state = RANGED & (isStore(s) -> !predict) & mayIssue(s, predict)
  ==>
  begin
    op[s].state := ISSUED;
    agu := s;
  end;
end;

-- core: commit the next op
rule "commit"
  committed < SLOTS
  & (isStore(committed)
     | ((!FIX_R1 | safe(committed))
        & (!FIX_R7 | forall e: Elem do op[committed].done[e] end)))
==>
begin
  if !live(committed) then error "commit of an op that is not live"; end;
  if FIX_R1 & !isStore(committed) & !safe(committed) then
    error "commit of a load that can still be squashed";
  end;
  for b: Bank do commitSlice(b, op[committed].seq + 1); end;
  committed := committed + 1;
  settle();
end;

-- core: flush an uncommitted op and everything younger
ruleset s: Slot do
  rule "flush"
    flushes < FLUSHES & s >= committed
  ==>
  begin
    flushes := flushes + 1;
    kill(op[s].seq);
    settle();
  end;
end;

-- address generation and crossbar: one element reaches its slice
function room(s: Slot; a: Addr): boolean;
begin
  alias sl: slice[bankOf(a)] do
    if isStore(s) then return sl.used < ENTRIES; end;
    return exists i: Track do !sl.track[i].valid end;
  end;
end;

procedure check(x: Element);
var tail: Entry;
    found: boolean;
    hit: boolean;
    p: 0..ENTRIES;
    j: Entry;
begin
  alias sl: slice[bankOf(x.addr)] do
    if isStore(x.slot) then

      -- store: allocate the tail entry
      tail := (sl.head + sl.used) % ENTRIES;
      if sl.entry[tail].valid then error "entry allocated twice"; end;
      sl.entry[tail].valid := true;
      sl.entry[tail].killed := false;
      sl.entry[tail].item := x;
      sl.gen[tail] := 1 - sl.gen[tail];
      sl.entry[tail].committed := FIX_R6 & x.seq < sl.commitSeq;
      sl.used := sl.used + 1;
    else

      -- load: every resident store must be older
      for i: Entry do
        if sl.entry[i].valid & !sl.entry[i].killed then
          if sl.entry[i].item.seq > x.seq then
            error "store younger than an arriving load is resident";
          end;
        end;
      end;
      found := false;
      for i: Track do
        if !found & !sl.track[i].valid then
          found := true;
          sl.track[i].valid := true;
          sl.track[i].item := x;
          sl.track[i].waiting := false;

          -- wait on the youngest older store to the same address
          hit := false;
          p := sl.used;
          while p > 0 & !hit do
            p := p - 1;
            j := (sl.head + p) % ENTRIES;
            if !sl.entry[j].killed & sl.entry[j].item.addr = x.addr then
              hit := true;
              sl.track[i].waiting := true;
              sl.track[i].entry := j;
              sl.track[i].gen := sl.gen[j];
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- every element that has room goes in one step, in element order
function sendable(): boolean;
begin
  if agu = SLOTS then return false; end;
  return exists e: Elem do !op[agu].sent[e] & room(agu, op[agu].addr[e]) end;
end;

rule "send elements"
  sendable()
==>
var x: Element;
    blocked: boolean;
begin
  blocked := false;
  alias o: op[agu] do
    for e: Elem do
      if !blocked & !o.sent[e] then
        if room(agu, o.addr[e]) then
          x.seq := o.seq;
          x.slot := agu;
          x.elem := e;
          x.addr := o.addr[e];
          check(x);
          o.sent[e] := true;
        else
          blocked := true;
        end;
      end;
    end;
    if forall f: Elem do o.sent[f] end then
      o.state := GENERATED;
      agu := SLOTS;
      settle();
    end;
  end;
end;

-- slice: drain the head store entry; a killed one leaves without a request
function drainable(b: Bank): boolean;
begin
  alias sl: slice[b] do
    if sl.used = 0 then return false; end;
    return sl.entry[sl.head].killed | (sl.entry[sl.head].committed & sl.credits > 0);
  end;
end;

ruleset b: Bank do
  rule "store drain"
    drainable(b)
  ==>
  var h: Entry;
  begin
    alias sl: slice[b] do
      h := sl.head;
      if !sl.entry[h].killed then
        sl.credits := sl.credits - 1;
        l1Store(b, sl.entry[h].item);
      end;
      undefine sl.entry[h];
      sl.entry[h].valid := false;
      sl.head := (h + 1) % ENTRIES;
      sl.used := sl.used - 1;

      -- release the loads that wait on it
      -- The generation bit is one bit wide, so a cleared wait is latched here:
      -- the entry can be reused twice before the load is sent.
      for i: Track do
        if sl.track[i].valid then
          if sl.track[i].waiting & sl.track[i].entry = h then
            sl.track[i].waiting := false;
            undefine sl.track[i].entry;
            undefine sl.track[i].gen;
          end;
        end;
      end;
    end;
  end;
end;

-- slice: send a load whose store has been sent
function cleared(b: Bank; i: Track): boolean;
begin
  alias t: slice[b].track[i] do
    if !t.valid then return false; end;
    return !t.waiting;
  end;
end;

ruleset b: Bank; i: Track do
  rule "load send"
    slice[b].credits > 0 & cleared(b, i)
  ==>
  begin
    alias t: slice[b].track[i] do
      slice[b].credits := slice[b].credits - 1;
      l1Load(b, t.item);
      undefine t;
      t.valid := false;
    end;
  end;
end;

-- L1 bank: return a credit
ruleset b: Bank do
  rule "l1 credit"
    owed[b] > 0
  ==>
  begin
    if slice[b].credits = CREDITS then error "credit that was never taken"; end;
    owed[b] := owed[b] - 1;
    slice[b].credits := slice[b].credits + 1;
  end;
end;

function allFinished(): boolean;
begin
  return committed = SLOTS
    & (forall s: Slot do finished(s) end)
    & (forall b: Bank do
         slice[b].used = 0 & owed[b] = 0
         & forall i: Track do !slice[b].track[i].valid end
       end);
end;

-- ownership: a waiting load names an older store to its own address
invariant "wait names an older store"
  forall b: Bank do forall i: Track do
    (slice[b].track[i].valid & slice[b].track[i].waiting)
    -> (!slice[b].entry[slice[b].track[i].entry].valid
        | slice[b].gen[slice[b].track[i].entry] != slice[b].track[i].gen
        | (slice[b].entry[slice[b].track[i].entry].item.seq < slice[b].track[i].item.seq
           & slice[b].entry[slice[b].track[i].entry].item.addr = slice[b].track[i].item.addr))
  end end;

-- data: a committed load has the value of the older store to its bytes, or memory
invariant "committed load value"
  (committed > LOAD_SLOT & known(0))
  -> forall e: Elem do
       op[LOAD_SLOT].done[e]
       -> op[LOAD_SLOT].value[e] = (writes(0, op[LOAD_SLOT].addr[e]) ? 1 : 0)
     end;

-- data: memory ends with the youngest store to each address
invariant "final memory"
  allFinished()
  -> forall a: Addr do
       memory[a] = (writes(2, a) ? 3 : (writes(0, a) ? 1 : 0))
     end;

-- the finished state toggles a flag, so that a stuck state is the only deadlock
rule "finished"
  allFinished()
==>
begin
  idle := !idle;
end;
