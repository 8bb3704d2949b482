-- Dispatch lookup, transfer queue and request hit check of the tile register cache, cycle by cycle

const
  SLOTS: 3;
  NAMES: 4;
  USES: 4;
  COUNT_MAX: 3;
  QUEUE_DEPTH: 2;
  JOBS: 2;
  ENTRIES: 2;

type
  Slot: scalarset(SLOTS);
  Name: scalarset(NAMES);
  Use: scalarset(USES);
  Count: 0..COUNT_MAX;
  UseCount: 0..USES;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  JobIndex: 0..JOBS-1;
  JobCount: 0..JOBS;
  EntryIndex: 0..ENTRIES-1;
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
    spill: boolean;
    count: Count;
    writes: UseCount;
  end;

  Tags: array[Slot] of Tag;
  Ages: array[Slot] of array[Slot] of boolean;

  Transfer: record
    slot: Slot;
    spill: boolean;
  end;

  Job: record
    slot: Slot;
    wait_spill: boolean;
  end;

  Entry: record
    slot: Slot;
    read: boolean;
  end;

  -- inputs of one cycle, the back end's chosen first
  Event: enum { RELEASE, STREAM_END };

  Inputs: record
    back_chosen: boolean;
    spill_done: boolean;
    pop: boolean;
    free_entry: boolean;
    lookup: boolean;
    lookup_name: Name;
    request: boolean;
    request_use: Use;
    request_write: boolean;
    event: boolean;
    event_kind: Event;
    event_use: Use;
  end;

var
  -- tag unit
  tag: Tags;
  older: Ages;
  victim_valid: boolean;
  victim: Slot;
  dsp_ready: boolean;
  lookup_valid: boolean;
  lookup_use: Use;
  answer_valid: boolean;
  answer_use: Use;
  answer_slot: Slot;
  release_valid: boolean;
  release_slot: Slot;
  queue: array[QueueIndex] of Transfer;
  queue_count: QueueCount;
  xfer_valid: boolean;
  xfer: Transfer;

  -- request register
  request_valid: boolean;
  request_use: Use;
  request_name: Name;

  -- fill jobs and writeback entries of the back end
  job: array[JobIndex] of Job;
  job_count: JobCount;
  fill_done_valid: boolean;
  fill_done_slot: Slot;
  entry: array[EntryIndex] of Entry;
  entry_count: EntryCount;

  -- issue queue
  uses: array[Use] of UseRecord;

  input: Inputs;


function free_slot(t: Tag): boolean;
begin
  return !t.valid | (t.filled & t.count = 0 & !t.spill & t.writes = 0);
end;

-- The back end registers both levels from its state after the edge, so
-- they follow its present state here.
function xfer_ready(): boolean;
begin
  return job_count <= JOBS - 2 & entry_count <= ENTRIES - 2;
end;

function wb_free(): boolean;
begin
  return entry_count != ENTRIES;
end;

function pending_uses(s: Slot): UseCount;
var
  n: UseCount;
begin
  n := 0;
  for u: Use do
    if uses[u].state = LOOKUP then
      if answer_valid & answer_use = u & answer_slot = s then
        n := n + 1;
      end;
    elsif uses[u].state != FREE then
      if uses[u].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if release_valid & release_slot = s then
    n := n + 1;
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

-- transfers of one slot between the allocation and fill_done
function transfers_of(s: Slot): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if xfer_valid & xfer.slot = s then
    n := n + 1;
  end;
  for j: JobIndex do
    if j < job_count then
      if job[j].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if fill_done_valid & fill_done_slot = s then
    n := n + 1;
  end;
  return n;
end;

-- spills of one slot not yet read from the banks
function spills_of(s: Slot): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].slot = s & queue[i].spill then
        n := n + 1;
      end;
    end;
  end;
  if xfer_valid & xfer.slot = s & xfer.spill then
    n := n + 1;
  end;
  for e: EntryIndex do
    if e < entry_count then
      if !entry[e].read & entry[e].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;


-- Reset makes the lower slot older. Slots are interchangeable otherwise,
-- so any order of them will do.
startstate "reset"
var
  position: array[Slot] of 0..SLOTS-1;
  next_position: 0..SLOTS;
begin
  next_position := 0;
  for s: Slot do
    position[s] := next_position;
    next_position := next_position + 1;
  end;
  for s: Slot do
    undefine tag[s];
    tag[s].valid := false;
    tag[s].filled := false;
    tag[s].dirty := false;
    tag[s].spill := false;
    tag[s].count := 0;
    tag[s].writes := 0;
    for o: Slot do
      older[s][o] := position[s] <= position[o];
    end;
  end;
  undefine victim_valid;
  undefine victim;
  dsp_ready := false;
  lookup_valid := false;
  undefine lookup_use;
  answer_valid := false;
  undefine answer_use;
  undefine answer_slot;
  release_valid := false;
  undefine release_slot;
  undefine queue;
  queue_count := 0;
  xfer_valid := false;
  undefine xfer;
  request_valid := false;
  undefine request_use;
  undefine request_name;
  undefine job;
  job_count := 0;
  fill_done_valid := false;
  undefine fill_done_slot;
  undefine entry;
  entry_count := 0;
  for u: Use do
    undefine uses[u];
    uses[u].state := FREE;
  end;
  undefine input;
  input.back_chosen := false;
