-- ============================================================================
-- messages.m
-- Directory message protocol with home, spill and hold
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  -- The one-way size leaves queries out, the disabled start leaves spill
  -- hits out, and an evict sent next after a discarded grant leaves out the
  -- core's other lookups ahead of it, to keep their runs short
  ONE_HOME_WAY            : false;
  SPILL_STARTS_DISABLED   : false;
  DISCARD_EVICTS_NEXT     : false;

  CORES                   : 2;
  LINES                   : 3;
  HOME_WAYS               : ONE_HOME_WAY ? 1 : 2;
  SPILL_WAYS              : 1;
  RESPONSE_PLACES         : 1;
  BACKINVAL_PLACES        : 1;
  PROBE_PLACES            : 2;
  VICTIM_PLACES           : 1;
  TABLE_ENTRIES           : 1;
  HOLD_PLACES             : 1;
  QUERIES                 : !ONE_HOME_WAY;

  QUEUE_DEPTH             : CORES * RESPONSE_PLACES;
  CROSSBAR_DEPTH          : PROBE_PLACES + VICTIM_PLACES;
  SPILL_RESULT_DEPTH      : TABLE_ENTRIES + HOLD_PLACES;

  -- Setting a switch false restores one fault, so that make model-faults
  -- can show the model catching it
  FIX_PROBE_PLACE_CHECK   : true;
  FIX_RELEASE_PLACEHOLDER : true;
  FIX_USABLE_SPILL_WAYS   : true;
  FIX_RETURN_ORDER        : true;
  FIX_HOLDER_DROPS        : true;
  FIX_STALE_UPGRADE       : true;
  FIX_LISTED_DROPS        : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Core            : scalarset(CORES);
  Line            : scalarset(LINES);
  HomeWay         : 0 .. HOME_WAYS - 1;
  SpillWay        : 0 .. SPILL_WAYS - 1;
  QueueIndex      : 0 .. QUEUE_DEPTH - 1;
  QueueCount      : 0 .. QUEUE_DEPTH;
  HomeResultIndex : 0 .. PROBE_PLACES - 1;
  HomeResultCount : 0 .. PROBE_PLACES;
  CrossbarIndex   : 0 .. CROSSBAR_DEPTH - 1;
  CrossbarCount   : 0 .. CROSSBAR_DEPTH;
  SpillIndex      : 0 .. SPILL_RESULT_DEPTH - 1;
  SpillCount      : 0 .. SPILL_RESULT_DEPTH;
  TableIndex      : 0 .. TABLE_ENTRIES - 1;
  HoldIndex       : 0 .. HOLD_PLACES - 1;
  ArrivalIndex    : 0 .. CORES - 1;
  ArrivalCount    : 0 .. CORES;

  State           : enum { INVALID, SHARED, OWNED, ALLOCATING };
  Opcode          : enum { READ_SHARED, READ_OWN, EVICT, QUERY };
  Copy            : enum { NO_COPY, SHARED_COPY, OWNED_COPY };
  Progress        : enum { IDLE, SENT, APPLIED, EVICT_DUE };
  Presence        : enum { ABSENT, PRESENT, HELD };
  HomeResultKind  : enum { HOME_HIT, HOME_PROBE, HOME_RETRY };
  ForwardKind     : enum { FORWARD_PROBE, FORWARD_VICTIM };
  SpillResultKind : enum { SPILL_HIT, SPILL_MISS, SPILL_INSERTED };
  TableStatus     : enum { TABLE_FREE, TABLE_OUT, TABLE_FILL, TABLE_RELEASE };
  HoldStage       : enum { HOLD_FREE, HOLD_QUEUED, HOLD_FANOUT, HOLD_COMPLETED };

  Sharers : array [Core] of boolean;

  -- Line and sharers are undefined while the state is invalid
  Entry : record
    state   : State;
    line    : Line;
    sharers : Sharers;
  end;

  Lookup : record
    line   : Line;
    core   : Core;
    opcode : Opcode;
  end;

  HomeResult : record
    kind      : HomeResultKind;
    lookup    : Lookup;
    allocated : boolean;
    way       : HomeWay;
    victim    : Entry;
  end;

  Forward : record
    kind      : ForwardKind;
    lookup    : Lookup;
    allocated : boolean;
    way       : HomeWay;
    victim    : Entry;
    port      : Core;
  end;

  SpillResult : record
    kind      : SpillResultKind;
    lookup    : Lookup;
    table     : TableIndex;
    displaced : Entry;
    port      : Core;
  end;

  TableEntry : record
    status    : TableStatus;
    lookup    : Lookup;
    allocated : boolean;
    way       : HomeWay;
    fill      : Entry;
  end;

  HoldEntry : record
    stage   : HoldStage;
    entry   : Entry;
    port    : Core;
    waiting : Sharers;
  end;

  CoreLine : record
    copy                 : Copy;
    progress             : Progress;
    opcode               : Opcode;
    drop_after_read      : boolean;
    downgrade_after_read : boolean;
    prior_listed         : boolean;
    back_invalidated     : boolean;
    notify               : Sharers;
  end;

  LineView : record
    entries      : 0 .. 3;
    placeholders : 0 .. HOME_WAYS;
    entry        : Entry;
    held         : boolean;
  end;

  DirectoryView : array [Line] of LineView;

  Ghost : record
    presence      : Presence;
    state         : State;
    sharers       : Sharers;
    arrivals      : array [ArrivalIndex] of Core;
    arrival_count : ArrivalCount;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  cache              : array [Core] of array [Line] of CoreLine;
  ghost              : array [Line] of Ghost;

  queue              : array [QueueIndex] of Lookup;
  queue_count        : QueueCount;

  home               : array [HomeWay] of Entry;
  home_results       : array [HomeResultIndex] of HomeResult;
  home_result_count  : HomeResultCount;

  crossbar           : array [CrossbarIndex] of Forward;
  crossbar_count     : CrossbarCount;

  spill              : array [SpillWay] of Entry;
  spill_disabled     : array [SpillWay] of boolean;
  spill_results      : array [SpillIndex] of SpillResult;
  spill_result_count : SpillCount;

  table              : array [TableIndex] of TableEntry;
  hold               : array [HoldIndex] of HoldEntry;

  response_used      : array [Core] of 0 .. RESPONSE_PLACES;
  backinval_used     : array [Core] of 0 .. BACKINVAL_PLACES;
  probe_used         : 0 .. PROBE_PLACES;
  victim_used        : 0 .. VICTIM_PLACES;
  hold_used          : 0 .. HOLD_PLACES;

