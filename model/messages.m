-- =============================================================================
-- messages.m : lookup, miss, walk, fill and flush messages
-- =============================================================================

const
  CLIENTS  : 2;
  CONTEXTS : 1;
  PAGES    : 2;
  SETS     : 2;
  WAYS     : 2;
  SLOTS    : 2;
  WRITES   : 1;

  -- 1: a stale walk slot whose fill was granted waits for its fill_done
  -- 0: it answers at once, as the walker rules are written
  STALE_WAITS_FILL : 1;

type
  Client  : scalarset(CLIENTS);
  Context : scalarset(CONTEXTS);
  Page    : scalarset(PAGES);
  Slot    : scalarset(SLOTS);
  SetIndex: 0..SETS-1;
  Way     : 0..WAYS-1;
  Table   : 1..2;
  Value   : 0..2;

  EntryState : enum { E_FREE, E_WAIT, E_BLOCKED };
  WalkState  : enum { W_FREE, W_DIRECTORY, W_PAGE, W_FILL_REQUEST, W_FILL_WAIT,
                      W_ANSWERED };
  RmwOp      : enum { R_NONE, R_FILL, R_FLUSH };

  Line : record
    valid : boolean;
    ctx   : Context;
    page  : Page;
    value : Value;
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

  WalkSlot : record
    state   : WalkState;
    ctx     : Context;
    page    : Page;
    client  : Client;
    table   : Table;
    value   : Value;
    stale   : boolean;
    checked : boolean;
  end;

  Rmw : record
    op    : RmwOp;
    set   : SetIndex;
    way   : Way;
    ctx   : Context;
    page  : Page;
    value : Value;
    slot  : Slot;
  end;

  DirectoryEntry : record
    valid : boolean;
    table : Table;
  end;

var
  -- page tables in memory
  directory : array [Context] of array [Page] of Table;
  present   : array [Context] of array [Page] of array [Table] of boolean;
  writes    : 0..WRITES;

  -- client slices
  entry     : array [Client] of Entry;

  -- bank
  tags      : array [SetIndex] of array [Way] of Line;
  victim    : Way;
  rmw       : array [RmwOp] of Rmw;
  fillDone  : boolean;
  fillSlot  : Slot;

  -- miss queue and walker
  miss      : array [Client] of MissSlot;
  walk      : array [Slot] of WalkSlot;
  dirCache  : array [Context] of array [Page] of DirectoryEntry;

  -- flush engine
  flushBusy : boolean;
  flushCtx  : Context;
  flushSet  : SetIndex;
  flushDirty: boolean;

  -- observer
  clean     : array [Context] of boolean;

-- -----------------------------------------------------------------------------
-- functions
-- -----------------------------------------------------------------------------

function Current(x: Context; p: Page): Value;
begin
  if present[x][p][directory[x][p]] then
    return directory[x][p];
  end;
  return 0;
end;

function PageSet(p: Page): SetIndex;
begin
  -- both pages share set 0 and collide there
  return 0;
end;

function Holds(x: Context; p: Page): boolean;
begin
  return exists v: Way do
           tags[PageSet(p)][v].valid & tags[PageSet(p)][v].ctx = x
           & tags[PageSet(p)][v].page = p
         end;
end;

function Walking(w: Slot): boolean;
begin
  return walk[w].state != W_FREE & walk[w].state != W_ANSWERED;
end;

function Assigned(c: Client): boolean;
begin
  return exists w: Slot do Walking(w) & walk[w].client = c end;
end;

function Same(w: Slot; x: Context; p: Page): boolean;
begin
  return walk[w].state != W_FREE & walk[w].ctx = x & walk[w].page = p;
end;

function RmwIdle(): boolean;
begin
  return rmw[R_FILL].op = R_NONE & rmw[R_FLUSH].op = R_NONE;
end;

function FillWanted(): boolean;
begin
  return exists w: Slot do walk[w].state = W_FILL_REQUEST end;
end;

function FillWaiting(): boolean;
begin
  return exists w: Slot do walk[w].state = W_FILL_WAIT end;
end;

function ClientIdle(c: Client): boolean;
begin
  return entry[c].state = E_FREE & !miss[c].busy;
end;

