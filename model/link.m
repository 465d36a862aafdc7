-- Gypsum-QM link protocol between a requester die and the owner of its queue

const
  REQUESTER: 0;
  OWNER: 1;

  FIFO_DEPTH: 2;        -- receive FIFO entries, also the credit grant
  LANE_DEPTH: 1;        -- messages in a transmit FIFO and on the wire, plus one acknowledging INIT
  CELLS: 3;             -- two cells and the placeholder
  IDS: 2;
  THRESH: 2;
  DEPTH_MAX: 3;         -- a saturated depth, the ledger's 0xFFFF
  CREDIT_MOD: 4;

  -- A link in SYNC reads and drops what its receive FIFO holds until an INIT
  -- with ack 1 arrives. With false, nothing is read in SYNC, the rule as first
  -- written, and the checker finds the stale-message trace.
  DISCARD_IN_SYNC: true;

  -- The run is cut down to this many admissions and mid-traffic resets, since
  -- unbounded traffic and resets run far past five minutes. Two resets let an
  -- epoch return to its first value.
  ADMITS: 2;
  RESETS: 2;

type
  die_t: 0..1;
  ptr_t: scalarset(CELLS);
  id_t: scalarset(IDS);
  epoch_t: scalarset(2);    -- only equality of epochs matters
  credit_t: 0..CREDIT_MOD-1;
  depth_t: 0..DEPTH_MAX;
  wait_t: 0..IDS;
  fifo_fill_t: 0..FIFO_DEPTH;
  lane_fill_t: 0..LANE_DEPTH+1;
  list_fill_t: 0..CELLS-1;
  queue_fill_t: 0..IDS;
  mask_t: array [ptr_t] of boolean;

  link_state_t: enum {DOWN, SYNC, UP};
  kind_t: enum {INIT, TOKEN, CONFIRM, DEPTH, CREDIT};
  cell_state_t: enum {PENDING, VALID, SKIP};
  token_state_t: enum {QUEUED, SENT};
  result_state_t: enum {CHECKING, DONE};
  op_kind_t: enum {CHECK, WRITE};

  -- Fields that a message does not use stay undefined.
  message_t: record
    kind: kind_t;
    credit: credit_t;
    flag: boolean;          -- INIT ack, CONFIRM accept
    epoch: epoch_t;         -- TOKEN, CONFIRM
    id: id_t;               -- TOKEN, CONFIRM
    cell: ptr_t;            -- ghost: the requester cell of a TOKEN or CONFIRM
    depth: depth_t;         -- DEPTH
  end;

  -- The first old messages were in flight when the receiver went down.
  lane_t: record
    fill: lane_fill_t;
    old: lane_fill_t;
    slot: array [0..LANE_DEPTH] of message_t;
  end;

  fifo_t: record
    fill: fifo_fill_t;
    slot: array [0..FIFO_DEPTH-1] of message_t;
  end;

  link_t: record
    core_reset: boolean;
    rx_reset: boolean;
    tx_reset: boolean;
    state: link_state_t;
    seen: boolean;
    epoch: epoch_t;
    sent: credit_t;           -- messages that took a credit since UP
    taken: credit_t;          -- receive-FIFO entries read since SYNC
    peer_count: credit_t;     -- the partner's count, kept by the receive lane
    fifo: fifo_t;
  end;

  -- waits is the admitted count less the sent count when the depth was read,
  -- stepped down as TOKENs leave. The report may leave at zero.
  report_t: record
    depth: depth_t;
    waits: wait_t;
    counted: mask_t;          -- ghost: the cells that the depth counts
  end;

  token_t: record
    state: token_state_t;
    cell: ptr_t;
    epoch: epoch_t;
  end;

  requester_t: record
    pool: mask_t;
    place: ptr_t;                         -- undefined while the queue is empty
    list_fill: list_fill_t;
    list: array [0..CELLS-2] of ptr_t;
    cell_state: array [ptr_t] of cell_state_t;
    local: depth_t;
    owner_shadow: depth_t;
    token: array [id_t] of token_t;       -- undefined while free
    queue_fill: queue_fill_t;
    queue: array [0..IDS-1] of id_t;      -- unsent TOKENs, oldest first
    refresh: report_t;                    -- undefined while none is due
  end;

  op_t: record
    kind: op_kind_t;
    id: id_t;
    epoch: epoch_t;
    cell: ptr_t;
    depth: depth_t;
  end;

  result_t: record
    state: result_state_t;
    accept: boolean;
    epoch: epoch_t;
    cell: ptr_t;
  end;

  -- The owner's own cells of the queue are left out: its local depth is 0.
  owner_t: record
    shadow: depth_t;
    op: op_t;                             -- the ledger's link queue, one entry
    result: array [id_t] of result_t;     -- undefined while empty
    report: boolean;                      -- a refresh report is due
  end;

