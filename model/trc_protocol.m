-- Slot, transfer, writeback buffer, L2 and flush protocol of the tile register cache

const
  SLOTS: 2;
  NAMES: 3;
  ENTRIES: 3;
  ROWS: 2;
  L2_REQUESTS: 2;
  VERSIONS: 3;
  OPS: 2;
  USES: 2;
  TRANSFERS: 2;

type
  Slot: scalarset(SLOTS);
  Name: scalarset(NAMES);
  Entry: scalarset(ENTRIES);
  Position: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Version: 0..VERSIONS-1;
  Count: 0..OPS*USES;
  OpIndex: 0..OPS-1;
  OpCount: 0..OPS;
  UseIndex: 0..USES-1;
  UseCount: 0..USES;

  RowData: record
    name: Name;
    version: Version;
  end;

  -- front end: tags, counts, write-outstanding and the flush sequence
  Mode: enum { STOPPED, RUNNING, FLUSH_WAIT, FLUSH_WRITE, FLUSH_DRAIN };

  Tag: record
    valid: boolean;
    name: Name;
    filled: boolean;
    dirty: boolean;
    count: Count;
    writes: OpCount;
    spilling: boolean;
  end;

  -- transfer request from the front end to the back end
  TransferMessage: record
    slot: Slot;
    spill: boolean;
    spill_name: Name;
    fill: boolean;
    fill_name: Name;
  end;

  -- back end: one transfer engine per slot
  Phase: enum { IDLE, SPILL, FILL_START, FILL_FORWARD, FILL_L2 };

  Transfer: record
    phase: Phase;
    spill_name: Name;
    spill_entry: Entry;
    spill_row: RowCount;
    fill: boolean;
    fill_name: Name;
    fill_entry: Entry;
    fill_row: RowCount;
  end;

  -- writeback buffer entry
  EntryState: enum { FREE, SPILLING, FULL, DRAINED };

  BufferEntry: record
    state: EntryState;
    name: Name;
    rows: array[Row] of RowData;
    written: RowCount;
    readers: 0..SLOTS;
  end;

  L2Request: record
    slot: Slot;
    name: Name;
    version: Version;
  end;

  -- issue queue operation, whose first use reads and last use writes
  OpState: enum { DISPATCH, WAITING, ACCEPTED, SQUASHED };

  Use: record
    name: Name;
    slot: Slot;
    held: boolean;
  end;

  Operation: record
    state: OpState;
    looked: UseCount;
    uses: array[UseIndex] of Use;
  end;

var
  enable: boolean;
  mode: Mode;
  group: UseIndex;
  tag: array[Slot] of Tag;
  bank: array[Slot] of array[Row] of RowData;
  transfer_queue: array[0..TRANSFERS-1] of TransferMessage;
  transfer_count: 0..TRANSFERS;
  back: array[Slot] of Transfer;
  buffer: array[Entry] of BufferEntry;
  drain_order: array[Position] of Entry;
  drain_count: EntryCount;
  l2: array[Name] of Version;
  l2_queue: array[0..L2_REQUESTS-1] of L2Request;
  l2_count: 0..L2_REQUESTS;
  latest: array[Name] of Version;
  op: array[OpIndex] of Operation;
  op_count: OpCount;
  squashes: boolean;


-- shared tests

function entries_free(): EntryCount;
var
  free: EntryCount;
begin
  free := 0;
  for e: Entry do
    if buffer[e].state = FREE then
      free := free + 1;
    end;
  end;
  return free;
end;

function queued_spills(): 0..TRANSFERS;
var
  spills: 0..TRANSFERS;
begin
  spills := 0;
  for i: 0..TRANSFERS-1 do
    if i < transfer_count then
      if transfer_queue[i].spill then
        spills := spills + 1;
      end;
    end;
  end;
  return spills;
end;

-- The front end counts entries that queued transfers will reserve.
function wb_free(): boolean;
begin
  return entries_free() > queued_spills();
end;