-- ============================================================================
-- Common functions
-- ============================================================================

function is_read(opcode: Opcode): boolean;
begin
  return opcode = READ_SHARED | opcode = READ_OWN;
end;

function is_entry(e: Entry): boolean;
begin
  return e.state = SHARED | e.state = OWNED;
end;

function no_sharers(s: Sharers): boolean;
begin
  return forall c: Core do !s[c] end;
end;

procedure clear_entry(var e: Entry);
begin
  e.state := INVALID;
  undefine e.line;
  undefine e.sharers;
end;

function spill_usable(s: SpillWay): boolean;
begin
  return !spill_disabled[s];
end;

function spill_insert_usable(s: SpillWay): boolean;
begin
  -- The fault switch lets an insert choose a disabled way
  return !spill_disabled[s] | !FIX_USABLE_SPILL_WAYS;
end;

function on_hold(l: Line): boolean;
begin
  return exists h: HoldIndex do
    hold[h].stage != HOLD_FREE & hold[h].entry.line = l
  end;
end;

-- Queue handling

procedure queue_append(q: Lookup);
begin
  assert queue_count < QUEUE_DEPTH "slice queue overflow";
  queue[queue_count] := q;
  queue_count := queue_count + 1;
end;

procedure queue_push_front(q: Lookup);
begin
  assert queue_count < QUEUE_DEPTH "slice queue overflow on return";
  for i := QUEUE_DEPTH - 1 to 1 by -1 do
    if i <= queue_count then
      queue[i] := queue[i - 1];
    end;
  end;
  queue[0] := q;
  queue_count := queue_count + 1;
end;

-- A returned lookup goes back ahead of every younger lookup to its line
procedure queue_return(q: Lookup);
begin
  if FIX_RETURN_ORDER then
    queue_push_front(q);
  else
    queue_append(q);
  end;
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

procedure home_result_push(r: HomeResult);
begin
  assert home_result_count < PROBE_PLACES "home result without a probe place";
  home_results[home_result_count] := r;
  home_result_count := home_result_count + 1;
end;

procedure home_result_pop();
begin
  for i := 0 to PROBE_PLACES - 2 do
    if i + 1 < home_result_count then
      home_results[i] := home_results[i + 1];
    end;
  end;
  home_result_count := home_result_count - 1;
  undefine home_results[home_result_count];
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

procedure spill_result_push(r: SpillResult);
begin
  assert spill_result_count < SPILL_RESULT_DEPTH "spill result overflow";
  spill_results[spill_result_count] := r;
  spill_result_count := spill_result_count + 1;
end;

