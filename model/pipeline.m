-- vlsq cycle-level pipeline ordering model

const
  -- fixes of the design review, cleared one at a time by the Makefile
  FIX_R1: true;
  FIX_R2: true;
  FIX_R3: true;
  FIX_R6: true;
  FIX_R7: true;

  -- drain read held off the entry that E4 writes
  FIX_DRAIN: true;

  SLOTS: 3;
  ELEMS: 2;
  BANKS: 2;
  ADDRS: 3;
  QUEUE: 3;
  FLUSHES: 0;
  -- with a flush, only programs whose elements all meet in slice 0
  FLUSH_PROGRAMS: false;
  SEQS: 10;
  ENTRIES: 2;
  TRACKS: 2;
  INPUTS: 2;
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
  QEntry: 0..QUEUE-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  HitIndex: 0..ENTRIES-1;
  HitRef: 0..ENTRIES;
  Track: 0..TRACKS-1;
  InIndex: 0..INPUTS-1;
  InCount: 0..INPUTS;
  Gen: 0..1;

  OpState: enum { WAITING, RANGED, ISSUED, GENERATED };
  TrackState: enum { EMPTY, WAIT, READY, OUT };

  QueueEntry: record
    valid: boolean;
    slot: Slot;
    seq: Seq;
    state: OpState;
    older: array [QEntry] of boolean;
  end;

  Element: record
    seq: Seq;
    slot: Slot;
    elem: Elem;
    addr: Addr;
  end;

  Hit: record
    valid: boolean;
    entry: Entry;
    gen: Gen;
  end;

  Stage: record
    valid: boolean;
    item: Element;
    hit: array [HitIndex] of Hit;
    read: HitRef;
    data: Addr;
    entry: Entry;
    wait: Hit;
  end;

  StoreEntry: record
    valid: boolean;
    committed: boolean;
    killed: boolean;
    item: Element;
  end;

  Word: record
    addr: Addr;
    seq: Seq;
  end;

  TrackEntry: record
    state: TrackState;
    item: Element;
    hit: Hit;
  end;

  Staged: record
    valid: boolean;
    entry: Entry;
    word: Word;
  end;

  Kill: record
    valid: boolean;
    seq: Seq;
  end;

  Slice: record
    input: array [InIndex] of Element;
    inputs: InCount;
    e3: Stage;
    e4: Stage;
    e5: Stage;
    e6: Stage;
    entry: array [Entry] of StoreEntry;
    gen: array [Entry] of Gen;
    sram: array [Entry] of Word;
    head: Entry;
    used: EntryCount;
    track: array [Track] of TrackEntry;
    staged: Staged;
    kill: Kill;
    commitSeq: SeqLevel;
    credits: 0..CREDITS;
  end;

  Agu: record
    valid: boolean;
    entry: QEntry;
    slot: Slot;
    seq: Seq;
    sent: array [Elem] of boolean;
  end;

var
  -- core
  live: array [Slot] of boolean;
  seqOf: array [Slot] of Seq;
  committed: SlotCount;
  nextSeq: SeqLevel;
  flushes: 0..FLUSHES;
  done: array [Slot] of array [Elem] of boolean;
  value: array [Elem] of Value;
  program: array [Slot] of array [Elem] of Addr;

  -- top
  queue: array [QEntry] of QueueEntry;
  agu: Agu;
  kill: Kill;
  commitLevel: SeqLevel;
  elemCredits: array [Bank] of InCount;
  creditBack: array [Bank] of InCount;

  -- slices and L1
  slice: array [Bank] of Slice;
  owed: array [Bank] of 0..CREDITS;
  memory: array [Addr] of Value;
  finished: boolean;

-- program helpers

function isStore(s: Slot): boolean;
begin
  return s != LOAD_SLOT;
end;

function bankOf(a: Addr): Bank;
begin
  return a % BANKS;
end;

function low(s: Slot): Addr;
begin
  if program[s][0] < program[s][1] then return program[s][0]; end;
  return program[s][1];