function eligible(s: Slot): boolean;
begin
  return !tag[s].valid
       | (tag[s].count = 0 & tag[s].writes = 0 & tag[s].filled & !tag[s].spilling);
end;

function back_idle(): boolean;
begin
  return transfer_count = 0
       & l2_count = 0
       & forall s: Slot do back[s].phase = IDLE endforall;
end;

function buffer_empty(): boolean;
begin
  return forall e: Entry do buffer[e].state = FREE endforall;
end;

function counts_zero(): boolean;
begin
  return forall s: Slot do tag[s].count = 0 & tag[s].writes = 0 endforall;
end;

function older_accepted(i: OpIndex): boolean;
begin
  return forall j: OpIndex do j >= i | op[j].state = ACCEPTED endforall;
end;

-- Once the enable has cleared, lookups go on only to the end of the open
-- group, since an operation with some of its uses looked up could never
-- be requested and the flush would wait for its counts for ever.
function lookup_ready(): boolean;
begin
  return ((enable & mode = RUNNING) | group != 0)
       & wb_free()
       & exists v: Slot do eligible(v) endexists;
end;


-- data versions

-- Versions are relative. Only equality with the newest and order between
-- copies matter, so after every step each tile's versions are packed down
-- to 0, 1, 2 with no gap below the newest, which keeps the state space
-- finite without bounding the number of writes.
function version_used(n: Name; k: Version): boolean;
begin
  if latest[n] = k | l2[n] = k then
    return true;
  end;
  for s: Slot do
    for r: Row do
      if !isundefined(bank[s][r].name) then
        if bank[s][r].name = n & bank[s][r].version = k then
          return true;
        end;
      end;
    end;
  end;
  for e: Entry do
    for r: Row do
      if !isundefined(buffer[e].rows[r].name) then
        if buffer[e].rows[r].name = n & buffer[e].rows[r].version = k then
          return true;
        end;
      end;
    end;
  end;
  for i: 0..L2_REQUESTS-1 do
    if i < l2_count then
      if l2_queue[i].name = n & l2_queue[i].version = k then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure lower_above(n: Name; k: Version);
begin
  latest[n] := latest[n] - 1;
  if l2[n] > k then
    l2[n] := l2[n] - 1;
  end;
  for s: Slot do
    for r: Row do
      if !isundefined(bank[s][r].name) then
        if bank[s][r].name = n & bank[s][r].version > k then
          bank[s][r].version := bank[s][r].version - 1;
        end;
      end;
    end;
  end;
  for e: Entry do
    for r: Row do
      if !isundefined(buffer[e].rows[r].name) then
        if buffer[e].rows[r].name = n & buffer[e].rows[r].version > k then
          buffer[e].rows[r].version := buffer[e].rows[r].version - 1;
        end;
      end;
    end;
  end;
  for i: 0..L2_REQUESTS-1 do
    if i < l2_count then
      if l2_queue[i].name = n & l2_queue[i].version > k then
        l2_queue[i].version := l2_queue[i].version - 1;
      end;
    end;
  end;
end;

procedure normalize();
var
  k: Version;
begin
  for n: Name do
    k := 0;
    while k < latest[n] do
      if version_used(n, k) then
        k := k + 1;
      else
        lower_above(n, k);
      end;
    end;
  end;
end;

procedure check_newest(d: RowData; n: Name; where: 0..3);
begin
  if isundefined(d.name) then
    switch where
      case 0: error "fill read a writeback buffer row that its spill had not written";
      case 1: error "spill read a bank row that holds no data";
      case 2: error "operation read a bank row that holds no data";
      else error "row holds no data";
    end;
  end;
  if d.name != n then
    switch where
      case 0: error "fill read a writeback buffer row of another tile";
      case 1: error "spill read a bank row that a fill had already overwritten";
      case 2: error "operation read a row of another tile";
      else error "row of another tile";
    end;
  end;
  if d.version != latest[n] then
    switch where
      case 0: error "fill read a stale copy from the writeback buffer";
      case 1: error "spill wrote a stale copy into the writeback buffer";
      case 2: error "operation read a stale copy";
      else error "stale copy";
    end;
  end;