procedure spill_result_pop();
begin
  for i := 0 to SPILL_RESULT_DEPTH - 2 do
    if i + 1 < spill_result_count then
      spill_results[i] := spill_results[i + 1];
    end;
  end;
  spill_result_count := spill_result_count - 1;
  undefine spill_results[spill_result_count];
end;

procedure table_free(k: TableIndex);
begin
  table[k].status := TABLE_FREE;
  undefine table[k].lookup;
  undefine table[k].allocated;
  undefine table[k].way;
  clear_entry(table[k].fill);
end;

-- ============================================================================
-- Dispatch check
-- ============================================================================

-- Places that own a line from dispatch until its home result is a hit or
-- its probe has taken a table entry
function in_probe_place(l: Line): boolean;
begin
  if exists r: HomeResultIndex do
       r < home_result_count & home_results[r].lookup.line = l
     end then
    return true;
  end;
  if FIX_PROBE_PLACE_CHECK then
    return exists f: CrossbarIndex do
      f < crossbar_count & crossbar[f].kind = FORWARD_PROBE &
      crossbar[f].lookup.line = l
    end;
  end;
  return false;
end;

function in_table(l: Line): boolean;
begin
  return exists k: TableIndex do
    table[k].status != TABLE_FREE & table[k].lookup.line = l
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
  return !in_probe_place(l) & !in_table(l) & !on_hold(l);
end;

-- ============================================================================
-- Directory entry of a line, wherever it is
-- ============================================================================

-- One pass over every place that can hold an entry. Placeholders are counted
-- apart, because a placeholder and the entry that will fill it stand for one
-- line.
procedure note_entry(var view: DirectoryView; e: Entry; held: boolean);
begin
  if is_entry(e) then
    alias v: view[e.line] do
      if v.entries < 3 then
        v.entries := v.entries + 1;
      end;
      v.entry := e;
      v.held := v.held | held;
    end;
  end;
end;

function directory_view(): DirectoryView;
var view: DirectoryView;
begin
  for l: Line do
    view[l].entries := 0;
    view[l].placeholders := 0;
    clear_entry(view[l].entry);
    view[l].held := false;
  end;

  for w: HomeWay do
    if home[w].state = ALLOCATING then
      view[home[w].line].placeholders := view[home[w].line].placeholders + 1;
    else
      note_entry(view, home[w], false);
    end;
  end;
  for s: SpillWay do
    if spill_usable(s) then
      note_entry(view, spill[s], false);
    end;
  end;
  for r: HomeResultIndex do
    if r < home_result_count & home_results[r].allocated then
      note_entry(view, home_results[r].victim, false);
    end;
  end;
  for f: CrossbarIndex do
    if f < crossbar_count & crossbar[f].kind = FORWARD_VICTIM then
      note_entry(view, crossbar[f].victim, false);
    end;
  end;
  for r: SpillIndex do
    if r < spill_result_count & spill_results[r].kind = SPILL_INSERTED then
      note_entry(view, spill_results[r].displaced, true);
    end;
  end;
  for k: TableIndex do
    if table[k].status != TABLE_FREE then
      note_entry(view, table[k].fill, false);
    end;
  end;
  for h: HoldIndex do
    if hold[h].stage != HOLD_FREE then
      note_entry(view, hold[h].entry, true);
    end;
  end;
  return view;
end;

-- Every check reads one view of the directory, so the state is walked once
function directory_consistent(): boolean;
var view: DirectoryView;
begin
  view := directory_view();
  for l: Line do
    alias v: view[l]; g: ghost[l] do

      assert v.entries <= 1 & v.placeholders <= 1
        "ownership: second directory entry for a line";

      if g.presence = ABSENT then
        assert !is_entry(v.entry)
          "data: entry present for a line that arrival order leaves absent";
      else
        assert is_entry(v.entry)
          "data: directory entry lost";
        assert v.entry.state = g.state & v.entry.sharers = g.sharers
          "data: entry differs from the lookups applied in arrival order";
        assert v.held = (g.presence = HELD)
          "data: hold list differs from arrival order";
      end;

      for c: Core do
        if cache[c][l].copy = OWNED_COPY then
          assert forall d: Core do d != c -> cache[d][l].copy = NO_COPY end
            "ownership: a second core holds an owned line";
          assert is_entry(v.entry) & v.entry.state = OWNED
            "ownership: owned copy without an owned entry";
        end;
        if cache[c][l].copy != NO_COPY then
          assert is_entry(v.entry) & v.entry.sharers[c]
            "ownership: copy held by a core that is not listed";
        end;
      end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Applying a lookup
-- ============================================================================

