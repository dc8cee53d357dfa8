-- ============================================================================
-- cbc_messages.m    messages between one tag-cache bank and the scheduler
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WORDS        : 2;
  IDS          : 2;
  CHK_DEPTH    : 2;
  TT_DEPTH     : 3;
  TT_RSP_DEPTH : 2;
  MAX_RESETS   : 2;

-- ----------------------------------------------------------------------------
-- Broken variants
-- ----------------------------------------------------------------------------

  BUG_STALE_FILL         : false;
  BUG_NO_RAW             : false;
  BUG_NO_DIRTY           : false;
  BUG_NO_CLEAR           : false;
  BUG_NO_MISS_STALL      : false;
  BUG_RESET_KEEPS_WINDOW : false;
  BUG_LATE_STALE_FILL    : false;
  BUG_EARLY_REBUILD      : false;
  BUG_RESET_KEEPS_MISS   : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Word      : scalarset(WORDS);
  Id        : scalarset(IDS);
  Kind      : enum { CLOAD, STORE_PLAIN, STORE_TAGGED };
  BankState : enum { IDLE, FILL_WAIT, REPLAY };

  TtRequest : record
    write : boolean;
    word  : Word;
    data  : boolean;
    epoch : boolean;
  end;

  TtResponse : record
    word  : Word;
    data  : boolean;
    epoch : boolean;
  end;

  Checked : record
    store  : boolean;
    word   : Word;
    tagged : boolean;
    id     : Id;
  end;

  Response : record
    id   : Id;
    data : boolean;
  end;

  Entry : record
    valid : boolean;
    word  : Word;
    tag   : boolean;
  end;

  Pending : record
    kind : Kind;
    word : Word;
    id   : Id;
  end;

  -- what each in-flight CLOAD saw, kept beside the design
  LoadGhost : record
    live        : boolean;
    word        : Word;
    entry       : boolean;
    generation  : 0..MAX_RESETS;
    store_since : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank
  slot_valid : boolean;
  slot_word  : Word;
  slot_tag   : boolean;
  slot_dirty : boolean;
  state      : BankState;
  pending    : Pending;
  epoch      : boolean;
  window     : boolean;
  resets     : 0..MAX_RESETS;
  tracker    : array [Id] of Entry;

  -- scheduler
  tt_queue   : array [0..TT_DEPTH-1] of TtRequest;
  tt_count   : 0..TT_DEPTH;
  tt_rsp     : array [0..TT_RSP_DEPTH-1] of TtResponse;
  rsp_count  : 0..TT_RSP_DEPTH;
  chk_queue  : array [0..CHK_DEPTH-1] of Checked;
  chk_count  : 0..CHK_DEPTH;
  responses  : array [0..IDS-1] of Response;
  resp_count : 0..IDS;
  tt_mem     : array [Word] of boolean;
  data_mem   : array [Word] of boolean;

  -- reference
  last_store : array [Word] of boolean;
  tt_shadow  : array [Word] of boolean;
  load_ghost : array [Id] of LoadGhost;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure tt_push(write : boolean; word : Word; data : boolean);
begin
  assert tt_count < TT_DEPTH "tag-table queue overflow";
  tt_queue[tt_count].write := write;
  tt_queue[tt_count].word  := word;
  tt_queue[tt_count].data  := data;
  tt_queue[tt_count].epoch := epoch;
  tt_count := tt_count + 1;
end;

procedure tt_remove(index : 0..TT_DEPTH-1);
begin
  for i := 0 to TT_DEPTH-2 do
    if i >= index then
      tt_queue[i] := tt_queue[i+1];
    end;
  end;
  undefine tt_queue[TT_DEPTH-1];
  tt_count := tt_count - 1;
end;

procedure rsp_remove(index : 0..TT_RSP_DEPTH-1);
begin
  for i := 0 to TT_RSP_DEPTH-2 do
    if i >= index then
      tt_rsp[i] := tt_rsp[i+1];
    end;
  end;
  undefine tt_rsp[TT_RSP_DEPTH-1];
  rsp_count := rsp_count - 1;
end;

