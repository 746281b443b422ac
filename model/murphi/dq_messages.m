-- ============================================================================
-- dq_messages.m: drain, fill, replay and store-check messages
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
  LENGTH        : 4;
  WINDOW        : 1;
  INFLIGHT      : 2;
  MAKE_STORES   : true;

  -- Each switch keeps a rule that the checks showed to be needed. Setting
  -- one to false brings back the counterexample named beside it.
  FILL_AFTER_CHECK    : true;   -- CE1
  ROOT_ID_HOLD        : true;   -- CE3
  RETIRE_AFTER_LOADS  : true;   -- CE4
  READ_AT_CHECK       : true;   -- CE5
  REPLAY_ID_PRESENTED : true;   -- CE6
  FILL_AFTER_VERDICT  : true;   -- CE10
  REPLAY_ID_KEPT      : true;   -- CE11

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
  Source    : 0..1;
  CamIndex  : 0..CAM_ENTRIES-1;
  Kind      : enum {alu, load, store};
  Progress  : enum {waiting, done, missed};
  MissState : enum {free, launched, decided};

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
  end;

  Entry : record
    instr     : Instr;
    poisoned0 : boolean;
    poisoned1 : boolean;
    filled    : boolean;
    pos       : Position;
    progress  : Progress;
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

  Pending : record
    valid     : boolean;
    index     : Tag;
    dest      : Reg;
    age       : Position;
    expectMem : Tag;
    data      : Value;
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
  -- Unit
  poison        : array [Thread] of array [Reg] of boolean;
  owner         : array [Thread] of array [Reg] of Position;
  slice         : array [Thread] of array [Slot] of Entry;
  head          : array [Thread] of Position;
  send          : array [Thread] of Position;
  tail          : array [Thread] of Position;
  inUse         : array [Thread] of array [MissId] of boolean;
  rootAt        : array [Thread] of array [MissId] of Position;
  cam           : array [CamIndex] of CamEntry;
  fillQueue     : array [0..QUEUE-1] of Fill;
  fillUsed      : 0..QUEUE;

  -- Issue and the load-store unit
  made          : array [Thread] of Tag;
  window        : array [Thread] of array [0..WINDOW-1] of Instr;
  windowUsed    : array [Thread] of 0..WINDOW;
  deferred      : array [Thread] of Count;
  flight        : array [Thread] of array [0..INFLIGHT-1] of Entry;
  flightUsed    : array [Thread] of 0..INFLIGHT;
  pending       : array [Thread] of Pending;
  lsu           : array [Thread] of array [MissId] of LsuMiss;
  presented     : array [Thread] of array [MissId] of boolean;
  lastRoot      : array [Thread] of array [MissId] of Tag;

  -- Architectural state and program order
  memory        : Value;
  lastPerformed : array [Thread] of Tag;
  regValue      : array [Thread] of array [Reg] of Tag;
  orderReg      : array [Thread] of array [Reg] of Tag;
  orderMem      : array [Thread] of Tag;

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

function live(t : Thread) : Count;
begin
  return distance(head[t], tail[t]);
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

function poisonedSource(t : Thread; ins : Instr; k : Source) : boolean;
begin
  return srcValid(ins, k) & poison[t][srcReg(ins, k)];
end;

function entryPoisoned(e : Entry; k : Source) : boolean;
begin
  if k = 0 then return e.poisoned0; else return e.poisoned1; endif;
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

-- Every access is to one doubleword, so every known address matches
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

-- Data of the youngest older store, or of memory when there is none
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

function wantsDefer(t : Thread; ins : Instr) : boolean;
begin
  return ins.root | ins.kind = store
       | poisonedSource(t, ins, 0) | poisonedSource(t, ins, 1)
       | (ins.hasDest & poison[t][ins.dest]);
end;

-- A held lane changes nothing and issue sends it again, so a hold is a
-- drain that does not fire.
function held(t : Thread; ins : Instr) : boolean;
var
  ready : 0..2;
