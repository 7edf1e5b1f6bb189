-- Rename unit pipeline model

const
  ARCH_REGS: 2;
  BANKS: 2;
  BANK_REGS: 2;
  TAGS: 5;
  SEQUENCE_SIZE: 8;
  WINDOW: 5;
  MAX_UOPS: 2;
  PICK_SLOTS: 2;
  LANES: 3;
  READ_PORTS: 2;
  RETIRE_WIDTH: 2;
  RECOVERY_CYCLES: 4;
  WATCH_LIMIT: 24;

  RESERVE: 2;
  NO_GROUP: 3;

  -- Issue the oldest waiting micro-op's sources on slots 0 and 1
  OLDEST_FIRST: true;

type
  Arch: 0..ARCH_REGS - 1;
  Tag: scalarset(TAGS);
  Bank: scalarset(BANKS);
  Index: scalarset(BANK_REGS);
  FreeCount: 0..BANK_REGS;
  Sequence: 0..SEQUENCE_SIZE - 1;
  RobIndex: 0..WINDOW - 1;
  RobCount: 0..WINDOW;
  Lane: 0..LANES - 1;
  Slot: 0..2 * LANES - 1;
  Source: 0..1;
  UopIndex: 0..MAX_UOPS - 1;
  UopCount: 0..MAX_UOPS;
  BeatIndex: 0..RETIRE_WIDTH - 1;
  BeatCount: 0..RETIRE_WIDTH;
  Template: 0..2;
  TemplateChoice: 0..NO_GROUP;
  ReadStage: 0..3;

  Register: record
    bank: Bank;
    index: Index;
  end;

  Operand: record
    valid: boolean;
    tag: Tag;
  end;

  Status: enum { WAITING, EXECUTED, PRESENTED, DONE };

  Uop: record
    hasDst: boolean;
    dst: Arch;
    tag: Tag;
    sequence: Sequence;
    source: array [Source] of Operand;
    sourceArch: array [Source] of Arch;
    last: boolean;
    status: Status;
    reg: Register;
  end;

  Shape: record
    hasDst: boolean;
    dst: Arch;
    last: boolean;
    sourceValid: array [Source] of boolean;
    sourceArch: array [Source] of Arch;
  end;

  Entry: record
    tag: Tag;
    reg: Register;
  end;


var
  -- decode input buffer and renamed output register
  decodeValid: boolean;
  decodeTemplate: Template;
  renamedCount: UopCount;
  renamed: array [UopIndex] of Uop;

  -- rename stage and tag free list
  specMap: array [Arch] of Tag;
  renameSequence: Sequence;
  tagFree: array [Tag] of boolean;
  tagPicked: array [Tag] of boolean;

  -- register map and banks
  mapValid: array [Tag] of boolean;
  mapReg: array [Tag] of Register;
  regFree: array [Bank] of array [Index] of boolean;
  regData: array [Bank] of array [Index] of Tag;

  -- writeback pipeline, one port per bank
  wbIn: array [Bank] of record valid: boolean; tag: Tag; sequence: Sequence; end;
  wbOut: array [Bank] of record valid: boolean; grant: boolean; tag: Tag; reg: Register; end;

  -- read pipeline
  lookup: array [Slot] of Operand;
  arbitrate: array [Slot] of record valid: boolean; tag: Tag; found: boolean; reg: Register; end;
  fetch: array [Slot] of record valid: boolean; delivered: boolean; end;
  operand: array [Slot] of record valid: boolean; delivered: boolean; end;

  -- retire stage
  beatCount: BeatCount;
  beatFlush: boolean;
  beat: array [BeatIndex] of Uop;
  pendingCount: UopCount;
  pending: array [UopIndex] of Uop;
  commitMap: array [Arch] of Entry;
  headSequence: Sequence;
  tagQueued: array [Tag] of boolean;
  regQueued: array [Bank] of array [Index] of boolean;

  -- flush recovery
  recovery: 0..RECOVERY_CYCLES;

  -- execution side
  rob: array [RobIndex] of Uop;
  robCount: RobCount;
  issued: array [ReadStage] of array [Lane] of record valid: boolean; entry: RobIndex; end;
  quietCycles: 0..WATCH_LIMIT;