procedure chk_push(store : boolean; word : Word; tagged : boolean);
begin
  assert chk_count < CHK_DEPTH "checked-request queue overflow";
  chk_queue[chk_count].store := store;
  chk_queue[chk_count].word  := word;
  chk_queue[chk_count].tagged := tagged;
  chk_count := chk_count + 1;
end;

procedure chk_remove(index : 0..CHK_DEPTH-1);
begin
  for i := 0 to CHK_DEPTH-2 do
    if i >= index then
      chk_queue[i] := chk_queue[i+1];
    end;
  end;
  undefine chk_queue[CHK_DEPTH-1];
  chk_count := chk_count - 1;
end;

procedure resp_remove(index : 0..IDS-1);
begin
  for i := 0 to IDS-2 do
    if i >= index then
      responses[i] := responses[i+1];
    end;
  end;
  undefine responses[IDS-1];
  resp_count := resp_count - 1;
end;

function id_free(id : Id) : boolean;
begin
  return !load_ghost[id].live;
end;

function fills_of_epoch(e : boolean) : 0..TT_DEPTH+TT_RSP_DEPTH;
var
  n : 0..TT_DEPTH+TT_RSP_DEPTH;
begin
  n := 0;
  for i := 0 to TT_DEPTH-1 do
    if i < tt_count & !tt_queue[i].write & tt_queue[i].epoch = e then
      n := n + 1;
    end;
  end;
  for i := 0 to TT_RSP_DEPTH-1 do
    if i < rsp_count & tt_rsp[i].epoch = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_queued(w : Word) : boolean;
begin
  return exists i : 0..TT_DEPTH-1 do
    i < tt_count & tt_queue[i].write & tt_queue[i].word = w
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank actions
-- ----------------------------------------------------------------------------

-- Every unpoisoned store runs the compare, inside the window or not.
procedure clear_entries(w : Word);
begin
  for id : Id do
    if tracker[id].valid & tracker[id].word = w & !BUG_NO_CLEAR then
      tracker[id].tag := false;
    end;
    if load_ghost[id].live & load_ghost[id].word = w then
      load_ghost[id].store_since := true;
    end;
  end;
end;

procedure start_load(w : Word; id : Id; with_entry : boolean);
begin
  load_ghost[id].live        := true;
  load_ghost[id].word        := w;
  load_ghost[id].entry       := with_entry;
  load_ghost[id].generation  := resets;
  load_ghost[id].store_since := false;
  if with_entry then
    tracker[id].valid := true;
    tracker[id].word  := w;
    tracker[id].tag   := slot_tag;
  end;
  chk_push(false, w, false);
  chk_queue[chk_count-1].id := id;
end;

procedure do_store(w : Word; tagged : boolean);
begin
  if window then
    slot_tag   := tagged;
    slot_dirty := !BUG_NO_DIRTY;
  end;
  if !tagged then
    clear_entries(w);
  end;
  last_store[w] := tagged;
  chk_push(true, w, tagged);
end;

procedure perform(kind : Kind; w : Word; id : Id);
begin
  switch kind
  case CLOAD:
    start_load(w, id, true);
  case STORE_PLAIN:
    do_store(w, false);
  case STORE_TAGGED:
    do_store(w, true);
  end;
end;

procedure clear_slot();
begin
  slot_valid := false;
  undefine slot_word;
  undefine slot_tag;
  undefine slot_dirty;
end;

-- ----------------------------------------------------------------------------
-- Requests into the bank
-- ----------------------------------------------------------------------------

procedure take_request(kind : Kind; w : Word; id : Id);
begin
  if state = FILL_WAIT then
    -- only reached with BUG_NO_MISS_STALL
    tt_push(false, w, false);

  elsif !window then
    -- no lookup and no entry outside the window
    if kind = CLOAD then
      start_load(w, id, false);
    else
      do_store(w, false);
    end;

  elsif slot_valid & slot_word = w then
    perform(kind, w, id);

  else
    if slot_valid & slot_dirty then
      tt_push(true, slot_word, slot_tag);
      tt_shadow[slot_word] := slot_tag;
    end;
    clear_slot();
    cover "fill queued behind a writeback of its word" write_queued(w);
    tt_push(false, w, false);
    state := FILL_WAIT;
    pending.kind := kind;
    pending.word := w;
    if kind = CLOAD then
      -- the credit stays taken while the miss is served
      pending.id := id;
      load_ghost[id].live        := true;
      load_ghost[id].word        := w;
      load_ghost[id].entry       := true;
      load_ghost[id].generation  := resets;
      load_ghost[id].store_since := false;
    end;
  end;