end;


-- front end messages from the back end

procedure front_fill_done(s: Slot; n: Name);
begin
  if !tag[s].valid | tag[s].filled | tag[s].spilling then
    error "fill_done for a slot that is not waiting for a fill";
  end;
  if tag[s].name != n then
    error "fill_done for a slot whose tag names another tile";
  end;
  tag[s].filled := true;
end;

procedure front_spill_done(s: Slot);
begin
  if !tag[s].spilling then
    error "spill_done for a slot that is not being spilled";
  end;
  tag[s].spilling := false;
end;

procedure send_transfer(s: Slot; spill: boolean; spill_name: Name; fill: boolean; fill_name: Name);
var
  m: TransferMessage;
begin
  if transfer_count = TRANSFERS then
    error "transfer queue overflow";
  end;
  m.slot := s;
  m.spill := spill;
  if spill then
    m.spill_name := spill_name;
  end;
  m.fill := fill;
  if fill then
    m.fill_name := fill_name;
  end;
  transfer_queue[transfer_count] := m;
  transfer_count := transfer_count + 1;
end;

procedure undefine_bank(s: Slot);
begin
  for r: Row do
    undefine bank[s][r];
  end;
end;

procedure free_entry(e: Entry);
begin
  undefine buffer[e];
  buffer[e].state := FREE;
  buffer[e].written := 0;
  buffer[e].readers := 0;
end;

procedure remove_op(i: OpIndex);
begin
  for j: OpIndex do
    if j >= i & j < OPS-1 then
      op[j] := op[j+1];
    end;
  end;
  undefine op[OPS-1];
  op_count := op_count - 1;
end;


-- The issue queue either squashes at any time or never, so that the
-- drain is also checked for a core that runs every operation it holds.
ruleset squash_allowed: boolean do
  startstate "reset"
  begin
    squashes := squash_allowed;
    enable := false;
    mode := STOPPED;
    group := 0;
    for s: Slot do
      undefine tag[s];
      tag[s].valid := false;
      tag[s].filled := false;
      tag[s].dirty := false;
      tag[s].count := 0;
      tag[s].writes := 0;
      tag[s].spilling := false;
      undefine_bank(s);
      undefine back[s];
      back[s].phase := IDLE;
    end;
    undefine transfer_queue;
    transfer_count := 0;
    for e: Entry do
      free_entry(e);
    end;
    undefine drain_order;
    drain_count := 0;
    for n: Name do
      l2[n] := 0;
      latest[n] := 0;
    end;
    undefine l2_queue;
    l2_count := 0;
    undefine op;
    op_count := 0;
  end;
end;


-- control register

rule "enable"
  !enable
==>
begin
  enable := true;
  if mode = STOPPED then
    mode := RUNNING;
  end;
end;

rule "disable"
  enable
==>
begin
  enable := false;
  if mode = RUNNING then
    mode := FLUSH_WAIT;
  end;
end;


-- issue queue

-- A squash may come at any time before acceptance, a flush included, but
-- it never cuts a group of lookups short. An operation squashed in
-- mid-group goes on with its lookups, and each use is released once its
-- lookup has been answered.
ruleset i: OpIndex do
  rule "squash"
    squashes
    & i < op_count
    & (op[i].state = DISPATCH | op[i].state = WAITING)
  ==>
  begin
    op[i].state := SQUASHED;
  end;
end;

procedure end_use(i: OpIndex; u: UseIndex);
begin
  undefine op[i].uses[u];
  op[i].uses[u].held := false;
end;

ruleset i: OpIndex; u: UseIndex do
  rule "release"
    i < op_count & op[i].state = SQUASHED & op[i].uses[u].held
  ==>
  var
    s: Slot;
  begin
    s := op[i].uses[u].slot;
    if tag[s].count = 0 then
      error "release of a slot whose count is zero";
    end;
    tag[s].count := tag[s].count - 1;
    end_use(i, u);
    if op[i].looked = USES & forall v: UseIndex do !op[i].uses[v].held endforall then
      remove_op(i);
    end;
    normalize();
  end;
