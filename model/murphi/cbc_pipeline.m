-- ============================================================================
-- cbc_pipeline.m    bank pipeline and tracker, one clock edge per rule
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES         : 3;
  GRANULES      : 1;
  IDS           : 2;
  TRACKER_DEPTH : 2;

-- ----------------------------------------------------------------------------
-- Broken variants
-- ----------------------------------------------------------------------------

  BUG_LATE_BIT_WINS       : false;
  BUG_NO_STORE_HOLD       : false;
  BUG_NO_DIRTY            : false;
  BUG_POISON_KEEPS_CREDIT : false;
  BUG_OLD_DIR_DATA        : false;
  BUG_NO_REREAD           : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line    : scalarset(LINES);
  Gran    : scalarset(GRANULES);
  Id      : 0..IDS-1;
  Way     : 0..1;
  Op      : enum { CLOAD, STORE };
  Miss    : enum { NO_MISS, WRITEBACK, FILL_REQUEST, FILL_WAIT, FILL_WRITE };
  DirRead : enum { STALE, FRESH, OLD_MISS };
  IdState : enum { FREE, AT_X, ENTRY, NO_ENTRY, ANSWERING };
  Word    : array [Gran] of boolean;

  StageX : record
    valid  : boolean;
    op     : Op;
    line   : Line;
    gran   : Gran;
    tagged : boolean;
    id     : Id;
    dir    : DirRead;
  end;

  StageT : record
    valid  : boolean;
    op     : Op;
    line   : Line;
    gran   : Gran;
    tagged : boolean;
    id     : Id;
    poison : boolean;
    way    : Way;
    rdata  : Word;
  end;

  DirWay : record
    valid : boolean;
    line  : Line;
  end;

  -- ok is kept beside the design: the load may have read tagged data only
  Entry : record
    valid : boolean;
    line  : Line;
    gran  : Gran;
    tag   : boolean;
    ok    : boolean;
  end;

  Lookup : record
    valid : boolean;
    id    : Id;
    tag   : boolean;
    ok    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank
  x          : StageX;
  t          : StageT;
  directory  : array [Way] of DirWay;
  words      : array [Way] of Word;
  dirty      : array [Way] of boolean;
  lru        : Way;
  miss       : Miss;
  victim     : Way;
  miss_data  : Word;

  -- tracker and response port
  entries    : array [Id] of Entry;
  credits    : 0..TRACKER_DEPTH;
  accepted   : Lookup;
  looked_up  : Lookup;

  -- outside the block
  tt_mem     : array [Line] of Word;
  id_state   : array [Id] of IdState;

  -- reference
  truth      : array [Line] of Word;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function store_writes() : boolean;
begin
  return t.valid & !t.poison & t.op = STORE;
end;

function x_decides() : boolean;
begin
  return x.valid & x.dir != STALE & miss = NO_MISS &
         (!store_writes() | BUG_NO_STORE_HOLD);
end;

function hit() : boolean;
begin
  return x.dir = FRESH &
         exists w : Way do directory[w].valid & directory[w].line = x.line end;
end;

function hit_way() : Way;
begin
  if directory[0].valid & directory[0].line = x.line then
    return 0;
  end;
  return 1;
end;

function free_id() : 0..IDS;
begin
  for i : Id do
    if id_state[i] = FREE then
      return i;
    end;
  end;
  return IDS;
end;

function word_ok(word : Word; line : Line) : boolean;
begin
  return forall g : Gran do word[g] -> truth[line][g] end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure edge(new_request : boolean; op : Op; line : Line; gran : Gran;
               tagged : boolean; response : 0..IDS; fill_now : boolean;
               parity : boolean);
var
  decides     : boolean;
  moves       : boolean;
  misses      : boolean;
  poisoned    : boolean;
  way         : Way;
  clear_valid : boolean;
  bit_valid   : boolean;
  dir_written : boolean;
  merged      : Word;
  before      : array [Way] of Word;
  old_truth   : array [Line] of Word;
  id          : 0..IDS;