-- Invalidation and downgrade of other cores are done by the requester
-- outside the block. They are taken here at the moment of the update, and
-- again when the requester's response arrives.
procedure invalidate_copy(d: Core; l: Line);
begin
  alias line_state: cache[d][l] do
    line_state.copy := NO_COPY;
    if line_state.progress = APPLIED & is_read(line_state.opcode) &
       !(FIX_LISTED_DROPS & FIX_STALE_UPGRADE & line_state.back_invalidated) then
      line_state.drop_after_read := true;
    end;
  end;
end;

procedure downgrade_copy(d: Core; l: Line);
begin
  alias line_state: cache[d][l] do
    if line_state.copy = OWNED_COPY then
      line_state.copy := SHARED_COPY;
    end;
    if line_state.progress = APPLIED & line_state.opcode = READ_OWN &
       !(FIX_LISTED_DROPS & FIX_STALE_UPGRADE & line_state.back_invalidated) then
      line_state.downgrade_after_read := true;
    end;
  end;
end;

procedure apply_lookup(q: Lookup; var e: Entry);
var c: Core; l: Line;
begin
  c := q.core;
  l := q.line;

  alias g: ghost[l] do

    -- Order
    assert g.arrival_count > 0 "lookup applied that never arrived";
    assert g.arrivals[0] = q.core "lookups to one line applied out of arrival order";
    for i := 0 to CORES - 2 do
      if i + 1 < g.arrival_count then
        g.arrivals[i] := g.arrivals[i + 1];
      end;
    end;
    g.arrival_count := g.arrival_count - 1;
    undefine g.arrivals[g.arrival_count];

    -- Data
    assert g.presence != HELD "lookup applied to a line awaiting its completion";
    if e.state = INVALID then
      assert g.presence = ABSENT "lookup missed a line that is present";
    else
      assert e.line = l "lookup applied to another line";
      assert g.presence = PRESENT "lookup found a line that is absent";
      assert g.state = e.state & g.sharers = e.sharers
             "lookup found a stale entry";
    end;

    -- Only the grant test without FIX_LISTED_DROPS reads prior_listed, so it
    -- is left false otherwise to keep the state space small
    if is_read(q.opcode) then
      cache[c][l].prior_listed := !FIX_LISTED_DROPS & e.state != INVALID &
                                  e.sharers[c];
      for d: Core do
        cache[c][l].notify[d] := d != c & e.state != INVALID & e.sharers[d] &
                                 (q.opcode = READ_OWN | e.state = OWNED);
      end;
    end;

    -- Update
    switch q.opcode
    case READ_SHARED:
      if e.state = INVALID then
        e.state := SHARED;
        e.line := l;
        for d: Core do e.sharers[d] := (d = c); end;
      else
        if e.state = OWNED then
          for d: Core do
            if e.sharers[d] & d != c then downgrade_copy(d, l); end;
          end;
        end;
        e.state := SHARED;
        e.sharers[c] := true;
      end;
    case READ_OWN:
      if e.state != INVALID then
        for d: Core do
          if e.sharers[d] & d != c then invalidate_copy(d, l); end;
        end;
      end;
      e.state := OWNED;
      e.line := l;
      for d: Core do e.sharers[d] := (d = c); end;
    case EVICT:
      if e.state != INVALID then
        e.sharers[c] := false;
        if no_sharers(e.sharers) then
          clear_entry(e);
        end;
      end;
    case QUERY:
    end;

    if e.state = INVALID then
      g.presence := ABSENT;
      undefine g.state;
      undefine g.sharers;
    else
      g.presence := PRESENT;
      g.state := e.state;
      g.sharers := e.sharers;
    end;
  end;

  assert cache[c][l].progress = SENT "lookup applied twice";
  cache[c][l].progress := APPLIED;
end;

-- ============================================================================
-- Cores and mesh stops
-- ============================================================================

-- A core owes an evict after a discarded grant, and it reads the line again
-- only once that evict is answered. With DISCARD_EVICTS_NEXT the evict keeps
-- the read's response place, so the core sends nothing else ahead of it.
ruleset c: Core; l: Line; opcode: Opcode do
  rule "lookup issued"
    ((cache[c][l].progress = IDLE & response_used[c] < RESPONSE_PLACES) |
     (cache[c][l].progress = EVICT_DUE & opcode = EVICT &
      (DISCARD_EVICTS_NEXT | response_used[c] < RESPONSE_PLACES))) &
    (opcode = READ_SHARED -> cache[c][l].copy = NO_COPY) &
    (opcode = READ_OWN -> cache[c][l].copy != OWNED_COPY) &
    (opcode = EVICT -> cache[c][l].copy != NO_COPY |
                       cache[c][l].progress = EVICT_DUE) &
    (opcode = QUERY -> QUERIES)
  ==>
  var q: Lookup; view: DirectoryView;
  begin
    if cache[c][l].progress = EVICT_DUE then
      view := directory_view();
      cover "evict after a discarded grant from a listed core"
        is_entry(view[l].entry) & view[l].entry.sharers[c];
    end;

    q.line := l;
    q.core := c;
    q.opcode := opcode;

    if !(DISCARD_EVICTS_NEXT & cache[c][l].progress = EVICT_DUE) then
      response_used[c] := response_used[c] + 1;
    end;
    if opcode = EVICT then
      cache[c][l].copy := NO_COPY;
    end;
    cache[c][l].progress := SENT;
    cache[c][l].opcode := opcode;

    queue_append(q);
    alias g: ghost[l] do
      assert g.arrival_count < CORES "second lookup of one core to one line";
      g.arrivals[g.arrival_count] := c;
      g.arrival_count := g.arrival_count + 1;
    end;
  end;