var
  link: array [die_t] of link_t;
  lane: array [die_t] of lane_t;          -- lane[d] carries die d's messages
  req: requester_t;
  own: owner_t;
  calm: boolean;                          -- no more resets from here on
  admits_left: 0..ADMITS;
  resets_left: 0..RESETS;

-- Helpers

function rx_running(d: die_t): boolean;
begin
  return !link[d].core_reset & !link[d].rx_reset;
end;

function tx_running(d: die_t): boolean;
begin
  return !link[d].core_reset & !link[d].tx_reset;
end;

function credit_ok(d: die_t): boolean;
begin
  return (link[d].sent + CREDIT_MOD - link[d].peer_count) % CREDIT_MOD < FIFO_DEPTH;
end;

function in_list(p: ptr_t): boolean;
begin
  for i: 0..CELLS-2 do
    if i < req.list_fill & req.list[i] = p then
      return true;
    end;
  end;
  return false;
end;

function counted_now(p: ptr_t): boolean;
begin
  return in_list(p) & req.cell_state[p] != SKIP;
end;

function live_count(): 0..CELLS;
var
  total: 0..CELLS;
begin
  total := 0;
  for p: ptr_t do
    if counted_now(p) then
      total := total + 1;
    end;
  end;
  return total;
end;

function popcount(mask: mask_t): 0..CELLS;
var
  total: 0..CELLS;
begin
  total := 0;
  for p: ptr_t do
    if mask[p] then
      total := total + 1;
    end;
  end;
  return total;
end;

function lane_has_init(d: die_t): boolean;
begin
  for i: 0..LANE_DEPTH do
    if i < lane[d].fill & lane[d].slot[i].kind = INIT then
      return true;
    end;
  end;
  return false;
end;

function confirm_due(): boolean;
begin
  return exists i: id_t do
    !isundefined(own.result[i].state) & own.result[i].state = DONE
  end;
end;

function any_reset(): boolean;
begin
  return exists d: die_t do
    link[d].core_reset | link[d].rx_reset | link[d].tx_reset
  end;
end;