begin
  before    := words;
  old_truth := truth;
  id        := free_id();
  decides   := x_decides();
  poisoned  := decides & parity;
  moves     := decides & (poisoned | hit());
  misses    := decides & !moves;
  if moves & !poisoned then
    way := hit_way();
  else
    undefine way;
  end;

  -- response output, two edges after acceptance
  if looked_up.valid then
    cover "response with tag 1" looked_up.tag;
    if looked_up.tag & !looked_up.ok then
      error "CLOAD response with tag 1 for data that a later store wrote";
    end;
    id_state[looked_up.id] := FREE;
  end;

  -- entry lookup and free, one edge after acceptance
  if accepted.valid then
    looked_up.valid := true;
    looked_up.id    := accepted.id;
    if entries[accepted.id].valid then
      looked_up.tag := entries[accepted.id].tag;
      looked_up.ok  := entries[accepted.id].ok;
      undefine entries[accepted.id];
      entries[accepted.id].valid := false;
      credits := credits + 1;
    else
      looked_up.tag := false;
      looked_up.ok  := true;
    end;
  else
    undefine looked_up;
    looked_up.valid := false;
  end;

  -- response acceptance
  if response < IDS then
    accepted.valid := true;
    accepted.id    := response;
    id_state[response] := ANSWERING;
  else
    undefine accepted;
    accepted.valid := false;
  end;

  -- word bit of the CLOAD loaded at T on the last edge
  bit_valid := t.valid & !t.poison & t.op = CLOAD;
  if bit_valid then
    entries[t.id].tag := entries[t.id].tag & t.rdata[t.gran];
  end;

  -- clear from a store loaded at T on this edge, winning over the word bit
  clear_valid := moves & !poisoned & x.op = STORE & !x.tagged;
  cover "clear and word bit in one cycle"
    clear_valid & bit_valid & t.line = x.line & t.gran = x.gran;
  cover "request held behind a store" x.valid & x.dir = FRESH & store_writes();
  if clear_valid then
    for i : Id do
      if entries[i].valid & entries[i].line = x.line & entries[i].gran = x.gran then
        if !(BUG_LATE_BIT_WINS & bit_valid & t.id = i) then
          entries[i].tag := false;
        end;
        entries[i].ok := false;
      end;
    end;
  end;

  -- store write at W
  if store_writes() then
    merged := t.rdata;
    merged[t.gran] := t.tagged;
    if !(forall g : Gran do merged[g] -> old_truth[t.line][g] end) then
      error "tag word written with a tag that no tagged store set";
    end;
    words[t.way] := merged;
  end;

  -- X to T
  undefine t;
  t.valid := false;
  if moves then
    t.valid  := true;
    t.op     := x.op;
    t.line   := x.line;
    t.gran   := x.gran;
    t.poison := poisoned;
    if poisoned then
      if x.op = CLOAD then
        if !BUG_POISON_KEEPS_CREDIT then
          credits := credits + 1;
        end;
        cover "poisoned CLOAD returns its credit" true;
        id_state[x.id] := NO_ENTRY;
      end;
    else
      t.way   := way;
      t.rdata := before[way];
      lru     := 1 - way;
      if x.op = STORE then
        t.tagged := x.tagged;
        truth[x.line][x.gran] := x.tagged;
        if !BUG_NO_DIRTY then
          dirty[way] := true;
        end;
      else
        t.id := x.id;
        entries[x.id].valid := true;
        entries[x.id].line  := x.line;
        entries[x.id].gran  := x.gran;
        entries[x.id].tag   := true;
        entries[x.id].ok    := truth[x.line][x.gran];
        id_state[x.id] := ENTRY;
      end;
    end;
  end;

  -- miss handling
  dir_written := false;
  switch miss
  case NO_MISS:
    if misses then
      if !directory[0].valid then
        victim := 0;
      elsif !directory[1].valid then
        victim := 1;
      else
        victim := lru;
      end;
      if directory[victim].valid & dirty[victim] then
        miss_data := before[victim];
        miss := WRITEBACK;
      else
        miss := FILL_REQUEST;
      end;
    end;

  case WRITEBACK:
    if !word_ok(miss_data, directory[victim].line) then
      error "writeback carries a tag that no tagged store set";
    end;
    tt_mem[directory[victim].line] := miss_data;
    dirty[victim] := false;
    undefine miss_data;
    miss := FILL_REQUEST;

  case FILL_REQUEST:
    if exists w : Way do directory[w].valid & directory[w].line = x.line end then
      error "fill requested for a line already in the set";
    end;
    miss := FILL_WAIT;

  case FILL_WAIT:
    if fill_now then
      miss_data := tt_mem[x.line];
      miss := FILL_WRITE;
    end;

  case FILL_WRITE:
    if !word_ok(miss_data, x.line) then
      error "fill writes a tag that no tagged store set";
    end;
    directory[victim].valid := true;
    directory[victim].line  := x.line;
    words[victim] := miss_data;
    dirty[victim] := false;
    lru := 1 - victim;
    undefine miss_data;
    undefine victim;
    dir_written := true;
    miss := NO_MISS;
  end;

  -- X register
  if moves | !x.valid then
    undefine x;
    x.valid := false;
    if new_request then
      x.valid := true;
      x.op    := op;
      x.line  := line;
      x.gran  := gran;
      x.dir   := FRESH;
      if op = CLOAD then
        x.id := id;
        id_state[id] := AT_X;
        credits := credits - 1;
      else
        x.tagged := tagged;
      end;
    end;
  elsif dir_written then
    -- no read is possible at the edge that writes the directory
    if BUG_OLD_DIR_DATA then
      x.dir := OLD_MISS;
    else
      x.dir := STALE;
    end;
  elsif x.dir = STALE & !BUG_NO_REREAD then
    cover "directory read again after a fill" true;
    x.dir := FRESH;
  end;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one edge