end;

-- The requester invalidates or downgrades the cores that its response lists
-- only after the response arrives. By then a listed core may have read the
-- line again, and it loses that newer copy while the entry still lists it.
-- The requester of a read-shared of an owned line may invalidate instead of
-- downgrading.
ruleset c: Core; l: Line; invalidate: boolean do
  rule "response delivered"
    cache[c][l].progress = APPLIED &
    (invalidate -> cache[c][l].opcode = READ_SHARED &
                   !no_sharers(cache[c][l].notify))
  ==>
  begin
    for d: Core do
      if cache[c][l].notify[d] then
        if cache[c][l].opcode = READ_OWN | invalidate then
          invalidate_copy(d, l);
        else
          downgrade_copy(d, l);
        end;
      end;
    end;

    alias line_state: cache[c][l] do
      switch line_state.opcode
      case READ_SHARED:
        line_state.copy := SHARED_COPY;
      case READ_OWN:
        line_state.copy := OWNED_COPY;
        if line_state.downgrade_after_read then
          line_state.copy := SHARED_COPY;
        end;
      else
      end;
      if line_state.drop_after_read then
        line_state.copy := NO_COPY;
      end;

      -- The grant of a read that was outstanding when its core dropped the
      -- line for a back-invalidation may predate the displacement, so it is
      -- discarded. The entry may still list the core from that grant, so the
      -- core evicts the line before it asks again.
      line_state.progress := IDLE;
      if FIX_STALE_UPGRADE & line_state.back_invalidated &
         (FIX_LISTED_DROPS | line_state.prior_listed) then
        cover "stale grant discarded" true;
        line_state.copy := NO_COPY;
        if FIX_LISTED_DROPS then
          line_state.progress := EVICT_DUE;
        end;
      end;
      undefine line_state.opcode;
      line_state.drop_after_read := false;
      line_state.downgrade_after_read := false;
      line_state.prior_listed := false;
      line_state.back_invalidated := false;
      for d: Core do line_state.notify[d] := false; end;
    end;
    if !(DISCARD_EVICTS_NEXT & cache[c][l].progress = EVICT_DUE) then
      response_used[c] := response_used[c] - 1;
    end;
  end;
end;

ruleset h: HoldIndex do
  rule "back-invalidation taken by stop"
    hold[h].stage = HOLD_QUEUED
  ==>
  begin
    cover "back-invalidation of a line with a read in flight"
      exists c: Core do
        hold[h].entry.sharers[c] &
        cache[c][hold[h].entry.line].progress = APPLIED &
        is_read(cache[c][hold[h].entry.line].opcode)
      end;
    hold[h].stage := HOLD_FANOUT;
    hold[h].waiting := hold[h].entry.sharers;
    backinval_used[hold[h].port] := backinval_used[hold[h].port] - 1;
    if no_sharers(hold[h].waiting) then
      hold[h].stage := HOLD_COMPLETED;
    end;
  end;
end;

-- Every listed core drops the line at once, even with a read of it
-- outstanding, because that read may be waiting for this very completion. A
-- listed core need not hold a copy, and its read may then be one that the
-- block holds until the completion arrives.
ruleset h: HoldIndex; c: Core do
  rule "listed core drops line"
    hold[h].stage = HOLD_FANOUT & hold[h].waiting[c] &
    ((FIX_HOLDER_DROPS & cache[c][hold[h].entry.line].copy != NO_COPY) |
     (FIX_LISTED_DROPS & cache[c][hold[h].entry.line].copy = NO_COPY) |
     cache[c][hold[h].entry.line].progress = IDLE |
     cache[c][hold[h].entry.line].progress = EVICT_DUE |
     !is_read(cache[c][hold[h].entry.line].opcode))
  ==>
  begin
    alias line_state: cache[c][hold[h].entry.line] do
      cover "listed core without a copy drops a line that its read waits for"
        line_state.copy = NO_COPY & line_state.progress = SENT &
        is_read(line_state.opcode);
      -- The grant will be discarded, so the flags that would trim it are
      -- cleared to keep the state space small
      if (line_state.progress = SENT | line_state.progress = APPLIED) &
         is_read(line_state.opcode) then
        line_state.back_invalidated := true;
        if FIX_LISTED_DROPS & FIX_STALE_UPGRADE then
          line_state.drop_after_read := false;
          line_state.downgrade_after_read := false;
        end;
      end;
      line_state.copy := NO_COPY;
    end;
    hold[h].waiting[c] := false;
    if no_sharers(hold[h].waiting) then
      hold[h].stage := HOLD_COMPLETED;
    end;
  end;