-- Instruction templates
--   0  Y: no destination, reads r1 and r0
--   1  A: writes r1 from r0, then B: writes r0 from A
--   2  P: writes r0
function templateSize(t: Template): UopCount;
begin
  return (t = 1) ? 2 : 1;
end;

function shape(t: Template; k: UopIndex): Shape;
var
  s: Shape;
begin
  undefine s;
  s.last := k + 1 = templateSize(t);
  s.hasDst := t != 0;
  s.sourceValid[0] := false;
  s.sourceValid[1] := false;
  switch t
    case 0:
      s.sourceValid[0] := true;
      s.sourceArch[0] := 1;
      s.sourceValid[1] := true;
      s.sourceArch[1] := 0;
    case 1:
      s.sourceValid[0] := true;
      s.sourceArch[0] := k;
      s.dst := 1 - k;
    case 2:
      s.dst := 0;
  end;
  return s;
end;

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
  return (s + SEQUENCE_SIZE - headSequence) % SEQUENCE_SIZE < RESERVE;
end;

function sameReg(x: Register; y: Register): boolean;
begin
  return x.bank = y.bank & x.index = y.index;
end;

function recovering(): boolean;
begin
  return beatFlush | recovery > 0;
end;

function decodeReady(): boolean;
begin
  return !decodeValid & !recovering();
end;

function dstCount(t: Template): UopCount;
begin
  return (t = 0) ? 0 : templateSize(t);
end;

function workRemains(): boolean;
begin
  return decodeValid | renamedCount > 0 | robCount > 0 | beatCount > 0 | pendingCount > 0;
end;

function tagInFlight(t: Tag): boolean;
begin
  return (exists k: UopIndex do k < pendingCount & pending[k].hasDst & pending[k].tag = t end)
    | (exists k: BeatIndex do k < beatCount & beat[k].hasDst & beat[k].tag = t end)
    | (exists k: RobIndex do k < robCount & rob[k].hasDst & rob[k].tag = t end);
end;

function tagCommitted(t: Tag): boolean;
begin
  return exists a: Arch do commitMap[a].tag = t end;
end;

function regCommitted(b: Bank; i: Index): boolean;
begin
  return exists a: Arch do commitMap[a].reg.bank = b & commitMap[a].reg.index = i end;
end;

function firstFree(b: Bank): Index;
var
  chosen: Index;
begin
  undefine chosen;
  for i: Index do
    if regFree[b][i] & isundefined(chosen) then
      chosen := i;
    end;
  end;
  return chosen;
end;

-- Tag of the youngest micro-op ahead of the given position that writes register a
function writerBefore(a: Arch; robLimit: RobCount; renamedLimit: UopCount): Tag;
var
  t: Tag;
begin
  t := commitMap[a].tag;
  for k: UopIndex do
    if k < pendingCount & pending[k].hasDst & pending[k].dst = a then
      t := pending[k].tag;
    end;
  end;
  for k: BeatIndex do
    if k < beatCount & beat[k].hasDst & beat[k].dst = a then
      t := beat[k].tag;
    end;
  end;
  for k: RobIndex do
    if k < robLimit & rob[k].hasDst & rob[k].dst = a then
      t := rob[k].tag;
    end;
  end;
  for k: UopIndex do
    if k < renamedLimit & renamed[k].hasDst & renamed[k].dst = a then
      t := renamed[k].tag;
    end;
  end;
  return t;
end;

function sourcesNameProducers(): boolean;
begin
  for k: RobIndex do
    for j: Source do
      if k < robCount & rob[k].source[j].valid then
        if rob[k].source[j].tag != writerBefore(rob[k].sourceArch[j], k, 0) then
          return false;
        end;
      end;
    end;
  end;
  for k: UopIndex do
    for j: Source do
      if k < renamedCount & renamed[k].source[j].valid then
        if renamed[k].source[j].tag != writerBefore(renamed[k].sourceArch[j], robCount, k) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function dstAhead(n: RobCount): RobCount;
