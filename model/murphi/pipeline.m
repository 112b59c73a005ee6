-- ============================================================================
-- pipeline.m
-- Home engine slots, forwarding and fills by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  LINES             : 4;
  LOOKUPS           : 2;
  TABLE_ENTRIES     : 2;
  PROBE_PLACES      : 2;
  VICTIM_PLACES     : 2;
  HOLD_PLACES       : 1;

  QUEUE_DEPTH       : LOOKUPS;
  CROSSBAR_DEPTH    : PROBE_PLACES + VICTIM_PLACES;

  -- Setting a switch false restores one fault, so that make model-faults
  -- can show the model catching it
  FIX_FORWARD_ENTRY : true;
  FIX_FORWARD_LRU   : true;
  FIX_FILL_SLOT     : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Line          : scalarset(LINES);
  Way           : 0 .. 1;
  Version       : 0 .. 1;
  QueueIndex    : 0 .. QUEUE_DEPTH - 1;
  QueueCount    : 0 .. QUEUE_DEPTH;
  CrossbarIndex : 0 .. CROSSBAR_DEPTH - 1;
  CrossbarCount : 0 .. CROSSBAR_DEPTH;
  TableIndex    : 0 .. TABLE_ENTRIES - 1;
  HoldIndex     : 0 .. HOLD_PLACES - 1;
  Choice        : 0 .. QUEUE_DEPTH + TABLE_ENTRIES;

  State         : enum { INVALID, VALID, ALLOCATING };
  Opcode        : enum { READ, EVICT };
  Result        : enum { HIT, PROBE, RETRY };
  ForwardKind   : enum { FORWARD_PROBE, FORWARD_VICTIM };
  TableStatus   : enum { TABLE_FREE, TABLE_OUT, TABLE_FILL, TABLE_RELEASE };

  -- The version stands for the state and sharers, and changes with every
  -- update that a hit makes
  Entry : record
    state   : State;
    line    : Line;
    version : Version;
  end;

  SetView : record
    ways : array [Way] of Entry;
    lru  : Way;
  end;

  Lookup : record
    line   : Line;
    opcode : Opcode;
  end;

  ReadStage : record
    valid  : boolean;
    lookup : Lookup;
  end;

  CompareStage : record
    valid  : boolean;
    lookup : Lookup;
    data   : SetView;
  end;

  ResultStage : record
    valid     : boolean;
    lookup    : Lookup;
    result    : Result;
    writes    : boolean;
    way       : Way;
    entry     : Entry;
    lru       : Way;
    allocated : boolean;
    victim    : Entry;
  end;

  FillStage : record
    valid : boolean;
    way   : Way;
    line  : Line;
    entry : Entry;
  end;

  Forward : record
    kind      : ForwardKind;
    lookup    : Lookup;
    allocated : boolean;
    way       : Way;
    victim    : Entry;
  end;

  TableEntry : record
    status    : TableStatus;
    lookup    : Lookup;
    allocated : boolean;
    way       : Way;
    fill      : Entry;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Home set and its pseudo-LRU bit
  array_set      : SetView;

  -- Set as committed by every compare and landed fill, in slot order
  committed      : SetView;

  -- Engine stages: read in t+1, compare in t+2, result in t+3, write in t+4
  read_stage     : ReadStage;
  compare_stage  : CompareStage;
  result_stage   : ResultStage;
  write_stage    : ResultStage;
  fill_stage     : FillStage;

  -- Top: slot mirror, queue, crossbar input, table and hold list
  read_booked    : boolean;
  write_booked   : array [1 .. 3] of boolean;

  queue          : array [QueueIndex] of Lookup;
  queue_count    : QueueCount;
  in_flight      : 0 .. LOOKUPS;

  crossbar       : array [CrossbarIndex] of Forward;
  crossbar_count : CrossbarCount;
  probe_used     : 0 .. PROBE_PLACES;
  victim_used    : 0 .. VICTIM_PLACES;

  table          : array [TableIndex] of TableEntry;

  spill          : Entry;
  hold           : array [HoldIndex] of Entry;
  hold_used      : 0 .. HOLD_PLACES;

