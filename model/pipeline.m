-- =============================================================================
-- pipeline.m : bank pipeline, arbiter and tables, cycle by cycle
-- =============================================================================

const
  CLIENTS  : 2;
  CONTEXTS : 1;
  PAGES    : 2;
  SETS     : 2;
  WAYS     : 2;
  WRITES   : 1;

  -- 1: a stale walk whose fill was granted waits for its fill_done
  -- 0: it answers at once, as the walker rules are written
  STALE_WAITS_FILL : 1;

type
  Client  : 0..CLIENTS-1;
  Context : 0..CONTEXTS-1;
  Page    : 0..PAGES-1;
  SetIndex: 0..SETS-1;
  Way     : 0..WAYS-1;
  Value   : 0..2;

  Op         : enum { NOP, LOOKUP, FILL, FLUSH };
  Kind       : enum { K_NONE, K_HIT, K_MISS, K_RETRY };
  EntryState : enum { E_FREE, E_WAIT, E_INFLIGHT, E_BLOCKED };
  WalkState  : enum { W_NONE, W_WALK, W_FILL_REQUEST, W_FILL_WAIT };

  Line : record
    valid : boolean;
    ctx   : Context;
    page  : Page;
    value : Value;
  end;

  SetLine : array [Way] of Line;

  -- one pipeline register; line is read data at P4 and the new line at P5
  Stage : record
    op     : Op;
    client : Client;
    ctx    : Context;
    page   : Page;
    set    : SetIndex;
    value  : Value;
    line   : SetLine;
  end;

  Result : record
    kind   : Kind;
    client : Client;
    value  : Value;
  end;

  Entry : record
    state   : EntryState;
    ctx     : Context;
    page    : Page;
    checked : boolean;
  end;

  MissSlot : record
    busy    : boolean;
    ctx     : Context;
    page    : Page;
    checked : boolean;
  end;

  Walk : record
    state   : WalkState;
    value   : Value;
    stale   : boolean;
    written : boolean;
  end;

var
  -- page tables in memory
  table     : array [Context] of array [Page] of Value;
  writes    : 0..WRITES;

  -- client slices, one miss slot and one walk each for this bank
  entry     : array [Client] of Entry;
  miss      : array [Client] of MissSlot;
  walk      : array [Client] of Walk;

  -- bank
  tags      : array [SetIndex] of SetLine;
  victim    : Way;
  roundRobin: Client;
  grant     : Stage;
  p3        : Stage;
  p4        : Stage;
  p5        : Stage;
  result    : Result;
  fillDone  : boolean;
  fillOwner : Client;

  -- flush engine
  flushStart: boolean;
  startCtx  : Context;
  flushBusy : boolean;
  flushCtx  : Context;
  flushNext : 0..SETS;
  flushHold : 0..3;
  flushDirty: boolean;

  -- observer
  clean     : array [Context] of boolean;

-- -----------------------------------------------------------------------------
-- functions
-- -----------------------------------------------------------------------------

function PageSet(p: Page): SetIndex;
begin
  return p % SETS;
end;

function IsRmw(op: Op): boolean;
begin
  return op = FILL | op = FLUSH;
end;

function Holds(x: Context; p: Page): boolean;
begin
  return exists v: Way do
           tags[PageSet(p)][v].valid & tags[PageSet(p)][v].ctx = x
           & tags[PageSet(p)][v].page = p
         end;
end;

function FillWaiting(): boolean;
begin
  return exists c: Client do walk[c].state = W_FILL_WAIT end;
end;

function ClientIdle(c: Client): boolean;
begin
  return entry[c].state = E_FREE & !miss[c].busy & walk[c].state = W_NONE;
end;

procedure ClearLine(var l: Line);
begin
  l.valid := false;
  undefine l.ctx;
  undefine l.page;
  undefine l.value;
end;

procedure ClearStage(var s: Stage);
begin
  s.op := NOP;
  undefine s.client;
  undefine s.ctx;
  undefine s.page;
  undefine s.set;
  undefine s.value;
  undefine s.line;