function message(kind: kind_t; credit: credit_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.credit := credit;
  return m;
end;

-- Only differences of the credit counts matter while both links are UP and
-- no INIT is on a lane, so the counts of each direction are then shifted to
-- make the reader's count 0. This keeps one state for each set of
-- differences and changes no behaviour.
procedure normalize();
var
  shift: credit_t;
begin
  if link[REQUESTER].state = UP & link[OWNER].state = UP
     & !lane_has_init(REQUESTER) & !lane_has_init(OWNER) then
    for d: die_t do
      shift := link[1 - d].taken;
      link[1 - d].taken := 0;
      link[d].sent := (link[d].sent + CREDIT_MOD - shift) % CREDIT_MOD;
      link[d].peer_count := (link[d].peer_count + CREDIT_MOD - shift) % CREDIT_MOD;
      for i: lane_fill_t do
        if i < lane[1 - d].fill then
          lane[1 - d].slot[i].credit := (lane[1 - d].slot[i].credit + CREDIT_MOD - shift) % CREDIT_MOD;
        end;
      end;
    end;
  end;
end;

-- Lanes and FIFOs

procedure send(d: die_t; m: message_t);
begin
  assert lane[d].fill <= LANE_DEPTH "lane overflow";
  lane[d].slot[lane[d].fill] := m;
  lane[d].fill := lane[d].fill + 1;
end;

procedure send_counted(d: die_t; m: message_t);
begin
  send(d, m);
  link[d].sent := (link[d].sent + 1) % CREDIT_MOD;
end;

procedure lane_pop(d: die_t);
begin
  for i: 0..LANE_DEPTH-1 do
    lane[d].slot[i] := lane[d].slot[i + 1];
  end;
  undefine lane[d].slot[LANE_DEPTH];
  lane[d].fill := lane[d].fill - 1;
  if lane[d].old > 0 then
    lane[d].old := lane[d].old - 1;
  end;
end;

-- A transmit FIFO reset loses what has not yet left the die.
procedure lane_keep(d: die_t; keep: lane_fill_t);
begin
  for i: 0..LANE_DEPTH do
    if i >= keep then
      undefine lane[d].slot[i];
    end;
  end;
  lane[d].fill := keep;
  if lane[d].old > keep then
    lane[d].old := keep;
  end;
end;

procedure fifo_pop(d: die_t);
begin
  for i: 0..FIFO_DEPTH-2 do
    link[d].fifo.slot[i] := link[d].fifo.slot[i + 1];
  end;
  undefine link[d].fifo.slot[FIFO_DEPTH - 1];
  link[d].fifo.fill := link[d].fifo.fill - 1;
end;

-- The receive lane and its FIFO when the FIFO resets as a unit
procedure fifo_clear(d: die_t);
begin
  undefine link[d].fifo.slot;
  link[d].fifo.fill := 0;
end;

procedure reset_receive(d: die_t);
begin
  fifo_clear(d);
  link[d].peer_count := 0;
end;

-- Requester cells and reports

-- A cell leaves the local depth, so a report read before no longer counts it
-- as a live cell.
procedure retire(p: ptr_t);
begin
  if !isundefined(req.refresh.depth) then
    req.refresh.counted[p] := false;
  end;
end;

procedure back_out(p: ptr_t);
begin
  req.cell_state[p] := SKIP;
  req.local := req.local - 1;
  retire(p);
end;

procedure list_pop();
begin
  for i: 0..CELLS-3 do
    if i + 1 < req.list_fill then
      req.list[i] := req.list[i + 1];
    else
      undefine req.list[i];
    end;
  end;
  undefine req.list[CELLS - 2];
  req.list_fill := req.list_fill - 1;
  if req.list_fill = 0 then
    req.pool[req.place] := true;
    undefine req.place;
  end;
end;

procedure queue_pop();
begin
  for i: 0..IDS-1 do
    if i + 1 < req.queue_fill then
      req.queue[i] := req.queue[i + 1];
    else
      undefine req.queue[i];
    end;
  end;
  req.queue_fill := req.queue_fill - 1;
end;

-- Every outstanding token is rejected locally, without touching the shadow.
procedure purge();
begin
  for i: id_t do
    if !isundefined(req.token[i].state) then
      back_out(req.token[i].cell);
      undefine req.token[i];
    end;
  end;
  undefine req.queue;
  req.queue_fill := 0;
end;

-- Link state

-- The purge outlasts the lane's delay and the time to drain the receive FIFO,
-- so whatever is in flight towards the link or in its FIFO when it goes down
-- is taken and dropped while it is still DOWN.
procedure mark_old(d: die_t);
begin
  lane[1 - d].old := lane[1 - d].fill;
  fifo_clear(d);
end;

procedure enter_down(d: die_t);
var
  next_epoch: epoch_t;
begin
  if link[d].state != DOWN then
    mark_old(d);
    link[d].state := DOWN;
    -- The owner sends no tokens here, so only the requester's epoch is kept.
    if d = REQUESTER then
      for e: epoch_t do
        if isundefined(link[d].epoch) | e != link[d].epoch then
          next_epoch := e;
        end;
      end;
      link[d].epoch := next_epoch;
    end;
    link[d].seen := false;
    link[d].sent := 0;
    link[d].taken := 0;
    link[d].peer_count := 0;
    if d = REQUESTER then
      purge();
      undefine req.refresh;
    else
      undefine own.result;
      own.report := false;
    end;
  end;
end;

procedure reset_requester();
begin
  for p: ptr_t do
    req.pool[p] := true;
  end;
  undefine req.place;
  req.list_fill := 0;
  undefine req.list;
  undefine req.cell_state;
  req.local := 0;
  req.owner_shadow := 0;
  undefine req.token;
  req.queue_fill := 0;
  undefine req.queue;
  undefine req.refresh;
end;

procedure reset_owner();
begin
  own.shadow := 0;
  undefine own.op;
  undefine own.result;
  own.report := false;
end;

procedure reset_core(d: die_t);
begin
  mark_old(d);
  link[d].state := DOWN;
  link[d].seen := false;
  undefine link[d].epoch;
  link[d].sent := 0;
  link[d].taken := 0;
  if d = REQUESTER then
    reset_requester();
  else
    reset_owner();
  end;
end;

startstate
begin
  undefine req;
  undefine own;
  for d: die_t do
    lane[d].fill := 0;
    lane[d].old := 0;
    undefine lane[d].slot;
    link[d].core_reset := true;
    link[d].rx_reset := true;
    link[d].tx_reset := true;
    reset_receive(d);
  end;
  for d: die_t do
    reset_core(d);
  end;
  calm := false;
  admits_left := ADMITS;
  resets_left := RESETS;
end;

-- Resets of each domain. After start-up one reset at a time is asserted, at
-- any point until calm.

ruleset d: die_t do

  rule "receive reset asserted"
    !calm & !any_reset() & resets_left > 0 & d = REQUESTER
  ==>
  begin
    link[d].rx_reset := true;
    resets_left := resets_left - 1;
    reset_receive(d);
    if !link[d].core_reset then
      enter_down(d);
    end;
  end;

  ruleset keep: lane_fill_t do
    rule "transmit reset asserted"
      !calm & !any_reset() & resets_left > 0 & d = REQUESTER & keep <= lane[d].fill
    ==>
    begin
      link[d].tx_reset := true;
      resets_left := resets_left - 1;
      lane_keep(d, keep);
      if !link[d].core_reset then
        enter_down(d);
      end;
    end;

    rule "core reset asserted"
      !calm & !any_reset() & resets_left > 0 & keep <= lane[d].fill
    ==>
    begin
      link[d].core_reset := true;
      resets_left := resets_left - 1;
      lane_keep(d, keep);
      reset_receive(d);
      reset_core(d);
    end;
  end;

  rule "receive reset released"
    link[d].rx_reset
  ==>
  begin
    link[d].rx_reset := false;
  end;

  rule "transmit reset released"
    link[d].tx_reset
  ==>
  begin
    link[d].tx_reset := false;
  end;

  rule "core reset released"
    link[d].core_reset
  ==>
  begin
    link[d].core_reset := false;
  end;

end;

rule "calm from here on"
  !calm
==>
begin
  calm := true;
end;

-- Link start

ruleset d: die_t do

  -- DOWN lasts longer than a round trip on the lanes: the INITs that the
  -- link sent before and the partner's replies to them have all arrived.
  -- The first INIT of a SYNC period leaves at once, so the partner hears an
  -- INIT with ack 0 from every restart.
  rule "leave DOWN"
    link[d].state = DOWN & rx_running(d) & tx_running(d)
    & lane[1 - d].old = 0 & !lane_has_init(d) & !lane_has_init(1 - d)
    & (d = REQUESTER | isundefined(own.op.kind))
    & lane[d].fill < LANE_DEPTH
  ==>
  var
    m: message_t;
  begin
    if d = REQUESTER & isundefined(link[d].epoch) then
      for e: epoch_t do
        link[d].epoch := e;
      end;
    end;
    link[d].state := SYNC;
    m := message(INIT, 0);
    m.flag := false;
    send(d, m);
  end;

  -- INITs are 32 cycles apart, longer than a lane takes to deliver one.
  rule "send INIT in SYNC"
    link[d].state = SYNC & tx_running(d) & lane[d].fill < LANE_DEPTH
    & !lane_has_init(d)
  ==>
  var
    m: message_t;
  begin
    m := message(INIT, link[d].taken);
    m.flag := link[d].seen;
    send(d, m);
  end;

end;

-- An INIT reaches the core side after every message ahead of it on the lane
-- and before any behind it, since INITs are at least eight cycles apart and a
-- link sends nothing else for eight cycles after its acknowledging INIT.
procedure take_init(d: die_t; ack: boolean);
var
  m: message_t;
begin
  switch link[d].state
  case DOWN:
  case SYNC:
    link[d].seen := true;
    if ack then
      -- The acknowledging INIT is the next message; while it waits, an INIT
      -- with ack 0 would find the link UP and take it down again.
      m := message(INIT, link[d].taken);
      m.flag := true;
      send(d, m);
      link[d].state := UP;
      link[d].seen := false;
      link[d].sent := 0;
      link[d].peer_count := 0;
    end;
  case UP:
    if !ack then
      enter_down(d);
    end;
  endswitch;
end;

-- Receive lanes. INIT and CREDIT stay out of the FIFO.

ruleset source: die_t do

  rule "receive a message"
    lane[source].fill > 0
  ==>
  var
    m: message_t;
    d: die_t;
    old: boolean;
  begin
    m := lane[source].slot[0];
    d := 1 - source;
    old := lane[source].old > 0;
    lane_pop(source);
    if rx_running(d) & !old then
      -- The partner's count matters only in UP, which starts at an INIT that
      -- sets it to 0, so it is not followed in the other states.
      if link[d].state = UP then
        link[d].peer_count := m.credit;
      end;
      switch m.kind
      case INIT:
        assert m.credit = 0 "INIT with a credit count";
        take_init(d, m.flag);
      case CREDIT:
      else
        -- The read side drops messages at the core rate while DOWN, and while
        -- SYNC with the fix, faster than the lane delivers them.
        if link[d].state = DOWN | (DISCARD_IN_SYNC & link[d].state = SYNC) then
          return;
        end;
        assert link[d].fifo.fill < FIFO_DEPTH "receive FIFO overflow";
        undefine m.credit;
        link[d].fifo.slot[link[d].fifo.fill] := m;
        link[d].fifo.fill := link[d].fifo.fill + 1;
      endswitch;
    end;
    normalize();
  end;

end;

-- Receive FIFO read side

rule "requester takes a message"
  link[REQUESTER].fifo.fill > 0 & rx_running(REQUESTER)
  & link[REQUESTER].state = UP
==>
var
  m: message_t;
begin
  m := link[REQUESTER].fifo.slot[0];
  fifo_pop(REQUESTER);
  link[REQUESTER].taken := (link[REQUESTER].taken + 1) % CREDIT_MOD;
  switch m.kind
  case CONFIRM:
    -- A result of an old epoch is dropped and counted as a protocol error.
    if m.epoch = link[REQUESTER].epoch then
      assert !isundefined(req.token[m.id].state) & req.token[m.id].state = SENT
        "CONFIRM that no token waits for";
      assert req.token[m.id].epoch = m.epoch & req.token[m.id].cell = m.cell
        "CONFIRM for another cell";
      if m.flag then
        req.cell_state[m.cell] := VALID;
      else
        back_out(m.cell);
        req.owner_shadow := DEPTH_MAX;
      end;
      undefine req.token[m.id];
    end;
  case DEPTH:
    req.owner_shadow := m.depth;
  else
    error "unexpected message at the requester";
  endswitch;
  normalize();
end;

rule "owner takes a message"
  link[OWNER].fifo.fill > 0 & rx_running(OWNER)
  & link[OWNER].state = UP & isundefined(own.op.kind)
==>
var
  m: message_t;
begin
  m := link[OWNER].fifo.slot[0];
  fifo_pop(OWNER);
  link[OWNER].taken := (link[OWNER].taken + 1) % CREDIT_MOD;
  switch m.kind
  case TOKEN:
    assert isundefined(own.result[m.id].state) "TOKEN for an id whose result is pending";
    own.result[m.id].state := CHECKING;
    own.op.kind := CHECK;
    own.op.id := m.id;
    own.op.epoch := m.epoch;
    own.op.cell := m.cell;
  case DEPTH:
    own.op.kind := WRITE;
    own.op.depth := m.depth;
  else
    error "unexpected message at the owner";
  endswitch;
  normalize();
end;

-- Owner ledger: a token check or depth write, in arrival order

rule "owner ledger operation"
  !isundefined(own.op.kind) & !link[OWNER].core_reset
==>
var
  accept: boolean;
begin
  if own.op.kind = CHECK then
    accept := own.shadow + 1 <= THRESH;
    if accept then
      own.shadow := own.shadow + 1;
    end;
    if link[OWNER].state = UP & !isundefined(own.result[own.op.id].state) then
      own.result[own.op.id].state := DONE;
      own.result[own.op.id].accept := accept;
      own.result[own.op.id].epoch := own.op.epoch;
      own.result[own.op.id].cell := own.op.cell;
    end;
  else
    own.shadow := own.op.depth;
  end;
  undefine own.op;
end;

-- The owner's refresh report is read only while the requester's shadow is
-- saturated by a reject, the one time that its value matters here.
rule "owner refresh read"
  link[OWNER].state = UP & !own.report & req.owner_shadow = DEPTH_MAX
==>
begin
  own.report := true;
end;

-- Owner transmit: CONFIRM, then DEPTH, then CREDIT

ruleset i: id_t do
  rule "owner sends CONFIRM"
    link[OWNER].state = UP & tx_running(OWNER) & lane[OWNER].fill < LANE_DEPTH
    & credit_ok(OWNER)
    & !isundefined(own.result[i].state) & own.result[i].state = DONE
  ==>
  var
    m: message_t;
  begin
    m := message(CONFIRM, link[OWNER].taken);
    m.epoch := own.result[i].epoch;
    m.flag := own.result[i].accept;
    m.id := i;
    m.cell := own.result[i].cell;
    send_counted(OWNER, m);
    undefine own.result[i];
    normalize();
  end;
end;

-- A CREDIT goes out only into an empty lane, which is enough to return every
-- count and keeps the lanes from filling with CREDITs.
rule "owner sends DEPTH or CREDIT"
  link[OWNER].state = UP & tx_running(OWNER) & lane[OWNER].fill < LANE_DEPTH
  & !(credit_ok(OWNER) & confirm_due())
  & (lane[OWNER].fill = 0 | (credit_ok(OWNER) & own.report))
==>
var
  m: message_t;
begin
  if credit_ok(OWNER) & own.report then
    m := message(DEPTH, link[OWNER].taken);
    m.depth := 0;
    own.report := false;
    send_counted(OWNER, m);
  else
    send(OWNER, message(CREDIT, link[OWNER].taken));
  end;
  normalize();
end;

-- Requester cells

ruleset first: ptr_t; next: ptr_t; id: id_t do
  rule "requester admits a cell"
    link[REQUESTER].state = UP & !link[REQUESTER].core_reset
    & isundefined(req.token[id].state)
    & req.pool[next]
    & (req.list_fill = 0 ? (req.pool[first] & first != next) : first = req.place)
    & req.local + req.owner_shadow + 1 <= THRESH & admits_left > 0
  ==>
  begin
    req.pool[first] := false;
    req.pool[next] := false;
    req.place := next;
    req.list[req.list_fill] := first;
    req.list_fill := req.list_fill + 1;
    req.cell_state[first] := PENDING;
    req.token[id].state := QUEUED;
    req.token[id].cell := first;
    req.token[id].epoch := link[REQUESTER].epoch;
    req.queue[req.queue_fill] := id;
    req.queue_fill := req.queue_fill + 1;
    req.local := req.local + 1;
    admits_left := admits_left - 1;
  end;
end;

-- The scheduler reads a dequeued cell and returns it to the pool at once.
rule "requester dequeues a VALID cell"
  !link[REQUESTER].core_reset & req.list_fill > 0
  & req.cell_state[req.list[0]] = VALID
==>
var
  cell: ptr_t;
begin
  cell := req.list[0];
  undefine req.cell_state[cell];
  list_pop();
  req.pool[cell] := true;
  req.local := req.local - 1;
  retire(cell);
end;

rule "requester walks a SKIP cell"
  !link[REQUESTER].core_reset & req.list_fill > 0
  & req.cell_state[req.list[0]] = SKIP
==>
var
  cell: ptr_t;
begin
  cell := req.list[0];
  undefine req.cell_state[cell];
  list_pop();
  req.pool[cell] := true;
end;

-- Requester reports. Every report comes from the refresh walk, which reads the
-- depth at any time in UP with the admitted count. A window report obeys the
-- same rule with a lower priority.

-- A read is taken only when its report can meet a queued TOKEN or carries news
-- for the owner; any other report would write the shadow with its own value.
rule "requester refresh read"
  link[REQUESTER].state = UP & isundefined(req.refresh.depth)
  & (req.queue_fill > 0 | own.shadow != req.local)
==>
begin
  req.refresh.depth := req.local;
  req.refresh.waits := req.queue_fill;
  for p: ptr_t do
    req.refresh.counted[p] := counted_now(p);
  end;
end;

-- Requester transmit: the refresh slot, then TOKEN, then CREDIT

rule "requester sends the refresh report"
  link[REQUESTER].state = UP & tx_running(REQUESTER)
  & lane[REQUESTER].fill < LANE_DEPTH & credit_ok(REQUESTER)
  & !isundefined(req.refresh.depth) & req.refresh.waits = 0
==>
var
  m: message_t;
begin
  for i: 0..IDS-1 do
    if i < req.queue_fill then
      assert !req.refresh.counted[req.token[req.queue[i]].cell]
        "DEPTH ahead of the TOKEN of a cell that it counts";
    end;
  end;
  m := message(DEPTH, link[REQUESTER].taken);
  m.depth := req.refresh.depth;
  send_counted(REQUESTER, m);
  undefine req.refresh;
  normalize();
end;

rule "requester sends TOKEN or CREDIT"
  link[REQUESTER].state = UP & tx_running(REQUESTER)
  & lane[REQUESTER].fill < LANE_DEPTH
  & (lane[REQUESTER].fill = 0 | (credit_ok(REQUESTER) & req.queue_fill > 0))
==>
var
  m: message_t;
  id: id_t;
begin
  if credit_ok(REQUESTER) & req.queue_fill > 0 then
    id := req.queue[0];
    queue_pop();
    m := message(TOKEN, link[REQUESTER].taken);
    m.epoch := req.token[id].epoch;
    m.id := id;
    m.cell := req.token[id].cell;
    req.token[id].state := SENT;
    if !isundefined(req.refresh.depth) & req.refresh.waits > 0 then
      req.refresh.waits := req.refresh.waits - 1;
    end;
    send_counted(REQUESTER, m);
  else
    send(REQUESTER, message(CREDIT, link[REQUESTER].taken));
  end;
  normalize();
end;

-- Cell ownership

invariant "every pointer in exactly one place"
  forall p: ptr_t do
    (req.pool[p] ? 1 : 0)
    + ((!isundefined(req.place) & req.place = p) ? 1 : 0)
    + (in_list(p) ? 1 : 0) = 1
  end;

invariant "a PENDING cell has exactly one token"
  (forall p: ptr_t do
     (in_list(p) & req.cell_state[p] = PENDING)
     = (exists i: id_t do
          !isundefined(req.token[i].state) & req.token[i].cell = p
        end)
   end)
  & (forall i: id_t do
       forall j: id_t do
         i = j | isundefined(req.token[i].state) | isundefined(req.token[j].state)
         | req.token[i].cell != req.token[j].cell
       end
     end);

invariant "the placeholder exactly while the queue holds cells"
  isundefined(req.place) = (req.list_fill = 0);

invariant "queued tokens are in the token queue"
  forall i: id_t do
    (!isundefined(req.token[i].state) & req.token[i].state = QUEUED)
    = (exists j: 0..IDS-1 do j < req.queue_fill & req.queue[j] = i end)
  end;

-- Depth accounting

invariant "local depth counts the PENDING and VALID cells"
  req.local = live_count();

invariant "a report counts no more live cells than its depth"
  isundefined(req.refresh.depth) | popcount(req.refresh.counted) <= req.refresh.depth;

-- Progress once resets stop: both links come up, every token is answered, the
-- lanes carry only CREDITs and each shadow equals the partner's local depth.

function settled(): boolean;
begin
  return link[REQUESTER].state = UP & link[OWNER].state = UP
    & (forall i: id_t do isundefined(req.token[i].state) end)
    & link[REQUESTER].fifo.fill = 0 & link[OWNER].fifo.fill = 0
    & isundefined(own.op.kind)
    & (forall i: id_t do isundefined(own.result[i].state) end)
    & (forall i: 0..LANE_DEPTH do
         i >= lane[REQUESTER].fill | lane[REQUESTER].slot[i].kind = CREDIT
       end)
    & (forall i: 0..LANE_DEPTH do
         i >= lane[OWNER].fill | lane[OWNER].slot[i].kind = CREDIT
       end)
    & own.shadow = req.local & req.owner_shadow = 0;
end;

liveness "the link settles once resets stop"
  !calm | settled();