-- ============================================================================
-- Common functions
-- ============================================================================

procedure clear_entry(var e: Entry);
begin
  e.state := INVALID;
  undefine e.line;
  undefine e.version;
end;

procedure clear_result_stage(var s: ResultStage);
begin
  undefine s;
  s.valid := false;
end;

procedure queue_push_back(q: Lookup);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := q;
  queue_count := queue_count + 1;
end;

procedure queue_push_front(q: Lookup);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow on return";
  for i := QUEUE_DEPTH - 1 to 1 by -1 do
    if i <= queue_count then
      queue[i] := queue[i - 1];
    end;
  end;
  queue[0] := q;
  queue_count := queue_count + 1;
end;

procedure queue_remove(index: QueueIndex);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i >= index & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure crossbar_push(f: Forward);
begin
  assert crossbar_count < CROSSBAR_DEPTH "crossbar input overflow";
  crossbar[crossbar_count] := f;
  crossbar_count := crossbar_count + 1;
end;

procedure crossbar_pop();
begin
  for i := 0 to CROSSBAR_DEPTH - 2 do
    if i + 1 < crossbar_count then
      crossbar[i] := crossbar[i + 1];
    end;
  end;
  crossbar_count := crossbar_count - 1;
  undefine crossbar[crossbar_count];
end;

procedure table_free(k: TableIndex);
begin
  undefine table[k];
  table[k].status := TABLE_FREE;
end;

function on_hold(l: Line): boolean;
begin
  return exists h: HoldIndex do hold[h].state = VALID & hold[h].line = l end;
end;

function in_table(l: Line): boolean;
begin
  return exists k: TableIndex do
    table[k].status != TABLE_FREE & table[k].lookup.line = l
  end;
end;

-- ============================================================================
-- Top: dispatch check and slot mirror
-- ============================================================================

function in_engine(l: Line): boolean;
begin
  return (read_stage.valid & read_stage.lookup.line = l) |
         (compare_stage.valid & compare_stage.lookup.line = l) |
         (result_stage.valid & result_stage.lookup.line = l);
end;

function in_probe_place(l: Line): boolean;
begin
  return in_engine(l) | exists f: CrossbarIndex do
    f < crossbar_count & crossbar[f].kind = FORWARD_PROBE &
    crossbar[f].lookup.line = l
  end;
end;

function may_dispatch(index: QueueIndex): boolean;
var l: Line;
begin
  if index >= queue_count then
    return false;
  end;
  l := queue[index].line;
  if exists j: QueueIndex do j < index & queue[j].line = l end then
    return false;
  end;
  return !in_probe_place(l) & !in_table(l) & !on_hold(l) &
         probe_used < PROBE_PLACES &
         (queue[index].opcode = READ -> victim_used < VICTIM_PLACES);
end;

-- A lookup reads in the next cycle, so neither a read nor a write may be
-- booked there
function lookup_slot_free(): boolean;
begin
  return !read_booked & !write_booked[1];
end;

function fill_slot_free(): boolean;
begin
  return !write_booked[1] | !FIX_FILL_SLOT;
end;

function fill_ready(k: TableIndex): boolean;
begin
  return table[k].status = TABLE_FILL | table[k].status = TABLE_RELEASE;
end;

function choice_allowed(choice: Choice): boolean;
begin
  if choice = 0 then
    return true;
  elsif choice <= QUEUE_DEPTH then
    return may_dispatch(choice - 1) & lookup_slot_free();
  else
    return fill_ready(choice - QUEUE_DEPTH - 1) & fill_slot_free();
  end;
end;

-- ============================================================================
-- Home engine compare
-- ============================================================================