begin
  if !wantsDefer(t, ins) then
    return false;
  endif;
  ready := 0;
  for k : Source do
    if srcValid(ins, k) & !poisonedSource(t, ins, k) & !(k = 0 & ins.kind != alu) then
      ready := ready + 1;
    endif;
  endfor;
  return ready > 1
       | (!ins.root & SLOTS - live(t) < RESERVE + 1)
       | (ins.root & ((ROOT_ID_HOLD & inUse[t][ins.miss]) | live(t) = SLOTS))
       | (ins.kind = store & forall c : CamIndex do cam[c].valid endforall);
end;

procedure defer(t : Thread; ins : Instr);
var
  p : Position;
  c : CamIndex;
begin
  -- Ready sources go into the entry or the address now
  for k : Source do
    if srcValid(ins, k) & !poisonedSource(t, ins, k) then
      readReg(t, ins, k);
    endif;
  endfor;

  -- Slice entry
  p := tail[t];
  slice[t][slotOf(p)].instr := ins;
  slice[t][slotOf(p)].poisoned0 := poisonedSource(t, ins, 0);
  slice[t][slotOf(p)].poisoned1 := poisonedSource(t, ins, 1);
  slice[t][slotOf(p)].filled := false;
  slice[t][slotOf(p)].pos := p;
  tail[t] := next(p);

  -- Store-check entry
  if ins.kind = store then
    c := 0;
    while cam[c].valid do
      c := c + 1;
    endwhile;
    cam[c].valid := true;
    cam[c].thread := t;
    cam[c].pos := p;
    cam[c].addrKnown := !poisonedSource(t, ins, 0);
    cam[c].dataKnown := ins.src1Valid & !poisonedSource(t, ins, 1);
    cam[c].data.writer := t;
    cam[c].data.index := ins.index;
  endif;

  -- Tracker, sources before the destination
  for k : Source do
    if poisonedSource(t, ins, k) then
      owner[t][srcReg(ins, k)] := p;
    endif;
  endfor;
  if ins.hasDest then
    poison[t][ins.dest] := true;
    owner[t][ins.dest] := p;
  endif;

  -- Miss table
  if ins.root then
    inUse[t][ins.miss] := true;
    rootAt[t][ins.miss] := p;
    if lsu[t][ins.miss].state = launched then
      lsu[t][ins.miss].state := decided;
      lsu[t][ins.miss].pos := p;
    endif;
  endif;

  deferred[t] := deferred[t] + 1;
end;

procedure execute(t : Thread; ins : Instr);
begin
  for k : Source do
    if srcValid(ins, k) then
      readReg(t, ins, k);
    endif;
  endfor;
  if ins.kind = load then
    pending[t].valid := true;
    pending[t].index := ins.index;
    pending[t].dest := ins.dest;
    pending[t].age := tail[t];
    pending[t].expectMem := ins.expectMem;
    if !READ_AT_CHECK then
      pending[t].data := memory;
    endif;
  else
    regValue[t][ins.dest] := ins.index;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Issue procedures
-- ----------------------------------------------------------------------------

procedure popWindow(t : Thread);
var
  k : 0..WINDOW;
begin
  k := 1;
  while k < WINDOW do
    window[t][k - 1] := window[t][k];
    k := k + 1;
  endwhile;
  undefine window[t][WINDOW - 1];
  windowUsed[t] := windowUsed[t] - 1;
end;

procedure popFlight(t : Thread);
begin
  for k : 0..INFLIGHT-2 do
    flight[t][k] := flight[t][k + 1];
  endfor;
  undefine flight[t][INFLIGHT - 1];
  flightUsed[t] := flightUsed[t] - 1;
end;

