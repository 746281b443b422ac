-- ============================================================================
-- dq_pipeline.m: drain, capture, walk and fill pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  THREADS       : 2;
  REGS          : 2;
  SLOTS         : 4;
  MISSES        : 3;
  RESERVE       : 2;
  CAM_ENTRIES   : 2;
  QUEUE         : 2;
  LENGTH        : 3;
  FLIGHT        : 4;
  YIELD         : 2;

  -- Each switch keeps a rule that the checks showed to be needed. Setting
  -- one to false brings back the counterexample named beside it.
  FILL_AFTER_ENTRY : true;   -- CE2
  HOLD_SHADOW      : true;   -- CE7
  SOURCE_POISON    : true;   -- CE8
  WITHDRAW_PAIR    : true;   -- CE9

  -- Lets the LSU return a line before the root's verdict, without its check
  EARLY_FILLS      : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Thread    : scalarset(THREADS);
  Reg       : scalarset(REGS);
  MissId    : 0..MISSES-1;
  Position  : 0..2*SLOTS-1;
  Slot      : 0..SLOTS-1;
  Count     : 0..SLOTS;
  Tag       : 0..LENGTH;
  Index     : 1..LENGTH;
  Lane      : 0..1;
  Lanes     : 0..2;
  Source    : 0..1;
  CamIndex  : 0..CAM_ENTRIES-1;
  Kind      : enum {alu, load, store};
  Progress  : enum {waiting, done, missed};
  MissState : enum {free, launched, decided, ready};
  LoadState : enum {none, sent, executing};

  -- Index 0 is the value before any store, written by no thread
  Value : record
    writer : Thread;
    index  : Tag;
  end;

  -- Source 0 is the address base of a load or store, source 1 its data.
  -- Each source carries the tag of the producer that program order gives.
  Instr : record
    index     : Tag;
    kind      : Kind;
    root      : boolean;
    miss      : MissId;
    hasDest   : boolean;
    dest      : Reg;
    src0Valid : boolean;
    src0      : Reg;
    expect0   : Tag;
    src1Valid : boolean;
    src1      : Reg;
    expect1   : Tag;
    expectMem : Tag;
    missAgain : boolean;
  end;

  Entry : record
    instr     : Instr;
    poisoned0 : boolean;
    poisoned1 : boolean;
    pos       : Position;
    progress  : Progress;
  end;

  -- One drain transfer on its way through the pipeline
  Stage : record
    valid     : boolean;
    thread    : Thread;
    lanes     : Lanes;
    index0    : Tag;
    index1    : Tag;
    defer0    : boolean;
    defer1    : boolean;
    hold0     : boolean;
    hold1     : boolean;
    poisoned0 : array [Source] of boolean;
    poisoned1 : array [Source] of boolean;
    pos0      : Position;
    pos1      : Position;
  end;

  CamEntry : record
    valid     : boolean;
    thread    : Thread;
    pos       : Position;
    addrKnown : boolean;
    dataKnown : boolean;
    data      : Value;
  end;

  Fill : record
    thread   : Thread;
    miss     : MissId;
    forIndex : Tag;
  end;

  FillInput : record
    valid    : boolean;
    thread   : Thread;
    miss     : MissId;
    forIndex : Tag;
  end;

  RetireInput : record
    valid  : boolean;
    count  : Lanes;
  end;

  MissInput : record
    valid  : boolean;
    thread : Thread;
    pos    : Position;
    miss   : MissId;
  end;

  Output : record
    lanes  : Lanes;
    thread : Thread;
    pos0   : Position;
    pos1   : Position;
  end;

  Load : record
    state     : LoadState;
    index     : Tag;
    dest      : Reg;
    age       : Position;
    expectMem : Tag;
  end;

  LsuMiss : record
    state     : MissState;
    index     : Tag;
    expectMem : Tag;
    pos       : Position;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Tracker and slice
  poison        : array [Thread] of array [Reg] of boolean;
  owner         : array [Thread] of array [Reg] of Position;
  slice         : array [Thread] of array [Slot] of Entry;
  rootMap       : array [Thread] of array [Slot] of boolean;
  filledMap     : array [Thread] of array [Slot] of boolean;
  head          : array [Thread] of Position;
  send          : array [Thread] of Position;
  tail          : array [Thread] of Position;
  written       : array [Thread] of Position;

  -- Miss table, fill queue and store check
  inUse         : array [Thread] of array [MissId] of boolean;
  rootAt        : array [Thread] of array [MissId] of Position;
  fillQueue     : array [0..QUEUE-1] of Fill;
  fillUsed      : 0..QUEUE;
  fillWaited    : array [Thread] of boolean;
  cam           : array [CamIndex] of CamEntry;

  -- Drain pipeline: tags, verdict, entry expected, entry captured
  tagStage      : Stage;
  verdictStage  : Stage;
  entryStage    : Stage;
  writeStage    : Stage;
  shadow        : array [Thread] of 0..2;

  -- Walk and replay output
  walking       : boolean;
  walkThread    : Thread;
  walkCount     : 0..YIELD;
  output        : Output;

  -- Inputs registered for the next cycle
  retireInput   : array [Thread] of RetireInput;
  missInput     : array [Thread] of MissInput;
  fillInput     : FillInput;

  -- Issue
  program       : array [Thread] of array [Index] of Instr;
  made          : array [Thread] of Tag;
  nextSend      : array [Thread] of 1..LENGTH+1;
  ignore        : array [Thread] of 0..2;
  discard       : array [Thread] of 0..2;
  restart       : array [Thread] of boolean;
  restartPos    : array [Thread] of Position;
  flight        : array [Thread] of array [0..FLIGHT-1] of Entry;
  flightUsed    : array [Thread] of 0..FLIGHT;
  pendingLoad   : array [Thread] of Load;
  lsu           : array [Thread] of array [MissId] of LsuMiss;

  -- Architectural state and program order
  memory        : Value;
  lastPerformed : array [Thread] of Tag;
  regValue      : array [Thread] of array [Reg] of Tag;
  orderReg      : array [Thread] of array [Reg] of Tag;
  orderMem      : array [Thread] of Tag;
  ended         : boolean;
  tick          : boolean;

  -- Derived from the state above, kept so that the cycle guards stay cheap
  sendable      : array [Thread] of Lanes;
  walkChange    : boolean;