end;


-- The clock edge. Every assignment reads the registers as they were during
-- the cycle that ends here.
procedure edge();
var
  next_tag: Tags;
  next_older: Ages;
  raise: array[Slot] of 0..1;
  lower: array[Slot] of 0..2;
  sum: 0..COUNT_MAX+1;
  hit: boolean;
  allocate: boolean;
  touched_valid: boolean;
  touched: Slot;
  n: Name;
  s: Slot;
  u: Use;
  accept: boolean;
  spill_done: boolean;
  pop: boolean;
  free_entry: boolean;
  push: boolean;
  push_entry: Transfer;
  send: boolean;
  store: boolean;
  take: boolean;
  next_job_count: JobCount;
  next_entry_count: EntryCount;
  eligible: array[Slot] of boolean;
  eligible_number: 0..SLOTS;
  count_high: boolean;
  oldest: boolean;
  found: boolean;
  placed: boolean;
begin
  next_tag := tag;
  next_older := older;
  for t: Slot do
    raise[t] := 0;
    lower[t] := 0;
  end;
  hit := false;
  allocate := false;
  touched_valid := false;
  spill_done := input.back_chosen & input.spill_done;
  pop := input.back_chosen & input.pop;
  free_entry := input.back_chosen & input.free_entry;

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
    if !hit then
      if !victim_valid then
        error "lookup missed with no victim offered";
      end;
      touched := victim;
      if !free_slot(tag[victim]) then
        error "lookup allocated a slot that is still in use";
      end;
      allocate := true;
      next_tag[victim].valid := true;
      next_tag[victim].name := n;
      next_tag[victim].filled := false;
      next_tag[victim].dirty := false;
      next_tag[victim].spill := tag[victim].valid & tag[victim].dirty;
    end;
    touched_valid := true;
    raise[touched] := 1;
    for t: Slot do
      if t != touched then
        next_older[t][touched] := true;
        next_older[touched][t] := false;
      end;
    end;
  end;

  -- request hit check, the accepted write counted at E1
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

  -- release registered at the last edge, stream end of this cycle
  if release_valid then
    lower[release_slot] := lower[release_slot] + 1;
  end;
  if input.event & input.event_kind = STREAM_END then
    s := uses[input.event_use].slot;
    lower[s] := lower[s] + 1;
    if uses[input.event_use].write then
      next_tag[s].writes := next_tag[s].writes - 1;
      next_tag[s].dirty := true;
    end;
  end;

  -- same-cycle count events add up
  for t: Slot do
    if tag[t].count + raise[t] < lower[t] then
      error "count underflow";
    end;
    sum := tag[t].count + raise[t] - lower[t];
    if sum > COUNT_MAX then
      error "lookup raised a count past its maximum";
    end;
    next_tag[t].count := sum;
  end;

  -- spill read of the oldest entry not yet read
  if spill_done then
    found := false;
    for e: EntryIndex do
      if !found & e < entry_count then
        if !entry[e].read then
          found := true;
          s := entry[e].slot;
          entry[e].read := true;
          undefine entry[e].slot;
        end;
      end;
    end;
    if !tag[s].spill then
      error "spill_done for a slot that is not spilling";
    end;
    next_tag[s].spill := false;
    for j: JobIndex do
      if j < job_count then
        if job[j].slot = s then
          job[j].wait_spill := false;
        end;
      end;
    end;
  end;

  -- fill_done, registered one edge after its job leaves
  if fill_done_valid then
    if !tag[fill_done_slot].valid | tag[fill_done_slot].filled then
      error "fill_done for a slot whose tag is not waiting for it";
    end;
    next_tag[fill_done_slot].filled := true;
  end;
  fill_done_valid := pop;
  if pop then
    fill_done_slot := job[0].slot;
  else
    undefine fill_done_slot;
  end;

  -- fill jobs and writeback entries
  next_job_count := job_count;
  if pop then
    for j: JobIndex do
      if j < JOBS - 1 then
        job[j] := job[j + 1];
      end;
    end;
    undefine job[JOBS - 1];
    next_job_count := next_job_count - 1;
  end;
  next_entry_count := entry_count;
  if free_entry then
    for e: EntryIndex do
      if e < ENTRIES - 1 then
        entry[e] := entry[e + 1];
      end;
    end;
    undefine entry[ENTRIES - 1];
    next_entry_count := next_entry_count - 1;
  end;

  -- The back end takes every transfer, so one that finds no room is lost.
  if xfer_valid then
    if xfer.spill then
      if next_entry_count = ENTRIES then
        error "spill with no free writeback entry";
      end;
      entry[next_entry_count].slot := xfer.slot;
      entry[next_entry_count].read := false;
      next_entry_count := next_entry_count + 1;
    end;
    if next_job_count = JOBS then
      error "fill with no free fill job";
    end;
    job[next_job_count].slot := xfer.slot;
    job[next_job_count].wait_spill := xfer.spill;
    next_job_count := next_job_count + 1;
  end;

  -- transfer queue, sending only after xfer_ready was seen
  push := allocate;
  if push then
    push_entry.slot := touched;
    push_entry.spill := tag[touched].valid & tag[touched].dirty;
  end;
  send := xfer_ready() & (queue_count > 0 | push);
  store := push & (queue_count > 0 | !xfer_ready());
  take := send & queue_count > 0;
  xfer_valid := send;
  if send then
    if take then
      xfer := queue[0];
    else
      xfer := push_entry;
    end;
  else
    undefine xfer;
  end;
  if take then
    for i: QueueIndex do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  end;
  if store then
    if queue_count = QUEUE_DEPTH then
      error "transfer queue overflow";
    end;
    queue[queue_count] := push_entry;
    queue_count := queue_count + 1;
  end;

  -- The victim leaves out the slot touched by the lookup being compared,
  -- whose count rises at this edge.
  eligible_number := 0;
  for t: Slot do
    eligible[t] := free_slot(tag[t]) & !(touched_valid & touched = t);
    if eligible[t] then
      eligible_number := eligible_number + 1;
    end;
  end;

  -- dsp_ready
  -- Room is kept for two lookups, the one transferring now and the one
  -- that the new dsp_ready lets through.
  count_high := false;
  for t: Slot do
    if next_tag[t].count >= COUNT_MAX - 1 then
      count_high := true;
    end;
  end;
  dsp_ready := eligible_number > 0
             & (eligible_number > 1 | !input.lookup)
             & wb_free()
             & queue_count <= QUEUE_DEPTH - 2
             & !count_high
             & !(touched_valid & victim_valid & touched = victim);

  -- least recently used eligible slot
  -- The register is loaded at every edge, and only a lookup transferring
  -- now reads this value, so it is kept for that lookup alone.
  found := false;
  for t: Slot do
    if eligible[t] then
      oldest := true;
      for o: Slot do
        if eligible[o] & !older[t][o] then
          oldest := false;
        end;
      end;
      if oldest then
        found := true;
        victim := t;
      end;
    end;
  end;
  victim_valid := found;
  if !found then
    undefine victim;
  end;
  if !input.lookup then
    undefine victim_valid;
    undefine victim;
  end;

  -- answer to the lookup, seen by the issue queue in the next cycle
  if answer_valid then
    uses[answer_use].slot := answer_slot;
    if uses[answer_use].state = LOOKUP then
      uses[answer_use].state := DISPATCHED;
    end;
  end;
  answer_valid := lookup_valid;
  if lookup_valid then
    answer_use := lookup_use;
    answer_slot := touched;
  else
    undefine answer_use;
    undefine answer_slot;
  end;

  -- hit or replay
  if request_valid then
    if accept then
      uses[request_use].state := ACCEPTED;
    else
      uses[request_use].state := DISPATCHED;
      undefine uses[request_use].write;
    end;
  end;

  -- Releases are registered at the pins and counted one edge later.
  release_valid := input.event & input.event_kind = RELEASE;
  if release_valid then
    release_slot := uses[input.event_use].slot;
  else
    undefine release_slot;
  end;
  if input.event then
    undefine uses[input.event_use];
    uses[input.event_use].state := FREE;
  end;

  -- new request
  -- Its tag name is selected before the edge, with a bypass when the same
  -- edge writes that tag.
  request_valid := input.request;
  if input.request then
    u := input.request_use;
    s := uses[u].slot;
    uses[u].state := REQUESTED;
    uses[u].write := input.request_write;
    request_use := u;
    if allocate & touched = s then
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
        lookup_use := v;
        placed := true;
      end;
    end;
  else
    undefine lookup_use;
  end;

  tag := next_tag;
  older := next_older;
  job_count := next_job_count;
  entry_count := next_entry_count;
  undefine input;
  input.back_chosen := false;