-- Free way first, then the pseudo-LRU way, then the other; placeholders are
-- never chosen
function choose_way(view: SetView; var way: Way): boolean;
begin
  for w: Way do
    if view.ways[w].state = INVALID then
      way := w;
      return true;
    end;
  end;
  if view.ways[view.lru].state = VALID then
    way := view.lru;
    return true;
  end;
  if view.ways[1 - view.lru].state = VALID then
    way := 1 - view.lru;
    return true;
  end;
  return false;
end;

procedure compare(var stage: CompareStage; var out: ResultStage);
var view: SetView; hit: boolean; way: Way; l: Line;
begin
  view := stage.data;

  -- A write that lands in the compare cycle is forwarded
  if fill_stage.valid & FIX_FORWARD_ENTRY then
    view.ways[fill_stage.way] := fill_stage.entry;
  end;
  if write_stage.valid & write_stage.writes then
    if FIX_FORWARD_ENTRY then
      view.ways[write_stage.way] := write_stage.entry;
    end;
    if FIX_FORWARD_LRU then
      view.lru := write_stage.lru;
    end;
  end;

  assert view = committed "compare does not see the latest write of its set";

  l := stage.lookup.line;
  out.valid := true;
  out.lookup := stage.lookup;
  out.writes := false;
  out.allocated := false;
  out.lru := view.lru;
  clear_entry(out.victim);
  undefine out.way;
  undefine out.entry;

  hit := false;
  for w: Way do
    if view.ways[w].state = VALID & view.ways[w].line = l then
      hit := true;
      way := w;
    end;
  end;

  if hit then
    out.result := HIT;
    out.writes := true;
    out.way := way;
    if stage.lookup.opcode = READ then
      out.entry := view.ways[way];
      out.entry.version := 1 - view.ways[way].version;
      out.lru := 1 - way;
    else
      clear_entry(out.entry);
    end;
  elsif stage.lookup.opcode = READ then
    if choose_way(view, way) then
      out.result := PROBE;
      out.writes := true;
      out.allocated := true;
      out.way := way;
      if view.ways[way].state = VALID then
        out.victim := view.ways[way];
      end;
      out.entry.state := ALLOCATING;
      out.entry.line := l;
      undefine out.entry.version;
      out.lru := 1 - way;
    else
      out.result := RETRY;
    end;
  else
    out.result := PROBE;
  end;

  if out.writes then
    committed.ways[out.way] := out.entry;
    committed.lru := out.lru;
  end;
end;

-- ============================================================================
-- Top: results
-- ============================================================================