procedure ClearLine(var l: Line);
begin
  l.valid := false;
  undefine l.ctx;
  undefine l.page;
  undefine l.value;
end;

procedure ClearRmw(op: RmwOp);
begin
  rmw[op].op := R_NONE;
  undefine rmw[op].set;
  undefine rmw[op].way;
  undefine rmw[op].ctx;
  undefine rmw[op].page;
  undefine rmw[op].value;
  undefine rmw[op].slot;
end;

procedure FreeEntry(c: Client);
begin
  entry[c].state := E_FREE;
  undefine entry[c].ctx;
  undefine entry[c].page;
  undefine entry[c].checked;
end;

procedure ClearMiss(c: Client);
begin
  miss[c].busy := false;
  undefine miss[c].ctx;
  undefine miss[c].page;
  undefine miss[c].checked;
end;

procedure FreeWalk(w: Slot);
begin
  walk[w].state := W_FREE;
  undefine walk[w].ctx;
  undefine walk[w].page;
  undefine walk[w].client;
  undefine walk[w].table;
  undefine walk[w].value;
  undefine walk[w].stale;
  undefine walk[w].checked;
end;

-- client output port
procedure Deliver(x: Context; p: Page; v: Value; checked: boolean);
begin
  if checked then
    assert v = Current(x, p) "response not from the current page tables";
  end;
end;

-- walker response and miss_answer in one step
procedure Respond(c: Client; x: Context; p: Page; v: Value; checked: boolean);
begin
  assert miss[c].busy "miss answer for a slot that is not busy";
  assert miss[c].ctx = x & miss[c].page = p "miss answer for another page";
  Deliver(x, p, v, checked);
  ClearMiss(c);
end;

-- A stale or faulted slot is never merged, so once answered it is held as
-- FREE, which the scan treats the same as ANSWERED.
procedure AnswerWalk(w: Slot);
begin
  if !walk[w].stale & walk[w].value != 0 then
    assert Holds(walk[w].ctx, walk[w].page) "answered page not in the bank";
  end;
  Respond(walk[w].client, walk[w].ctx, walk[w].page, walk[w].value,
          walk[w].checked);
  if walk[w].stale | walk[w].value = 0 then
    FreeWalk(w);
  else
    walk[w].state := W_ANSWERED;
    undefine walk[w].client;
    undefine walk[w].checked;
  end;
end;

procedure BecomeStale(w: Slot);
begin
  switch walk[w].state
  case W_ANSWERED:
    FreeWalk(w);
  case W_FILL_REQUEST:
    walk[w].stale := true;
    AnswerWalk(w);
  case W_FILL_WAIT:
    walk[w].stale := true;
    if STALE_WAITS_FILL = 0 then
      AnswerWalk(w);
    end;
  else
    walk[w].stale := true;
  end;
end;

-- A page-table write under a request takes it out of the data check, because
-- that request may see either table.
procedure SoftwareWrote(x: Context);
begin
  writes := writes + 1;
  clean[x] := false;
  if flushBusy & flushCtx = x then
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
  for w: Slot do
    if Walking(w) & walk[w].ctx = x then
      walk[w].checked := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- start state
-- -----------------------------------------------------------------------------

startstate
begin
  for x: Context do
    for p: Page do
      directory[x][p] := 1;
      present[x][p][1] := true;
      present[x][p][2] := true;
      dirCache[x][p].valid := false;
      undefine dirCache[x][p].table;
    end;
    clean[x] := true;
  end;
  writes := 0;

  for c: Client do
    FreeEntry(c);
    ClearMiss(c);
  end;

  for s: SetIndex do
    for v: Way do
      ClearLine(tags[s][v]);
    end;
  end;
  victim := 0;
  ClearRmw(R_NONE);
  ClearRmw(R_FILL);
  ClearRmw(R_FLUSH);
  fillDone := false;
  undefine fillSlot;

  for w: Slot do
    FreeWalk(w);
  end;

  flushBusy := false;
  undefine flushCtx;
  undefine flushSet;
  flushDirty := false;
end;

-- -----------------------------------------------------------------------------
-- software
-- -----------------------------------------------------------------------------