end;

function high(s: Slot): Addr;
begin
  if program[s][0] > program[s][1] then return program[s][0]; end;
  return program[s][1];
end;

function overlap(s: Slot; t: Slot): boolean;
begin
  return low(s) <= high(t) & low(t) <= high(s);
end;

function writes(s: Slot; a: Addr): boolean;
begin
  return exists e: Elem do program[s][e] = a end;
end;

-- op queue helpers

function entryOf(s: Slot): QEntry;
begin
  for q: QEntry do
    if queue[q].valid then
      if queue[q].slot = s then return q; end;
    end;
  end;
  error "slot has no queue entry";
end;

function queued(s: Slot): boolean;
begin
  return exists q: QEntry do queue[q].valid & queue[q].slot = s end;
end;

-- no older store in the queue still waits for its range
function safeEntry(q: QEntry): boolean;
begin
  return forall p: QEntry do
    !(queue[p].valid & queue[p].older[q] & isStore(queue[p].slot)
      & queue[p].state = WAITING)
  end;
end;

function safeSlot(s: Slot): boolean;
begin
  if !queued(s) then return true; end;
  return safeEntry(entryOf(s));
end;

-- issue rules
function mayIssue(q: QEntry; predict: boolean): boolean;
begin
  alias e: queue[q] do
    if !e.valid | e.state != RANGED then return false; end;
    for p: QEntry do
      if queue[p].valid & queue[p].older[q] then
        if isStore(e.slot) then
          if FIX_R3 & queue[p].state != GENERATED then return false; end;
        elsif isStore(queue[p].slot) & queue[p].state != GENERATED then
          if queue[p].state = WAITING then
            if !predict then return false; end;
          elsif overlap(e.slot, queue[p].slot) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- the oldest entry that may issue, or QUEUE
function pick(predict: boolean): 0..QUEUE;
begin
  for q: QEntry do
    if mayIssue(q, predict) then
      if forall p: QEntry do !(queue[p].older[q] & mayIssue(p, predict)) end then
        return q;
      end;
    end;
  end;
  return QUEUE;
end;

function predictUseful(): boolean;
begin
  return exists q: QEntry do
    queue[q].valid & queue[q].state = RANGED & !isStore(queue[q].slot) & !safeEntry(q)
  end;
end;

-- slice helpers

function killed(var sl: Slice; x: Element): boolean;
begin
  return sl.kill.valid & x.seq >= sl.kill.seq;
end;

function cleared(var sl: Slice; h: Hit): boolean;
begin
  if !h.valid then return true; end;
  if !sl.entry[h.entry].valid then return true; end;
  return FIX_R2 & sl.gen[h.entry] != h.gen;
end;

-- hits in E4 to E6 are dropped once cleared; the first plan had no such check
procedure dropCleared(var sl: Slice; var st: Stage);
begin
  if FIX_R2 then
    for i: HitIndex do
      if st.hit[i].valid then
        if cleared(sl, st.hit[i]) then
          undefine st.hit[i];
          st.hit[i].valid := false;
        end;
      end;
    end;
  end;
end;

function nextHit(var st: Stage; after: HitRef): HitRef;
begin
  for i: HitIndex do
    if (after = ENTRIES | i > after) & st.hit[i].valid then return i; end;
  end;
  return ENTRIES;
end;

function loadsInFlight(var sl: Slice): 0..4;
var n: 0..4;
begin
  n := 0;
  if sl.e3.valid & !isStore(sl.e3.item.slot) then n := n + 1; end;
  if sl.e4.valid & !isStore(sl.e4.item.slot) then n := n + 1; end;
  if sl.e5.valid then n := n + 1; end;
  if sl.e6.valid then n := n + 1; end;
  return n;
end;

function freeTracks(var sl: Slice): 0..TRACKS;
var n: 0..TRACKS;
begin
  n := 0;
  for i: Track do
    if sl.track[i].state = EMPTY then n := n + 1; end;
  end;
  return n;
