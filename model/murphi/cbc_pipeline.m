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
  X_SLOTS       : 2;

-- ----------------------------------------------------------------------------
-- Broken variants
-- ----------------------------------------------------------------------------

  BUG_LATE_BIT_WINS       : false;
  BUG_NO_STORE_HOLD       : false;
  BUG_NO_DIRTY            : false;
  BUG_POISON_KEEPS_CREDIT : false;
  BUG_OLD_DIR_DATA        : false;
  BUG_NO_REREAD           : false;
  BUG_EARLY_TAG_READ      : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line    : scalarset(LINES);
  Gran    : scalarset(GRANULES);
  Id      : scalarset(IDS);
  Way     : 0..1;
  Slot    : 0..X_SLOTS-1;
  Op      : enum { CLOAD, STORE };
  Event   : enum { NONE, FILL, PARITY };
  Miss    : enum { NO_MISS, CAPTURE, WRITEBACK, FILL_REQUEST, FILL_WAIT,
                   FILL_RETURNED, FILL_WRITE };
  DirRead : enum { STALE, FRESH, OLD_MISS };
  IdState : enum { FREE, AT_X, ENTRY, NO_ENTRY, ANSWERING };
  Word    : array [Gran] of boolean;

  Request : record
    op     : Op;
    line   : Line;
    gran   : Gran;
    tagged : boolean;
    id     : Id;
  end;

  -- ok is kept beside the design: the load may have read tagged data only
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
    ok     : boolean;
  end;

  DirWay : record
    valid : boolean;
    line  : Line;
  end;

  Entry : record
    valid : boolean;
    line  : Line;
    gran  : Gran;
    tag   : boolean;
    ok    : boolean;
  end;

  WordBit : record
    valid : boolean;
    id    : Id;
    value : boolean;
  end;

  Accepted : record
    valid : boolean;
    id    : Id;
    entry : boolean;
  end;

  Matched : record
    valid : boolean;
    id    : Id;
    found : boolean;
    tag   : boolean;
    ok    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank
  x_queue    : array [Slot] of Request;
  x_count    : 0..X_SLOTS;
  x_dir      : DirRead;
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
  word_bit   : WordBit;
  credits    : 0..TRACKER_DEPTH;
  accepted   : Accepted;
  matched    : Matched;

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
  return x_count > 0 & x_dir != STALE & miss = NO_MISS &
         (!store_writes() | BUG_NO_STORE_HOLD);
end;

function hit() : boolean;
begin
  return x_dir = FRESH &
         exists w : Way do directory[w].valid & directory[w].line = x_queue[0].line end;
end;

function hit_way() : Way;
begin
  if directory[0].valid & directory[0].line = x_queue[0].line then
    return 0;
  end;
  return 1;
end;

-- LRU is read only with both ways valid, and the fill that validates the
-- second way writes it, so it stays undefined until then.
function both_valid() : boolean;
begin
  return directory[0].valid & directory[1].valid;
end;

-- The LRU flip-flop is written one edge after the hit, so a decision at that
-- edge takes the value from the update register.
function lru_now() : Way;
begin
  if t.valid & !t.poison then
    return 1 - t.way;
  end;
  return lru;
end;

function word_ok(word : Word; line : Line) : boolean;
begin
  return forall g : Gran do word[g] -> truth[line][g] end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure edge(new_request : boolean; op : Op; line : Line; gran : Gran;
               tagged : boolean; id : Id; respond : boolean; response : Id;
               event : Event);
var
  decides     : boolean;
  moves       : boolean;
  misses      : boolean;
  poisoned    : boolean;
  way         : Way;
  head        : Request;
  clear_valid : boolean;
  read_again  : boolean;
  fill_write  : boolean;
  merged      : Word;
  before      : array [Way] of Word;
  old_truth   : array [Line] of Word;
  old_miss    : Miss;
  old_bit     : WordBit;
  old_count   : 0..X_SLOTS;
  old_store   : boolean;
  chosen      : Way;
  dirty_seen  : boolean;
  tag         : boolean;