var
  count: RobCount;
begin
  count := 0;
  for k: RobIndex do
    if k < n & rob[k].hasDst then
      count := count + 1;
    end;
  end;
  return count;
end;

function pendingDst(): UopCount;
var
  count: UopCount;
begin
  count := 0;
  for k: UopIndex do
    if k < pendingCount & pending[k].hasDst then
      count := count + 1;
    end;
  end;
  return count;
end;

function dstInFlight(): 0..WINDOW + RETIRE_WIDTH + 2 * MAX_UOPS;
var
  n: 0..WINDOW + RETIRE_WIDTH + 2 * MAX_UOPS;
begin
  n := 0;
  for k: UopIndex do
    if k < pendingCount & pending[k].hasDst then n := n + 1; end;
    if k < renamedCount & renamed[k].hasDst then n := n + 1; end;
  end;
  for k: BeatIndex do
    if k < beatCount & beat[k].hasDst then n := n + 1; end;
  end;
  for k: RobIndex do
    if k < robCount & rob[k].hasDst then n := n + 1; end;
  end;
  return n;
end;

-- Apply the instruction held in the pending buffer to the committed map
procedure applyPending();
var
  u: Uop;
  old: Entry;
begin
  for k: UopIndex do
    if k < pendingCount & pending[k].hasDst then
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

-- Restore the tables from the committed state
procedure restore();
begin
  decodeValid := false;
  undefine decodeTemplate;
  renamedCount := 0;
  undefine renamed;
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
end;

startstate "reset"
var
  placed: boolean;
  emptiest: Bank;
begin
  undefine decodeTemplate;
  undefine renamed;
  undefine mapReg;
  undefine regData;
  undefine wbIn;
  undefine wbOut;
  undefine lookup;
  undefine arbitrate;
  undefine fetch;
  undefine operand;
  undefine beat;
  undefine pending;
  undefine commitMap;
  undefine specMap;
  undefine rob;
  undefine issued;

  decodeValid := false;
  renamedCount := 0;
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
    wbIn[b].valid := false;
    wbOut[b].valid := false;
  end;
  for s: Slot do
    lookup[s].valid := false;
    arbitrate[s].valid := false;
    fetch[s].valid := false;
    operand[s].valid := false;
  end;
  for r: ReadStage do
    for l: Lane do
      issued[r][l].valid := false;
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

  -- Fill the picked-tag buffer, as the first cycle after reset does
  for t: Tag do
    if tagFree[t] & pickedCount() < PICK_SLOTS then
      tagFree[t] := false;
      tagPicked[t] := true;
    end;
  end;

  renameSequence := 0;
  headSequence := 0;
  beatCount := 0;
  beatFlush := false;
  pendingCount := 0;
  recovery := 0;
  robCount := 0;
  quietCycles := 0;
end;

