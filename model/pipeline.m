-- =============================================================================
-- pipeline.m : two-half bank pipeline, arbiter and tables, cycle by cycle
-- =============================================================================

const
  CLIENTS  : 2;
  CONTEXTS : 1;
  PAGES    : 2;
  SETS     : 2;
  WAYS     : 2;
  WRITES   : 1;

  -- clients below WIDE_CLIENTS ask for pages in both halves, the others for
  -- pages in half 0 only
  WIDE_CLIENTS : 1;

  -- 1: a stale walk whose fill was granted waits for its fill_done
  -- 0: it answers at once, as the walker rules are written
  STALE_WAITS_FILL : 1;

  -- Page p stands for VPN[27:1] of bank 0, so its half is p mod 2. Pages 0
  -- and 1 then have the same set and tag in the two halves.
  HALVES   : 2;
  TAGS     : (PAGES + HALVES * SETS - 1) / (HALVES * SETS);

type
  Client  : 0..CLIENTS-1;
  Context : 0..CONTEXTS-1;
  Page    : 0..PAGES-1;
  Half    : 0..HALVES-1;
  SetIndex: 0..SETS-1;
  Tag     : 0..TAGS-1;
  Way     : 0..WAYS-1;
  Value   : 0..2;

  Op         : enum { NOP, LOOKUP, FILL, FLUSH, CLEAR_SET };
  Kind       : enum { K_NONE, K_HIT, K_MISS, K_RETRY };
  EntryState : enum { E_FREE, E_WAIT, E_INFLIGHT, E_BLOCKED };
  WalkState  : enum { W_NONE, W_WALK, W_FILL_REQUEST, W_FILL_WAIT };

  -- tag word (valid, ctx, tag) and PTE word (value) of one way. page is not
  -- stored by the bank: it records which fill wrote the way
  Line : record
    valid : boolean;
    ctx   : Context;
    tag   : Tag;
    value : Value;
    page  : Page;
  end;

  SetLine  : array [Way] of Line;
  HalfLine : array [Half] of SetLine;

  -- one pipeline register; data is the read data at P4 and the new lines at
  -- P5, defined only for the halves whose macros the operation enables
  Stage : record
    op     : Op;
    client : Client;
    half   : Half;
    ctx    : Context;
    page   : Page;
    set    : SetIndex;
    value  : Value;
    data   : HalfLine;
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

  -- client slices, one miss slot and one walk each for each half of the bank
  entry     : array [Client] of Entry;
  miss      : array [Client] of array [Half] of MissSlot;
  walk      : array [Client] of array [Half] of Walk;

  -- bank, each half a tag macro, a PTE macro and a victim counter
  tags      : array [Half] of array [SetIndex] of SetLine;
  victim    : array [Half] of Way;
  roundRobin: Client;
  grant     : Stage;
  p3        : Stage;
  p4        : Stage;
  p5        : Stage;
  result    : Result;
  fillDone  : boolean;
  fillClient: Client;
  fillHalf  : Half;

  -- clear engine
  clearIssue: boolean;
  clearBusy : boolean;
  clearNext : SetIndex;

  -- flush engine
  flushStart: boolean;
  startCtx  : Context;
  flushBusy : boolean;
  flushCtx  : Context;
  flushNext : 0..SETS;
  flushDirty: boolean;

  -- observer
  clean     : array [Context] of boolean;

-- -----------------------------------------------------------------------------
-- functions
-- -----------------------------------------------------------------------------

function HalfOf(p: Page): Half;
begin
  return p % HALVES;
end;

function SetOf(p: Page): SetIndex;
begin
  return (p / HALVES) % SETS;
end;

function TagOf(p: Page): Tag;
begin
  return p / (HALVES * SETS);
end;

function IsRmw(op: Op): boolean;
begin
  return op = FILL | op = FLUSH;
end;

-- RMW of this stage reads and writes set s of half h
function RmwOpen(st: Stage; h: Half; s: SetIndex): boolean;
begin
  return (st.op = FILL & st.half = h & st.set = s)
         | (st.op = FLUSH & st.set = s);