end;

procedure emptyStage(var st: Stage);
begin
  undefine st;
  st.valid := false;
end;

-- L1 bank

procedure l1Store(b: Bank; w: Word; x: Element);
begin
  if owed[b] = CREDITS then error "store request without a credit"; end;
  owed[b] := owed[b] + 1;

  if w.seq != x.seq | w.addr != x.addr then error "staged store word belongs to another store"; end;
  if !live[x.slot] | seqOf[x.slot] != x.seq | x.slot >= committed then
    error "store of a killed or uncommitted op reaches L1";
  end;

  -- older stores in this bank first
  for t: Slot do
    if t < x.slot & isStore(t) then
      for e: Elem do
        if bankOf(program[t][e]) = b & !done[t][e] then
          error "store reaches L1 ahead of an older store element";
        end;
      end;
    end;
  end;

  -- no older load still waiting for these bytes
  for t: Slot do
    if t < x.slot & !isStore(t) then
      for e: Elem do
        if program[t][e] = x.addr & !done[t][e] then
          error "younger store reaches L1 ahead of an older waiting load";
        end;
      end;
    end;
  end;

  memory[x.addr] := x.slot + 1;
  done[x.slot][x.elem] := true;
end;

procedure l1Load(b: Bank; x: Element);
begin
  if owed[b] = CREDITS then error "load request without a credit"; end;
  owed[b] := owed[b] + 1;

  -- data of a killed load is dropped by the core
  if live[x.slot] & seqOf[x.slot] = x.seq then
    if done[x.slot][x.elem] then error "second data return for one element"; end;
    done[x.slot][x.elem] := true;
    value[x.elem] := memory[x.addr];
  end;
end;

-- one slice for one cycle: reads the copy o, writes slice[b]
procedure sliceCycle(b: Bank; creditIn: boolean);
var o: Slice;
    portBusy: boolean;
    stall: boolean;
    readEntry: 0..ENTRIES;
    writeEntry: 0..ENTRIES;
    reads: 0..3;
    freed: InCount;
    tail: Entry;
    r: HitRef;
    p: 0..ENTRIES;
    j: Entry;
    k: 0..ENTRIES;
    h: Hit;
    x: Element;
    verdictWait: Hit;
    took: boolean;
    sent: boolean;
    slotFound: boolean;
    storesHere: 0..1;