begin
  before    := words;
  old_truth := truth;
  old_miss  := miss;
  old_bit   := word_bit;
  old_count := x_count;
  old_store := store_writes();
  decides   := x_decides();
  poisoned  := decides & event = PARITY;
  moves     := decides & (poisoned | hit());
  misses    := decides & !moves;
  if x_count > 0 then
    head := x_queue[0];
  else
    undefine head;
  end;
  if moves & !poisoned then
    way := hit_way();
  else
    undefine way;
  end;

  -- victim: the invalid way, way 0 first, else the LRU way
  if !directory[0].valid then
    chosen := 0;
  elsif !directory[1].valid then
    chosen := 1;
  else
    chosen := lru_now();
  end;
  dirty_seen := directory[chosen].valid & dirty[chosen];

  -- response output, tag as held after the comparing edge
  if matched.valid then
    if BUG_EARLY_TAG_READ then
      tag := matched.found & matched.tag;
    else
      tag := matched.found & entries[matched.id].tag;
    end;
    cover "response with tag 1" tag;
    if tag & !matched.ok then
      error "CLOAD response with tag 1 for data that a later store wrote";
    end;
    if matched.found then
      undefine entries[matched.id];
      entries[matched.id].valid := false;
      credits := credits + 1;
    end;
    id_state[matched.id] := FREE;
  end;

  -- ID compare, one edge after acceptance
  undefine matched;
  matched.valid := false;
  if accepted.valid then
    if accepted.entry & !entries[accepted.id].valid then
      error "response lost its entry";
    end;
    matched.valid := true;
    matched.id    := accepted.id;
    matched.found := entries[accepted.id].valid;
    if matched.found then
      matched.ok := entries[accepted.id].ok;
      if BUG_EARLY_TAG_READ then
        matched.tag := entries[accepted.id].tag;
      end;
    else
      matched.ok := true;
    end;
  end;

  -- response acceptance
  undefine accepted;
  accepted.valid := false;
  if respond then
    accepted.valid := true;
    accepted.id    := response;
    accepted.entry := id_state[response] = ENTRY;
    id_state[response] := ANSWERING;
  end;

  -- word bit of the CLOAD that was loaded into T two edges ago
  if old_bit.valid then
    entries[old_bit.id].tag := entries[old_bit.id].tag & old_bit.value;
  end;

  -- updates one edge after T: store write, entry, clear, set state, credit
  undefine word_bit;
  word_bit.valid := false;
  if t.valid then
    if t.poison then
      if t.op = CLOAD & !BUG_POISON_KEEPS_CREDIT then
        credits := credits + 1;
      end;

    elsif t.op = STORE then
      merged := t.rdata;
      merged[t.gran] := t.tagged;
      if !(forall g : Gran do merged[g] -> old_truth[t.line][g] end) then
        error "tag word written with a tag that no tagged store set";
      end;
      words[t.way] := merged;
      -- The table word of a dirty line is replaced by its writeback before
      -- any fill can read it, so it is dropped to save states.
      if old_miss = NO_MISS & !BUG_NO_DIRTY then
        dirty[t.way] := true;
        undefine tt_mem[t.line];
      end;

      clear_valid := !t.tagged;
      cover "clear and word bit in one cycle"
        clear_valid & old_bit.valid &
        entries[old_bit.id].line = t.line & entries[old_bit.id].gran = t.gran;
      if clear_valid then
        for i : Id do
          if entries[i].valid & entries[i].line = t.line & entries[i].gran = t.gran then
            if !(BUG_LATE_BIT_WINS & old_bit.valid & old_bit.id = i) then
              entries[i].tag := false;
            end;
          end;
        end;
      end;

    else
      entries[t.id].valid := true;
      entries[t.id].line  := t.line;
      entries[t.id].gran  := t.gran;
      entries[t.id].tag   := true;
      entries[t.id].ok    := t.ok;
      word_bit.valid := true;
      word_bit.id    := t.id;
      word_bit.value := t.rdata[t.gran];
    end;

    if !t.poison & old_miss != FILL_WRITE & both_valid() then
      lru := 1 - t.way;
    end;
  end;

  -- reference: a clearing store passes the bank at T
  if moves & !poisoned & head.op = STORE then
    truth[head.line][head.gran] := head.tagged;
    if !head.tagged then
      for i : Id do
        if entries[i].valid & entries[i].line = head.line & entries[i].gran = head.gran then
          entries[i].ok := false;
        end;
      end;
    end;
  end;

  -- X to T
  cover "request held behind a store" x_count > 0 & x_dir = FRESH & store_writes();
  undefine t;
  t.valid := false;
  if moves then
    t.valid  := true;
    t.op     := head.op;
    t.poison := poisoned;
    if poisoned then
      if head.op = CLOAD then
        cover "poisoned CLOAD returns its credit" true;
        id_state[head.id] := NO_ENTRY;
      end;
    else
      t.line  := head.line;
      t.gran  := head.gran;
      t.way   := way;
      t.rdata := before[way];
      if head.op = STORE then
        t.tagged := head.tagged;
        undefine t.rdata[head.gran];
      else
        for g : Gran do
          if g != head.gran then
            undefine t.rdata[g];
          end;
        end;
        t.id := head.id;
        t.ok := truth[head.line][head.gran];
        id_state[head.id] := ENTRY;
      end;
    end;
  end;

  -- miss handling
  fill_write := false;
  switch miss
  case NO_MISS:
    if misses then
      victim := chosen;
      if dirty_seen then
        miss := CAPTURE;
      else
        miss := FILL_REQUEST;
      end;
    end;

  case CAPTURE:
    miss_data := before[victim];
    dirty[victim] := false;
    miss := WRITEBACK;

  case WRITEBACK:
    if !word_ok(miss_data, directory[victim].line) then
      error "writeback carries a tag that no tagged store set";
    end;
    tt_mem[directory[victim].line] := miss_data;
    undefine miss_data;
    miss := FILL_REQUEST;

  case FILL_REQUEST:
    if exists w : Way do directory[w].valid & directory[w].line = head.line end then
      error "fill requested for a line already in the set";
    end;
    miss := FILL_WAIT;

  -- the tag-table port registers the response one edge before the bank sees it
  case FILL_WAIT:
    if event = FILL then
      miss_data := tt_mem[head.line];
      miss := FILL_RETURNED;
    end;

  case FILL_RETURNED:
    miss := FILL_WRITE;

  case FILL_WRITE:
    if !word_ok(miss_data, head.line) then
      error "fill writes a tag that no tagged store set";
    end;
    directory[victim].valid := true;
    directory[victim].line  := head.line;
    if !old_store then
      words[victim] := miss_data;
    end;
    dirty[victim] := false;
    if both_valid() then
      lru := 1 - victim;
    end;
    undefine miss_data;
    undefine victim;
    fill_write := true;
    miss := NO_MISS;
  end;

  -- X queue and its directory read
  read_again := false;
  if moves then
    for s : Slot do
      if s < X_SLOTS - 1 then
        x_queue[s] := x_queue[s + 1];
      end;
    end;
    undefine x_queue[X_SLOTS - 1];
    x_count := x_count - 1;
  end;

  if new_request then
    x_queue[x_count].op   := op;
    x_queue[x_count].line := line;
    x_queue[x_count].gran := gran;
    if op = CLOAD then
      x_queue[x_count].id := id;
      id_state[id] := AT_X;
      credits := credits - 1;
    else
      x_queue[x_count].tagged := tagged;
    end;
    x_count := x_count + 1;
  end;

  if x_count = 0 then
    undefine x_dir;
  elsif moves | old_count = 0 then
    x_dir := FRESH;
  elsif misses | (old_miss != NO_MISS & !(fill_write & BUG_OLD_DIR_DATA)) then
    x_dir := STALE;
  elsif fill_write then
    x_dir := OLD_MISS;
  elsif !BUG_NO_REREAD then
    read_again := x_dir = STALE;
    x_dir := FRESH;
  end;
  cover "directory read again after a fill" read_again;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one edge