end;

ruleset h: HoldIndex do
  rule "completion taken"
    hold[h].stage = HOLD_COMPLETED
  ==>
  begin
    alias g: ghost[hold[h].entry.line] do
      if g.presence != HELD then
        error "completion for a line that is not held";
      end;
      g.presence := ABSENT;
      undefine g.state;
      undefine g.sharers;
    end;
    hold[h].stage := HOLD_FREE;
    clear_entry(hold[h].entry);
    undefine hold[h].port;
    undefine hold[h].waiting;
    hold_used := hold_used - 1;
  end;
end;

-- ============================================================================
-- Top: dispatch and home engine
-- ============================================================================

function home_hit_way_exists(l: Line): boolean;
begin
  return exists w: HomeWay do is_entry(home[w]) & home[w].line = l end;
end;

function home_free_way_exists(): boolean;
begin
  return exists w: HomeWay do home[w].state = INVALID end;
end;

function home_way_eligible(w: HomeWay): boolean;
begin
  if home_free_way_exists() then
    return home[w].state = INVALID;
  end;
  return home[w].state != ALLOCATING;
end;

procedure handle_home_result(r: HomeResult);
var f: Forward;
begin
  switch r.kind
  case HOME_HIT:
    probe_used := probe_used - 1;
    if is_read(r.lookup.opcode) then
      victim_used := victim_used - 1;
      backinval_used[r.lookup.core] := backinval_used[r.lookup.core] - 1;
    end;

  case HOME_RETRY:
    cover "read retried behind placeholders" true;
    probe_used := probe_used - 1;
    victim_used := victim_used - 1;
    backinval_used[r.lookup.core] := backinval_used[r.lookup.core] - 1;
    queue_return(r.lookup);

  case HOME_PROBE:
    -- The probe goes ahead of its own victim
    f.kind := FORWARD_PROBE;
    f.lookup := r.lookup;
    f.allocated := r.allocated;
    if r.allocated then f.way := r.way; end;
    clear_entry(f.victim);
    crossbar_push(f);

    if r.allocated & is_entry(r.victim) then
      undefine f;
      f.kind := FORWARD_VICTIM;
      f.allocated := false;
      f.victim := r.victim;
      f.port := r.lookup.core;
      crossbar_push(f);
    elsif is_read(r.lookup.opcode) then
      victim_used := victim_used - 1;
      backinval_used[r.lookup.core] := backinval_used[r.lookup.core] - 1;
    end;
  end;
end;

-- Victim choice is free among the eligible ways, which covers any
-- pseudo-LRU order
ruleset i: QueueIndex; w: HomeWay do
  rule "lookup dispatched"
    may_dispatch(i) &
    probe_used < PROBE_PLACES &
    (is_read(queue[i].opcode) ->
       victim_used < VICTIM_PLACES &
       backinval_used[queue[i].core] < BACKINVAL_PLACES) &
    ((is_read(queue[i].opcode) & !home_hit_way_exists(queue[i].line) &
      exists v: HomeWay do home_way_eligible(v) end)
       -> home_way_eligible(w)) &
    (!(is_read(queue[i].opcode) & !home_hit_way_exists(queue[i].line) &
       exists v: HomeWay do home_way_eligible(v) end)
       -> w = 0)
  ==>
  var q: Lookup; r: HomeResult;
  begin
    q := queue[i];
    queue_remove(i);

    probe_used := probe_used + 1;
    if is_read(q.opcode) then
      victim_used := victim_used + 1;
      backinval_used[q.core] := backinval_used[q.core] + 1;
    end;

    r.lookup := q;
    r.allocated := false;
    clear_entry(r.victim);

    if home_hit_way_exists(q.line) then
      for v: HomeWay do
        if is_entry(home[v]) & home[v].line = q.line then
          apply_lookup(q, home[v]);
        end;
      end;
      r.kind := HOME_HIT;
    elsif is_read(q.opcode) then
      if home_way_eligible(w) then
        r.kind := HOME_PROBE;
        r.allocated := true;
        r.way := w;
        if is_entry(home[w]) then
          r.victim := home[w];
        end;
        home[w].state := ALLOCATING;
        home[w].line := q.line;
        undefine home[w].sharers;
      else
        r.kind := HOME_RETRY;
      end;
    else
      r.kind := HOME_PROBE;
    end;

    -- Hits and retries leave nothing behind, so the top takes them at once
    if r.kind = HOME_PROBE then
      home_result_push(r);
    else
      handle_home_result(r);
    end;
  end;
