-- Rename unit message model

const
  ARCH_REGS: 2;
  BANKS: 2;
  BANK_REGS: 3;
  TAGS: 7;
  SEQUENCE_SIZE: 8;
  WINDOW: 4;
  MAX_UOPS: 2;
  PICK_SLOTS: 2;
  READ_SLOTS: 3;
  READ_PORTS: 2;
  RETIRE_WIDTH: 2;

  -- Reserve depth at reset and the range of written values
  RESERVE_RESET: 4;
  RESERVE_LOW: 4;
  RESERVE_HIGH: 4;

  -- Raise rule: 0 at once, 1 sum of min(F, W), 2 sum of min(max(F - 1, 0), W)
  RAISE_RULE: 2;

type
  Arch: scalarset(ARCH_REGS);
  Tag: scalarset(TAGS);
  Bank: scalarset(BANKS);
  Index: scalarset(BANK_REGS);
  FreeCount: 0..BANK_REGS;
  Sequence: 0..SEQUENCE_SIZE - 1;
  Depth: 0..16;
  RobIndex: 0..WINDOW - 1;
  RobCount: 0..WINDOW;
  PendingIndex: 0..MAX_UOPS - 1;
  PendingCount: 0..MAX_UOPS;

  Register: record
    bank: Bank;
    index: Index;
  end;


  Uop: record
    tag: Tag;
    sequence: Sequence;
    dst: Arch;
    source: Tag;
    last: boolean;
    written: boolean;
    reg: Register;
  end;

  Entry: record
    tag: Tag;
    reg: Register;
  end;

var
  -- tag free list
  tagFree: array [Tag] of boolean;
  tagPicked: array [Tag] of boolean;

  -- rename stage
  specMap: array [Arch] of Tag;
  renameSequence: Sequence;

  -- register map and banks
  mapValid: array [Tag] of boolean;
  mapReg: array [Tag] of Register;
  regFree: array [Bank] of array [Index] of boolean;
  regData: array [Bank] of array [Index] of Tag;

  -- retire stage
  commitMap: array [Arch] of Entry;
  headSequence: Sequence;
  pending: array [PendingIndex] of Uop;
  pendingCount: PendingCount;
  tagQueued: array [Tag] of boolean;
  regQueued: array [Bank] of array [Index] of boolean;

  -- reserve depth
  reserveWritten: Depth;
  reserveActive: Depth;
  raiseArmed: boolean;
  grantedInCycle: array [Bank] of boolean;

  -- execution side
  rob: array [RobIndex] of Uop;
  robCount: RobCount;
  openUops: PendingCount;
  quiet: boolean;

function freeCount(b: Bank): FreeCount;
var
  n: FreeCount;