-- Only one load of a thread is pending, and an instruction that names its
-- destination waits for it.
function blockedByLoad(t : Thread; ins : Instr) : boolean;
begin
  if !pending[t].valid then
    return false;
  endif;
  return ins.kind = load
       | (ins.hasDest & ins.dest = pending[t].dest)
       | (ins.src0Valid & ins.src0 = pending[t].dest)
       | (ins.src1Valid & ins.src1 = pending[t].dest);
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
  window[t][windowUsed[t]] := ins;
  windowUsed[t] := windowUsed[t] + 1;
  made[t] := ins.index;
end;

-- LENGTH instructions are shared out between the threads in any way
function canMake(t : Thread) : boolean;
var
  total : 0..THREADS*LENGTH;
begin
  total := 0;
  for u : Thread do
    total := total + made[u];
  endfor;
  return total < LENGTH & windowUsed[t] < WINDOW;
end;

function finished(t : Thread) : boolean;
begin
  return windowUsed[t] = 0 & deferred[t] = 0
       & flightUsed[t] = 0 & !pending[t].valid & head[t] = tail[t]
       & forall m : MissId do lsu[t][m].state = free endforall;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine owner;
  undefine slice;
  undefine rootAt;
  undefine cam;
  undefine fillQueue;
  undefine window;
  undefine flight;
  undefine pending;
  undefine lsu;
  undefine memory;

  for t : Thread do
    for r : Reg do
      poison[t][r] := false;
      regValue[t][r] := 0;
      orderReg[t][r] := 0;
    endfor;
    head[t] := 0;
    send[t] := 0;
    tail[t] := 0;
    for m : MissId do
      inUse[t][m] := false;
      lsu[t][m].state := free;
      presented[t][m] := true;
      lastRoot[t][m] := 0;
    endfor;
    made[t] := 0;
    windowUsed[t] := 0;
    deferred[t] := 0;
    flightUsed[t] := 0;
    pending[t].valid := false;
    lastPerformed[t] := 0;
    orderMem[t] := 0;
  endfor;
  for c : CamIndex do
    cam[c].valid := false;
  endfor;
  fillUsed := 0;
  memory.index := 0;
end;

-- ----------------------------------------------------------------------------
-- Program
-- ----------------------------------------------------------------------------

-- A load that misses takes a free miss ID when it is made and becomes a
-- root.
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

  ruleset d : Reg; a : Reg; based : boolean do
    rule "make load"
      canMake(t) & (!based -> a = d)
    ==>
    var ins : Instr;
    begin
      undefine ins;
      ins.kind := load;
      ins.root := false;
      ins.hasDest := true;
      ins.dest := d;
      ins.src0Valid := based;
      if based then
        ins.src0 := a;
      endif;
      ins.src1Valid := false;
      append(t, ins);
    endrule;
  endruleset;

  -- The last miss ID of each thread is kept for a replayed load
  ruleset d : Reg; m : MissId do
    rule "make root"
      canMake(t) & lsu[t][m].state = free
      & (REPLAY_ID_KEPT -> m < MISSES - 1)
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
      presented[t][m] := false;
      lastRoot[t][m] := ins.index;
      lsu[t][m].expectMem := ins.expectMem;
    endrule;
  endruleset;

  ruleset a : Reg; s : Reg; based : boolean do
    rule "make store"
      MAKE_STORES & canMake(t) & (!based -> a = s)
    ==>
    var ins : Instr;
    begin
      undefine ins;
      ins.kind := store;
      ins.root := false;
      ins.hasDest := false;
      ins.src0Valid := based;
      if based then
        ins.src0 := a;
      endif;
      ins.src1Valid := true;
      ins.src1 := s;
      append(t, ins);
    endrule;
  endruleset;

endruleset;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