end;

function Matches(l: Line; x: Context; p: Page): boolean;
begin
  return l.valid & l.ctx = x & l.tag = TagOf(p);
end;

function Holds(x: Context; p: Page): boolean;
begin
  return exists v: Way do Matches(tags[HalfOf(p)][SetOf(p)][v], x, p) end;
end;

function FillWaiting(): boolean;
begin
  return exists c: Client do exists h: Half do
           walk[c][h].state = W_FILL_WAIT
         end end;
end;

function FillOffered(): boolean;
begin
  return !FillWaiting()
         & exists c: Client do exists h: Half do
             walk[c][h].state = W_FILL_REQUEST & !walk[c][h].stale
           end end;
end;

-- flush window of set s granted and not yet written
function InSweep(s: SetIndex): boolean;
begin
  return (grant.op = FLUSH & grant.set = s) | (p3.op = FLUSH & p3.set = s)
         | (p4.op = FLUSH & p4.set = s) | (p5.op = FLUSH & p5.set = s);
end;

function ClientIdle(c: Client): boolean;
begin
  return entry[c].state = E_FREE
         & forall h: Half do !miss[c][h].busy & walk[c][h].state = W_NONE end;
end;

procedure ClearLine(var l: Line);
begin
  l.valid := false;
  undefine l.ctx;
  undefine l.tag;
  undefine l.value;
  undefine l.page;
end;

procedure ClearStage(var s: Stage);
begin
  s.op := NOP;
  undefine s.client;
  undefine s.half;
  undefine s.ctx;
  undefine s.page;
  undefine s.set;
  undefine s.value;
  undefine s.data;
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

procedure FreeWalk(c: Client; h: Half);
begin
  miss[c][h].busy := false;
  undefine miss[c][h].ctx;
  undefine miss[c][h].page;
  undefine miss[c][h].checked;
  walk[c][h].state := W_NONE;
  undefine walk[c][h].value;
  undefine walk[c][h].stale;
  undefine walk[c][h].written;
end;

procedure Deliver(x: Context; p: Page; v: Value; checked: boolean);
begin
  if checked then
    assert v = table[x][p] "response not from the current page tables";
  end;
end;

-- walker response, miss_answer and slot release in one edge
procedure Answer(c: Client; h: Half);
begin
  assert miss[c][h].busy "miss answer for a slot that is not busy";
  if !walk[c][h].stale & walk[c][h].value != 0 then
    assert walk[c][h].written "miss response before its fill is written";
    assert Holds(miss[c][h].ctx, miss[c][h].page) "answered page not in the bank";
  end;
  Deliver(miss[c][h].ctx, miss[c][h].page, walk[c][h].value, miss[c][h].checked);
  FreeWalk(c, h);
end;

-- -----------------------------------------------------------------------------
-- start state: out of core reset, tag contents not trusted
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
    for h: Half do
      FreeWalk(c, h);
    end;
  end;

  -- Every way valid with a fault value, which no fill writes, so a line
  -- that the clear misses is seen by the checks.
  for h: Half do
    for s: SetIndex do
      for v: Way do
        tags[h][s][v].valid := true;
        tags[h][s][v].ctx := 0;
        tags[h][s][v].tag := 0;
        tags[h][s][v].value := 0;
        if s * HALVES + h < PAGES then
          tags[h][s][v].page := s * HALVES + h;
        else
          undefine tags[h][s][v].page;
        end;
      end;
    end;
    victim[h] := 0;
  end;
  roundRobin := 0;
  ClearStage(grant);
  ClearStage(p3);
  ClearStage(p4);
  ClearStage(p5);
  ClearResult();
  fillDone := false;
  undefine fillClient;
  undefine fillHalf;

  clearIssue := true;
  clearBusy := true;
  clearNext := 0;

  flushStart := false;
  undefine startCtx;
  flushBusy := false;
  undefine flushCtx;
  undefine flushNext;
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
      for h: Half do
        if miss[c][h].busy & miss[c][h].ctx = x then
          miss[c][h].checked := false;
        end;
      end;
    end;
  end;