begin
  n := 0;
  for i: Index do
    if regFree[b][i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function pickedCount(): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if tagPicked[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function inWindow(s: Sequence): boolean;
begin
  return (s + SEQUENCE_SIZE - headSequence) % SEQUENCE_SIZE < reserveActive;
end;

function raiseBacked(): boolean;
var
  total: 0..BANKS * BANK_REGS;
  f: FreeCount;
begin
  total := 0;
  for b: Bank do
    f := freeCount(b);
    if RAISE_RULE = 2 & f > 0 then
      f := f - 1;
    end;
    if f > reserveWritten then
      f := reserveWritten;
    end;
    total := total + f;
  end;
  return total >= reserveWritten;
end;

function queueEmpty(): boolean;
begin
  return forall t: Tag do !tagQueued[t] end;
end;

function sameReg(x: Register; y: Register): boolean;
begin
  return x.bank = y.bank & x.index = y.index;
end;

function tagCommitted(t: Tag): boolean;
begin
  return exists a: Arch do commitMap[a].tag = t end;
end;

function regCommitted(b: Bank; i: Index): boolean;
begin
  return exists a: Arch do commitMap[a].reg.bank = b & commitMap[a].reg.index = i end;
end;

function youngestWriter(a: Arch): Tag;
var
  t: Tag;
begin
  t := commitMap[a].tag;
  for k: PendingIndex do
    if k < pendingCount & pending[k].dst = a then
      t := pending[k].tag;
    end;
  end;
  for k: RobIndex do
    if k < robCount & rob[k].dst = a then
      t := rob[k].tag;
    end;
  end;
  return t;
end;

-- Read three neighbouring micro-ops' sources on the slots, starting at each one in turn
function readsReturnProducerValues(): boolean;
var
  claims: array [Bank] of 0..READ_SLOTS;
  e: RobIndex;
  t: Tag;
  r: Register;
begin
  for first: RobIndex do
    if first < robCount then
      for b: Bank do
        claims[b] := 0;
      end;

      -- Give each bank's ports to its lowest-numbered slots
      for k: 0..READ_SLOTS - 1 do
        if k < robCount then
          e := (first + k) % robCount;
          t := rob[e].source;
          if tagFree[t] | tagPicked[t] then
            error "read of a tag that has no producer";
          end;
          if mapValid[t] then
            r := mapReg[t];
            if claims[r.bank] < READ_PORTS then
              claims[r.bank] := claims[r.bank] + 1;
              if regData[r.bank][r.index] != t then
                return false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- Refill the picked-tag buffer from the free vector
procedure refillPicked();
var
  n: 0..TAGS;
begin
  n := pickedCount();
  for t: Tag do
    if tagFree[t] & n < PICK_SLOTS then
      tagFree[t] := false;
      tagPicked[t] := true;
      n := n + 1;
    end;
  end;
end;

-- Apply the instruction held in the pending buffer
procedure applyPending();
var
  old: Entry;
  u: Uop;
begin
  for k: PendingIndex do
    if k < pendingCount then
      u := pending[k];
      old := commitMap[u.dst];
      tagQueued[old.tag] := true;
      regQueued[old.reg.bank][old.reg.index] := true;
      commitMap[u.dst].tag := u.tag;
      commitMap[u.dst].reg := u.reg;
      headSequence := (headSequence + 1) % SEQUENCE_SIZE;
    end;
  end;
  pendingCount := 0;
  undefine pending;
end;

-- Restore every table from the committed state
procedure recover();
begin
  robCount := 0;
  undefine rob;
  openUops := 0;
  pendingCount := 0;
  undefine pending;

  for t: Tag do
    tagPicked[t] := false;
    tagQueued[t] := false;
    tagFree[t] := !tagCommitted(t);
    if tagFree[t] then
      mapValid[t] := false;
      undefine mapReg[t];
    end;
  end;

  for b: Bank do
    for i: Index do
      regQueued[b][i] := false;
      regFree[b][i] := !regCommitted(b, i);
      if regFree[b][i] then
        undefine regData[b][i];
      end;
    end;
  end;

  for a: Arch do
    specMap[a] := commitMap[a].tag;
  end;
  renameSequence := headSequence;

  -- The last recovery cycle also takes a raised depth
  reserveActive := reserveWritten;
  raiseArmed := false;
  undefine grantedInCycle;
  refillPicked();
end;

startstate "reset"
var
  placed: boolean;
  emptiest: Bank;
begin
  undefine pending;
  undefine rob;
  undefine grantedInCycle;
  undefine mapReg;
  undefine regData;
  undefine commitMap;
  undefine specMap;

  for t: Tag do
    tagFree[t] := true;
    tagPicked[t] := false;
    tagQueued[t] := false;
    mapValid[t] := false;
  end;
  for b: Bank do
    for i: Index do
      regFree[b][i] := true;
      regQueued[b][i] := false;
    end;
  end;

  -- Give each architectural register its own tag, and spread their registers over the banks
  for a: Arch do
    placed := false;
    for t: Tag do
      if !placed & tagFree[t] then
        tagFree[t] := false;
        mapValid[t] := true;
        specMap[a] := t;
        commitMap[a].tag := t;
        placed := true;
      end;
    end;

    undefine emptiest;
    for b: Bank do
      if isundefined(emptiest) then
        emptiest := b;
      elsif freeCount(b) > freeCount(emptiest) then
        emptiest := b;
      end;
    end;

    placed := false;
    for i: Index do
      if !placed & regFree[emptiest][i] then
        regFree[emptiest][i] := false;
        commitMap[a].reg.bank := emptiest;
        commitMap[a].reg.index := i;
        regData[emptiest][i] := commitMap[a].tag;
        mapReg[commitMap[a].tag] := commitMap[a].reg;
        placed := true;
      end;
    end;
  end;

  renameSequence := 0;
  headSequence := 0;
  pendingCount := 0;
  reserveWritten := RESERVE_RESET;
  reserveActive := RESERVE_RESET;
  raiseArmed := false;
  robCount := 0;
  openUops := 0;
  quiet := false;
  refillPicked();
end;

-- Rename

ruleset dst: Arch; last: boolean do
  rule "rename"
    queueEmpty() & !raiseArmed & !quiet & pickedCount() > 0 & robCount < WINDOW & (last | openUops < MAX_UOPS - 1)
  ==>
  var
    u: Uop;
  begin
    -- Picked tags are alike, so the first one found stands for any
    for t: Tag do
      if tagPicked[t] & isundefined(u.tag) then
        u.tag := t;
      end;
    end;
    u.sequence := renameSequence;
    u.dst := dst;
    u.source := specMap[dst];
    u.last := last;
    u.written := false;

    tagPicked[u.tag] := false;
    specMap[dst] := u.tag;
    renameSequence := (renameSequence + 1) % SEQUENCE_SIZE;
    rob[robCount] := u;
    robCount := robCount + 1;
    if last then
      openUops := 0;
    else
      openUops := openUops + 1;
    end;
    refillPicked();
  end;
end;

-- Writeback and allocation

ruleset e: RobIndex; port: Bank do
  rule "writeback"
    queueEmpty() & e < robCount & !rob[e].written & freeCount(port) > 0
  ==>
  var
    t: Tag;
    chosen: Index;
  begin
    t := rob[e].tag;
    if tagFree[t] | tagPicked[t] | mapValid[t] then
      error "writeback of a tag that is free, picked or already written";
    end;

    if (freeCount(port) > reserveActive | inWindow(rob[e].sequence))
       & !(raiseArmed & grantedInCycle[port]) then
      -- Free registers are alike, so the first one found stands for any
      for i: Index do
        if regFree[port][i] & isundefined(chosen) then
          chosen := i;
        end;
      end;
      regFree[port][chosen] := false;
      regData[port][chosen] := t;
      mapValid[t] := true;
      mapReg[t].bank := port;
      mapReg[t].index := chosen;
      rob[e].written := true;
      rob[e].reg := mapReg[t];
      if raiseArmed then
        grantedInCycle[port] := true;
      end;
    end;
  end;
end;

-- Retire and flush

ruleset n: 0..RETIRE_WIDTH; flush: boolean do
  rule "retire beat"
    (queueEmpty() | flush) & !raiseArmed & n <= robCount & (n > 0 | flush) & !(quiet & flush)
    & forall k: RobIndex do k < n -> rob[k].written end
  ==>
  var
    u: Uop;
  begin
    for k: RobIndex do
      if k < n then
        u := rob[k];
        if !mapValid[u.tag] | !sameReg(mapReg[u.tag], u.reg) then
          error "retire of a tag that does not hold the retired register";
        end;
        assert u.sequence = (headSequence + pendingCount) % SEQUENCE_SIZE "retirement out of program order";
        pending[pendingCount] := u;
        pendingCount := pendingCount + 1;
        if u.last then
          applyPending();
        end;
      end;
    end;

    -- Shift the younger micro-ops to the head
    for k: RobIndex do
      if k + n < robCount then
        rob[k] := rob[k + n];
      else
        undefine rob[k];
      end;
    end;
    robCount := robCount - n;

    -- Instructions of one micro-op never leave one pending
    if flush then
      cover "flush with an unfinished instruction pending" MAX_UOPS = 1 | pendingCount > 0;
      cover "flush with a full picked-tag buffer and micro-ops in flight" pickedCount() = PICK_SLOTS & robCount > 0;
      recover();
    else
      cover "beat ends inside an instruction" MAX_UOPS = 1 | pendingCount > 0;
    end;
  end;
end;

-- Frees are released ahead of any other message but a flush, since the queue drains in the cycle
-- after retirement.
rule "release"
  !queueEmpty()
==>
begin
  for t: Tag do
    if tagQueued[t] then
      if tagFree[t] then
        error "release of a free tag";
      end;
      tagFree[t] := true;
      tagQueued[t] := false;
      mapValid[t] := false;
      undefine mapReg[t];
    end;
  end;
  for b: Bank do
    for i: Index do
      if regQueued[b][i] then
        if regFree[b][i] then
          error "release of a free register";
        end;
        regFree[b][i] := true;
        regQueued[b][i] := false;
        undefine regData[b][i];
      end;
    end;
  end;
  refillPicked();
end;

-- Reserve depth

ruleset w: RESERVE_LOW..RESERVE_HIGH do
  rule "write reserve"
    queueEmpty() & !quiet & !raiseArmed & w != reserveWritten
  ==>
  begin
    reserveWritten := w;
  end;
end;

rule "lower depth"
  queueEmpty() & !raiseArmed & reserveWritten < reserveActive
==>
begin
  reserveActive := reserveWritten;
end;

rule "raise depth at once"
  queueEmpty() & RAISE_RULE = 0 & reserveWritten > reserveActive
==>
begin
  reserveActive := reserveWritten;
end;

-- The raise is decided on the free counts at the start of a cycle and takes effect at its end, so
-- each bank may grant once in between and nothing else happens.
rule "decide raise"
  queueEmpty() & RAISE_RULE != 0 & !raiseArmed & reserveWritten > reserveActive & raiseBacked()
==>
begin
  raiseArmed := true;
  for b: Bank do
    grantedInCycle[b] := false;
  end;
end;

rule "end raise cycle"
  queueEmpty() & raiseArmed
==>
begin
  reserveActive := reserveWritten;
  raiseArmed := false;
  undefine grantedInCycle;
end;

-- Input stop for the progress check

rule "stop input"
  queueEmpty() & !raiseArmed & !quiet & robCount > 0 & openUops = 0
==>
begin
  quiet := true;
end;

rule "resume input"
  quiet & robCount = 0 & pendingCount = 0
==>
begin
  quiet := false;
end;

-- Properties

invariant "every tag has exactly one owner"
  forall t: Tag do
    (tagFree[t] ? 1 : 0)
    + (tagPicked[t] ? 1 : 0)
    + (tagQueued[t] ? 1 : 0)
    + (exists k: RobIndex do k < robCount & rob[k].tag = t end ? 1 : 0)
    + (exists k: PendingIndex do k < pendingCount & pending[k].tag = t end ? 1 : 0)
    + (exists a: Arch do commitMap[a].tag = t end ? 1 : 0)
    = 1
  end;

invariant "every register has exactly one owner"
  forall b: Bank do forall i: Index do
    (regFree[b][i] ? 1 : 0)
    + (regQueued[b][i] ? 1 : 0)
    + (exists k: RobIndex do k < robCount & rob[k].written & rob[k].reg.bank = b & rob[k].reg.index = i end ? 1 : 0)
    + (exists k: PendingIndex do k < pendingCount & pending[k].reg.bank = b & pending[k].reg.index = i end ? 1 : 0)
    + (exists a: Arch do commitMap[a].reg.bank = b & commitMap[a].reg.index = i end ? 1 : 0)
    = 1
  end end;

invariant "no tag or register is held twice by one table"
  (forall k: RobIndex do forall j: RobIndex do
    (k < robCount & j < robCount & k != j) -> rob[k].tag != rob[j].tag
  end end)
  & (forall a: Arch do forall c: Arch do
    a != c -> (commitMap[a].tag != commitMap[c].tag & !sameReg(commitMap[a].reg, commitMap[c].reg))
  end end);

invariant "the map and the banks hold every written result"
  (forall k: RobIndex do k < robCount ->
    (rob[k].written
      ? mapValid[rob[k].tag] & sameReg(mapReg[rob[k].tag], rob[k].reg)
        & regData[rob[k].reg.bank][rob[k].reg.index] = rob[k].tag
      : !mapValid[rob[k].tag])
  end)
  & (forall a: Arch do
    mapValid[commitMap[a].tag] & sameReg(mapReg[commitMap[a].tag], commitMap[a].reg)
    & regData[commitMap[a].reg.bank][commitMap[a].reg.index] = commitMap[a].tag
  end);

invariant "the speculative map names the youngest writer"
  forall a: Arch do specMap[a] = youngestWriter(a) end;

invariant "sequence numbers count the micro-ops in flight"
  renameSequence = (headSequence + pendingCount + robCount) % SEQUENCE_SIZE;

invariant "a read returns its producer's value"
  readsReturnProducerValues();