end;

procedure ClearResult();
begin
  result.kind := K_NONE;
  undefine result.client;
  undefine result.value;
end;

procedure FreeEntry(c: Client);
begin
  entry[c].state := E_FREE;
  undefine entry[c].ctx;
  undefine entry[c].page;
  undefine entry[c].checked;
end;

procedure Deliver(x: Context; p: Page; v: Value; checked: boolean);
begin
  if checked then
    assert v = table[x][p] "response not from the current page tables";
  end;
end;

-- walker response, miss_answer and slot release in one edge
procedure Answer(c: Client);
begin
  assert miss[c].busy "miss answer for a slot that is not busy";
  if !walk[c].stale & walk[c].value != 0 then
    assert walk[c].written "miss response before its fill is written";
    assert Holds(miss[c].ctx, miss[c].page) "answered page not in the bank";
  end;
  Deliver(miss[c].ctx, miss[c].page, walk[c].value, miss[c].checked);
  miss[c].busy := false;
  undefine miss[c].ctx;
  undefine miss[c].page;
  undefine miss[c].checked;
  walk[c].state := W_NONE;
  undefine walk[c].value;
  undefine walk[c].stale;
  undefine walk[c].written;
end;

-- -----------------------------------------------------------------------------
-- start state
-- -----------------------------------------------------------------------------

startstate
begin
  for x: Context do
    for p: Page do
      table[x][p] := 1;
    end;
    clean[x] := true;
  end;
  writes := 0;

  for c: Client do
    FreeEntry(c);
    miss[c].busy := false;
    undefine miss[c].ctx;
    undefine miss[c].page;
    undefine miss[c].checked;
    walk[c].state := W_NONE;
    undefine walk[c].value;
    undefine walk[c].stale;
    undefine walk[c].written;
  end;

  for s: SetIndex do
    for v: Way do
      ClearLine(tags[s][v]);
    end;
  end;
  victim := 0;
  roundRobin := 0;
  ClearStage(grant);
  ClearStage(p3);
  ClearStage(p4);
  ClearStage(p5);
  ClearResult();
  fillDone := false;
  undefine fillOwner;

  flushStart := false;
  undefine startCtx;
  flushBusy := false;
  undefine flushCtx;
  undefine flushNext;
  flushHold := 0;
  flushDirty := false;
end;

-- -----------------------------------------------------------------------------
-- environment: software, clients, walker timing
-- -----------------------------------------------------------------------------

ruleset x: Context; p: Page; v: Value do
  rule "software writes page table"
    writes < WRITES & table[x][p] != v
  ==>
  begin
    writes := writes + 1;
    table[x][p] := v;
    clean[x] := false;
    if (flushBusy & flushCtx = x) | (flushStart & startCtx = x) then
      flushDirty := true;
    end;
    for c: Client do
      if entry[c].state != E_FREE & entry[c].ctx = x then
        entry[c].checked := false;
      end;
      if miss[c].busy & miss[c].ctx = x then
        miss[c].checked := false;
      end;
    end;
  end;
end;

-- FLUSH register write; one that finds a flush running waits for it
ruleset x: Context do
  rule "flush register write"
    !flushBusy & !flushStart
  ==>
  begin
    flushStart := true;
    startCtx := x;
  end;
end;

ruleset c: Client; x: Context; p: Page do
  rule "client request accepted"
    entry[c].state = E_FREE
  ==>
  begin
    entry[c].state := E_WAIT;
    entry[c].ctx := x;
    entry[c].page := p;
    entry[c].checked := clean[x];
  end;
end;

ruleset c: Client do
  rule "walker starts walk"
    miss[c].busy & walk[c].state = W_NONE
  ==>
  begin
    walk[c].state := W_WALK;
    walk[c].stale := flushBusy & flushCtx = miss[c].ctx;
    walk[c].written := false;
  end;

  rule "walk returns"
    walk[c].state = W_WALK
  ==>
  begin
    walk[c].value := table[miss[c].ctx][miss[c].page];
    if walk[c].value = 0 | walk[c].stale then
      Answer(c);
    else
      walk[c].state := W_FILL_REQUEST;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- one clock edge