ruleset x: Context; p: Page do
  rule "software repoints directory entry"
    writes < WRITES
  ==>
  begin
    directory[x][p] := 3 - directory[x][p];
    SoftwareWrote(x);
  end;

  ruleset t: Table do
    rule "software toggles page entry"
      writes < WRITES
    ==>
    begin
      present[x][p][t] := !present[x][p][t];
      SoftwareWrote(x);
    end;
  end;
end;

-- A FLUSH write while a flush runs waits for it, so the rule is simply not
-- enabled then.
ruleset x: Context do
  rule "flush start"
    !flushBusy
  ==>
  begin
    flushBusy := true;
    flushCtx := x;
    flushSet := 0;
    flushDirty := false;
    for w: Slot do
      if walk[w].state != W_FREE & walk[w].ctx = x then
        BecomeStale(w);
      end;
    end;
    for y: Context do
      for p: Page do
        dirCache[y][p].valid := false;
        undefine dirCache[y][p].table;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- client slice and bank lookup
-- -----------------------------------------------------------------------------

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

-- A hit bypasses into the output register, so lookup and delivery are one step.
ruleset c: Client do
  rule "bank lookup"
    entry[c].state = E_WAIT
  ==>
  var s: SetIndex;
  begin
    s := PageSet(entry[c].page);
    if Holds(entry[c].ctx, entry[c].page) then
      for v: Way do
        if tags[s][v].valid & tags[s][v].ctx = entry[c].ctx
           & tags[s][v].page = entry[c].page then
          Deliver(entry[c].ctx, entry[c].page, tags[s][v].value,
                  entry[c].checked);
        end;
      end;
      FreeEntry(c);
    elsif !miss[c].busy then
      miss[c].busy := true;
      miss[c].ctx := entry[c].ctx;
      miss[c].page := entry[c].page;
      miss[c].checked := entry[c].checked;
      FreeEntry(c);
    else
      entry[c].state := E_BLOCKED;
    end;
  end;

  rule "blocked entry retries"
    entry[c].state = E_BLOCKED & !miss[c].busy
  ==>
  begin
    entry[c].state := E_WAIT;
  end;
end;

-- -----------------------------------------------------------------------------
-- walker scan and merge
-- -----------------------------------------------------------------------------

function Mergeable(w: Slot; c: Client): boolean;
begin
  return walk[w].state = W_ANSWERED & !walk[w].stale & walk[w].value != 0
         & Same(w, miss[c].ctx, miss[c].page);
end;

function Skipped(c: Client): boolean;
begin
  return exists w: Slot do
           Walking(w) & !walk[w].stale & Same(w, miss[c].ctx, miss[c].page)
         end;
end;

ruleset c: Client; w: Slot do
  rule "walker answers miss from slot"
    miss[c].busy & !Assigned(c) & !Skipped(c) & Mergeable(w, c)
  ==>
  begin
    Respond(c, miss[c].ctx, miss[c].page, walk[w].value, miss[c].checked);
  end;

  rule "walker starts walk"
    miss[c].busy & !Assigned(c) & !Skipped(c)
    & !(exists v: Slot do Mergeable(v, c) end)
    & (walk[w].state = W_FREE | walk[w].state = W_ANSWERED)
  ==>
  begin
    walk[w].state := W_DIRECTORY;
    walk[w].ctx := miss[c].ctx;
    walk[w].page := miss[c].page;
    walk[w].client := c;
    undefine walk[w].table;
    undefine walk[w].value;
    walk[w].stale := flushBusy & flushCtx = miss[c].ctx;
    walk[w].checked := miss[c].checked;
  end;
end;

-- -----------------------------------------------------------------------------
-- walk
-- -----------------------------------------------------------------------------

