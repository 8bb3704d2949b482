-- Dispatch lookup and request hit pipeline of the tile register cache, cycle by cycle

const
  SLOTS: 3;
  NAMES: 4;
  USES: 3;
  ENTRIES: 2;
  COUNT_MAX: 2;

type
  Slot: 0..SLOTS-1;
  Name: scalarset(NAMES);
  Use: scalarset(USES);
  Count: 0..COUNT_MAX;
  UseCount: 0..USES;
  EntryCount: 0..ENTRIES;

  -- issue queue view of one use
  UseState: enum { FREE, LOOKUP, DISPATCHED, REQUESTED, ACCEPTED };

  UseRecord: record
    state: UseState;
    write: boolean;
    name: Name;
    slot: Slot;
  end;

  Tag: record
    valid: boolean;
    name: Name;
    filled: boolean;
    dirty: boolean;
    count: Count;
    writes: UseCount;
  end;

  Tags: array[Slot] of Tag;

  Phase: enum { IDLE, SPILL, FILL };
  Phases: array[Slot] of Phase;
  Ages: array[Slot] of array[Slot] of boolean;

  -- inputs of one cycle, chosen one group at a time
  Step: enum { CHOOSE_LOOKUP, CHOOSE_REQUEST, CHOOSE_EVENT, CHOOSE_BACK };
  Event: enum { NO_EVENT, RELEASE, STREAM_END };
  BackEvent: enum { NO_BACK, SPILL_DONE, FILL_DONE, DRAIN };

  Inputs: record
    lookup: boolean;
    lookup_name: Name;
    lookup_write: boolean;
    request: boolean;
    request_use: Use;
    event: Event;
    event_use: Use;
    back_event: BackEvent;
    back_slot: Slot;
  end;

var
  -- front end registers
  tag: Tags;
  older: Ages;
  victim_valid: boolean;
  victim: Slot;
  dsp_ready: boolean;
  lookup_valid: boolean;
  lookup_use: Use;
  response_valid: boolean;
  response_use: Use;
  response_slot: Slot;
  transfer_valid: boolean;
  transfer_slot: Slot;
  transfer_spill: boolean;
  request_valid: boolean;
  request_use: Use;
  request_name: Name;

  -- back end
  phase: Phases;
  entries_free: EntryCount;
  entries_full: EntryCount;

  -- issue queue
  uses: array[Use] of UseRecord;

  step: Step;
  input: Inputs;


function eligible_in(t: Tag; p: Phase): boolean;
begin
  return p = IDLE
       & (!t.valid | (t.count = 0 & t.writes = 0 & t.filled));
end;