-- ----------------------------------------------------------------------------
-- Positions
-- ----------------------------------------------------------------------------

function next(p : Position) : Position;
begin
  return (p + 1) % (2 * SLOTS);
end;

function slotOf(p : Position) : Slot;
begin
  return p % SLOTS;
end;

function distance(older : Position; younger : Position) : Position;
begin
  return (younger + 2 * SLOTS - older) % (2 * SLOTS);
end;

function olderThan(p : Position; age : Position) : boolean;
begin
  return distance(p, age) >= 1 & distance(p, age) <= SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

function srcValid(ins : Instr; k : Source) : boolean;
begin
  if k = 0 then return ins.src0Valid; else return ins.src1Valid; endif;
end;

function srcReg(ins : Instr; k : Source) : Reg;
begin
  if k = 0 then return ins.src0; else return ins.src1; endif;
end;

function srcExpect(ins : Instr; k : Source) : Tag;
begin
  if k = 0 then return ins.expect0; else return ins.expect1; endif;
end;

function entryPoisoned(e : Entry; k : Source) : boolean;
begin
  if k = 0 then return e.poisoned0; else return e.poisoned1; endif;
end;

function names(ins : Instr; r : Reg) : boolean;
begin
  return (ins.hasDest & ins.dest = r)
       | (ins.src0Valid & ins.src0 = r)
       | (ins.src1Valid & ins.src1 = r);
end;

-- ----------------------------------------------------------------------------
-- Reference checks
-- ----------------------------------------------------------------------------

-- A load reads the youngest older store of its own thread, or a store of
-- another thread that was performed after that one.
function legalRead(t : Thread; expectMem : Tag; v : Value) : boolean;
begin
  if v.index = 0 then
    return expectMem = 0;
  endif;
  if v.writer = t then
    return v.index = expectMem;
  endif;
  return lastPerformed[v.writer] >= v.index
       & (expectMem = 0 | lastPerformed[t] >= expectMem);
end;

procedure readReg(t : Thread; ins : Instr; k : Source);
begin
  assert regValue[t][srcReg(ins, k)] = srcExpect(ins, k)
    "register read a value other than its producer's";
end;

-- ----------------------------------------------------------------------------
-- Store check
-- ----------------------------------------------------------------------------

function checkHits(t : Thread; age : Position) : boolean;
var
  best  : Position;
  found : boolean;
  known : boolean;
begin
  found := false;
  known := true;
  best := 0;
  for c : CamIndex do
    if cam[c].valid & cam[c].thread = t & olderThan(cam[c].pos, age) then
      if !cam[c].addrKnown then
        return true;
      endif;
      if !found | distance(cam[c].pos, age) < distance(best, age) then
        found := true;
        best := cam[c].pos;
        known := cam[c].dataKnown;
      endif;
    endif;
  endfor;
  return found & !known;
end;

function forwards(t : Thread; age : Position) : boolean;
begin
  return exists c : CamIndex do
    cam[c].valid & cam[c].thread = t & olderThan(cam[c].pos, age)
  endexists;
end;

function checkData(t : Thread; age : Position) : Value;
var
  best  : Position;
  found : boolean;
  data  : Value;
begin
  found := false;
  best := 0;
  data := memory;
  for c : CamIndex do
    if cam[c].valid & cam[c].thread = t & olderThan(cam[c].pos, age) then
      if !found | distance(cam[c].pos, age) < distance(best, age) then
        found := true;
        best := cam[c].pos;
        data := cam[c].data;
      endif;
    endif;
  endfor;
  return data;
end;

-- ----------------------------------------------------------------------------
-- Drain decision
-- ----------------------------------------------------------------------------

-- Lane 1 sees the destination of a deferred lane 0 as poisoned
function poisonedReg(t : Thread; r : Reg; lane0 : Instr; lane0Deferred : boolean) : boolean;
begin
  return poison[t][r] | (lane0Deferred & lane0.hasDest & lane0.dest = r);
end;

-- Decides one lane against the tracker as it stands at the start of the
-- cycle, taking lane 0's allocations into account for lane 1.
procedure decideLane(t : Thread; ins : Instr; lane0 : Instr; lane0Deferred : boolean;
                     lane0Held : boolean; usedSlots : Count; usedCam : Lanes;
                     var defer : boolean; var hold : boolean;
                     var poisoned : array [Source] of boolean);
var
  want  : boolean;
  ready : 0..2;
  free  : 0..SLOTS;
  camFree : 0..CAM_ENTRIES;