begin
  o := slice[b];
  alias s: slice[b] do
    portBusy := false;
    stall := false;
    reads := 0;
    readEntry := ENTRIES;
    writeEntry := ENTRIES;
    freed := 0;

    -- store word write in E4
    if o.e4.valid & isStore(o.e4.item.slot) & !killed(o, o.e4.item) then
      writeEntry := o.e4.entry;
      s.sram[o.e4.entry].addr := o.e4.item.addr;
      s.sram[o.e4.entry].seq := o.e4.item.seq;
    end;

    -- tracker: release the load whose address was read last cycle
    for i: Track do
      if o.track[i].state = OUT & !killed(o, o.track[i].item) & o.credits > 0 then
        portBusy := true;
        l1Load(b, o.track[i].item);
        undefine s.track[i];
        s.track[i].state := EMPTY;
      end;
    end;

    -- tracker: waits that cleared
    for i: Track do
      if o.track[i].state = WAIT & !killed(o, o.track[i].item) then
        if cleared(o, o.track[i].hit) then
          s.track[i].state := READY;
          undefine s.track[i].hit;
        end;
      end;
    end;

    -- tracker: read one ready address from its SRAM
    if !exists i: Track do o.track[i].state = OUT & !portBusy end then
      took := false;
      for i: Track do
        if !took & o.track[i].state = READY & !killed(o, o.track[i].item) then
          took := true;
          s.track[i].state := OUT;
        end;
      end;
    end;

    -- E6: verdict, then the L1 port or the tracker
    if o.e6.valid & !killed(o, o.e6.item) then
      s.e6 := o.e6;
      dropCleared(o, s.e6);
      undefine verdictWait;
      verdictWait.valid := false;
      if o.e6.read != ENTRIES then

        -- second compare
        if s.e6.hit[o.e6.read].valid then
          if o.e6.data = o.e6.item.addr then
            verdictWait := s.e6.hit[o.e6.read];
          else
            r := nextHit(s.e6, o.e6.read);
            if r != ENTRIES then verdictWait := s.e6.hit[r]; end;
          end;
        end;
      elsif o.e6.wait.valid then
        if !cleared(o, o.e6.wait) then verdictWait := o.e6.wait; end;
      end;

      if !verdictWait.valid & !portBusy & o.credits > 0 then
        portBusy := true;
        l1Load(b, o.e6.item);
      else
        slotFound := false;
        for i: Track do
          if !slotFound & o.track[i].state = EMPTY then
            slotFound := true;
            s.track[i].item := o.e6.item;
            if verdictWait.valid then
              s.track[i].state := WAIT;
              s.track[i].hit := verdictWait;
            else
              s.track[i].state := READY;
            end;
          end;
        end;
        if !slotFound then error "tracker overflow"; end;
      end;
    end;
    emptyStage(s.e6);

    -- staged store goes out last
    if o.staged.valid & !portBusy & o.credits > 0 then
      portBusy := true;
      l1Store(b, o.staged.word, o.entry[o.staged.entry].item);
      undefine s.entry[o.staged.entry];
      s.entry[o.staged.entry].valid := false;
      s.head := (o.head + 1) % ENTRIES;
      s.used := o.used - 1;
      undefine s.staged;
      s.staged.valid := false;
    end;

    -- E5: first compare, maybe a second read
    if o.e5.valid & !killed(o, o.e5.item) then
      s.e6 := o.e5;
      dropCleared(o, s.e6);
      undefine s.e6.wait;
      s.e6.wait.valid := false;
      s.e6.read := ENTRIES;
      undefine s.e6.data;
      if o.e5.read != ENTRIES then
        if s.e6.hit[o.e5.read].valid then
          if o.e5.data = o.e5.item.addr then
            s.e6.wait := s.e6.hit[o.e5.read];
          else
            r := nextHit(s.e6, o.e5.read);
            if r != ENTRIES then

              -- the second read takes the read port from E4 for a cycle
              stall := true;
              reads := reads + 1;
              readEntry := s.e6.hit[r].entry;
              s.e6.read := r;
              s.e6.data := o.sram[readEntry].addr;
            end;
          end;
        end;
      end;
    end;

    -- E4: youngest live hit is read; a store leaves the check here
    emptyStage(s.e5);
    if o.e4.valid & !killed(o, o.e4.item) then
      if stall then
        s.e4 := o.e4;
        dropCleared(o, s.e4);
      elsif isStore(o.e4.item.slot) then
        emptyStage(s.e4);
      else
        s.e5 := o.e4;
        dropCleared(o, s.e5);
        r := nextHit(s.e5, ENTRIES);
        s.e5.read := r;
        if r != ENTRIES then
          reads := reads + 1;
          readEntry := s.e5.hit[r].entry;
          s.e5.data := o.sram[readEntry].addr;
        end;
        emptyStage(s.e4);
      end;
    else
      emptyStage(s.e4);
    end;

    -- E3: a store takes the tail entry, a load registers its hits
    if o.e3.valid & !killed(o, o.e3.item) then
      if stall then
        s.e3 := o.e3;
      else
        x := o.e3.item;
        emptyStage(s.e3);
        s.e4.valid := true;
        s.e4.item := x;
        s.e4.read := ENTRIES;
        if isStore(x.slot) then
          tail := (o.head + o.used) % ENTRIES;
          if o.entry[tail].valid | o.used = ENTRIES then error "entry allocated twice"; end;
          s.entry[tail].valid := true;
          s.entry[tail].killed := false;
          s.entry[tail].committed := FIX_R6 & x.seq < o.commitSeq;
          s.entry[tail].item := x;
          s.gen[tail] := 1 - o.gen[tail];
          s.used := s.used + 1;
          s.e4.entry := tail;
          for i: HitIndex do s.e4.hit[i].valid := false; end;
        else

          -- every resident store is older; partial tags alias, so every live entry hits
          k := 0;
          for i: HitIndex do s.e4.hit[i].valid := false; end;
          p := o.used;
          while p > 0 do
            p := p - 1;
            j := (o.head + p) % ENTRIES;
            if !o.entry[j].killed then
              if o.entry[j].item.seq > x.seq then
                error "store younger than an arriving load is resident";
              end;
              s.e4.hit[k].valid := true;
              s.e4.hit[k].entry := j;
              s.e4.hit[k].gen := o.gen[j];
              k := k + 1;
            end;
          end;
        end;
      end;
    else
      emptyStage(s.e3);
    end;

    -- drain: read the committed head into the staged register
    -- A store committed before it arrives is drainable from the edge after E3,
    -- while E4 still writes its word, so the drain skips that entry for a cycle.
    if !o.staged.valid & o.used > 0 then
      if o.entry[o.head].killed then
        undefine s.entry[o.head];
        s.entry[o.head].valid := false;
        s.head := (o.head + 1) % ENTRIES;
        s.used := s.used - 1;
      elsif o.entry[o.head].committed & reads = 0
            & !(FIX_DRAIN & writeEntry = o.head) then
        reads := reads + 1;
        readEntry := o.head;
        s.staged.valid := true;
        s.staged.entry := o.head;
        s.staged.word := o.sram[o.head];
      end;
    end;

    if reads > 1 then error "two reads of the store SRAM in one cycle"; end;
    if reads = 1 & readEntry = writeEntry then
      error "SRAM read and write of one word in one cycle";
    end;

    -- input queue: drop killed elements, then feed E3
    k := 0;
    for i: InIndex do
      if i < o.inputs then
        if killed(o, o.input[i]) then
          freed := freed + 1;
        else
          s.input[k] := o.input[i];
          k := k + 1;
        end;
      end;
    end;
    for i: InIndex do
      if i >= k then undefine s.input[i]; end;
    end;
    s.inputs := k;
    if k > 0 & !stall & !s.e3.valid then
      x := s.input[0];
      storesHere := 0;
      if o.e3.valid & isStore(o.e3.item.slot) & !killed(o, o.e3.item) then storesHere := 1; end;
      if (isStore(x.slot) & ENTRIES - o.used > storesHere)
         | (!isStore(x.slot) & freeTracks(o) > loadsInFlight(o)) then
        s.e3.valid := true;
        s.e3.item := x;
        s.e3.read := ENTRIES;
        for i: InIndex do
          if i + 1 < k then s.input[i] := s.input[i + 1]; end;
        end;
        undefine s.input[k - 1];
        s.inputs := k - 1;
        freed := freed + 1;
      end;
    end;
    creditBack[b] := freed;

    -- kill and commit boundaries on resident entries and the tracker
    for i: Entry do
      if s.entry[i].valid then
        if killed(o, s.entry[i].item) then s.entry[i].killed := true; end;
        if FIX_R6 & !s.entry[i].killed & s.entry[i].item.seq < o.commitSeq then
          s.entry[i].committed := true;
        end;

        -- the first plan marked a commit once, on the entries resident then
        if !FIX_R6 & o.entry[i].valid & commitLevel != o.commitSeq
           & s.entry[i].item.seq < commitLevel then
          s.entry[i].committed := true;
        end;
      end;
    end;
    for i: Track do
      if s.track[i].state != EMPTY then
        if killed(o, s.track[i].item) then
          undefine s.track[i];
          s.track[i].state := EMPTY;
        end;
      end;
    end;

    -- L1 credits
    sent := o.credits > 0 & portBusy;
    s.credits := o.credits - (sent ? 1 : 0) + (creditIn ? 1 : 0);
  end;