end;

-- FLUSH register write, served during the tag clear too; one that finds a
-- flush running waits for it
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
    entry[c].state = E_FREE & !clearBusy & (c < WIDE_CLIENTS | HalfOf(p) = 0)
  ==>
  begin
    entry[c].state := E_WAIT;
    entry[c].ctx := x;
    entry[c].page := p;
    entry[c].checked := clean[x];
  end;
end;

ruleset c: Client; h: Half do
  rule "walker starts walk"
    miss[c][h].busy & walk[c][h].state = W_NONE
  ==>
  begin
    walk[c][h].state := W_WALK;
    walk[c][h].stale := (flushBusy & flushCtx = miss[c][h].ctx)
                        | (flushStart & startCtx = miss[c][h].ctx);
    walk[c][h].written := false;
  end;

  rule "walk returns"
    walk[c][h].state = W_WALK
  ==>
  begin
    walk[c][h].value := table[miss[c][h].ctx][miss[c][h].page];
    if walk[c][h].value = 0 | walk[c][h].stale then
      Answer(c, h);
    else
      walk[c][h].state := W_FILL_REQUEST;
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
var busy: array [Client] of array [Half] of boolean;
var rmwBusy: boolean;
var found: boolean;
var chosen: Way;
var c: Client;
var h: Half;
var answerOwner: boolean;
var ownerClient: Client;
var ownerHalf: Half;
var tagRead: array [Half] of boolean;
var tagWrite: array [Half] of boolean;
var pteRead: array [Half] of boolean;
var pteWrite: array [Half] of boolean;
begin
  -- arbiter, grant registered at this edge
  ClearStage(granted);
  rmwBusy := IsRmw(grant.op) | IsRmw(p3.op) | IsRmw(p4.op);
  if IsRmw(p3.op) then
    -- write slot of the RMW granted two edges ago
  elsif clearIssue then
    if !rmwBusy then
      granted.op := CLEAR_SET;
      granted.set := clearNext;
      if clearNext = SETS - 1 then
        clearIssue := false;
        undefine clearNext;
      else
        clearNext := clearNext + 1;
      end;
    end;
  elsif FillOffered() & !rmwBusy then
    for k: Client do
      for j: Half do
        if granted.op = NOP & walk[k][j].state = W_FILL_REQUEST
           & !walk[k][j].stale then
          granted.op := FILL;
          granted.client := k;
          granted.half := j;
          granted.ctx := miss[k][j].ctx;
          granted.page := miss[k][j].page;
          granted.set := SetOf(miss[k][j].page);
          granted.value := walk[k][j].value;
          walk[k][j].state := W_FILL_WAIT;
        end;
      end;
    end;
    assert !(flushBusy & granted.ctx = flushCtx)
      "fill of the flushed context granted during the flush";
  elsif flushBusy & flushNext < SETS & !rmwBusy then
    granted.op := FLUSH;
    granted.ctx := flushCtx;
    granted.set := flushNext;
    flushNext := flushNext + 1;
  elsif !clearBusy then
    for i: Client do
      c := (roundRobin + i) % CLIENTS;
      if granted.op = NOP & entry[c].state = E_WAIT then
        granted.op := LOOKUP;
        granted.client := c;
        granted.half := HalfOf(entry[c].page);
        granted.ctx := entry[c].ctx;
        granted.page := entry[c].page;
        granted.set := SetOf(entry[c].page);
        entry[c].state := E_INFLIGHT;
        roundRobin := (c + 1) % CLIENTS;
      end;
    end;
  end;

  for k: Client do
    for j: Half do
      busy[k][j] := miss[k][j].busy;
    end;
  end;

  -- walker takes fill_done, pulsed the cycle after the write edge
  answerOwner := false;
  if fillDone then
    if walk[fillClient][fillHalf].state != W_FILL_WAIT then
      error "fill_done with no fill waiting";
    end;
    answerOwner := true;
    ownerClient := fillClient;
    ownerHalf := fillHalf;
  end;
  fillDone := false;
  undefine fillClient;
  undefine fillHalf;
  if answerOwner then
    Answer(ownerClient, ownerHalf);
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

  for k: Client do
    if entry[k].state = E_BLOCKED then
      if !busy[k][HalfOf(entry[k].page)] then
        entry[k].state := E_WAIT;
      end;
    end;
  end;

  -- macro enables at this SRAM edge: RMW write of g+4, clear write, read of g+2
  for j: Half do
    tagRead[j] := (p3.op = FLUSH) | ((p3.op = LOOKUP | p3.op = FILL) & p3.half = j);
    pteRead[j] := (p3.op = LOOKUP | p3.op = FILL) & p3.half = j;
    tagWrite[j] := p5.op = FLUSH | p3.op = CLEAR_SET | (p5.op = FILL & p5.half = j);
    pteWrite[j] := p5.op = FILL & p5.half = j;
  end;
  for j: Half do
    assert !(tagRead[j] & tagWrite[j]) & !(pteRead[j] & pteWrite[j])
      "SRAM read and write on one edge";
  end;
  assert !((exists j: Half do tagRead[j] | pteRead[j] end)
           & (exists j: Half do tagWrite[j] | pteWrite[j] end))
    "read of one half in the cycle of a write of the other";

  -- RMW write, g+4
  if p5.op = FILL then
    for v: Way do
      if Matches(p5.data[p5.half][v], p5.ctx, p5.page) then
        assert p5.value != 0 "fault written into the bank";
        if clean[p5.ctx] then
          assert p5.value = table[p5.ctx][p5.page]
            "fill older than the last completed flush";
        end;
      end;
    end;
    fillDone := true;
    fillClient := p5.client;
    fillHalf := p5.half;
    if walk[p5.client][p5.half].state = W_FILL_WAIT then
      walk[p5.client][p5.half].written := true;
    end;
    tags[p5.half][p5.set] := p5.data[p5.half];
  end;

  if p5.op = FLUSH then
    for j: Half do
      tags[j][p5.set] := p5.data[j];
    end;
    if p5.set = SETS - 1 then
      assert forall j: Half do forall s: SetIndex do forall v: Way do
               !(tags[j][s][v].valid & tags[j][s][v].ctx = flushCtx)
             end end end
        "flush left a line of its context in a half";
      clean[flushCtx] := !flushDirty;
      flushBusy := false;
      undefine flushCtx;
      undefine flushNext;
      flushDirty := false;
    end;
  end;

  -- clear write, both halves of one set, g+2
  if p3.op = CLEAR_SET then
    for j: Half do
      for v: Way do
        ClearLine(tags[j][p3.set][v]);
      end;
    end;
    if p3.set = SETS - 1 then
      assert forall j: Half do forall s: SetIndex do forall v: Way do
               !tags[j][s][v].valid
             end end end
        "clear left a valid line in a half";
      clearBusy := false;
    end;
  end;

  -- P5, compare in the addressed half or build the new lines
  ClearStage(next);
  switch p4.op
  case LOOKUP:
    h := p4.half;
    result.client := p4.client;
    found := false;
    for v: Way do
      if Matches(p4.data[h][v], p4.ctx, p4.page) then
        assert p4.data[h][v].page = p4.page
          "lookup returned a line of the other half";
        found := true;
        result.value := p4.data[h][v].value;
      end;
    end;
    if found then
      result.kind := K_HIT;
    elsif !busy[p4.client][h] then
      assert !miss[p4.client][h].busy "push into a busy miss slot";
      result.kind := K_MISS;
      miss[p4.client][h].busy := true;
      miss[p4.client][h].ctx := p4.ctx;
      miss[p4.client][h].page := p4.page;
      miss[p4.client][h].checked := entry[p4.client].checked;
    else
      result.kind := K_RETRY;
    end;
  case FILL:
    h := p4.half;
    next := p4;
    found := false;
    for v: Way do
      if !found & Matches(p4.data[h][v], p4.ctx, p4.page) then
        assert p4.data[h][v].page = p4.page
          "fill matched a line of the other half";
        found := true;
        chosen := v;
      end;
    end;
    for v: Way do
      if !found & !p4.data[h][v].valid then
        found := true;
        chosen := v;
      end;
    end;
    if !found then
      chosen := victim[h];
      victim[h] := (victim[h] + 1) % WAYS;
    end;
    next.data[h][chosen].valid := true;
    next.data[h][chosen].ctx := p4.ctx;
    next.data[h][chosen].tag := TagOf(p4.page);
    next.data[h][chosen].value := p4.value;
    next.data[h][chosen].page := p4.page;
  case FLUSH:
    next := p4;
    for j: Half do
      for v: Way do
        if p4.data[j][v].valid & p4.data[j][v].ctx = p4.ctx then
          ClearLine(next.data[j][v]);
        end;
      end;
    end;
  end;
  p5 := next;

  -- P4, SRAM read, g+2; a lookup or fill reads its own half only
  ClearStage(next);
  if p3.op = LOOKUP | IsRmw(p3.op) then
    if IsRmw(p3.op) then
      for j: Half do
        if RmwOpen(p3, j, p3.set) then
          assert !RmwOpen(p4, j, p3.set) & !RmwOpen(p5, j, p3.set)
            "set read by an RMW while another RMW of it is open";
        end;
      end;
    end;
    next := p3;
    if p3.op = FLUSH then
      for j: Half do
        next.data[j] := tags[j][p3.set];
      end;
    else
      next.data[p3.half] := tags[p3.half][p3.set];
    end;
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
    flushDirty := false;
    for k: Client do
      for j: Half do
        if walk[k][j].state != W_NONE & miss[k][j].ctx = startCtx then
          walk[k][j].stale := true;
          if walk[k][j].state = W_FILL_REQUEST
             | (walk[k][j].state = W_FILL_WAIT & STALE_WAITS_FILL = 0) then
            Answer(k, j);
          end;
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