-- ----------------------------------------------------------------------------

-- A fill response and a parity error never meet at one edge, because a
-- lookup is decided only while no miss is served.
function input_ok(event : Event) : boolean;
begin
  return (event = FILL -> miss = FILL_WAIT) & (event = PARITY -> x_decides());
end;

function response_ok(response : Id) : boolean;
begin
  return id_state[response] = ENTRY | id_state[response] = NO_ENTRY;
end;

function cload_ok(id : Id) : boolean;
begin
  return x_count < X_SLOTS & credits > 0 & id_state[id] = FREE;
end;

ruleset event : Event do

  -- edges without a response
  rule "edge, no request"
    input_ok(event)
  ==>
  var
    line     : Line;
    gran     : Gran;
    id       : Id;
    response : Id;
  begin
    undefine line;
    undefine gran;
    undefine id;
    undefine response;
    edge(false, CLOAD, line, gran, false, id, false, response, event);
  end;

  ruleset line : Line; gran : Gran do
    ruleset id : Id do
      rule "edge, CLOAD"
        input_ok(event) & cload_ok(id)
      ==>
      var
        response : Id;
      begin
        undefine response;
        edge(true, CLOAD, line, gran, false, id, false, response, event);
      end;
    end;

    ruleset tagged : boolean do
      rule "edge, STORE"
        input_ok(event) & x_count < X_SLOTS
      ==>
      var
        id       : Id;
        response : Id;
      begin
        undefine id;
        undefine response;
        edge(true, STORE, line, gran, tagged, id, false, response, event);
      end;
    end;
  end;

  -- edges with a response
  ruleset response : Id do
    rule "edge, response, no request"
      input_ok(event) & response_ok(response)
    ==>
    var
      line : Line;
      gran : Gran;
      id   : Id;
    begin
      undefine line;
      undefine gran;
      undefine id;
      edge(false, CLOAD, line, gran, false, id, true, response, event);
    end;

    ruleset line : Line; gran : Gran do
      ruleset id : Id do
        rule "edge, response, CLOAD"
          input_ok(event) & response_ok(response) & cload_ok(id)
        ==>
        begin
          edge(true, CLOAD, line, gran, false, id, true, response, event);
        end;
      end;

      ruleset tagged : boolean do
        rule "edge, response, STORE"
          input_ok(event) & response_ok(response) & x_count < X_SLOTS
        ==>
        var
          id : Id;
        begin
          undefine id;
          edge(true, STORE, line, gran, tagged, id, true, response, event);
        end;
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
  undefine x_queue;
  x_count := 0;
  undefine x_dir;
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
  undefine lru;
  miss       := NO_MISS;
  undefine victim;
  undefine miss_data;
  for i : Id do
    undefine entries[i];
    entries[i].valid := false;
    id_state[i] := FREE;
  end;
  undefine word_bit;
  word_bit.valid := false;
  credits := TRACKER_DEPTH;
  undefine accepted;
  accepted.valid := false;
  undefine matched;
  matched.valid := false;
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

function credits_held() : 0..TRACKER_DEPTH+2*IDS+X_SLOTS;
var
  n : 0..TRACKER_DEPTH+2*IDS+X_SLOTS;
begin
  n := credits;
  for s : Slot do
    if s < x_count & x_queue[s].op = CLOAD then
      n := n + 1;
    end;
  end;
  if t.valid & t.op = CLOAD then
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

-- Once the X queue is empty, the bank, the tracker and the response port
-- drain at edges without requests, so this stands for a fully idle block.
liveness "X queue empties"
  x_count = 0;