begin
  for k : Source do
    poisoned[k] := srcValid(ins, k) & poisonedReg(t, srcReg(ins, k), lane0, lane0Deferred);
  endfor;
  want := ins.root | ins.kind = store | poisoned[0] | poisoned[1]
        | (ins.hasDest & poisonedReg(t, ins.dest, lane0, lane0Deferred));

  ready := 0;
  for k : Source do
    if srcValid(ins, k) & !poisoned[k] & !(k = 0 & ins.kind != alu) then
      ready := ready + 1;
    endif;
  endfor;
  free := SLOTS - distance(head[t], tail[t]) - usedSlots;
  camFree := 0;
  for c : CamIndex do
    if !cam[c].valid then
      camFree := camFree + 1;
    endif;
  endfor;

  hold := lane0Held
        | (HOLD_SHADOW & shadow[t] > 0)
        | (want & (ready > 1
                   | (!ins.root & free < RESERVE + 1)
                   | (ins.root & (inUse[t][ins.miss] | free = 0))
                   | (ins.kind = store & camFree <= usedCam)));
  defer := want & !hold;
end;

-- ----------------------------------------------------------------------------
-- Issue procedures
-- ----------------------------------------------------------------------------

function total() : 0..THREADS*LENGTH;
var
  sum : 0..THREADS*LENGTH;
begin
  sum := 0;
  for u : Thread do
    sum := sum + made[u];
  endfor;
  return sum;
end;

-- At most two instructions wait made but not sent
function canMake(t : Thread) : boolean;
begin
  return total() < LENGTH & made[t] < nextSend[t] + 1;
end;

-- Issue keeps a second load, and anything that names the destination of
-- a load that is not yet decided or completed, until that load is done.
function mayFollowLoad(t : Thread; ins : Instr) : boolean;
begin
  if pendingLoad[t].state = none then
    return true;
  endif;
  return !(ins.kind = load & !ins.root) & !names(ins, pendingLoad[t].dest);
end;

function maySend(t : Thread; lanes : Lanes) : boolean;
var
  first : Instr;
  second : Instr;
begin
  if lanes = 0 | fillWaited[t] | nextSend[t] + lanes - 1 > made[t] then
    return false;
  endif;
  first := program[t][nextSend[t]];
  if !mayFollowLoad(t, first) then
    return false;
  endif;
  if lanes = 2 then
    second := program[t][nextSend[t] + 1];
    if !mayFollowLoad(t, second) then
      return false;
    endif;
    if first.kind = load & !first.root
       & ((second.kind = load & !second.root) | names(second, first.dest)) then
      return false;
    endif;
  endif;
  return true;
end;

procedure executeLane(t : Thread; ins : Instr; age : Position);
begin
  if ins.kind = load then
    assert pendingLoad[t].state = sent & pendingLoad[t].index = ins.index "executing load lost";
    pendingLoad[t].state := executing;
    pendingLoad[t].age := age;
  else
    assert ins.kind = alu "a store executed";
  endif;
end;

procedure acceptLane(t : Thread; ins : Instr; defer : boolean; age : Position);
begin
  if defer then
    if ins.kind = load & !ins.root then
      assert pendingLoad[t].state = sent & pendingLoad[t].index = ins.index "deferred load lost";
      undefine pendingLoad[t];
      pendingLoad[t].state := none;
    endif;
    if ins.root & lsu[t][ins.miss].state = launched then
      lsu[t][ins.miss].state := decided;
      lsu[t][ins.miss].pos := age;
    endif;
  else
    executeLane(t, ins, age);
  endif;
end;

procedure popFlight(t : Thread);
begin
  for k : 0..FLIGHT-2 do
    flight[t][k] := flight[t][k + 1];
  endfor;
  undefine flight[t][FLIGHT - 1];
  flightUsed[t] := flightUsed[t] - 1;
end;

function finished(t : Thread) : boolean;
begin
  return nextSend[t] = made[t] + 1 & ignore[t] = 0 & flightUsed[t] = 0
       & pendingLoad[t].state = none & head[t] = tail[t] & head[t] = written[t]
       & forall m : MissId do lsu[t][m].state = free endforall;
end;

-- ----------------------------------------------------------------------------
-- Walk
-- ----------------------------------------------------------------------------

function walkable(t : Thread; p : Position) : boolean;
begin
  return p != written[t] & !(rootMap[t][slotOf(p)] & !filledMap[t][slotOf(p)]);
end;

-- The walk choice matters only when another thread could take over
function walkMayChange() : boolean;
begin
  return exists u : Thread do
    (!walking | u != walkThread) & walkable(u, send[u])
  endexists;
end;

procedure refresh();
begin
  for t : Thread do
    if maySend(t, 2) then
      sendable[t] := 2;
    elsif maySend(t, 1) then
      sendable[t] := 1;
    else
      sendable[t] := 0;
    endif;
  endfor;
  walkChange := walkMayChange();
end;