ruleset t : Thread do

  -- A deferring thread sends every instruction, and a root starts deferring
  rule "drain"
    windowUsed[t] > 0
    & (deferred[t] > 0 | window[t][0].root)
    & !blockedByLoad(t, window[t][0])
    & !held(t, window[t][0])
  ==>
  var ins : Instr;
  begin
    ins := window[t][0];
    if wantsDefer(t, ins) then
      defer(t, ins);
    else
      assert ins.kind != store "a store of a deferring thread executed";
      execute(t, ins);
    endif;
    popWindow(t);
  endrule;

  -- A thread with nothing deferred runs without the unit, and its stores
  -- wait for older loads.
  rule "execute alone"
    windowUsed[t] > 0 & deferred[t] = 0 & !window[t][0].root
    & !blockedByLoad(t, window[t][0])
    & !(window[t][0].kind = store & pending[t].valid)
  ==>
  var ins : Instr;
  begin
    ins := window[t][0];
    for k : Source do
      if srcValid(ins, k) then
        readReg(t, ins, k);
      endif;
    endfor;
    switch ins.kind
    case alu:
      regValue[t][ins.dest] := ins.index;
    case load:
      assert legalRead(t, ins.expectMem, memory) "load read the wrong store";
      regValue[t][ins.dest] := ins.index;
    case store:
      memory.writer := t;
      memory.index := ins.index;
      lastPerformed[t] := ins.index;
    endswitch;
    popWindow(t);
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Load-store unit
-- ----------------------------------------------------------------------------

ruleset t : Thread do

  -- A load completes on a check without a hit. The cache is read in the
  -- cycle of the check, so a store that retired before it is in memory.
  rule "check load"
    pending[t].valid & !checkHits(t, pending[t].age)
  ==>
  var data : Value;
  begin
    if READ_AT_CHECK | forwards(t, pending[t].age) then
      data := checkData(t, pending[t].age);
    else
      data := pending[t].data;
    endif;
    assert legalRead(t, pending[t].expectMem, data) "load read the wrong store";
    regValue[t][pending[t].dest] := pending[t].index;
    undefine pending[t];
    pending[t].valid := false;
  endrule;

  -- The line comes back after the root's own check answered with neither
  -- hit nor fwd, and never before the root's verdict.
  ruleset m : MissId do
    rule "send fill"
      fillUsed < QUEUE & lsu[t][m].state != free
      & (FILL_AFTER_VERDICT -> lsu[t][m].state = decided)
      & (FILL_AFTER_CHECK & lsu[t][m].state = decided
         -> !checkHits(t, lsu[t][m].pos) & !forwards(t, lsu[t][m].pos))
    ==>
    begin
      if lsu[t][m].state = decided then
        assert legalRead(t, lsu[t][m].expectMem, memory) "root filled with the wrong store";
      endif;
      fillQueue[fillUsed].thread := t;
      fillQueue[fillUsed].miss := m;
      fillQueue[fillUsed].forIndex := lsu[t][m].index;
      fillUsed := fillUsed + 1;
      undefine lsu[t][m];
      lsu[t][m].state := free;
    endrule;
  endruleset;

endruleset;

-- ----------------------------------------------------------------------------
-- Fill queue
-- ----------------------------------------------------------------------------

-- The head waits until its root has been decided, and frees the miss ID
-- when it is written.
rule "write fill"
  fillUsed > 0 & inUse[fillQueue[0].thread][fillQueue[0].miss]
==>
var f : Fill; s : Slot;
begin
  f := fillQueue[0];
  s := slotOf(rootAt[f.thread][f.miss]);
  inUse[f.thread][f.miss] := false;
  undefine rootAt[f.thread][f.miss];
  assert slice[f.thread][s].instr.root & !slice[f.thread][s].filled
    "fill for a position that is not an unfilled root";
  assert slice[f.thread][s].instr.index = f.forIndex "fill written to the wrong root";
  slice[f.thread][s].filled := true;

  for k : 0..QUEUE-2 do
    fillQueue[k] := fillQueue[k + 1];
  endfor;
  undefine fillQueue[QUEUE - 1];
  fillUsed := fillUsed - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Walk, replay and retire
-- ----------------------------------------------------------------------------