-- One clock cycle. The execution side chooses the decode group, the port of its oldest result,
-- a flush and an end to its input.
ruleset choice: TemplateChoice; port: Bank; flush: boolean; stop: boolean do
  rule "cycle"
    (choice = NO_GROUP | (quietCycles = 0 & decodeReady()))
    & (!flush | (quietCycles = 0 & !recovering()))
    & (!stop | (quietCycles = 0 & workRemains()))
    & (freeCount(port) > 0 | forall b: Bank do freeCount(b) = 0 end)
  ==>
  var
    -- execution side
    retireCount: BeatCount;
    candidate: array [0..BANKS - 1] of RobIndex;
    candidates: 0..BANKS;
    presentedTag: array [Bank] of Operand;
    presentedSequence: array [Bank] of Sequence;
    used: array [Bank] of boolean;
    lane: array [Lane] of record valid: boolean; entry: RobIndex; end;
    taken: array [RobIndex] of boolean;
    filled: 0..LANES;
    seenOperand: array [Slot] of record valid: boolean; delivered: boolean; end;
    seenIssued: array [Lane] of record valid: boolean; entry: RobIndex; end;
    seenAnswer: array [Bank] of record valid: boolean; grant: boolean; tag: Tag; reg: Register; end;
    complete: boolean;
    e: RobIndex;
    next: Bank;

    -- unit
    freeBefore: array [Bank] of FreeCount;
    granted: array [Bank] of boolean;
    grantedTag: array [Bank] of Tag;
    grantedIndex: array [Bank] of Index;
    claims: array [Bank] of 0..2 * LANES;
    t: Tag;
    r: Register;
    d: Shape;
    u: Uop;
    n: 0..TAGS;
    intake: boolean;
    intakeCount: UopCount;
    intakeUops: array [UopIndex] of Uop;
    retired: boolean;
  begin
    -- Sample what the execution side sees at the start of the cycle
    seenOperand := operand;
    seenIssued := issued[3];
    for b: Bank do
      seenAnswer[b].valid := wbOut[b].valid;
      if wbOut[b].valid then
        seenAnswer[b].grant := wbOut[b].grant;
        seenAnswer[b].tag := wbOut[b].tag;
        if wbOut[b].grant then
          seenAnswer[b].reg := wbOut[b].reg;
        end;
      end;
      freeBefore[b] := freeCount(b);
    end;

    -- Present the finished micro-ops at the head for retirement
    retireCount := 0;
    if !recovering() then
      for k: RobIndex do
        if k < robCount & k = retireCount & retireCount < RETIRE_WIDTH & rob[k].status = DONE then
          retireCount := retireCount + 1;
        end;
      end;
    end;
    retired := retireCount > 0;

    -- Present results, the oldest on the chosen port and the next on another bank that is not empty
    for b: Bank do
      presentedTag[b].valid := false;
      used[b] := false;
    end;
    candidates := 0;
    if !flush then
      for k: RobIndex do
        if k < robCount & rob[k].status = EXECUTED & candidates < BANKS then
          candidate[candidates] := k;
          candidates := candidates + 1;
        end;
      end;
    end;
    for c: 0..BANKS - 1 do
      if c < candidates then
        undefine next;
        if c = 0 then
          if freeBefore[port] > 0 then
            next := port;
          end;
        else
          for b: Bank do
            if isundefined(next) & !used[b] & freeBefore[b] > 0 then
              next := b;
            end;
          end;
        end;
        if !isundefined(next) then
          used[next] := true;
          e := candidate[c];
          presentedTag[next].valid := true;
          presentedTag[next].tag := rob[e].tag;
          presentedSequence[next] := rob[e].sequence;
          rob[e].status := PRESENTED;
        end;
      end;
    end;

    -- Issue waiting micro-ops on the lanes
    for k: RobIndex do
      taken[k] := false;
    end;
    for l: Lane do
      lane[l].valid := false;
    end;
    filled := 0;
    if OLDEST_FIRST & !flush then
      for k: RobIndex do
        if k < robCount & rob[k].status = WAITING & filled = 0 then
          lane[0].valid := true;
          lane[0].entry := k;
          taken[k] := true;
          filled := 1;
        end;
      end;
    end;
    if !flush then
      for j: RobIndex do
        e := WINDOW - 1 - j;
        if e < robCount & rob[e].status = WAITING & !taken[e] & filled < LANES then
          lane[filled].valid := true;
          lane[filled].entry := e;
          taken[e] := true;
          filled := filled + 1;
        end;
      end;
    end;

    -- Decide the grants on the free counts at the start of the cycle (writeback cycle 1)
    for b: Bank do
      granted[b] := false;
      undefine grantedTag[b];
      undefine grantedIndex[b];
      if wbIn[b].valid then
        t := wbIn[b].tag;
        if tagFree[t] | tagPicked[t] | mapValid[t] then
          error "writeback of a tag that is free, picked or already written";
        end;
        if !recovering() & freeBefore[b] > 0
           & (freeBefore[b] > RESERVE | inWindow(wbIn[b].sequence)) then
          granted[b] := true;
          grantedTag[b] := t;
          grantedIndex[b] := firstFree(b);
        elsif !recovering() & freeBefore[b] > 0 then
          cover "writeback refused by the reserve" true;
        end;
      end;
    end;

    -- Register the writeback answers
    for b: Bank do
      wbOut[b].valid := wbIn[b].valid;
      undefine wbOut[b].tag;
      undefine wbOut[b].reg;
      undefine wbOut[b].grant;
      if wbIn[b].valid then
        wbOut[b].grant := granted[b];
        wbOut[b].tag := wbIn[b].tag;
        if granted[b] then
          wbOut[b].reg.bank := b;
          wbOut[b].reg.index := grantedIndex[b];
        end;
      end;
    end;

    -- Register the operands (read cycle 3)
    for s: Slot do
      operand[s] := fetch[s];
    end;

    -- Give each bank's ports to its lowest-numbered slots and read the macros (read cycle 2)
    for b: Bank do
      claims[b] := 0;
    end;
    for s: Slot do
      fetch[s].valid := arbitrate[s].valid;
      fetch[s].delivered := false;
      if arbitrate[s].valid & arbitrate[s].found then
        r := arbitrate[s].reg;
        if claims[r.bank] < READ_PORTS then
          claims[r.bank] := claims[r.bank] + 1;
          assert !(granted[r.bank] & grantedIndex[r.bank] = r.index) "read and write of one word at one edge";
          assert regData[r.bank][r.index] = arbitrate[s].tag "read returns a value other than its producer's";
          fetch[s].delivered := true;
        else
          cover "read lost arbitration" true;
        end;
      end;
    end;

    -- Look up the map, bypassing this cycle's grants by tag (read cycle 1)
    for s: Slot do
      arbitrate[s].valid := lookup[s].valid;
      arbitrate[s].found := false;
      undefine arbitrate[s].tag;
      undefine arbitrate[s].reg;
      if lookup[s].valid then
        t := lookup[s].tag;
        arbitrate[s].tag := t;
        if !recovering() then
          if tagFree[t] | tagPicked[t] then
            error "read of a tag that has no producer";
          end;
          if mapValid[t] then
            arbitrate[s].found := true;
            arbitrate[s].reg := mapReg[t];
          else
            for b: Bank do
              if granted[b] & grantedTag[b] = t then
                cover "read takes the same-cycle bypass" true;
                arbitrate[s].found := true;
                arbitrate[s].reg.bank := b;
                arbitrate[s].reg.index := grantedIndex[b];
              end;
            end;
          end;
        end;
      end;
    end;

    -- Capture the issued tags (read cycle 0)
    for l: Lane do
      for j: Source do
        lookup[2 * l + j].valid := false;
        undefine lookup[2 * l + j].tag;
        if lane[l].valid then
          if rob[lane[l].entry].source[j].valid then
            lookup[2 * l + j] := rob[lane[l].entry].source[j];
          end;
        end;
      end;
    end;

    -- Write the granted results into the map and both copies of the bank
    for b: Bank do
      if granted[b] then
        regFree[b][grantedIndex[b]] := false;
        regData[b][grantedIndex[b]] := grantedTag[b];
        mapValid[grantedTag[b]] := true;
        mapReg[grantedTag[b]].bank := b;
        mapReg[grantedTag[b]].index := grantedIndex[b];
      end;
    end;

    -- Capture the presented results
    for b: Bank do
      wbIn[b].valid := presentedTag[b].valid;
      undefine wbIn[b].tag;
      undefine wbIn[b].sequence;
      if presentedTag[b].valid then
        wbIn[b].tag := presentedTag[b].tag;
        wbIn[b].sequence := presentedSequence[b];
      end;
    end;

    -- Take the renamed group into the scheduler unless it is full
    intake := renamedCount > 0 & !recovering() & robCount + renamedCount <= WINDOW;
    intakeCount := renamedCount;
    intakeUops := renamed;

    -- Rename the buffered group when every destination has a picked tag
    if decodeValid & !recovering() & (renamedCount = 0 | intake)
       & pickedCount() >= dstCount(decodeTemplate) then
      renamedCount := templateSize(decodeTemplate);
      undefine renamed;
      for k: UopIndex do
        if k < renamedCount then
          d := shape(decodeTemplate, k);
          undefine u;
          u.hasDst := d.hasDst;
          u.last := d.last;
          u.status := WAITING;
          for j: Source do
            u.source[j].valid := d.sourceValid[j];
            if d.sourceValid[j] then
              u.source[j].tag := specMap[d.sourceArch[j]];
              u.sourceArch[j] := d.sourceArch[j];
            end;
          end;
          if !d.sourceValid[0] & !d.sourceValid[1] then
            u.status := EXECUTED;
          end;
          if d.hasDst then
            u.dst := d.dst;
            for c: Tag do
              if tagPicked[c] & isundefined(u.tag) then
                u.tag := c;
              end;
            end;
            tagPicked[u.tag] := false;
            u.sequence := renameSequence;
            renameSequence := (renameSequence + 1) % SEQUENCE_SIZE;
            specMap[d.dst] := u.tag;
          end;
          renamed[k] := u;
        end;
      end;
      decodeValid := false;
      undefine decodeTemplate;
    elsif intake then
      renamedCount := 0;
      undefine renamed;
    end;

    -- Refill the picked-tag buffer from the free vector as it stood at the start of the cycle
    n := pickedCount();
    for c: Tag do
      if tagFree[c] & n < PICK_SLOTS then
        tagFree[c] := false;
        tagPicked[c] := true;
        mapValid[c] := false;
        undefine mapReg[c];
        n := n + 1;
      end;
    end;

    -- Release the frees queued in the previous cycle
    for c: Tag do
      if tagQueued[c] then
        if tagFree[c] then
          error "release of a free tag";
        end;
        tagFree[c] := true;
        tagQueued[c] := false;
        mapValid[c] := false;
        undefine mapReg[c];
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

    -- Apply every instruction that the beat completes (retire cycle 1)
    for k: BeatIndex do
      if k < beatCount then
        u := beat[k];
        if u.hasDst then
          if !mapValid[u.tag] | !sameReg(mapReg[u.tag], u.reg) then
            error "retire of a tag that does not hold the retired register";
          end;
        end;
        pending[pendingCount] := u;
        pendingCount := pendingCount + 1;
        if u.last then
          applyPending();
        end;
      end;
    end;

    -- A flush discards the unfinished instruction and starts recovery
    if recovery > 0 then
      recovery := recovery - 1;
    end;
    if beatFlush then
      cover "flush with an unfinished instruction pending" pendingCount > 0;
      restore();
      recovery := RECOVERY_CYCLES - 1;
    end;

    -- Capture the retire beat
    if flush then
      cover "flush with a full picked-tag buffer and a group in each stage"
        pickedCount() = PICK_SLOTS & decodeValid & renamedCount > 0 & robCount > 0;
    elsif beatCount > 0 then
      cover "beat ends inside an instruction" pendingCount > 0;
    end;
    beatFlush := flush;
    beatCount := retireCount;
    undefine beat;
    for k: BeatIndex do
      if k < retireCount then
        beat[k] := rob[k];
        assert !rob[k].hasDst | rob[k].sequence = (headSequence + pendingDst() + dstAhead(k)) % SEQUENCE_SIZE
          "retirement out of program order";
      end;
    end;

    -- Capture the decode group
    if choice != NO_GROUP then
      decodeValid := true;
      decodeTemplate := choice;
    end;

    -- Take the answers and operands seen in this cycle
    for b: Bank do
      if seenAnswer[b].valid then
        for k: RobIndex do
          if k < robCount & rob[k].hasDst & rob[k].status = PRESENTED & rob[k].tag = seenAnswer[b].tag then
            if seenAnswer[b].grant then
              rob[k].status := DONE;
              rob[k].reg := seenAnswer[b].reg;
            else
              rob[k].status := EXECUTED;
            end;
          end;
        end;
      end;
    end;
    for l: Lane do
      if seenIssued[l].valid then
        e := seenIssued[l].entry;
        complete := true;
        for j: Source do
          if rob[e].source[j].valid & !seenOperand[2 * l + j].delivered then
            complete := false;
          end;
        end;
        if complete & rob[e].status = WAITING then
          rob[e].status := rob[e].hasDst ? EXECUTED : DONE;
        end;
      end;
    end;

    -- Track the issued micro-ops down the read pipeline
    for r: ReadStage do
      if r < 3 then
        issued[3 - r] := issued[2 - r];
      end;
    end;
    for l: Lane do
      issued[0][l] := lane[l];
    end;

    -- Remove the retired micro-ops, or everything on a flush
    if flush then
      robCount := 0;
      undefine rob;
      undefine issued;
      for r: ReadStage do
        for l: Lane do
          issued[r][l].valid := false;
        end;
      end;
    else
      for k: RobIndex do
        if k + retireCount < robCount then
          rob[k] := rob[k + retireCount];
        else
          undefine rob[k];
        end;
      end;
      robCount := robCount - retireCount;
      for r: ReadStage do
        for l: Lane do
          if issued[r][l].valid then
            if issued[r][l].entry < retireCount then
              issued[r][l].valid := false;
              undefine issued[r][l].entry;
            else
              issued[r][l].entry := issued[r][l].entry - retireCount;
            end;
          end;
        end;
      end;

      -- Append the group taken from the rename stage
      if intake then
        for k: UopIndex do
          if k < intakeCount then
            rob[robCount] := intakeUops[k];
            robCount := robCount + 1;
          end;
        end;
      end;
    end;

    -- Require a retirement within WATCH_LIMIT cycles of the input stopping
    if stop then
      quietCycles := 1;
    elsif quietCycles > 0 then
      if retired | !workRemains() then
        quietCycles := 0;
      else
        assert quietCycles + 1 < WATCH_LIMIT "no micro-op retires while the input is stopped";
        quietCycles := quietCycles + 1;
      end;
    end;
  end;