ruleset w: Slot do
  rule "walk reads directory entry"
    walk[w].state = W_DIRECTORY
  ==>
  var x: Context;
  var p: Page;
  begin
    x := walk[w].ctx;
    p := walk[w].page;
    if !walk[w].stale & dirCache[x][p].valid then
      walk[w].table := dirCache[x][p].table;
    else
      walk[w].table := directory[x][p];
      if !walk[w].stale then
        dirCache[x][p].valid := true;
        dirCache[x][p].table := directory[x][p];
      end;
    end;
    walk[w].state := W_PAGE;
  end;

  rule "walk reads page entry"
    walk[w].state = W_PAGE
  ==>
  begin
    if present[walk[w].ctx][walk[w].page][walk[w].table] then
      walk[w].value := walk[w].table;
    else
      walk[w].value := 0;
    end;
    undefine walk[w].table;
    if walk[w].value = 0 | walk[w].stale then
      AnswerWalk(w);
    else
      walk[w].state := W_FILL_REQUEST;
    end;
  end;

  -- fill_valid to fill_ready is a handshake within one cycle
  rule "bank grants fill"
    walk[w].state = W_FILL_REQUEST & RmwIdle() & !FillWaiting()
  ==>
  var s: SetIndex;
  var chosen: Way;
  var found: boolean;
  begin
    assert walk[w].value != 0 "fault sent as a fill";
    s := PageSet(walk[w].page);
    found := false;
    for v: Way do
      if !found & tags[s][v].valid & tags[s][v].ctx = walk[w].ctx
         & tags[s][v].page = walk[w].page then
        found := true;
        chosen := v;
      end;
    end;
    for v: Way do
      if !found & !tags[s][v].valid then
        found := true;
        chosen := v;
      end;
    end;
    if !found then
      chosen := victim;
      victim := (victim + 1) % WAYS;
    end;

    rmw[R_FILL].op := R_FILL;
    rmw[R_FILL].set := s;
    rmw[R_FILL].way := chosen;
    rmw[R_FILL].ctx := walk[w].ctx;
    rmw[R_FILL].page := walk[w].page;
    rmw[R_FILL].value := walk[w].value;
    rmw[R_FILL].slot := w;
    walk[w].state := W_FILL_WAIT;
  end;
end;

-- -----------------------------------------------------------------------------
-- bank read-modify-write
-- -----------------------------------------------------------------------------

rule "bank writes fill"
  rmw[R_FILL].op = R_FILL
==>
var s: SetIndex;
var v: Way;
var x: Context;
begin
  s := rmw[R_FILL].set;
  v := rmw[R_FILL].way;
  x := rmw[R_FILL].ctx;
  assert rmw[R_FILL].value != 0 "fault written into the bank";
  if clean[x] then
    assert rmw[R_FILL].value = Current(x, rmw[R_FILL].page)
      "fill older than the last completed flush";
  end;
  tags[s][v].valid := true;
  tags[s][v].ctx := x;
  tags[s][v].page := rmw[R_FILL].page;
  tags[s][v].value := rmw[R_FILL].value;

  assert !fillDone "fill_done while the previous one is unread";
  fillDone := true;
  fillSlot := rmw[R_FILL].slot;
  ClearRmw(R_FILL);
end;

rule "walker takes fill_done"
  fillDone
==>
begin
  if !FillWaiting() then
    error "fill_done with no fill waiting";
  end;
  for w: Slot do
    if walk[w].state = W_FILL_WAIT then
      assert w = fillSlot "miss response before its fill is written";
      AnswerWalk(w);
    end;
  end;
  fillDone := false;
  undefine fillSlot;
end;

-- Fill has priority over the flush sweep at the bank arbiter.
rule "bank grants flush"
  flushBusy & RmwIdle() & !FillWanted()
==>
begin
  rmw[R_FLUSH].op := R_FLUSH;
  rmw[R_FLUSH].set := flushSet;
  rmw[R_FLUSH].ctx := flushCtx;
end;

rule "bank writes flush"
  rmw[R_FLUSH].op = R_FLUSH
==>
var s: SetIndex;
begin
  s := rmw[R_FLUSH].set;
  for v: Way do
    if tags[s][v].valid & tags[s][v].ctx = flushCtx then
      ClearLine(tags[s][v]);
    end;
  end;
  ClearRmw(R_FLUSH);

  if flushSet = SETS - 1 then
    clean[flushCtx] := !flushDirty;
    flushBusy := false;
    undefine flushCtx;
    undefine flushSet;
    flushDirty := false;
  else
    flushSet := flushSet + 1;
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
      -> tags[s][v].value = Current(tags[s][v].ctx, tags[s][v].page)
  end end;

invariant "one read-modify-write per set"
  !(rmw[R_FILL].op != R_NONE & rmw[R_FLUSH].op != R_NONE
    & rmw[R_FILL].set = rmw[R_FLUSH].set);

liveness "every request is answered"
  forall c: Client do ClientIdle(c) end;