end;

function bank_ready() : boolean;
begin
  return (state = IDLE | (BUG_NO_MISS_STALL & window)) &
         chk_count < CHK_DEPTH & tt_count <= TT_DEPTH - 2;
end;

ruleset w : Word; id : Id do
  rule "bank takes CLOAD"
    bank_ready() & id_free(id)
  ==>
  begin
    take_request(CLOAD, w, id);
  end;
end;

ruleset w : Word; tagged : boolean do
  rule "bank takes STORE"
    bank_ready() & (tagged -> window)
  ==>
  var
    id : Id;
  begin
    undefine id;
    if tagged then
      take_request(STORE_TAGGED, w, id);
    else
      take_request(STORE_PLAIN, w, id);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fill responses into the bank
-- ----------------------------------------------------------------------------

ruleset index : 0..TT_RSP_DEPTH-1 do
  rule "bank takes fill response"
    index < rsp_count
  ==>
  var
    response : TtResponse;
  begin
    response := tt_rsp[index];
    rsp_remove(index);

    if response.epoch != epoch & !BUG_STALE_FILL then
      cover "stale fill dropped" true;

    elsif state = FILL_WAIT then
      slot_valid := true;
      slot_word  := pending.word;
      slot_tag   := response.data;
      slot_dirty := false;
      state      := REPLAY;

    else
      error "fill response with no fill outstanding";
    end;
  end;
end;

rule "bank replays request"
  state = REPLAY & chk_count < CHK_DEPTH
==>
begin
  state := IDLE;
  perform(pending.kind, pending.word, pending.id);
  undefine pending;
end;

-- ----------------------------------------------------------------------------
-- Scheduler, tag-table port
-- ----------------------------------------------------------------------------

-- Read-after-write and write-after-write order per word is kept. A write may
-- pass an older fill of its word.
ruleset index : 0..TT_DEPTH-1 do
  rule "scheduler runs tag-table request"
    index < tt_count &
    rsp_count < TT_RSP_DEPTH &
    !(exists older : 0..TT_DEPTH-1 do
        older < index & tt_queue[older].write &
        tt_queue[older].word = tt_queue[index].word &
        !(BUG_NO_RAW & !tt_queue[index].write)
      end)
  ==>
  var
    request : TtRequest;
  begin
    request := tt_queue[index];
    tt_remove(index);
    if request.write then
      tt_mem[request.word] := request.data;
    else
      if request.epoch = epoch & tt_mem[request.word] != tt_shadow[request.word] then
        error "fill returned a word older than its last writeback";
      end;
      tt_rsp[rsp_count].word  := request.word;
      tt_rsp[rsp_count].data  := tt_mem[request.word];
      tt_rsp[rsp_count].epoch := request.epoch;
      rsp_count := rsp_count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler, checked-request port
-- ----------------------------------------------------------------------------

-- Stores run in order. A load waits for every older store to its word, but a
-- later store may run before it.
ruleset index : 0..CHK_DEPTH-1 do
  rule "scheduler runs checked request"
    index < chk_count &
    resp_count < IDS &
    !(exists older : 0..CHK_DEPTH-1 do
        older < index & chk_queue[older].store &
        (chk_queue[index].store | chk_queue[older].word = chk_queue[index].word)
      end)
  ==>
  var
    request : Checked;
  begin
    request := chk_queue[index];
    chk_remove(index);
    if request.store then
      cover "store passes an older load of its word"
        exists older : 0..CHK_DEPTH-1 do
          older < index & !chk_queue[older].store & chk_queue[older].word = request.word
        end;
      data_mem[request.word] := request.tagged;
    else
      responses[resp_count].id   := request.id;
      responses[resp_count].data := data_mem[request.word];
      resp_count := resp_count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Response port into the tracker
-- ----------------------------------------------------------------------------