end;

rule "home result handled"
  home_result_count > 0
==>
var r: HomeResult;
begin
  r := home_results[0];
  home_result_pop();
  handle_home_result(r);
end;

-- ============================================================================
-- Crossbar and spill engine
-- ============================================================================

function free_table_entry_exists(): boolean;
begin
  return exists k: TableIndex do table[k].status = TABLE_FREE end;
end;

rule "probe forwarded"
  crossbar_count > 0 & crossbar[0].kind = FORWARD_PROBE &
  free_table_entry_exists()
==>
var f: Forward; k: TableIndex; found: boolean; r: SpillResult; e: Entry;
begin
  f := crossbar[0];
  crossbar_pop();

  assert !in_table(f.lookup.line) "second table entry for one line";
  found := false;
  for t: TableIndex do
    if !found & table[t].status = TABLE_FREE then
      k := t;
      found := true;
    end;
  end;
  table[k].status := TABLE_OUT;
  table[k].lookup := f.lookup;
  table[k].allocated := f.allocated;
  if f.allocated then table[k].way := f.way; end;
  clear_entry(table[k].fill);
  probe_used := probe_used - 1;

  r.lookup := f.lookup;
  r.table := k;
  clear_entry(r.displaced);
  r.kind := SPILL_MISS;

  -- A run whose spill way starts disabled waives this cover
  cover "read hits in spill and moves home"
    SPILL_STARTS_DISABLED |
    (is_read(f.lookup.opcode) &
     exists s: SpillWay do
       spill_usable(s) & is_entry(spill[s]) & spill[s].line = f.lookup.line
     end);

  for s: SpillWay do
    if spill_usable(s) & is_entry(spill[s]) & spill[s].line = f.lookup.line then
      r.kind := SPILL_HIT;
      if is_read(f.lookup.opcode) then
        -- The entry moves home and its spill way is freed
        e := spill[s];
        apply_lookup(f.lookup, e);
        table[k].fill := e;
        clear_entry(spill[s]);
      else
        apply_lookup(f.lookup, spill[s]);
      end;
    end;
  end;

  spill_result_push(r);
end;

function spill_free_way_exists(): boolean;
begin
  return exists s: SpillWay do
    spill_insert_usable(s) & spill[s].state = INVALID
  end;
end;

function spill_way_eligible(s: SpillWay): boolean;
begin
  if spill_free_way_exists() then
    return spill_insert_usable(s) & spill[s].state = INVALID;
  end;
  return spill_insert_usable(s);
end;

ruleset s: SpillWay do
  rule "victim forwarded"
    crossbar_count > 0 & crossbar[0].kind = FORWARD_VICTIM &
    hold_used < HOLD_PLACES &
    (spill_way_eligible(s) |
     (s = 0 & !exists v: SpillWay do spill_way_eligible(v) end))
  ==>
  var f: Forward; r: SpillResult;
  begin
    f := crossbar[0];
    crossbar_pop();
    hold_used := hold_used + 1;
    victim_used := victim_used - 1;

    -- A run whose spill way starts disabled waives this cover
    cover "spill entry displaced by a victim"
      SPILL_STARTS_DISABLED |
      (spill_way_eligible(s) & (HOME_WAYS > 1 | is_entry(spill[s])));

    r.kind := SPILL_INSERTED;
    r.port := f.port;
    undefine r.lookup;
    undefine r.table;
    clear_entry(r.displaced);

    if spill_way_eligible(s) then
      if spill[s].state != INVALID then
        r.displaced := spill[s];
      end;
      spill[s] := f.victim;
    else
      -- No usable way: the victim itself leaves
      cover "victim displaced itself" true;
      r.displaced := f.victim;
    end;

    if is_entry(r.displaced) then
      alias g: ghost[r.displaced.line] do
        assert g.presence = PRESENT "displaced a line that is not present";
        g.presence := HELD;
      end;
    end;

    spill_result_push(r);
  end;
end;

-- ============================================================================
-- Top: spill results, fills and releases
-- ============================================================================