ruleset t : Thread do

  rule "replay"
    send[t] != tail[t] & flightUsed[t] < INFLIGHT
    & !(slice[t][slotOf(send[t])].instr.root & !slice[t][slotOf(send[t])].filled)
  ==>
  var e : Entry;
  begin
    e := slice[t][slotOf(send[t])];
    assert flightUsed[t] = 0
         | flight[t][flightUsed[t] - 1].instr.index < e.instr.index
      "replay out of program order";
    if e.instr.kind = load & !e.instr.root then
      e.progress := waiting;
    else
      e.progress := done;
    endif;
    flight[t][flightUsed[t]] := e;
    flightUsed[t] := flightUsed[t] + 1;
    if e.instr.root & e.instr.index = lastRoot[t][e.instr.miss] then
      presented[t][e.instr.miss] := true;
      lastRoot[t][e.instr.miss] := 0;
    endif;
    send[t] := next(send[t]);
  endrule;

  -- Replayed loads execute in order and are checked like any other load.
  -- Issue handles a hit as a cache miss.
  ruleset k : 0..INFLIGHT-1; cached : boolean do
    rule "execute replayed load"
      k < flightUsed[t] & flight[t][k].progress = waiting
      & forall j : 0..INFLIGHT-1 do
          j < k -> flight[t][j].progress != waiting
        endforall
    ==>
    begin
      if checkHits(t, flight[t][k].pos) | !cached then
        flight[t][k].progress := missed;
      else
        assert legalRead(t, flight[t][k].instr.expectMem, checkData(t, flight[t][k].pos))
          "replayed load read the wrong store";
        flight[t][k].progress := done;
      endif;
    endrule;
  endruleset;

  -- Completion is in program order. The unit frees the position and the
  -- store-check entry and clears the poison that names it.
  rule "retire"
    flightUsed[t] > 0 & flight[t][0].progress = done
    & (RETIRE_AFTER_LOADS
       -> !(pending[t].valid & pending[t].index < flight[t][0].instr.index))
  ==>
  var e : Entry; p : Position;
  begin
    e := flight[t][0];
    p := head[t];
    assert p = e.pos & p != send[t] "retire of an entry not sent";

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
    deferred[t] := deferred[t] - 1;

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
    head[t] := next(p);
  endrule;

  -- The oldest entry that has not retired may miss again. Issue drops the
  -- younger entries, and the entry becomes an unfilled root where the walk
  -- restarts. Its miss ID is the one kept for replayed loads, or else one
  -- whose last root has been presented. Without these rules, an ID whose
  -- fill waits in the queue is taken over.
  ruleset m : MissId do
    rule "replay miss"
      flightUsed[t] > 0 & flight[t][0].progress = missed & lsu[t][m].state = free
      & (REPLAY_ID_KEPT -> m = MISSES - 1)
      & (REPLAY_ID_PRESENTED -> presented[t][m])
    ==>
    var p : Position;
    begin
      p := flight[t][0].pos;
      assert p = head[t] & p != send[t] "replay miss of an entry that is not the oldest";
      lsu[t][m].state := decided;
      lsu[t][m].index := flight[t][0].instr.index;
      lsu[t][m].expectMem := flight[t][0].instr.expectMem;
      lsu[t][m].pos := p;
      presented[t][m] := false;
      lastRoot[t][m] := flight[t][0].instr.index;
      undefine flight[t];
      flightUsed[t] := 0;

      slice[t][slotOf(p)].instr.root := true;
      slice[t][slotOf(p)].instr.miss := m;
      slice[t][slotOf(p)].filled := false;
      inUse[t][m] := true;
      rootAt[t][m] := p;
      send[t] := p;
    endrule;
  endruleset;

endruleset;

-- ----------------------------------------------------------------------------
-- End of the programs
-- ----------------------------------------------------------------------------

-- Every other rule makes progress, so a state without a successor is a
-- deadlock.
rule "all finished"
  !exists t : Thread do canMake(t) endexists
  & forall t : Thread do finished(t) endforall
==>
begin
endrule;

invariant "live entries fit the bank"
  forall t : Thread do live(t) <= SLOTS endforall;