end;


-- dispatch lookup

-- Dispatch looks up the uses of one operation in order, with no lookup of
-- another operation between them, and the tag unit counts them in groups.
-- The operation in mid-group is therefore the youngest. An operation
-- enters the model with its first lookup, and each use's tile is chosen
-- at its lookup, since nothing sees them earlier.
function dispatching(): OpCount;
begin
  if op_count > 0 then
    if op[op_count-1].looked < USES then
      return op_count - 1;
    end;
  end;
  return op_count;
end;

function lookup_allowed(): boolean;
begin
  return dispatching() < OPS & lookup_ready();
end;

procedure answer_lookup(n: Name; s: Slot);
var
  i: OpIndex;
  u: UseIndex;
begin
  i := dispatching();
  if i = op_count then
    undefine op[i];
    op[i].state := DISPATCH;
    op[i].looked := 0;
    for v: UseIndex do
      op[i].uses[v].held := false;
    end;
    op_count := op_count + 1;
  end;
  u := op[i].looked;
  op[i].uses[u].name := n;
  op[i].uses[u].slot := s;
  op[i].uses[u].held := true;
  op[i].looked := op[i].looked + 1;
  if op[i].looked = USES & op[i].state = DISPATCH then
    op[i].state := WAITING;
  end;
  group := (group + 1) % USES;
end;

ruleset n: Name; s: Slot do
  rule "lookup hit"
    lookup_allowed()
    & tag[s].valid
    & tag[s].name = n
  ==>
  begin
    tag[s].count := tag[s].count + 1;
    answer_lookup(n, s);
  end;
end;

ruleset n: Name; v: Slot do
  rule "lookup miss"
    lookup_allowed()
    & eligible(v)
    & !exists s: Slot do tag[s].valid & tag[s].name = n endexists
  ==>
  var
    spill: boolean;
    old_name: Name;
  begin
    spill := tag[v].valid & tag[v].dirty;
    if spill then
      old_name := tag[v].name;
    else
      old_name := n;
    end;
    tag[v].valid := true;
    tag[v].name := n;
    tag[v].filled := false;
    tag[v].dirty := false;
    tag[v].count := 1;
    tag[v].writes := 0;
    tag[v].spilling := spill;
    if !spill then
      undefine_bank(v);
    end;
    send_transfer(v, spill, old_name, true, n);
    answer_lookup(n, v);
    normalize();
  end;
end;


-- request port and streams

-- Every use must hit, and a read also needs no result outstanding to its
-- slot from an operation accepted earlier.
function use_hits(i: OpIndex; u: UseIndex): boolean;
var
  s: Slot;
begin
  s := op[i].uses[u].slot;
  return tag[s].valid
       & tag[s].name = op[i].uses[u].name
       & tag[s].filled
       & (u = USES-1 | tag[s].writes = 0);
end;

ruleset i: OpIndex do
  rule "request hit"
    i < op_count
    & op[i].state = WAITING
    & older_accepted(i)
    & forall u: UseIndex do use_hits(i, u) endforall
  ==>
  var
    s: Slot;
  begin
    op[i].state := ACCEPTED;
    s := op[i].uses[USES-1].slot;
    tag[s].writes := tag[s].writes + 1;
  end;
end;

-- Streams read in acceptance order, and a result is written after every
-- read of its own operation and of the operations accepted before it.
ruleset i: OpIndex; u: UseIndex do
  rule "read end"
    i < op_count
    & op[i].state = ACCEPTED
    & u < USES-1
    & op[i].uses[u].held
    & forall j: OpIndex do
        j >= i | forall v: UseIndex do v = USES-1 | !op[j].uses[v].held endforall
      endforall
  ==>
  var
    s: Slot;
  begin
    s := op[i].uses[u].slot;
    for r: Row do
      check_newest(bank[s][r], op[i].uses[u].name, 2);
    end;
    tag[s].count := tag[s].count - 1;
    end_use(i, u);
    normalize();
  end;