procedure append(t : Thread; var ins : Instr);
begin
  ins.index := made[t] + 1;
  if ins.src0Valid then
    ins.expect0 := orderReg[t][ins.src0];
  endif;
  if ins.src1Valid then
    ins.expect1 := orderReg[t][ins.src1];
  endif;
  if ins.kind = load then
    ins.expectMem := orderMem[t];
  endif;
  if ins.hasDest then
    orderReg[t][ins.dest] := ins.index;
  endif;
  if ins.kind = store then
    orderMem[t] := ins.index;
  endif;
  program[t][ins.index] := ins;
  made[t] := ins.index;
  refresh();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine owner;
  undefine slice;
  undefine rootAt;
  undefine fillQueue;
  undefine cam;
  undefine tagStage;
  undefine verdictStage;
  undefine entryStage;
  undefine writeStage;
  undefine walkThread;
  undefine output;
  undefine retireInput;
  undefine missInput;
  undefine fillInput;
  undefine program;
  undefine restartPos;
  undefine flight;
  undefine pendingLoad;
  undefine lsu;
  undefine memory;

  for t : Thread do
    for r : Reg do
      poison[t][r] := false;
      regValue[t][r] := 0;
      orderReg[t][r] := 0;
    endfor;
    for s : Slot do
      rootMap[t][s] := false;
      filledMap[t][s] := false;
    endfor;
    head[t] := 0;
    send[t] := 0;
    tail[t] := 0;
    written[t] := 0;
    for m : MissId do
      inUse[t][m] := false;
      lsu[t][m].state := free;
    endfor;
    fillWaited[t] := false;
    shadow[t] := 0;
    made[t] := 0;
    nextSend[t] := 1;
    ignore[t] := 0;
    discard[t] := 0;
    restart[t] := false;
    flightUsed[t] := 0;
    pendingLoad[t].state := none;
    lastPerformed[t] := 0;
    orderMem[t] := 0;
  endfor;
  for c : CamIndex do
    cam[c].valid := false;
  endfor;
  fillUsed := 0;
  tagStage.valid := false;
  verdictStage.valid := false;
  entryStage.valid := false;
  writeStage.valid := false;
  walking := false;
  walkCount := 0;
  output.lanes := 0;
  for t : Thread do
    missInput[t].valid := false;
    retireInput[t].valid := false;
  endfor;
  fillInput.valid := false;
  memory.index := 0;
  ended := false;
  tick := false;
  refresh();
end;

-- ----------------------------------------------------------------------------
-- Program
-- ----------------------------------------------------------------------------

-- Instructions are made just ahead of the drain and take no time. A load
-- that misses takes a free miss ID when it is made and becomes a root.
ruleset t : Thread do

  ruleset d : Reg; a : Reg; b : Reg; two : boolean do
    rule "make alu"
      canMake(t) & (two -> a != b) & (!two -> a = b)
    ==>
    var ins : Instr;
    begin
      undefine ins;
      ins.kind := alu;
      ins.root := false;
      ins.hasDest := true;
      ins.dest := d;
      ins.src0Valid := true;
      ins.src0 := a;
      ins.src1Valid := two;
      if two then
        ins.src1 := b;
      endif;
      append(t, ins);
    endrule;
  endruleset;

  -- The load misses in the cache again if it is replayed
  ruleset d : Reg; a : Reg; again : boolean do
    rule "make load"
      canMake(t)
    ==>
    var ins : Instr;
    begin
      undefine ins;
      ins.kind := load;
      ins.root := false;
      ins.hasDest := true;
      ins.dest := d;
      ins.src0Valid := true;
      ins.src0 := a;
      ins.src1Valid := false;
      ins.missAgain := again;
      append(t, ins);
    endrule;
  endruleset;

  -- The last miss ID of each thread is kept for a replayed load
  ruleset d : Reg; m : 0..MISSES-2 do
    rule "make root"
      canMake(t) & lsu[t][m].state = free
    ==>
    var ins : Instr;
    begin
      undefine ins;
      ins.kind := load;
      ins.root := true;
      ins.miss := m;
      ins.hasDest := true;
      ins.dest := d;
      ins.src0Valid := false;
      ins.src1Valid := false;
      append(t, ins);
      lsu[t][m].state := launched;
      lsu[t][m].index := ins.index;
      lsu[t][m].expectMem := ins.expectMem;
    endrule;
  endruleset;

  ruleset a : Reg; s : Reg do
    rule "make store"
      canMake(t)
    ==>
    var ins : Instr;
    begin
      undefine ins;
      ins.kind := store;
      ins.root := false;
      ins.hasDest := false;
      ins.src0Valid := true;
      ins.src0 := a;
      ins.src1Valid := true;
      ins.src1 := s;
      append(t, ins);
    endrule;
  endruleset;

endruleset;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- One core clock, with the inputs that issue and the LSU chose for it
procedure clock(drainThread : Thread; drainLanes : Lanes; taking : boolean;
                fillThread : Thread; fillMiss : MissId; fillGo : boolean;
                walkPick : Thread);