function eligible_count(t: Tags; p: Phases): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if eligible_in(t[s], p[s]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Least recently used eligible slot, invalid slots first
procedure choose_victim(t: Tags; p: Phases; age: Ages; var found: boolean; var choice: Slot);
var
  best_invalid: boolean;
  better: boolean;
begin
  found := false;
  best_invalid := false;
  for s: Slot do
    if eligible_in(t[s], p[s]) then
      if !found then
        better := true;
      elsif !t[s].valid & !best_invalid then
        better := true;
      elsif t[s].valid & best_invalid then
        better := false;
      else
        better := age[s][choice];
      end;
      if better then
        found := true;
        choice := s;
        best_invalid := !t[s].valid;
      end;
    end;
  end;
end;

function pending_uses(s: Slot): UseCount;
var
  n: UseCount;
begin
  n := 0;
  for u: Use do
    if uses[u].state = LOOKUP then
      if response_valid & response_use = u & response_slot = s then
        n := n + 1;
      end;
    elsif uses[u].state != FREE then
      if uses[u].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function accepted_writes(s: Slot): UseCount;
var
  n: UseCount;
begin
  n := 0;
  for u: Use do
    if uses[u].state = ACCEPTED & uses[u].write then
      if uses[u].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;


startstate "reset"
begin
  for s: Slot do
    undefine tag[s];
    tag[s].valid := false;
    tag[s].filled := false;
    tag[s].dirty := false;
    tag[s].count := 0;
    tag[s].writes := 0;
    phase[s] := IDLE;
    for o: Slot do
      older[s][o] := s < o;
    end;
  end;
  victim_valid := true;
  victim := 0;
  dsp_ready := false;
  lookup_valid := false;
  undefine lookup_use;
  response_valid := false;
  undefine response_use;
  undefine response_slot;
  transfer_valid := false;
  undefine transfer_slot;
  undefine transfer_spill;
  request_valid := false;
  undefine request_use;
  undefine request_name;
  entries_free := ENTRIES;
  entries_full := 0;
  for u: Use do
    undefine uses[u];
    uses[u].state := FREE;
  end;
  step := CHOOSE_LOOKUP;
  undefine input;
end;


-- issue queue inputs

rule "no lookup"
  step = CHOOSE_LOOKUP
==>
begin
  input.lookup := false;
  step := CHOOSE_REQUEST;
end;

ruleset n: Name; write: boolean do
  rule "lookup"
    step = CHOOSE_LOOKUP
    & dsp_ready
    & exists u: Use do uses[u].state = FREE endexists
  ==>
  begin
    input.lookup := true;
    input.lookup_name := n;
    input.lookup_write := write;
    step := CHOOSE_REQUEST;
  end;
end;

rule "no request"
  step = CHOOSE_REQUEST
==>
begin
  input.request := false;
  step := CHOOSE_EVENT;
end;

-- The issue queue may send a request as soon as it sees the answer.
ruleset u: Use do
  rule "request"
    step = CHOOSE_REQUEST
    & (uses[u].state = DISPATCHED
       | (response_valid & response_use = u))
  ==>
  begin
    input.request := true;
    input.request_use := u;
    step := CHOOSE_EVENT;
  end;
end;

rule "no release or stream end"
  step = CHOOSE_EVENT
==>
begin
  input.event := NO_EVENT;
  step := CHOOSE_BACK;
end;

ruleset u: Use do
  rule "release"
    step = CHOOSE_EVENT
    & uses[u].state = DISPATCHED
    & !(input.request & input.request_use = u)
  ==>
  begin
    input.event := RELEASE;
    input.event_use := u;
    step := CHOOSE_BACK;
  end;
end;

ruleset u: Use do
  rule "stream end"
    step = CHOOSE_EVENT
    & uses[u].state = ACCEPTED
  ==>
  begin
    input.event := STREAM_END;
    input.event_use := u;
    step := CHOOSE_BACK;
  end;
end;


-- The clock edge, taken with the last input of the cycle. Every
-- assignment reads the registers as they were during the cycle that
-- ends here.
procedure edge();
var
  next_tag: Tags;
  next_phase: Phases;
  next_older: Ages;
  hit: boolean;
  miss: boolean;
  spill: boolean;
  touched: Slot;
  n: Name;
  s: Slot;
  u: Use;
  accept: boolean;
  found: boolean;
  choice: Slot;
  next_entries_free: EntryCount;
  placed: boolean;
  spills_pending: 0..2;
  lookups_pending: 0..1;
begin
  next_tag := tag;
  next_phase := phase;
  next_older := older;
  next_entries_free := entries_free;
  hit := false;
  miss := false;
  spill := false;

  -- lookup compare, then count or allocation
  if lookup_valid then
    n := uses[lookup_use].name;
    for t: Slot do
      if tag[t].valid then
        if tag[t].name = n then
          hit := true;
          touched := t;
        end;
      end;
    end;
    if hit then
      if tag[touched].count = COUNT_MAX then
        error "lookup hit a slot whose count is at its maximum";
      end;
      next_tag[touched].count := tag[touched].count + 1;
    else
      if !victim_valid then
        error "lookup missed with no victim offered";
      end;
      touched := victim;
      if !eligible_in(tag[victim], phase[victim]) then
        error "lookup allocated a slot that is still in use";
      end;
      miss := true;
      spill := tag[victim].valid & tag[victim].dirty;
      next_tag[victim].valid := true;
      next_tag[victim].name := n;
      next_tag[victim].filled := false;
      next_tag[victim].dirty := false;
      next_tag[victim].count := 1;
      next_tag[victim].writes := 0;
      next_phase[victim] := spill ? SPILL : FILL;
    end;
    for t: Slot do
      if t != touched then
        next_older[t][touched] := true;
        next_older[touched][t] := false;
      end;
    end;
  end;

  -- request hit check
  accept := false;
  if request_valid then
    u := request_use;
    s := uses[u].slot;
    accept := tag[s].valid
            & !isundefined(request_name)
            & request_name = uses[u].name
            & tag[s].filled
            & (uses[u].write | tag[s].writes = 0);
    if accept & uses[u].write then
      next_tag[s].writes := next_tag[s].writes + 1;
    end;
  end;

  -- release or stream end
  if input.event != NO_EVENT then
    s := uses[input.event_use].slot;
    if next_tag[s].count = 0 then
      error "count underflow";
    end;
    next_tag[s].count := next_tag[s].count - 1;
    if input.event = STREAM_END & uses[input.event_use].write then
      next_tag[s].writes := next_tag[s].writes - 1;
      next_tag[s].dirty := true;
    end;
  end;

  -- back end pulses
  switch input.back_event
    case SPILL_DONE:
      next_phase[input.back_slot] := FILL;
      entries_full := entries_full + 1;
    case FILL_DONE:
      if tag[input.back_slot].filled | !tag[input.back_slot].valid then
        error "fill_done for a slot whose tag is not waiting for it";
      end;
      next_tag[input.back_slot].filled := true;
      next_phase[input.back_slot] := IDLE;
    case DRAIN:
      entries_full := entries_full - 1;
      next_entries_free := next_entries_free + 1;
    else
  end;

  -- the back end reserves an entry for the transfer registered last edge
  if transfer_valid then
    if transfer_spill then
      if entries_free = 0 then
        error "spill with no free writeback entry";
      end;
      next_entries_free := next_entries_free - 1;
    end;
  end;

  -- dsp_ready drops for one cycle after every lookup, so that the next
  -- lookup meets a victim register loaded after the first was applied.
  -- It reads registers only, and leaves room for the lookup still in
  -- its compare cycle, which may take a victim, a count and an entry.
  lookups_pending := lookup_valid ? 1 : 0;
  spills_pending := (transfer_valid & transfer_spill ? 1 : 0) + lookups_pending;
  dsp_ready := !input.lookup
             & eligible_count(tag, phase) > lookups_pending
             & entries_free > spills_pending
             & forall t: Slot do tag[t].count + lookups_pending < COUNT_MAX endforall;

  -- victim register from the eligibility during this cycle
  choose_victim(tag, phase, older, found, choice);
  victim_valid := found;
  if found then
    victim := choice;
  else
    undefine victim;
  end;

  -- answer to the lookup, seen by the issue queue in the next cycle
  if response_valid then
    uses[response_use].slot := response_slot;
    if uses[response_use].state = LOOKUP then
      uses[response_use].state := DISPATCHED;
    end;
  end;
  response_valid := lookup_valid;
  if lookup_valid then
    response_use := lookup_use;
    response_slot := touched;
  else
    undefine response_use;
    undefine response_slot;
  end;

  transfer_valid := miss;
  if miss then
    transfer_slot := touched;
    transfer_spill := spill;
  else
    undefine transfer_slot;
    undefine transfer_spill;
  end;

  -- hit or replay
  if request_valid then
    if accept then
      uses[request_use].state := ACCEPTED;
    else
      uses[request_use].state := DISPATCHED;
    end;
  end;

  if input.event != NO_EVENT then
    undefine uses[input.event_use];
    uses[input.event_use].state := FREE;
  end;

  -- new request: its tag name is selected before the edge, with a
  -- bypass when the same edge writes that tag
  request_valid := input.request;
  if input.request then
    u := input.request_use;
    if uses[u].state = LOOKUP then
      s := response_slot;
      uses[u].slot := s;
    else
      s := uses[u].slot;
    end;
    uses[u].state := REQUESTED;
    request_use := u;
    if miss & touched = s then
      request_name := n;
    elsif tag[s].valid then
      request_name := tag[s].name;
    else
      undefine request_name;
    end;
  else
    undefine request_use;
    undefine request_name;
  end;

  -- new lookup
  lookup_valid := input.lookup;
  if input.lookup then
    placed := false;
    for v: Use do
      if !placed & uses[v].state = FREE then
        uses[v].state := LOOKUP;
        uses[v].name := input.lookup_name;
        uses[v].write := input.lookup_write;
        lookup_use := v;
        placed := true;
      end;
    end;
  else
    undefine lookup_use;
  end;

  tag := next_tag;
  phase := next_phase;
  older := next_older;
  entries_free := next_entries_free;
  undefine input;
  step := CHOOSE_LOOKUP;
end;


-- back end pulses

rule "no back end pulse"
  step = CHOOSE_BACK
==>
begin
  input.back_event := NO_BACK;
  edge();
end;

ruleset s: Slot do
  rule "spill done"
    step = CHOOSE_BACK & phase[s] = SPILL
    & !(transfer_valid & transfer_slot = s)
  ==>
  begin
    input.back_event := SPILL_DONE;
    input.back_slot := s;
    edge();
  end;
end;

ruleset s: Slot do
  rule "fill done"
    step = CHOOSE_BACK & phase[s] = FILL
    & !(transfer_valid & transfer_slot = s)
  ==>
  begin
    input.back_event := FILL_DONE;
    input.back_slot := s;
    edge();
  end;
end;

rule "drain"
  step = CHOOSE_BACK & entries_full > 0
==>
begin
  input.back_event := DRAIN;
  edge();
end;



-- ownership

invariant "one slot per tile"
  forall a: Slot do forall b: Slot do
    a = b | !tag[a].valid | !tag[b].valid | tag[a].name != tag[b].name
  endforall endforall;

invariant "count equals pending uses"
  forall s: Slot do tag[s].count = pending_uses(s) endforall;

invariant "write outstanding equals accepted writes"
  forall s: Slot do tag[s].writes = accepted_writes(s) endforall;

invariant "no slot reused while a use is pending"
  forall u: Use do
    uses[u].state = FREE | uses[u].state = LOOKUP
    | (tag[uses[u].slot].valid & tag[uses[u].slot].name = uses[u].name)
  endforall;

invariant "accepted use reads a filled slot"
  forall u: Use do
    uses[u].state != ACCEPTED | tag[uses[u].slot].filled
  endforall;


-- deadlock

liveness "dispatch can always go on"
  step = CHOOSE_LOOKUP & dsp_ready;