-- The tag macros hold reset garbage until the clear has ended.
invariant "faults are never cached"
  !clearBusy ->
  forall j: Half do forall s: SetIndex do forall v: Way do
    tags[j][s][v].valid -> tags[j][s][v].value != 0
  end end end;

invariant "no translation older than the last completed flush"
  !clearBusy ->
  forall j: Half do forall s: SetIndex do forall v: Way do
    (tags[j][s][v].valid & clean[tags[j][s][v].ctx])
      -> tags[j][s][v].value = table[tags[j][s][v].ctx][tags[j][s][v].page]
  end end end;

invariant "a page held in one way only"
  !clearBusy ->
  forall j: Half do forall s: SetIndex do forall v: Way do forall u: Way do
    (v != u & tags[j][s][v].valid & tags[j][s][u].valid)
      -> !(tags[j][s][v].ctx = tags[j][s][u].ctx
           & tags[j][s][v].tag = tags[j][s][u].tag)
  end end end end;

invariant "one RMW in flight in the bank"
  !(IsRmw(grant.op) & (IsRmw(p3.op) | IsRmw(p4.op) | IsRmw(p5.op)))
  & !(IsRmw(p3.op) & (IsRmw(p4.op) | IsRmw(p5.op)))
  & !(IsRmw(p4.op) & IsRmw(p5.op));

invariant "nothing granted in the write slot"
  IsRmw(p4.op) -> grant.op = NOP;

invariant "a swept set holds no line of the flushed context"
  flushBusy ->
  forall j: Half do forall s: SetIndex do forall v: Way do
    (s < flushNext & !InSweep(s) & tags[j][s][v].valid)
      -> tags[j][s][v].ctx != flushCtx
  end end end;

liveness "every request is answered"
  forall c: Client do ClientIdle(c) end;