procedure take_result(var stage: ResultStage);
var f: Forward;
begin
  switch stage.result
  case HIT:
    in_flight := in_flight - 1;
    probe_used := probe_used - 1;
    if stage.lookup.opcode = READ then
      victim_used := victim_used - 1;
    end;

  case RETRY:
    probe_used := probe_used - 1;
    victim_used := victim_used - 1;
    queue_push_front(stage.lookup);

  case PROBE:
    undefine f;
    f.kind := FORWARD_PROBE;
    f.lookup := stage.lookup;
    f.allocated := stage.allocated;
    if stage.allocated then f.way := stage.way; end;
    crossbar_push(f);
    if stage.allocated & stage.victim.state = VALID then
      undefine f;
      f.kind := FORWARD_VICTIM;
      f.victim := stage.victim;
      crossbar_push(f);
    elsif stage.lookup.opcode = READ then
      victim_used := victim_used - 1;
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Choice 0 presents nothing, 1 to QUEUE_DEPTH a queued lookup, and the rest
-- the fill or release of one table entry
ruleset choice: Choice do
  rule "clock"
    choice_allowed(choice)
  ==>
  var next_result: ResultStage; k: TableIndex; q: Lookup; presented: FillStage;
  begin

    -- Take the chosen operation before any result reorders the queue
    undefine q;
    undefine presented;
    presented.valid := false;
    if choice >= 1 & choice <= QUEUE_DEPTH then
      q := queue[choice - 1];
      queue_remove(choice - 1);
    elsif choice > QUEUE_DEPTH then
      k := choice - QUEUE_DEPTH - 1;
      presented.valid := true;
      presented.way := table[k].way;
      presented.line := table[k].lookup.line;
      if table[k].status = TABLE_FILL then
        presented.entry := table[k].fill;
        in_flight := in_flight - 1;
      else
        cover "placeholder released" true;
        clear_entry(presented.entry);
        queue_push_front(table[k].lookup);
      end;
      table_free(k);
    end;

    -- Slots of this cycle
    assert !(read_stage.valid & compare_stage.valid) "slot collision: reads one cycle apart";
    assert !(read_stage.valid & (write_stage.valid | fill_stage.valid)) "slot collision: read in a write cycle";
    assert !(write_stage.valid & fill_stage.valid) "slot collision: two writes";

    -- Fill or release lands
    if fill_stage.valid then
      alias target: array_set.ways[fill_stage.way] do
        if !(target.state = ALLOCATING & target.line = fill_stage.line) then
          error "fill does not land in its placeholder";
        end;
        target := fill_stage.entry;
      end;
      committed.ways[fill_stage.way] := fill_stage.entry;
    end;

    -- Compare
    clear_result_stage(next_result);
    if compare_stage.valid then
      compare(compare_stage, next_result);
    end;

    -- Write-back lands
    if write_stage.valid & write_stage.writes then
      array_set.ways[write_stage.way] := write_stage.entry;
      array_set.lru := write_stage.lru;
    end;

    -- Result reaches the top
    if result_stage.valid then
      take_result(result_stage);
    end;

    -- Advance
    write_stage := result_stage;
    result_stage := next_result;
    if read_stage.valid then
      compare_stage.valid := true;
      compare_stage.lookup := read_stage.lookup;
      compare_stage.data := array_set;
    else
      undefine compare_stage;
      compare_stage.valid := false;
    end;
    undefine read_stage;
    read_stage.valid := false;
    undefine fill_stage;
    fill_stage.valid := false;

    -- Mirror
    read_booked := false;
    write_booked[1] := write_booked[2];
    write_booked[2] := write_booked[3];
    write_booked[3] := false;

    -- Present
    if choice >= 1 & choice <= QUEUE_DEPTH then
      probe_used := probe_used + 1;
      if q.opcode = READ then
        victim_used := victim_used + 1;
      end;
      read_stage.valid := true;
      read_stage.lookup := q;
      read_booked := true;
      write_booked[3] := true;
    else
      fill_stage := presented;
    end;
  end;
end;

-- ============================================================================
-- Environment: arrivals, spill slice and completions
-- ============================================================================

ruleset l: Line; opcode: Opcode do
  rule "lookup arrives"
    in_flight < LOOKUPS
  ==>
  var q: Lookup;
  begin
    q.line := l;
    q.opcode := opcode;
    queue_push_back(q);
    in_flight := in_flight + 1;
  end;
end;

rule "probe reaches spill"
  crossbar_count > 0 & crossbar[0].kind = FORWARD_PROBE &
  exists k: TableIndex do table[k].status = TABLE_FREE end
==>
var f: Forward; k: TableIndex; found: boolean; e: Entry;
begin
  f := crossbar[0];
  crossbar_pop();
  probe_used := probe_used - 1;

  found := false;
  for t: TableIndex do
    if !found & table[t].status = TABLE_FREE then
      k := t;
      found := true;
    end;
  end;
  assert !in_table(f.lookup.line) "second table entry for one line";
  table[k].lookup := f.lookup;
  table[k].allocated := f.allocated;
  if f.allocated then table[k].way := f.way; end;
  clear_entry(table[k].fill);

  if spill.state = VALID & spill.line = f.lookup.line then
    if f.lookup.opcode = READ then
      cover "read moves home from spill" true;
      e := spill;
      e.version := 1 - spill.version;
      table[k].fill := e;
      table[k].status := TABLE_FILL;
    else
      table_free(k);
      in_flight := in_flight - 1;
    end;
    clear_entry(spill);
  elsif on_hold(f.lookup.line) then
    cover "probe returned for a held line" true;
    if f.allocated then
      table[k].status := TABLE_RELEASE;
    else
      table_free(k);
      queue_push_front(f.lookup);
    end;
  elsif f.lookup.opcode = READ then
    e.state := VALID;
    e.line := f.lookup.line;
    e.version := 0;
    table[k].fill := e;
    table[k].status := TABLE_FILL;
  else
    table_free(k);
    in_flight := in_flight - 1;
  end;