end;

-- Properties

invariant "every tag has exactly one owner"
  beatFlush | forall t: Tag do
    (tagFree[t] ? 1 : 0)
    + (tagPicked[t] ? 1 : 0)
    + (tagQueued[t] ? 1 : 0)
    + (exists k: UopIndex do k < renamedCount & renamed[k].hasDst & renamed[k].tag = t end ? 1 : 0)
    + (tagInFlight(t) ? 1 : 0)
    + (exists a: Arch do commitMap[a].tag = t end ? 1 : 0)
    = 1
  end;

invariant "every register has exactly one owner"
  beatFlush | forall b: Bank do forall i: Index do
    (regFree[b][i] ? 1 : 0)
    + (regQueued[b][i] ? 1 : 0)
    + (exists a: Arch do commitMap[a].reg.bank = b & commitMap[a].reg.index = i end ? 1 : 0)
    + (exists t: Tag do tagInFlight(t) & mapValid[t] & mapReg[t].bank = b & mapReg[t].index = i end ? 1 : 0)
    = 1
  end end;

invariant "the map and the banks hold every written result"
  beatFlush | ((forall t: Tag do
    (tagInFlight(t) & mapValid[t]) -> regData[mapReg[t].bank][mapReg[t].index] = t
  end)
  & (forall k: RobIndex do
    (k < robCount & rob[k].hasDst & rob[k].status = DONE)
      -> mapValid[rob[k].tag] & sameReg(mapReg[rob[k].tag], rob[k].reg)
  end)
  & (forall a: Arch do
    mapValid[commitMap[a].tag] & sameReg(mapReg[commitMap[a].tag], commitMap[a].reg)
    & regData[commitMap[a].reg.bank][commitMap[a].reg.index] = commitMap[a].tag
  end));

invariant "the speculative map names the youngest writer"
  beatFlush | forall a: Arch do specMap[a] = writerBefore(a, robCount, renamedCount) end;

invariant "every source names its producer"
  beatFlush | sourcesNameProducers();

invariant "sequence numbers count the micro-ops in flight"
  beatFlush | renameSequence = (headSequence + dstInFlight()) % SEQUENCE_SIZE;