rule "spill result handled"
  spill_result_count > 0
==>
var r: SpillResult; e: Entry; h: HoldIndex; found: boolean;
begin
  r := spill_results[0];
  spill_result_pop();

  switch r.kind
  case SPILL_HIT:
    if is_read(r.lookup.opcode) then
      table[r.table].status := TABLE_FILL;
    else
      table_free(r.table);
    end;

  case SPILL_MISS:
    if on_hold(r.lookup.line) then
      -- Returned until the completion arrives
      cover "probe returned for a held line" true;
      if is_read(r.lookup.opcode) & FIX_RELEASE_PLACEHOLDER then
        table[r.table].status := TABLE_RELEASE;
      else
        table_free(r.table);
        queue_return(r.lookup);
      end;
    else
      clear_entry(e);
      apply_lookup(r.lookup, e);
      if is_read(r.lookup.opcode) then
        table[r.table].fill := e;
        table[r.table].status := TABLE_FILL;
      else
        table_free(r.table);
      end;
    end;

  case SPILL_INSERTED:
    if is_entry(r.displaced) then
      found := false;
      for t: HoldIndex do
        if !found & hold[t].stage = HOLD_FREE then
          h := t;
          found := true;
        end;
      end;
      assert found "displacement without a hold place";
      hold[h].stage := HOLD_QUEUED;
      hold[h].entry := r.displaced;
      hold[h].port := r.port;
      undefine hold[h].waiting;
    else
      hold_used := hold_used - 1;
      backinval_used[r.port] := backinval_used[r.port] - 1;
    end;
  end;
end;

ruleset k: TableIndex do
  rule "fill written"
    table[k].status = TABLE_FILL
  ==>
  begin
    alias w: table[k].way do
      if !(home[w].state = ALLOCATING & home[w].line = table[k].lookup.line) then
        error "fill does not land in its placeholder";
      end;
      home[w] := table[k].fill;
    end;
    table_free(k);
  end;
end;

ruleset k: TableIndex do
  rule "placeholder released"
    table[k].status = TABLE_RELEASE
  ==>
  begin
    alias w: table[k].way do
      if !(home[w].state = ALLOCATING & home[w].line = table[k].lookup.line) then
        error "release does not land in its placeholder";
      end;
      clear_entry(home[w]);
    end;
    cover "placeholder released" true;
    queue_return(table[k].lookup);
    table_free(k);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset disabled: boolean do
  startstate "reset"
  begin
    for c: Core do
      for l: Line do
        cache[c][l].copy := NO_COPY;
        cache[c][l].progress := IDLE;
        undefine cache[c][l].opcode;
        cache[c][l].drop_after_read := false;
        cache[c][l].downgrade_after_read := false;
        cache[c][l].prior_listed := false;
        cache[c][l].back_invalidated := false;
        for d: Core do cache[c][l].notify[d] := false; end;
      end;
      response_used[c] := 0;
      backinval_used[c] := 0;
    end;

    for l: Line do
      ghost[l].presence := ABSENT;
      undefine ghost[l].state;
      undefine ghost[l].sharers;
      undefine ghost[l].arrivals;
      ghost[l].arrival_count := 0;
    end;

    undefine queue;
    queue_count := 0;

    for w: HomeWay do clear_entry(home[w]); end;
    undefine home_results;
    home_result_count := 0;
    undefine crossbar;
    crossbar_count := 0;

    -- The last spill way may be disabled, so that a victim can find no
    -- usable way
    for s: SpillWay do
      clear_entry(spill[s]);
      spill_disabled[s] := (disabled | SPILL_STARTS_DISABLED) &
                           s = SPILL_WAYS - 1;
    end;
    undefine spill_results;
    spill_result_count := 0;

    for k: TableIndex do table_free(k); end;
    for h: HoldIndex do
      hold[h].stage := HOLD_FREE;
      clear_entry(hold[h].entry);
      undefine hold[h].port;
      undefine hold[h].waiting;
    end;

    probe_used := 0;
    victim_used := 0;
    hold_used := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "directory and caches agree"
  directory_consistent();

liveness "every lookup is answered"
  forall c: Core do
    forall l: Line do cache[c][l].progress = IDLE end
  end;

cover "probe waits for a table entry"
  crossbar_count > 0 & crossbar[0].kind = FORWARD_PROBE &
  !free_table_entry_exists();

cover "victim waits for a hold place"
  crossbar_count > 0 & crossbar[0].kind = FORWARD_VICTIM &
  hold_used = HOLD_PLACES;

cover "two lookups to one line in flight"
  exists l: Line do ghost[l].arrival_count = CORES end;