end;


-- back end events
-- A spill read ends, a fill job writes its last row, or an entry that has
-- drained is freed. A cycle with none of them needs no step of its own.

ruleset spill_done: boolean; pop: boolean; free_entry: boolean do
  rule "back end"
    !input.back_chosen
    & (spill_done | pop | free_entry)
    & (!spill_done | exists e: EntryIndex do e < entry_count & !entry[e].read endexists)
    & (!pop | (job_count > 0 & !job[0].wait_spill))
    & (!free_entry | (entry_count > 0 & entry[0].read))
  ==>
  begin
    input.back_chosen := true;
    input.spill_done := spill_done;
    input.pop := pop;
    input.free_entry := free_entry;
  end;
end;


-- issue queue inputs, each rule ending with the edge

function lookup_allowed(): boolean;
begin
  return dsp_ready & exists u: Use do uses[u].state = FREE endexists;
end;

-- The issue queue may request or release a use as soon as it sees the
-- answer. A use is read or written as its request says, which is the same
-- to the tags as deciding it at the lookup, since a replay changes nothing.
function answered(u: Use): boolean;
begin
  return uses[u].state = DISPATCHED | (answer_valid & answer_use = u);
end;

function event_allowed(event: Event; u: Use): boolean;
begin
  return (event = RELEASE & answered(u))
       | (event = STREAM_END & uses[u].state = ACCEPTED);