end;

-- A write needs a free version number. It waits while three versions
-- of its tile are live, until a drain retires the oldest.
rule "write end"
  op_count > 0
  & op[0].state = ACCEPTED
  & forall u: UseIndex do u = USES-1 | !op[0].uses[u].held endforall
  & latest[op[0].uses[USES-1].name] < VERSIONS-1
==>
var
  s: Slot;
  n: Name;
begin
  s := op[0].uses[USES-1].slot;
  n := op[0].uses[USES-1].name;
  if !tag[s].valid | tag[s].name != n | !tag[s].filled then
    error "result written into a slot that no longer holds its tile";
  end;
  latest[n] := latest[n] + 1;
  for r: Row do
    bank[s][r].name := n;
    bank[s][r].version := latest[n];
  end;
  tag[s].dirty := true;
  tag[s].count := tag[s].count - 1;
  tag[s].writes := tag[s].writes - 1;
  remove_op(0);
  normalize();
end;


-- back end: transfers

procedure pop_transfer();
begin
  for k: 0..TRANSFERS-2 do
    transfer_queue[k] := transfer_queue[k+1];
  end;
  undefine transfer_queue[TRANSFERS-1];
  transfer_count := transfer_count - 1;
end;

procedure start_transfer(m: TransferMessage);
begin
  if back[m.slot].phase != IDLE then
    error "transfer for a slot whose previous transfer is still running";
  end;
  undefine back[m.slot];
  back[m.slot].fill := m.fill;
  if m.fill then
    back[m.slot].fill_name := m.fill_name;
  end;
end;

rule "accept fill transfer"
  transfer_count > 0 & !transfer_queue[0].spill
==>
var
  m: TransferMessage;
begin
  m := transfer_queue[0];
  pop_transfer();
  start_transfer(m);
  if !m.fill then
    error "transfer with neither spill nor fill";
  end;
  back[m.slot].phase := FILL_START;
end;

-- The entry is reserved under the spilled tile's name as the transfer
-- is accepted, before any later lookup can miss on that tile.
ruleset e: Entry do
  rule "accept spill transfer"
    transfer_count > 0 & transfer_queue[0].spill & buffer[e].state = FREE
  ==>
  var
    m: TransferMessage;
  begin
    m := transfer_queue[0];
    pop_transfer();
    start_transfer(m);
    buffer[e].state := SPILLING;
    buffer[e].name := m.spill_name;
    buffer[e].written := 0;
    buffer[e].readers := 0;
    drain_order[drain_count] := e;
    drain_count := drain_count + 1;
    back[m.slot].phase := SPILL;
    back[m.slot].spill_name := m.spill_name;
    back[m.slot].spill_entry := e;
    back[m.slot].spill_row := 0;
  end;
end;

rule "spill without a free entry"
  transfer_count > 0 & transfer_queue[0].spill & !exists e: Entry do buffer[e].state = FREE endexists
==>
begin
  error "spill with no free writeback entry";
end;

ruleset s: Slot do
  rule "spill row"
    back[s].phase = SPILL
  ==>
  var
    e: Entry;
    r: Row;
  begin
    e := back[s].spill_entry;
    r := back[s].spill_row;
    check_newest(bank[s][r], back[s].spill_name, 1);
    buffer[e].rows[r] := bank[s][r];
    buffer[e].written := buffer[e].written + 1;
    back[s].spill_row := back[s].spill_row + 1;
    if back[s].spill_row = ROWS then
      buffer[e].state := FULL;
      front_spill_done(s);
      if back[s].fill then
        undefine_bank(s);
        back[s].phase := FILL_START;
      else
        undefine back[s];
        back[s].phase := IDLE;
      end;
    end;
    normalize();
  end;
end;