end;

rule "victim reaches spill"
  crossbar_count > 0 & crossbar[0].kind = FORWARD_VICTIM &
  hold_used < HOLD_PLACES
==>
var f: Forward; found: boolean;
begin
  f := crossbar[0];
  crossbar_pop();
  victim_used := victim_used - 1;

  if spill.state = VALID then
    cover "spill entry displaced" true;
    found := false;
    for h: HoldIndex do
      if !found & hold[h].state = INVALID then
        hold[h] := spill;
        found := true;
      end;
    end;
    hold_used := hold_used + 1;
  end;
  spill := f.victim;
end;

ruleset h: HoldIndex do
  rule "completion arrives"
    hold[h].state = VALID
  ==>
  begin
    clear_entry(hold[h]);
    hold_used := hold_used - 1;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for w: Way do
    clear_entry(array_set.ways[w]);
  end;
  array_set.lru := 0;
  committed := array_set;

  undefine read_stage;
  read_stage.valid := false;
  undefine compare_stage;
  compare_stage.valid := false;
  clear_result_stage(result_stage);
  clear_result_stage(write_stage);
  undefine fill_stage;
  fill_stage.valid := false;

  read_booked := false;
  for i: 1 .. 3 do write_booked[i] := false; end;

  undefine queue;
  queue_count := 0;
  in_flight := 0;
  undefine crossbar;
  crossbar_count := 0;
  probe_used := 0;
  victim_used := 0;
  for k: TableIndex do table_free(k); end;
  clear_entry(spill);
  for h: HoldIndex do clear_entry(hold[h]); end;
  hold_used := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function pending_write(): boolean;
begin
  return (result_stage.valid & result_stage.writes) |
         (write_stage.valid & write_stage.writes) |
         fill_stage.valid;
end;

function entries_of(l: Line): 0 .. 8;
var n: 0 .. 8;
begin
  n := 0;
  for w: Way do
    if committed.ways[w].state = VALID & committed.ways[w].line = l then
      n := n + 1;
    end;
  end;
  if spill.state = VALID & spill.line = l then n := n + 1; end;
  for f: CrossbarIndex do
    if f < crossbar_count & crossbar[f].kind = FORWARD_VICTIM &
       crossbar[f].victim.line = l then
      n := n + 1;
    end;
  end;
  if result_stage.valid & result_stage.allocated &
     result_stage.victim.state = VALID & result_stage.victim.line = l then
    n := n + 1;
  end;
  for k: TableIndex do
    if table[k].status = TABLE_FILL & table[k].fill.line = l then
      n := n + 1;
    end;
  end;
  if on_hold(l) then n := n + 1; end;
  return n;
end;

function placeholders_of(l: Line): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  for w: Way do
    if committed.ways[w].state = ALLOCATING & committed.ways[w].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "no two entries for one line"
  forall l: Line do entries_of(l) <= 1 & placeholders_of(l) <= 1 end;

invariant "array holds every landed write"
  !pending_write() -> array_set = committed;

liveness "every lookup is answered"
  in_flight = 0;

cover "write forwarded to a compare"
  compare_stage.valid & write_stage.valid & write_stage.writes;

cover "fill forwarded to a compare"
  compare_stage.valid & fill_stage.valid;

cover "fill next to a lookup"
  result_stage.valid & fill_stage.valid;

cover "both ways allocating"
  committed.ways[0].state = ALLOCATING & committed.ways[1].state = ALLOCATING;