end;

-- kill every op from seq k on, in the top and in the core
procedure killTop(k: Seq);
begin
  for q: QEntry do
    if queue[q].valid then
      if queue[q].seq >= k then
        undefine queue[q];
        queue[q].valid := false;
      end;
    end;
  end;
  for q: QEntry do
    for p: QEntry do
      if !queue[q].valid | !queue[p].valid then
        queue[q].older[p] := false;
      end;
    end;
  end;
  if agu.valid then
    if agu.seq >= k then
      undefine agu;
      agu.valid := false;
    end;
  end;
  for s: Slot do
    if live[s] then
      if seqOf[s] >= k then
        if s < committed then error "kill of a committed op"; end;
        live[s] := false;
        undefine seqOf[s];
        for e: Elem do done[s][e] := false; end;
        if s = LOAD_SLOT then undefine value; end;
      end;
    end;
  end;
  if FIX_R6 then
    kill.valid := true;
    kill.seq := k;
  end;
end;

-- the address generation register empties this cycle
function aguDrains(): boolean;
begin
  if !agu.valid then return true; end;
  for e: Elem do
    if !agu.sent[e] then
      if elemCredits[bankOf(program[agu.slot][e])] = 0 then return false; end;
      for f: Elem do
        if f < e & !agu.sent[f] & bankOf(program[agu.slot][f]) = bankOf(program[agu.slot][e]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- one clock cycle of the whole unit; decisions are taken on the state as it
-- stands, then every register is updated
procedure cycle(wb: SlotCount; commitIn: boolean; flushIn: SlotCount;
                credit0: boolean; credit1: boolean; predict: boolean);
var q: 0..QUEUE;
    w: QEntry;
    free: 0..QUEUE;
    squash: 0..QUEUE;
    killing: boolean;
    killSeq: Seq;
    safe: array [QEntry] of boolean;
    returned: array [Bank] of InCount;
    d: SlotCount;
begin

  -- issue select
  q := QUEUE;
  if aguDrains() then q := pick(predict); end;

  -- a store range resolves: squash the oldest younger issued load that overlaps
  squash := QUEUE;
  if wb != SLOTS then
    w := entryOf(wb);
    if isStore(wb) then
      for p: QEntry do
        if queue[p].valid & queue[w].older[p] & !isStore(queue[p].slot)
           & (queue[p].state = ISSUED | queue[p].state = GENERATED | p = q) then
          if overlap(wb, queue[p].slot) then
            if squash = QUEUE then
              squash := p;
            elsif queue[p].older[squash] then
              squash := p;
            end;
          end;
        end;
      end;
    end;
  end;

  -- kill boundary: the older of the squash and the flush
  killing := false;
  if squash != QUEUE then
    killing := true;
    killSeq := queue[squash].seq;
    if queue[squash].slot < committed then error "squash names a committed op"; end;
  end;
  if flushIn != SLOTS then
    flushes := flushes + 1;
    if !killing | seqOf[flushIn] < killSeq then killSeq := seqOf[flushIn]; end;
    killing := true;
  end;

  for p: QEntry do safe[p] := safeEntry(p); end;

  -- slices, with the kill and commit boundaries registered from the top
  returned := creditBack;
  for sb: Bank do
    if sb = 0 then sliceCycle(sb, credit0); else sliceCycle(sb, credit1); end;
    slice[sb].kill := kill;
    slice[sb].commitSeq := commitLevel;
  end;
  if credit0 then owed[0] := owed[0] - 1; end;
  if credit1 then owed[1] := owed[1] - 1; end;

  -- address generation and crossbar: per slice the lowest pending lane with a credit
  if agu.valid then
    for sb: Bank do
      if elemCredits[sb] > 0 then
        d := ELEMS;
        for e: Elem do
          if d = ELEMS & !agu.sent[e] & bankOf(program[agu.slot][e]) = sb then d := e; end;
        end;
        if d != ELEMS then
          agu.sent[d] := true;
          elemCredits[sb] := elemCredits[sb] - 1;
          alias sl: slice[sb] do
            if sl.inputs = INPUTS then error "slice input overflow"; end;
            sl.input[sl.inputs].seq := agu.seq;
            sl.input[sl.inputs].slot := agu.slot;
            sl.input[sl.inputs].elem := d;
            sl.input[sl.inputs].addr := program[agu.slot][d];
            sl.inputs := sl.inputs + 1;
          end;
        end;
      end;
    end;
    if forall e: Elem do agu.sent[e] end then
      queue[agu.entry].state := GENERATED;
      undefine agu;
      agu.valid := false;
    end;
  end;
  for sb: Bank do elemCredits[sb] := elemCredits[sb] + returned[sb]; end;

  if q != QUEUE then
    if agu.valid then error "issue into a busy address generation register"; end;
    queue[q].state := ISSUED;
    agu.valid := true;
    agu.entry := q;
    agu.slot := queue[q].slot;
    agu.seq := queue[q].seq;
    for e: Elem do agu.sent[e] := false; end;
  end;

  if wb != SLOTS then queue[w].state := RANGED; end;

  -- ops leave the queue
  for p: QEntry do
    if queue[p].valid & queue[p].state = GENERATED then
      if isStore(queue[p].slot)
         | (FIX_R1 & safe[p])
         | (!FIX_R1 & queue[p].slot < committed) then
        undefine queue[p];
        queue[p].valid := false;
        for t: QEntry do
          queue[t].older[p] := false;
          queue[p].older[t] := false;
        end;
      end;
    end;
  end;

  -- commit
  if commitIn then
    commitLevel := seqOf[committed] + 1;
    committed := committed + 1;
  end;

  undefine kill;
  kill.valid := false;
  if killing then killTop(killSeq); end;

  -- dispatch the next op again after a kill
  if !killing then
    d := SLOTS;
    for s: Slot do
      if d = SLOTS & !live[s] then d := s; end;
    end;
    if d != SLOTS then
      free := QUEUE;
      for p: QEntry do
        if free = QUEUE & !queue[p].valid then free := p; end;
      end;
      if free != QUEUE then
        if nextSeq = SEQS then error "model ran out of op ids"; end;
        alias e: queue[free] do
          e.valid := true;
          e.slot := d;
          e.seq := nextSeq;
          e.state := WAITING;
          for p: QEntry do
            e.older[p] := false;
            if queue[p].valid & p != free then queue[p].older[free] := true; end;
          end;
        end;
        live[d] := true;
        seqOf[d] := nextSeq;
        nextSeq := nextSeq + 1;
      end;
    end;
  end;
end;

function allFinished(): boolean;
begin
  return committed = SLOTS
    & (forall s: Slot do forall e: Elem do done[s][e] end end)
    & (forall sb: Bank do
         slice[sb].used = 0 & owed[sb] = 0 & slice[sb].inputs = 0
         & !slice[sb].e3.valid & !slice[sb].e4.valid
         & !slice[sb].e5.valid & !slice[sb].e6.valid
         & forall i: Track do slice[sb].track[i].state = EMPTY end
       end);
end;

function commitReady(): boolean;
begin
  if committed = SLOTS then return false; end;
  if !live[committed] then return false; end;
  if isStore(committed) then return true; end;
  return (!FIX_R1 | safeSlot(committed))
    & (!FIX_R7 | forall e: Elem do done[committed][e] end);
end;

-- start: every instruction's addresses are chosen here, and every op is
-- dispatched in the first cycles
ruleset a00: Addr; a01: Addr; a10: Addr; a11: Addr; a20: Addr; a21: Addr do
  startstate
  begin
    undefine seqOf;
    undefine value;
    undefine queue;
    undefine agu;
    undefine kill;
    undefine slice;
    program[0][0] := a00;
    program[0][1] := a01;
    program[1][0] := a10;
    program[1][1] := a11;
    program[2][0] := a20;
    program[2][1] := a21;
    for s: Slot do
      live[s] := false;
      for e: Elem do done[s][e] := false; end;
    end;
    committed := 0;
    nextSeq := 0;
    flushes := 0;
    for q: QEntry do
      queue[q].valid := false;
      for p: QEntry do queue[q].older[p] := false; end;
    end;
    agu.valid := false;
    kill.valid := false;
    commitLevel := 0;
    for b: Bank do
      elemCredits[b] := INPUTS;
      creditBack[b] := 0;
      owed[b] := 0;
      alias sl: slice[b] do
        sl.inputs := 0;
        emptyStage(sl.e3);
        emptyStage(sl.e4);
        emptyStage(sl.e5);
        emptyStage(sl.e6);
        for i: Entry do
          sl.entry[i].valid := false;
          sl.gen[i] := 0;
        end;
        sl.head := 0;
        sl.used := 0;
        for i: Track do sl.track[i].state := EMPTY; end;
        sl.staged.valid := false;
        sl.kill.valid := false;
        sl.commitSeq := 0;
        sl.credits := CREDITS;
      end;
    end;
    for a: Addr do memory[a] := 0; end;
    finished := false;
  end;
end;

-- core inputs for the cycle: a range, a commit, a flush, L1 credits and the
-- load-wait table's verdict
ruleset wb: SlotCount; commitIn: boolean; flushIn: SlotCount;
        credit0: boolean; credit1: boolean; predict: boolean do
  rule "cycle"
    (!credit0 | owed[0] > 0)
    & (!credit1 | owed[1] > 0)
    & (flushIn = SLOTS
       | (flushes < FLUSHES & live[flushIn] & flushIn >= committed
          & !(commitIn & flushIn = committed)))
    & (!commitIn | commitReady())
    & (wb = SLOTS | (queued(wb) & queue[entryOf(wb)].state = WAITING))
    & (!predict | predictUseful())
    & !allFinished()
  ==>
  begin
    cycle(wb, commitIn, flushIn, credit0, credit1, predict);
  end;
end;

-- the finished state toggles a flag, so that a stuck state is the only deadlock
rule "finished"
  allFinished()
==>
begin
  finished := !finished;
end;

-- programs of the run with a flush
assume "flush programs"
  !FLUSH_PROGRAMS
  | forall s: Slot do
      (forall e: Elem do bankOf(program[s][e]) = 0 end)
      & (isStore(s) -> program[s][0] <= program[s][1])
    end;

-- ownership: a load waits only on an older store
invariant "wait names an older store"
  forall b: Bank do forall i: Track do
    slice[b].track[i].state = WAIT
    -> (!slice[b].entry[slice[b].track[i].hit.entry].valid
        | (FIX_R2 & slice[b].gen[slice[b].track[i].hit.entry] != slice[b].track[i].hit.gen)
        | slice[b].entry[slice[b].track[i].hit.entry].item.seq < slice[b].track[i].item.seq)
  end end;

-- order: a committed store never has an older load still in its slice
invariant "no older load behind a committed store"
  forall b: Bank do forall i: Entry do
    (slice[b].entry[i].valid & slice[b].entry[i].committed & !slice[b].entry[i].killed)
    -> forall t: Track do
         slice[b].track[t].state = EMPTY
         | slice[b].track[t].item.seq > slice[b].entry[i].item.seq
       end
  end end;

-- data: a committed load has the value of the older store to its bytes, or memory
invariant "committed load value"
  committed > LOAD_SLOT
  -> forall e: Elem do
       done[LOAD_SLOT][e]
       -> value[e] = (writes(0, program[LOAD_SLOT][e]) ? 1 : 0)
     end;

-- data: memory ends with the youngest store to each address
invariant "final memory"
  allFinished()
  -> forall a: Addr do
       memory[a] = (writes(2, a) ? 3 : (writes(0, a) ? 1 : 0))
     end;