-- The fill forwards from the newest entry holding its tile, else asks L2.
ruleset s: Slot do
  rule "fill start"
    back[s].phase = FILL_START
  ==>
  var
    found: boolean;
    e: Entry;
  begin
    found := false;
    for k: Position do
      if k < drain_count then
        if buffer[drain_order[k]].name = back[s].fill_name then
          e := drain_order[k];
          found := true;
        end;
      end;
    end;
    for k: Entry do
      if buffer[k].state = DRAINED & !found then
        if buffer[k].name = back[s].fill_name then
          e := k;
          found := true;
        end;
      end;
    end;
    if found then
      buffer[e].readers := buffer[e].readers + 1;
      back[s].fill_entry := e;
      back[s].fill_row := 0;
      back[s].phase := FILL_FORWARD;
    elsif l2_count < L2_REQUESTS then
      l2_queue[l2_count].slot := s;
      l2_queue[l2_count].name := back[s].fill_name;
      l2_queue[l2_count].version := l2[back[s].fill_name];
      l2_count := l2_count + 1;
      back[s].fill_row := 0;
      back[s].phase := FILL_L2;
    end;
  end;
end;

-- A forward waits until the entry's spill has written every row.
ruleset s: Slot do
  rule "forward row"
    back[s].phase = FILL_FORWARD
    & buffer[back[s].fill_entry].state != SPILLING
  ==>
  var
    e: Entry;
    r: Row;
    n: Name;
  begin
    e := back[s].fill_entry;
    r := back[s].fill_row;
    n := back[s].fill_name;
    check_newest(buffer[e].rows[r], n, 0);
    bank[s][r] := buffer[e].rows[r];
    back[s].fill_row := back[s].fill_row + 1;
    if back[s].fill_row = ROWS then
      buffer[e].readers := buffer[e].readers - 1;
      if buffer[e].state = DRAINED & buffer[e].readers = 0 then
        free_entry(e);
      end;
      front_fill_done(s, n);
      undefine back[s];
      back[s].phase := IDLE;
    end;
    normalize();
  end;
end;


-- L2

-- L2 answers requests in order with the tile as it stood at the request.
rule "L2 fill"
  l2_count > 0
==>
var
  q: L2Request;
begin
  q := l2_queue[0];
  for k: 0..L2_REQUESTS-2 do
    l2_queue[k] := l2_queue[k+1];
  end;
  undefine l2_queue[L2_REQUESTS-1];
  l2_count := l2_count - 1;

  if back[q.slot].phase != FILL_L2 then
    error "L2 fill data for a slot that is not waiting for it";
  end;
  if back[q.slot].fill_name != q.name then
    error "L2 fill data of another tile";
  end;
  if q.version != latest[q.name] then
    error "fill from L2 returned a stale copy";
  end;
  for r: Row do
    bank[q.slot][r].name := q.name;
    bank[q.slot][r].version := q.version;
  end;
  front_fill_done(q.slot, q.name);
  undefine back[q.slot];
  back[q.slot].phase := IDLE;
  normalize();
end;

-- Entries drain whole, oldest spill first.
rule "drain"
  drain_count > 0
  & buffer[drain_order[0]].state = FULL
==>
var
  e: Entry;
  n: Name;
begin
  e := drain_order[0];
  n := buffer[e].name;
  for r: Row do
    if buffer[e].rows[r].version != buffer[e].rows[0].version then
      error "writeback entry holds rows of two versions";
    end;
  end;
  if buffer[e].rows[0].version < l2[n] then
    error "drain put an older copy over a newer one in L2";
  end;
  l2[n] := buffer[e].rows[0].version;
  for k: Position do
    if k + 1 < drain_count then
      drain_order[k] := drain_order[k+1];
    end;
  end;
  undefine drain_order[ENTRIES-1];
  drain_count := drain_count - 1;
  if buffer[e].readers = 0 then
    free_entry(e);
  else
    buffer[e].state := DRAINED;
  end;
  normalize();
end;


-- flush sequence

-- The flush waits for the open group of lookups to end, and for the back
-- end to go idle as well, so that no fill is still running into a slot
-- that the flush invalidates.
rule "flush wait"
  mode = FLUSH_WAIT & group = 0 & counts_zero() & back_idle()