ruleset index : 0..IDS-1 do
  rule "tracker takes response"
    index < resp_count
  ==>
  var
    response : Response;
    ghost    : LoadGhost;
    tag      : boolean;
  begin
    response := responses[index];
    resp_remove(index);
    ghost := load_ghost[response.id];

    if tracker[response.id].valid then
      if !ghost.entry | ghost.generation != resets then
        error "response found an entry of another load";
      end;
      tag := tracker[response.id].tag;
      undefine tracker[response.id];
      tracker[response.id].valid := false;
    else
      if ghost.entry & ghost.generation = resets then
        error "response lost its entry";
      end;
      tag := false;
    end;

    if tag & !response.data then
      error "CLOAD returned tag 1 with untagged data";
    end;
    cover "clear wins over tagged data" response.data & ghost.store_since & ghost.entry & !tag;
    cover "tag 1 returned" tag;
    if tag & ghost.store_since then
      error "CLOAD kept tag 1 after a later clearing store";
    end;

    undefine load_ghost[response.id];
    load_ghost[response.id].live := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- A fill of the previous epoch must be answered before the next reset, since
-- the epoch is one bit wide.
rule "core reset"
  resets < MAX_RESETS &
  (BUG_LATE_STALE_FILL | fills_of_epoch(!epoch) = 0)
==>
begin
  cover "reset with a fill outstanding" state = FILL_WAIT;
  cover "second reset" resets = 1;
  clear_slot();
  if BUG_RESET_KEEPS_MISS & state = FILL_WAIT then
    -- the bank keeps waiting for its fill
  else
    if state != IDLE & pending.kind = CLOAD then
      undefine load_ghost[pending.id];
      load_ghost[pending.id].live := false;
    end;
    state := IDLE;
    undefine pending;
  end;
  for id : Id do
    undefine tracker[id];
    tracker[id].valid := false;
  end;
  if !BUG_RESET_KEEPS_WINDOW then
    window := false;
  end;
  epoch  := !epoch;
  resets := resets + 1;
end;

-- Software rebuilds the tag table from memory and writes WINDOW and TT_BASE.
-- Every store and writeback issued before the rebuild must have been run by
-- the scheduler first.
rule "window reopened"
  !window & chk_count = 0 &
  (BUG_EARLY_REBUILD | !(exists w : Word do write_queued(w) end))
==>
begin
  for w : Word do
    assert last_store[w] = data_mem[w] "store still in flight at rebuild";
    tt_mem[w]    := data_mem[w];
    tt_shadow[w] := data_mem[w];
  end;
  window := true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "window open, cache empty"
begin
  clear_slot();
  state  := IDLE;
  undefine pending;
  epoch  := false;
  window := true;
  resets := 0;
  for id : Id do
    undefine tracker[id];
    tracker[id].valid := false;
    undefine load_ghost[id];
    load_ghost[id].live := false;
  end;
  undefine tt_queue;
  undefine tt_rsp;
  undefine chk_queue;
  undefine responses;
  tt_count   := 0;
  rsp_count  := 0;
  chk_count  := 0;
  resp_count := 0;
  for w : Word do
    tt_mem[w]     := false;
    data_mem[w]   := false;
    last_store[w] := false;
    tt_shadow[w]  := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "one fill outstanding per bank"
  fills_of_epoch(epoch) <= 1 &
  (fills_of_epoch(epoch) = 1 -> state = FILL_WAIT);

invariant "no fill for a resident line"
  state = FILL_WAIT -> !slot_valid;

invariant "no writeback behind a fill of its line"
  !(exists i : 0..TT_DEPTH-1 do
      exists j : 0..TT_DEPTH-1 do
        i < j & j < tt_count & !tt_queue[i].write & tt_queue[j].write &
        tt_queue[i].word = tt_queue[j].word & tt_queue[i].epoch = epoch
      end
    end);

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "cached tag set only by a tagged store"
  (slot_valid & slot_tag) -> last_store[slot_word];

invariant "table tag set only by a tagged store"
  forall w : Word do
    (window & !(slot_valid & slot_word = w) & !write_queued(w) & tt_mem[w])
      -> last_store[w]
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "bank idle and scheduler drained"
  state = IDLE & tt_count = 0 & rsp_count = 0 & chk_count = 0 & resp_count = 0;