var
    -- Inputs of the cycle
    transfer   : Stage;
    taken      : Output;
    retired    : array [Thread] of RetireInput;
    reported   : array [Thread] of MissInput;
    filled     : FillInput;

    -- Decision of the transfer in the tag stage
    outcome    : Stage;
    lane0      : Instr;
    lane1      : Instr;
    usedSlots  : Count;
    usedCam    : Lanes;
    poisonedK  : array [Source] of boolean;

    -- Walk
    shown      : Output;
    wt         : Thread;
    canWalk    : boolean;
    changing   : boolean;

    e          : Entry;
    ins        : Instr;
    p          : Position;
    s          : Slot;
    n          : 0..FLIGHT;
    count      : Lanes;
    halfBusy   : boolean;
    entryWritten : boolean;
    f          : Fill;
  begin
    undefine transfer;
    undefine taken;
    undefine retired;
    undefine reported;
    undefine filled;
    undefine outcome;
    undefine shown;
    transfer.valid := false;
    taken.lanes := 0;
    for t : Thread do
      retired[t].valid := false;
    endfor;
    for t : Thread do
      reported[t].valid := false;
    endfor;
    filled.valid := false;
    outcome.valid := false;

    -- ------------------------------------------------------------------
    -- Issue and LSU inputs of this cycle
    -- ------------------------------------------------------------------

    -- Checks go out in the cycle the age is known and are matched in the
    -- next. A root is filled only after its check answers with neither hit
    -- nor fwd.
    for t : Thread do
      if pendingLoad[t].state = executing & !checkHits(t, pendingLoad[t].age) then
        assert legalRead(t, pendingLoad[t].expectMem, checkData(t, pendingLoad[t].age))
          "load read the wrong store";
        regValue[t][pendingLoad[t].dest] := pendingLoad[t].index;
        undefine pendingLoad[t];
        pendingLoad[t].state := none;
      endif;
      for m : MissId do
        if lsu[t][m].state = decided & !checkHits(t, lsu[t][m].pos)
           & !forwards(t, lsu[t][m].pos) then
          assert legalRead(t, lsu[t][m].expectMem, memory) "root filled with the wrong store";
          lsu[t][m].state := ready;
        endif;
      endfor;
    endfor;

    -- Replayed loads execute the cycle after their transfer, and a hit is
    -- handled as a cache miss
    for t : Thread do
      for k : 0..FLIGHT-1 do
        if k < flightUsed[t] & flight[t][k].progress = waiting
           & forall j : 0..FLIGHT-1 do j < k -> flight[t][j].progress != waiting endforall then
          if checkHits(t, flight[t][k].pos) | flight[t][k].instr.missAgain then
            flight[t][k].progress := missed;
          else
            assert legalRead(t, flight[t][k].instr.expectMem, checkData(t, flight[t][k].pos))
              "replayed load read the wrong store";
            flight[t][k].progress := done;
          endif;
        endif;
      endfor;
    endfor;

    -- Drain transfer
    if drainLanes > 0 then
      transfer.valid := true;
      transfer.thread := drainThread;
      transfer.lanes := drainLanes;
      transfer.index0 := nextSend[drainThread];
      if drainLanes = 2 then
        transfer.index1 := nextSend[drainThread] + 1;
      endif;
      for k : 0..1 do
        if k < drainLanes then
          ins := program[drainThread][nextSend[drainThread] + k];
          if ins.kind = load & !ins.root then
            pendingLoad[drainThread].state := sent;
            pendingLoad[drainThread].index := ins.index;
            pendingLoad[drainThread].dest := ins.dest;
            pendingLoad[drainThread].expectMem := ins.expectMem;
          endif;
        endif;
      endfor;
      nextSend[drainThread] := nextSend[drainThread] + drainLanes;
    endif;

    -- Issue reads the verdict of cycle D-2, after its blind transfer

    if verdictStage.valid then
      wt := verdictStage.thread;
      if ignore[wt] > 0 then
        assert verdictStage.hold0 & (verdictStage.lanes = 1 | verdictStage.hold1)
          "a lane sent after a held lane was decided";
        ignore[wt] := ignore[wt] - 1;
      else
        if verdictStage.hold0 then
          nextSend[wt] := verdictStage.index0;
        else
          acceptLane(wt, program[wt][verdictStage.index0], verdictStage.defer0,
                     verdictStage.pos0);
          if verdictStage.lanes = 2 then
            if verdictStage.hold1 then
              nextSend[wt] := verdictStage.index1;
            else
              acceptLane(wt, program[wt][verdictStage.index1], verdictStage.defer1,
                         verdictStage.pos1);
            endif;
          endif;
        endif;

        -- Transfers made before issue saw the hold are dropped
        if verdictStage.hold0 | (verdictStage.lanes = 2 & verdictStage.hold1) then
          count := 0;
          if tagStage.valid & tagStage.thread = wt then
            count := count + 1;
          endif;
          if transfer.valid & transfer.thread = wt then
            count := count + 1;
          endif;
          ignore[wt] := count;
          if pendingLoad[wt].state = sent & pendingLoad[wt].index >= nextSend[wt] then
            undefine pendingLoad[wt];
            pendingLoad[wt].state := none;
          endif;
        endif;
      endif;
    endif;

    -- Replay miss of the oldest entry that has not retired
    for t : Thread do
      if flightUsed[t] > 0 & flight[t][0].progress = missed then
        assert lsu[t][MISSES - 1].state = free "the miss ID kept for replayed loads is busy";
        reported[t].valid := true;
        reported[t].thread := t;
        reported[t].pos := flight[t][0].pos;
        reported[t].miss := MISSES - 1;
        lsu[t][MISSES - 1].state := decided;
        lsu[t][MISSES - 1].index := flight[t][0].instr.index;
        lsu[t][MISSES - 1].expectMem := flight[t][0].instr.expectMem;
        lsu[t][MISSES - 1].pos := flight[t][0].pos;
        undefine flight[t];
        flightUsed[t] := 0;
        discard[t] := 2;
        restart[t] := true;
        restartPos[t] := reported[t].pos;
      endif;
    endfor;

    -- Replay transfer
    if output.lanes > 0 & taking then
      taken := output;
      wt := output.thread;
      for k : 0..1 do
        if k < output.lanes & discard[wt] = 0 then
          if k = 0 then p := output.pos0; else p := output.pos1; endif;
          e := slice[wt][slotOf(p)];
          assert flightUsed[wt] < FLIGHT "issue flight overflow";
          if restart[wt] then
            assert p = restartPos[wt] & e.instr.root "entry younger than a replay miss taken";
            restart[wt] := false;
          else
            assert flightUsed[wt] = 0
                 | flight[wt][flightUsed[wt] - 1].instr.index < e.instr.index
              "replay out of program order";
          endif;
          if e.instr.kind = load & !e.instr.root then
            e.progress := waiting;
          else
            e.progress := done;
          endif;
          flight[wt][flightUsed[wt]] := e;
          flightUsed[wt] := flightUsed[wt] + 1;
        endif;
      endfor;
    endif;
    for t : Thread do
      if discard[t] > 0 then
        discard[t] := discard[t] - 1;
      endif;
    endfor;

    -- Issue retires what has completed, in program order and never past
    -- an older load still executing
    for t : Thread do
      count := 0;
      while count < 2 & flightUsed[t] > 0 & flight[t][0].progress = done
            & !(pendingLoad[t].state != none & pendingLoad[t].index < flight[t][0].instr.index) do
        e := flight[t][0];
        for k : Source do
          if srcValid(e.instr, k) & entryPoisoned(e, k) then
            readReg(t, e.instr, k);
          endif;
        endfor;
        if e.instr.hasDest then
          regValue[t][e.instr.dest] := e.instr.index;
        endif;
        if e.instr.kind = store then
          memory.writer := t;
          memory.index := e.instr.index;
          lastPerformed[t] := e.instr.index;
        endif;
        popFlight(t);
        count := count + 1;
      endwhile;
      if count > 0 then
        retired[t].valid := true;
        retired[t].count := count;
      endif;
    endfor;

    -- Fill transfer
    if fillGo then
      filled.valid := true;
      filled.thread := fillThread;
      filled.miss := fillMiss;
      filled.forIndex := lsu[fillThread][fillMiss].index;
      undefine lsu[fillThread][fillMiss];
      lsu[fillThread][fillMiss].state := free;
    endif;

    -- ------------------------------------------------------------------
    -- Drain decision of the transfer in the tag stage
    -- ------------------------------------------------------------------

    if tagStage.valid then
      wt := tagStage.thread;
      outcome := tagStage;
      lane0 := program[wt][tagStage.index0];
      decideLane(wt, lane0, lane0, false, false, 0, 0,
                 outcome.defer0, outcome.hold0, poisonedK);
      outcome.poisoned0 := poisonedK;
      outcome.pos0 := tail[wt];
      usedSlots := 0;
      usedCam := 0;
      if outcome.defer0 then
        usedSlots := 1;
        if lane0.kind = store then
          usedCam := 1;
        endif;
      endif;
      if tagStage.lanes = 2 then
        lane1 := program[wt][tagStage.index1];
        decideLane(wt, lane1, lane0, outcome.defer0, outcome.hold0, usedSlots, usedCam,
                   outcome.defer1, outcome.hold1, poisonedK);
        outcome.poisoned1 := poisonedK;
        outcome.pos1 := (tail[wt] + usedSlots) % (2 * SLOTS);
      endif;

      -- Operands are read in program order, lane 0's result going to lane
      -- 1, so the check is made here rather than when issue forms the
      -- entry in cycle D+3.
      for k : 0..1 do
        if k < outcome.lanes & !(k = 0 & outcome.hold0) & !(k = 1 & outcome.hold1) then
          if k = 0 then
            ins := lane0;
            poisonedK := outcome.poisoned0;
          else
            ins := lane1;
            poisonedK := outcome.poisoned1;
          endif;
          for j : Source do
            if srcValid(ins, j) & !poisonedK[j] then
              readReg(wt, ins, j);
            endif;
          endfor;
          if ins.kind = alu & !((k = 0 & outcome.defer0) | (k = 1 & outcome.defer1)) then
            regValue[wt][ins.dest] := ins.index;
          endif;
        endif;
      endfor;
    endif;

    -- ------------------------------------------------------------------
    -- Retire and replay miss of the cycle before
    -- ------------------------------------------------------------------

    for t : Thread do
      for k : 1..2 do
        if retireInput[t].valid & k <= retireInput[t].count then
          p := head[t];
          assert p != send[t] "retire of an entry not sent";
          for r : Reg do
            if poison[t][r] & owner[t][r] = p then
              poison[t][r] := false;
              undefine owner[t][r];
            endif;
          endfor;
          for c : CamIndex do
            if cam[c].valid & cam[c].thread = t & cam[c].pos = p then
              undefine cam[c];
              cam[c].valid := false;
            endif;
          endfor;
          undefine slice[t][slotOf(p)];
          rootMap[t][slotOf(p)] := false;
          filledMap[t][slotOf(p)] := false;
          head[t] := next(p);
        endif;
      endfor;
    endfor;

    for t : Thread do
      if missInput[t].valid then
        p := missInput[t].pos;
        assert p = head[t] & p != send[t] "replay miss of an entry that is not the oldest";
        assert !inUse[t][missInput[t].miss] "replay miss took a miss ID in use";
        slice[t][slotOf(p)].instr.root := true;
        slice[t][slotOf(p)].instr.miss := missInput[t].miss;
        rootMap[t][slotOf(p)] := true;
        filledMap[t][slotOf(p)] := false;
        inUse[t][missInput[t].miss] := true;
        rootAt[t][missInput[t].miss] := p;
        send[t] := p;

        -- Without the withdrawal a pair kept by a low replay_ready stays
        if output.lanes > 0 & output.thread = t & (WITHDRAW_PAIR | taking) then
          undefine output;
          output.lanes := 0;
        endif;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Walk: the pair for the next cycle
    -- ------------------------------------------------------------------

    if output.lanes > 0 & !taking then
      shown := output;
    else
      shown.lanes := 0;
      canWalk := walking & walkable(walkThread, send[walkThread]);
      changing := !canWalk | walkCount >= YIELD;
      if changing & (!walking | walkPick != walkThread) & walkable(walkPick, send[walkPick]) then
        walking := true;
        walkThread := walkPick;
        walkCount := 0;
        canWalk := true;
      endif;
      if canWalk then
        wt := walkThread;
        p := send[wt];
        shown.lanes := 1;
        shown.thread := wt;
        shown.pos0 := p;
        if walkable(wt, next(p)) & next(p) != written[wt] then
          shown.lanes := 2;
          shown.pos1 := next(p);
          send[wt] := next(next(p));
        else
          send[wt] := next(p);
        endif;
        if walkCount + shown.lanes > YIELD then
          walkCount := YIELD;
        else
          walkCount := walkCount + shown.lanes;
        endif;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Fill queue, capture write and decision updates
    -- ------------------------------------------------------------------

    -- The queue head waits for its root's decision and entry. Capture
    -- writes first, and a fill to the same half of the bank waits and lowers
    -- drain_ready of that thread for a cycle.
    for t : Thread do
      fillWaited[t] := false;
    endfor;
    if fillUsed > 0 & inUse[fillQueue[0].thread][fillQueue[0].miss] then
      f := fillQueue[0];
      p := rootAt[f.thread][f.miss];
      s := slotOf(p);
      entryWritten := distance(head[f.thread], p) < distance(head[f.thread], written[f.thread]);
      halfBusy := writeStage.valid & writeStage.thread = f.thread
                & ((writeStage.defer0 & slotOf(writeStage.pos0) % 2 = s % 2)
                 | (writeStage.lanes = 2 & writeStage.defer1
                    & slotOf(writeStage.pos1) % 2 = s % 2));
      if halfBusy then
        fillWaited[f.thread] := true;
      elsif entryWritten | !FILL_AFTER_ENTRY then
        assert entryWritten "fill written before its root's entry";
        assert rootMap[f.thread][s] & !filledMap[f.thread][s]
          "fill for a position that is not an unfilled root";
        assert slice[f.thread][s].instr.index = f.forIndex "fill written to the wrong root";
        filledMap[f.thread][s] := true;
        inUse[f.thread][f.miss] := false;
        undefine rootAt[f.thread][f.miss];
        for k : 0..QUEUE-2 do
          fillQueue[k] := fillQueue[k + 1];
        endfor;
        undefine fillQueue[QUEUE - 1];
        fillUsed := fillUsed - 1;
      endif;
    endif;

    if fillInput.valid then
      undefine f;
      f.thread := fillInput.thread;
      f.miss := fillInput.miss;
      f.forIndex := fillInput.forIndex;
      fillQueue[fillUsed] := f;
      fillUsed := fillUsed + 1;
    endif;

    -- Entries of cycle D+3 are written, with the store address and data
    if writeStage.valid then
      wt := writeStage.thread;
      for k : 0..1 do
        if k < writeStage.lanes & ((k = 0 & writeStage.defer0) | (k = 1 & writeStage.defer1)) then
          if k = 0 then
            p := writeStage.pos0;
            ins := program[wt][writeStage.index0];
            e.poisoned0 := writeStage.poisoned0[0];
            e.poisoned1 := writeStage.poisoned0[1];
          else
            p := writeStage.pos1;
            ins := program[wt][writeStage.index1];
            e.poisoned0 := writeStage.poisoned1[0];
            e.poisoned1 := writeStage.poisoned1[1];
          endif;
          e.instr := ins;
          e.pos := p;
          undefine e.progress;
          slice[wt][slotOf(p)] := e;
          assert written[wt] = p "capture out of order";
          written[wt] := next(p);
          if ins.kind = store then
            for c : CamIndex do
              if cam[c].valid & cam[c].thread = wt & cam[c].pos = p then
                cam[c].addrKnown := !e.poisoned0;
                cam[c].dataKnown := !e.poisoned1;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;

    -- Decision updates, after the clears so that a set wins
    if outcome.valid then
      wt := outcome.thread;
      for k : 0..1 do
        if k < outcome.lanes & ((k = 0 & outcome.defer0) | (k = 1 & outcome.defer1)) then
          if k = 0 then
            ins := program[wt][outcome.index0];
            p := outcome.pos0;
            poisonedK := outcome.poisoned0;
          else
            ins := program[wt][outcome.index1];
            p := outcome.pos1;
            poisonedK := outcome.poisoned1;
          endif;
          -- A poisoned source is poisoned again, so that a clear for an
          -- older entry in the same cycle cannot free it.
          for j : Source do
            if poisonedK[j] then
              if SOURCE_POISON then
                poison[wt][srcReg(ins, j)] := true;
              endif;
              owner[wt][srcReg(ins, j)] := p;
            endif;
          endfor;
          if ins.hasDest then
            poison[wt][ins.dest] := true;
            owner[wt][ins.dest] := p;
          endif;
          if ins.kind = store then
            n := 0;
            for c : CamIndex do
              if !cam[c].valid & n = 0 then
                cam[c].valid := true;
                cam[c].thread := wt;
                cam[c].pos := p;
                cam[c].addrKnown := false;
                cam[c].dataKnown := false;
                cam[c].data.writer := wt;
                cam[c].data.index := ins.index;
                n := 1;
              endif;
            endfor;
          endif;
          if ins.root then
            inUse[wt][ins.miss] := true;
            rootAt[wt][ins.miss] := p;
          endif;
          rootMap[wt][slotOf(p)] := ins.root;
          filledMap[wt][slotOf(p)] := false;
          tail[wt] := next(p);
        endif;
      endfor;

      if shadow[wt] > 0 then
        shadow[wt] := shadow[wt] - 1;
      elsif outcome.hold0 | (outcome.lanes = 2 & outcome.hold1) then
        shadow[wt] := 2;
      endif;
    endif;
    for t : Thread do
      if !(outcome.valid & outcome.thread = t) & shadow[t] > 0 then
        shadow[t] := shadow[t] - 1;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Pipeline registers
    -- ------------------------------------------------------------------

    writeStage := entryStage;
    entryStage := verdictStage;
    verdictStage := outcome;
    tagStage := transfer;
    if !writeStage.valid then
      undefine writeStage;
      writeStage.valid := false;
    endif;
    if !entryStage.valid then
      undefine entryStage;
      entryStage.valid := false;
    endif;
    if !verdictStage.valid then
      undefine verdictStage;
      verdictStage.valid := false;
    endif;
    if !tagStage.valid then
      undefine tagStage;
      tagStage.valid := false;
    endif;

    output := shown;
    if output.lanes = 0 then
      undefine output;
      output.lanes := 0;
    endif;
    for t : Thread do
      retireInput[t] := retired[t];
      if !retireInput[t].valid then
        undefine retireInput[t];
        retireInput[t].valid := false;
      endif;
      missInput[t] := reported[t];
      if !missInput[t].valid then
        undefine missInput[t];
        missInput[t].valid := false;
      endif;
    endfor;
    fillInput := filled;
    if !fillInput.valid then
      undefine fillInput;
      fillInput.valid := false;
    endif;

    -- The programs have ended once nothing is left in flight
    if total() = LENGTH
       & forall t : Thread do
           finished(t) & !missInput[t].valid & !retireInput[t].valid
         endforall
       & !tagStage.valid & !verdictStage.valid & !entryStage.valid & !writeStage.valid
       & fillUsed = 0 & !fillInput.valid then
      ended := true;
    endif;

    refresh();
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