-- ----------------------------------------------------------------------------

function input_ok(response : 0..IDS; fill_now : boolean; parity : boolean) : boolean;
begin
  return (response < IDS -> (id_state[response] = ENTRY | id_state[response] = NO_ENTRY)) &
         (fill_now -> miss = FILL_WAIT) &
         (parity -> x_decides());
end;

function x_free(parity : boolean) : boolean;
begin
  return !x.valid | (x_decides() & (parity | hit()));
end;

ruleset response : 0..IDS; fill_now : boolean; parity : boolean do

  rule "edge, no request"
    input_ok(response, fill_now, parity)
  ==>
  var
    line : Line;
    gran : Gran;
  begin
    undefine line;
    undefine gran;
    edge(false, CLOAD, line, gran, false, response, fill_now, parity);
  end;

  ruleset line : Line; gran : Gran do
    rule "edge, CLOAD"
      input_ok(response, fill_now, parity) &
      x_free(parity) & credits > 0 & free_id() < IDS
    ==>
    begin
      edge(true, CLOAD, line, gran, false, response, fill_now, parity);
    end;

    ruleset tagged : boolean do
      rule "edge, STORE"
        input_ok(response, fill_now, parity) & x_free(parity)
      ==>
      begin
        edge(true, STORE, line, gran, tagged, response, fill_now, parity);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Every granule starts tagged in the table, so that a lost clear can show.
startstate "empty set, table all tagged, all credits"
begin
  undefine x;
  x.valid := false;
  undefine t;
  t.valid := false;
  for w : Way do
    undefine directory[w];
    directory[w].valid := false;
    for g : Gran do
      words[w][g] := false;
    end;
    dirty[w] := false;
  end;
  lru        := 0;
  miss       := NO_MISS;
  undefine victim;
  undefine miss_data;
  for i : Id do
    undefine entries[i];
    entries[i].valid := false;
    id_state[i] := FREE;
  end;
  credits := TRACKER_DEPTH;
  undefine accepted;
  accepted.valid := false;
  undefine looked_up;
  looked_up.valid := false;
  for l : Line do
    for g : Gran do
      tt_mem[l][g] := true;
      truth[l][g]  := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------------

function credits_held() : 0..TRACKER_DEPTH+IDS+1;
var
  n : 0..TRACKER_DEPTH+IDS+1;
begin
  n := credits;
  if x.valid & x.op = CLOAD then
    n := n + 1;
  end;
  for i : Id do
    if entries[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "credits conserved"
  credits_held() = TRACKER_DEPTH;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "line held in one way only"
  !(directory[0].valid & directory[1].valid & directory[0].line = directory[1].line);

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "resident tag set only by a tagged store"
  forall w : Way do
    directory[w].valid ->
      forall g : Gran do
        words[w][g] -> (truth[directory[w].line][g] |
                        (store_writes() & t.way = w & t.gran = g))
      end
  end;

invariant "table tag set only by a tagged store"
  forall l : Line do
    !(exists w : Way do directory[w].valid & directory[w].line = l end) ->
      forall g : Gran do tt_mem[l][g] -> truth[l][g] end
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "bank idle and every load answered"
  !x.valid & !t.valid & miss = NO_MISS &
  forall i : Id do id_state[i] = FREE end;