==>
begin
  mode := FLUSH_WRITE;
end;

ruleset s: Slot do
  rule "flush writeback"
    mode = FLUSH_WRITE & tag[s].valid & tag[s].dirty & wb_free()
  ==>
  begin
    tag[s].dirty := false;
    tag[s].spilling := true;
    send_transfer(s, true, tag[s].name, false, tag[s].name);
  end;
end;

rule "flush writes sent"
  mode = FLUSH_WRITE & forall s: Slot do !tag[s].dirty endforall
==>
begin
  mode := FLUSH_DRAIN;
end;

rule "flush invalidate"
  mode = FLUSH_DRAIN
  & buffer_empty()
  & forall s: Slot do !tag[s].spilling endforall
==>
begin
  for s: Slot do
    if tag[s].count != 0 | tag[s].writes != 0 then
      error "flush invalidated a slot that is still in use";
    end;
    undefine tag[s];
    tag[s].valid := false;
    tag[s].filled := false;
    tag[s].dirty := false;
    tag[s].count := 0;
    tag[s].writes := 0;
    tag[s].spilling := false;
    undefine_bank(s);
  end;
  for n: Name do
    if l2[n] != latest[n] then
      error "flush finished with a tile whose newest copy is not in L2";
    end;
  end;
  if enable then
    mode := RUNNING;
  else
    mode := STOPPED;
  end;
  normalize();
end;


-- ownership

invariant "one slot per tile"
  forall s1: Slot do forall s2: Slot do
    s1 = s2 | !tag[s1].valid | !tag[s2].valid | tag[s1].name != tag[s2].name
  endforall endforall;

function uses_of(s: Slot): Count;
var
  uses: Count;
begin
  uses := 0;
  for i: OpIndex do
    if i < op_count then
      for u: UseIndex do
        if op[i].uses[u].held & op[i].uses[u].slot = s then
          uses := uses + 1;
        end;
      end;
    end;
  end;
  return uses;
end;

invariant "count equals pending uses"
  forall s: Slot do tag[s].count = uses_of(s) endforall;

invariant "no slot reused while a use is pending"
  forall i: OpIndex do forall u: UseIndex do
    i >= op_count
    | !op[i].uses[u].held
    | (tag[op[i].uses[u].slot].valid & tag[op[i].uses[u].slot].name = op[i].uses[u].name)
  endforall endforall;

function writes_of(s: Slot): OpCount;
var
  writes: OpCount;
begin
  writes := 0;
  for i: OpIndex do
    if i < op_count then
      if op[i].state = ACCEPTED & op[i].uses[USES-1].held & op[i].uses[USES-1].slot = s then
        writes := writes + 1;
      end;
    end;
  end;
  return writes;
end;

invariant "write outstanding equals accepted writes"
  forall s: Slot do tag[s].writes = writes_of(s) endforall;

-- lookups of the operation in mid-group
function open_lookups(): UseCount;
var
  looked: UseCount;
begin
  looked := 0;
  for i: OpIndex do
    if i < op_count then
      if op[i].looked > 0 & op[i].looked < USES then
        looked := op[i].looked;
      end;
    end;
  end;
  return looked;
end;

invariant "tag unit and dispatch agree on the open group"
  group = open_lookups();

invariant "stopped cache holds nothing"
  mode != STOPPED
  | (forall s: Slot do !tag[s].valid endforall & buffer_empty() & back_idle());


-- deadlock

liveness "cache can always drain"
  op_count = 0 & back_idle() & buffer_empty() & mode != FLUSH_WAIT & mode != FLUSH_WRITE & mode != FLUSH_DRAIN;


-- collisions that the group rule must meet

cover "flush waits for an open group"
  mode = FLUSH_WAIT & group != 0;

cover "squashed operation in mid-group"
  exists i: OpIndex do
    i < op_count & op[i].state = SQUASHED & op[i].looked < USES
  endexists;