-- A parameter that a cycle does not use is tied to one it does, so that
-- each choice of inputs is made once.
function walkPickTied(walkPick : Thread; anchor : Thread; anchored : boolean) : boolean;
begin
  return !anchored | walkPick = anchor | walkChange;
end;

function cycleAllowed(drainThread : Thread; drainLanes : Lanes;
                      fillThread : Thread; fillMiss : MissId; fillGo : boolean) : boolean;
begin
  return !ended
       & drainLanes <= sendable[drainThread]
       & (fillGo -> fillUsed + (fillInput.valid ? 1 : 0) < QUEUE
                    & (lsu[fillThread][fillMiss].state = ready
                       | (EARLY_FILLS & lsu[fillThread][fillMiss].state != free)));
end;

ruleset taking : boolean; walkPick : Thread do
  rule "cycle, no drain, no fill"
    walkPickTied(walkPick, walkPick, false)
    & cycleAllowed(walkPick, 0, walkPick, 0, false)
  ==>
  begin
    clock(walkPick, 0, taking, walkPick, 0, false, walkPick);
  endrule;
endruleset;

ruleset fillThread : Thread; fillMiss : MissId;
        taking : boolean; walkPick : Thread do
  rule "cycle, no drain, fill"
    walkPickTied(walkPick, fillThread, true)
    & cycleAllowed(walkPick, 0, fillThread, fillMiss, true)
  ==>
  begin
    clock(walkPick, 0, taking, fillThread, fillMiss, true, walkPick);
  endrule;
endruleset;

ruleset drainThread : Thread; drainLanes : 1..2;
        taking : boolean; walkPick : Thread do
  rule "cycle, drain, no fill"
    walkPickTied(walkPick, drainThread, true)
    & cycleAllowed(drainThread, drainLanes, walkPick, 0, false)
  ==>
  begin
    clock(drainThread, drainLanes, taking, walkPick, 0, false, walkPick);
  endrule;
endruleset;

ruleset fillThread : Thread; fillMiss : MissId; drainThread : Thread; drainLanes : 1..2;
        taking : boolean; walkPick : Thread do
  rule "cycle, drain, fill"
    walkPickTied(walkPick, drainThread, true)
    & cycleAllowed(drainThread, drainLanes, fillThread, fillMiss, true)
  ==>
  begin
    clock(drainThread, drainLanes, taking, fillThread, fillMiss, true, walkPick);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- End of the programs
-- ----------------------------------------------------------------------------

-- Stuttering detection reports a state that no input can change. This rule
-- keeps the end of the programs from counting as one.
rule "programs ended"
  ended
==>
begin
  tick := !tick;
endrule;