end;

rule "idle"
  true
==>
begin
  input.lookup := false;
  input.request := false;
  input.event := false;
  edge();
end;

ruleset event: Event; eu: Use do
  rule "event"
    event_allowed(event, eu)
  ==>
  begin
    input.lookup := false;
    input.request := false;
    input.event := true;
    input.event_kind := event;
    input.event_use := eu;
    edge();
  end;
end;

ruleset ru: Use; rw: boolean do
  rule "request"
    answered(ru)
  ==>
  begin
    input.lookup := false;
    input.request := true;
    input.request_use := ru;
    input.request_write := rw;
    input.event := false;
    edge();
  end;

  ruleset event: Event; eu: Use do
    rule "request and event"
      answered(ru)
      & (event = STREAM_END | eu != ru)
      & event_allowed(event, eu)
    ==>
    begin
      input.lookup := false;
      input.request := true;
      input.request_use := ru;
      input.request_write := rw;
      input.event := true;
      input.event_kind := event;
      input.event_use := eu;
      edge();
    end;
  end;
end;

ruleset n: Name do
  rule "lookup"
    lookup_allowed()
  ==>
  begin
    input.lookup := true;
    input.lookup_name := n;
    input.request := false;
    input.event := false;
    edge();
  end;

  ruleset event: Event; eu: Use do
    rule "lookup and event"
      lookup_allowed()
      & event_allowed(event, eu)
    ==>
    begin
      input.lookup := true;
      input.lookup_name := n;
      input.request := false;
      input.event := true;
      input.event_kind := event;
      input.event_use := eu;
      edge();
    end;
  end;

  ruleset ru: Use; rw: boolean do
    rule "lookup and request"
      lookup_allowed()
      & answered(ru)
    ==>
    begin
      input.lookup := true;
      input.lookup_name := n;
      input.request := true;
      input.request_use := ru;
      input.request_write := rw;
      input.event := false;
      edge();
    end;

    ruleset event: Event; eu: Use do
      rule "lookup, request and event"
        lookup_allowed()
        & answered(ru)
        & (event = STREAM_END | eu != ru)
        & event_allowed(event, eu)
      ==>
      begin
        input.lookup := true;
        input.lookup_name := n;
        input.request := true;
        input.request_use := ru;
        input.request_write := rw;
        input.event := true;
        input.event_kind := event;
        input.event_use := eu;
        edge();
      end;
    end;
  end;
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

invariant "one transfer for every slot being filled"
  forall s: Slot do
    transfers_of(s) = (tag[s].valid & !tag[s].filled ? 1 : 0)
  endforall;

invariant "spill flag for every spill not yet read"
  forall s: Slot do
    spills_of(s) = (tag[s].spill ? 1 : 0)
  endforall;

invariant "invalid slots are the oldest"
  forall a: Slot do forall b: Slot do
    tag[a].valid | !tag[b].valid | older[a][b]
  endforall endforall;


-- deadlock

liveness "dispatch can always go on"
  dsp_ready;


-- collisions that the rules must meet

cover "two lookups in flight"
  lookup_valid & answer_valid;

cover "lookup hits the offered victim"
  lookup_valid & victim_valid
  & tag[victim].valid & tag[victim].name = uses[lookup_use].name;

cover "lookup allocates the last eligible slot"
  lookup_valid & victim_valid
  & forall s: Slot do s = victim | !free_slot(tag[s]) endforall;

cover "count at its maximum"
  exists s: Slot do tag[s].count = COUNT_MAX endexists;

cover "transfer queue full"
  queue_count = QUEUE_DEPTH;

cover "fill jobs full"
  job_count = JOBS;

cover "writeback entries full"
  entry_count = ENTRIES;