-- -----------------------------------------------------------------------------

rule "clock"
  true
==>
var next: Stage;
var granted: Stage;
var busy: array [Client] of boolean;
var writeSet: SetIndex;
var writing: boolean;
var found: boolean;
var chosen: Way;
var c: Client;
var answerOwner: boolean;
var owner: Client;
begin
  -- arbiter, grant registered at this edge
  ClearStage(granted);
  if IsRmw(p3.op) then
    -- write slot of the RMW granted two edges ago
  elsif exists k: Client do
          walk[k].state = W_FILL_REQUEST & !walk[k].stale
        end & !IsRmw(grant.op) & !FillWaiting() then
    for k: Client do
      if granted.op = NOP & walk[k].state = W_FILL_REQUEST then
        granted.op := FILL;
        granted.client := k;
        granted.ctx := miss[k].ctx;
        granted.page := miss[k].page;
        granted.set := PageSet(miss[k].page);
        granted.value := walk[k].value;
        walk[k].state := W_FILL_WAIT;
      end;
    end;
  elsif flushBusy & flushNext < SETS & flushHold = 0 & !IsRmw(grant.op) then
    granted.op := FLUSH;
    granted.ctx := flushCtx;
    granted.set := flushNext;
    flushNext := flushNext + 1;
    flushHold := 3;
  else
    for i: Client do
      c := (roundRobin + i) % CLIENTS;
      if granted.op = NOP & entry[c].state = E_WAIT then
        granted.op := LOOKUP;
        granted.client := c;
        granted.ctx := entry[c].ctx;
        granted.page := entry[c].page;
        granted.set := PageSet(entry[c].page);
        entry[c].state := E_INFLIGHT;
        roundRobin := (c + 1) % CLIENTS;
      end;
    end;
  end;
  if granted.op != FLUSH & flushHold > 0 then
    flushHold := flushHold - 1;
  end;

  for k: Client do
    busy[k] := miss[k].busy;
  end;

  -- walker takes fill_done, pulsed the cycle after the write edge
  answerOwner := false;
  if fillDone then
    if walk[fillOwner].state != W_FILL_WAIT then
      error "fill_done with no fill waiting";
    end;
    answerOwner := true;
    owner := fillOwner;
  end;
  fillDone := false;
  undefine fillOwner;
  if answerOwner then
    Answer(owner);
  end;

  -- slice takes the P5 result
  if result.kind != K_NONE then
    c := result.client;
    if entry[c].state != E_INFLIGHT then
      error "result for an entry not in flight";
    end;
    switch result.kind
    case K_HIT:
      Deliver(entry[c].ctx, entry[c].page, result.value, entry[c].checked);
      FreeEntry(c);
    case K_MISS:
      FreeEntry(c);
    case K_RETRY:
      entry[c].state := E_BLOCKED;
    end;
  end;
  ClearResult();

  for c: Client do
    if entry[c].state = E_BLOCKED & !busy[c] then
      entry[c].state := E_WAIT;
    end;
  end;

  -- SRAM write slot, g+4
  writing := IsRmw(p5.op);
  if writing then
    writeSet := p5.set;
    if p5.op = FILL then
      for v: Way do
        if p5.line[v].valid & p5.line[v].ctx = p5.ctx & p5.line[v].page = p5.page
        then
          assert p5.value != 0 "fault written into the bank";
          if clean[p5.ctx] then
            assert p5.value = table[p5.ctx][p5.page]
              "fill older than the last completed flush";
          end;
        end;
      end;
      fillDone := true;
      fillOwner := p5.client;
      if walk[p5.client].state = W_FILL_WAIT then
        walk[p5.client].written := true;
      end;
    end;
    tags[writeSet] := p5.line;

    if p5.op = FLUSH & p5.set = SETS - 1 then
      clean[flushCtx] := !flushDirty;
      flushBusy := false;
      undefine flushCtx;
      undefine flushNext;
      flushDirty := false;
    end;
  end;

  -- P5, compare or build the new line
  ClearStage(next);
  if p4.op != NOP then
    next := p4;
  end;
  switch p4.op
  case LOOKUP:
    result.client := p4.client;
    found := false;
    for v: Way do
      if p4.line[v].valid & p4.line[v].ctx = p4.ctx & p4.line[v].page = p4.page
      then
        found := true;
        result.value := p4.line[v].value;
      end;
    end;
    if found then
      result.kind := K_HIT;
    elsif !busy[p4.client] then
      result.kind := K_MISS;
      miss[p4.client].busy := true;
      miss[p4.client].ctx := p4.ctx;
      miss[p4.client].page := p4.page;
      miss[p4.client].checked := entry[p4.client].checked;
    else
      result.kind := K_RETRY;
    end;
    ClearStage(next);
  case FILL:
    found := false;
    for v: Way do
      if !found & p4.line[v].valid & p4.line[v].ctx = p4.ctx
         & p4.line[v].page = p4.page then
        found := true;
        chosen := v;
      end;
    end;
    for v: Way do
      if !found & !p4.line[v].valid then
        found := true;
        chosen := v;
      end;
    end;
    if !found then
      chosen := victim;
      victim := (victim + 1) % WAYS;
    end;
    next.line[chosen].valid := true;
    next.line[chosen].ctx := p4.ctx;
    next.line[chosen].page := p4.page;
    next.line[chosen].value := p4.value;
  case FLUSH:
    for v: Way do
      if p4.line[v].valid & p4.line[v].ctx = p4.ctx then
        ClearLine(next.line[v]);
      end;
    end;
  end;
  p5 := next;

  -- P4, SRAM read, g+2
  ClearStage(next);
  if p3.op != NOP then
    assert !writing "SRAM read and write on one edge";
    if IsRmw(p3.op) then
      assert !(IsRmw(p4.op) & p4.set = p3.set)
        "set read by an RMW while another RMW of it is open";
      assert !(IsRmw(p5.op) & p5.set = p3.set)
        "set read by an RMW while another RMW of it is open";
    end;
    next := p3;
    next.line := tags[p3.set];
  end;
  p4 := next;

  -- P3, crossbar from grant_q
  p3 := grant;
  grant := granted;


  -- flush_start pulse: busy from the next cycle, walks of the context stale
  if flushStart then
    flushBusy := true;
    flushCtx := startCtx;
    flushNext := 0;
    flushHold := 0;
    flushDirty := false;
    for k: Client do
      if walk[k].state != W_NONE & miss[k].ctx = startCtx then
        walk[k].stale := true;
        if walk[k].state = W_FILL_REQUEST
           | (walk[k].state = W_FILL_WAIT & STALE_WAITS_FILL = 0) then
          Answer(k);
        end;
      end;
    end;
    flushStart := false;
    undefine startCtx;
  end;
end;

-- -----------------------------------------------------------------------------
-- properties
-- -----------------------------------------------------------------------------

invariant "faults are never cached"
  forall s: SetIndex do forall v: Way do
    tags[s][v].valid -> tags[s][v].value != 0
  end end;

invariant "no translation older than the last completed flush"
  forall s: SetIndex do forall v: Way do
    (tags[s][v].valid & clean[tags[s][v].ctx])
      -> tags[s][v].value = table[tags[s][v].ctx][tags[s][v].page]
  end end;

invariant "no RMW granted one or two edges after another"
  !(IsRmw(grant.op) & IsRmw(p3.op)) & !(IsRmw(grant.op) & IsRmw(p4.op))
  & !(IsRmw(p3.op) & IsRmw(p4.op)) & !(IsRmw(p4.op) & IsRmw(p5.op));

liveness "every request is answered"
  forall c: Client do ClientIdle(c) end;
