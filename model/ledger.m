-- Ledger bank pipeline of Gypsum-QM, one bank, cycle by cycle

const
  DEPTH_MAX: 2;              -- the saturation value, standing for 0xFFFF
  THRESHOLD: 1;              -- THRESH of the one class
  -- A request waits at most AGE_LIMIT cycles that are free, that is without
  -- an admission and without a token check held at its turn. Set
  -- COUNT_ENTRY_WAITS to count every cycle and see the starvation trace.
  AGE_LIMIT: 6;
  COUNT_ENTRY_WAITS: false;
  -- The refresh source doubles the state space and only competes in the
  -- round robin, so it is left out of the default run.
  WITH_REFRESH: false;

  DECREMENT_SOURCE: 0;
  BACKOUT_SOURCE: 1;
  LINK_SOURCE: 2;
  REFRESH_SOURCE: 3;

type
  entry_t: scalarset(2);
  depth_t: 0..DEPTH_MAX;
  kind_t: enum { ADMIT, CHECK, DECREMENT, BACKOUT, WRITE, REFRESH };
  source_t: 0..3;
  age_t: 0..AGE_LIMIT;

  word_t: record
    local: depth_t;
    shadow: depth_t;
  end;

  op_t: record
    kind: kind_t;
    entry: entry_t;
    reject: boolean;           -- back-out
    depth: depth_t;            -- depth write
    ok: boolean;               -- admission: adm_ok of the compute cycle
    watched: boolean;
  end;

  -- A source queue holds one request, and a new one may enter in the cycle
  -- in which the head issues. That gives the bank the same issue sequences
  -- as the two entries with a registered ready of the RTL.
  queue_t: record
    valid: boolean;
    head: op_t;
  end;

var
  rf: array [entry_t] of word_t;
  golden: array [entry_t] of word_t;

  queue: array [source_t] of queue_t;
  pointer: source_t;

  -- adm_next as presented in the last cycle
  announce: record
    valid: boolean;
    entry: entry_t;
  end;

  -- compute stage: the register file output and what the atomic ledger expects
  s1: record
    valid: boolean;
    op: op_t;
    rdata: word_t;
    expect: word_t;
    expect_decision: boolean;
  end;

  -- write stage: first write-back register
  s2: record
    valid: boolean;
    kind: kind_t;
    entry: entry_t;
    value: word_t;
    decision: boolean;
    write_local: boolean;
    write_shadow: boolean;
  end;

  -- second write-back register
  s3: record
    valid: boolean;
    entry: entry_t;
    value: word_t;
  end;

  age: age_t;

-- Depth arithmetic

function increment(d: depth_t): depth_t;
begin
  if d = DEPTH_MAX then
    return d;
  end;
  return d + 1;
end;

function decrement(d: depth_t): depth_t;
begin
  if d = 0 then
    return d;
  end;
  return d - 1;
end;

function fits(w: word_t): boolean;
begin
  return w.local + w.shadow + 1 <= THRESHOLD;
end;

function is_conditional(k: kind_t): boolean;
begin
  return k = ADMIT | k = CHECK;
end;

-- Atomic, in-order ledger

procedure apply(op: op_t; var w: word_t; var decision: boolean);
begin
  decision := false;
  switch op.kind
  case ADMIT:
    decision := fits(w) & op.ok;
    if decision then
      w.local := increment(w.local);
    end;
  case CHECK:
    decision := fits(w);
    if decision then
      w.shadow := increment(w.shadow);
    end;
  case DECREMENT:
    w.local := decrement(w.local);
  case BACKOUT:
    w.local := decrement(w.local);
    if op.reject then
      w.shadow := DEPTH_MAX;
    end;
  case WRITE:
    w.shadow := op.depth;
  case REFRESH:
  end;
end;

-- Queue helpers

function watched_in(s: source_t): boolean;
begin
  return queue[s].valid & queue[s].head.watched;
end;

function watching(): boolean;
begin
  return exists s: source_t do watched_in(s) end;
end;

-- Cells of an entry that a decrement or back-out may still take away
function cells(e: entry_t): 0..DEPTH_MAX;
var
  queued: 0..2;
begin
  queued := 0;
  for s: source_t do
    if s = DECREMENT_SOURCE | s = BACKOUT_SOURCE then
      if queue[s].valid then
        if queue[s].head.entry = e then
          queued := queued + 1;
        end;
      end;
    end;
  end;
  if golden[e].local < queued then
    return 0;
  end;
  return golden[e].local - queued;
end;

procedure pop(s: source_t);
begin
  undefine queue[s].head;
  queue[s].valid := false;
end;

-- Pipeline helpers

-- The word that the write stage writes: a conditional operation adds its
-- registered decision to its field here, one cycle after the compare.
function written(): word_t;
var
  w: word_t;
begin
  w := s2.value;
  if is_conditional(s2.kind) then
    if s2.decision then
      if s2.kind = ADMIT then
        w.local := increment(w.local);
      else
        w.shadow := increment(w.shadow);
      end;
    end;
  end;
  return w;
end;

-- A token check at the head of a queue waits behind an admission or check in
-- the compute stage on its entry, and stays off the entry of adm_next.
function held(op: op_t; next_valid: boolean; next_entry: entry_t): boolean;
begin
  if op.kind != CHECK then
    return false;
  end;
  if s1.valid then
    if is_conditional(s1.op.kind) & s1.op.entry = op.entry then
      cover "a token check waits behind an admission or check on its entry" true;
      return true;
    end;
  end;
  if next_valid & next_entry = op.entry then
    cover "a token check stays off the entry of adm_next" true;
    return true;
  end;
  return false;
end;

-- One core_clk cycle

procedure tick(admission: 0..2; next_valid: boolean; next_entry: entry_t);
var
  forward: word_t;
  summed: word_t;
  result: word_t;
  decision: boolean;
  written_word: word_t;
  issue: boolean;
  issued: op_t;
  granted: boolean;
  source: source_t;
  expect_decision: boolean;
  rdata: word_t;
  waited: boolean;
  watched: boolean;
begin
  -- compute stage
  undefine result;
  undefine decision;
  if s1.valid then
    alias e: s1.op.entry do
      -- The update takes the whole forwarded word, while the sum never takes
      -- a conditional operation's increment, which only happens in s+2.
      forward := s1.rdata;
      summed := s1.rdata;
      if s3.valid then
        if s3.entry = e then
          cover "the second write-back register is forwarded" true;
          forward := s3.value;
          summed := s3.value;
        end;
      end;
      if s2.valid then
        if s2.entry = e then
          cover "the first write-back register is forwarded" true;
          forward := written();
          summed := s2.value;
          assert !(is_conditional(s1.op.kind) & is_conditional(s2.kind))
            "a conditional operation follows another on its entry";
        end;
      end;

      result := forward;
      switch s1.op.kind
      case ADMIT:
        decision := fits(summed) & s1.op.ok;
        result := summed;
      case CHECK:
        decision := fits(summed);
        result := summed;
      case DECREMENT:
        result.local := decrement(forward.local);
      case BACKOUT:
        result.local := decrement(forward.local);
        if s1.op.reject then
          result.shadow := DEPTH_MAX;
        end;
      case WRITE:
        result.shadow := s1.op.depth;
      case REFRESH:
        assert forward.local = s1.expect.local "refresh read returns a stale depth";
      end;

      if s1.op.kind = CHECK & !decision & s1.rdata.shadow = 0 & summed.shadow != 0 then
        cover "a token check is refused on the count of a forwarded check" true;
      end;
      if is_conditional(s1.op.kind) then
        assert decision = s1.expect_decision "decision differs from the atomic ledger";
        if decision then
          if s1.op.kind = ADMIT then
            result.local := increment(result.local);
          else
            result.shadow := increment(result.shadow);
          end;
        end;
        assert result = s1.expect "conditional update differs from the atomic ledger";
        result := summed;
      else
        assert result = s1.expect "update differs from the atomic ledger";
      end;
    end;
  end;

  -- issue stage: the admission first, then round robin over the sources. A
  -- token check that is held at its turn leaves the bank idle and keeps the
  -- turn, so that no source can overtake it and it overtakes no source.
  issue := false;
  granted := false;
  watched := false;
  undefine issued;
  waited := false;
  if admission != 0 then
    if s1.valid then
      assert !(s1.op.kind = CHECK & s1.op.entry = announce.entry)
        "an admission follows a token check on its entry";
    end;
    issued.kind := ADMIT;
    issued.entry := announce.entry;
    issued.ok := admission = 1;
    issue := true;
  else
    for i: source_t do
      if !granted then
        source := (pointer + i) % 4;
        if queue[source].valid then
          granted := true;
        end;
      end;
    end;
    if granted & source = LINK_SOURCE then
      waited := held(queue[LINK_SOURCE].head, next_valid, next_entry);
    end;
    if waited then
      cover "a held token check keeps its turn" true;
    elsif granted then
      pointer := (source + 1) % 4;
      issued := queue[source].head;
      watched := issued.watched;
      undefine issued.watched;
      pop(source);
      issue := true;
    end;
  end;

  -- register file: the read of this edge returns the old word
  if issue then
    rdata := rf[issued.entry];
  end;
  if s2.valid then
    written_word := written();
    if s2.write_local then
      rf[s2.entry].local := written_word.local;
    end;
    if s2.write_shadow then
      rf[s2.entry].shadow := written_word.shadow;
    end;
    s3.valid := true;
    s3.entry := s2.entry;
    s3.value := written_word;
  else
    undefine s3;
    s3.valid := false;
  end;

  -- compute stage to write stage
  if s1.valid then
    s2.valid := true;
    s2.kind := s1.op.kind;
    s2.entry := s1.op.entry;
    s2.value := result;
    s2.write_local := s1.op.kind = ADMIT | s1.op.kind = DECREMENT | s1.op.kind = BACKOUT;
    s2.write_shadow := s1.op.kind = CHECK | s1.op.kind = WRITE
      | (s1.op.kind = BACKOUT & s1.op.reject);
    if is_conditional(s1.op.kind) then
      s2.decision := decision;
    else
      undefine s2.decision;
    end;
  else
    undefine s2;
    s2.valid := false;
  end;

  -- issue stage to compute stage, with the atomic ledger's expectation
  if issue then
    apply(issued, golden[issued.entry], expect_decision);
    s1.valid := true;
    s1.op := issued;
    s1.rdata := rdata;
    s1.expect := golden[issued.entry];
    if is_conditional(issued.kind) then
      s1.expect_decision := expect_decision;
    else
      undefine s1.expect_decision;
    end;
  else
    undefine s1;
    s1.valid := false;
  end;

  -- The second write-back register is dropped when the next compute stage
  -- cannot read it, so that states differ only in what is still used.
  if s3.valid then
    if !(s1.valid & s1.op.entry = s3.entry) then
      undefine s3;
      s3.valid := false;
    end;
  end;

  -- adm_next of this cycle
  announce.valid := next_valid;
  if next_valid then
    announce.entry := next_entry;
  else
    undefine announce.entry;
  end;

  -- waiting time of the watched operation
  if watched then
    age := 0;
  elsif watching() then
    if COUNT_ENTRY_WAITS | (admission = 0 & !waited) then
      assert age < AGE_LIMIT "an operation waits too long in its queue";
      age := age + 1;
    end;
  end;
end;

-- Clock edges. In every cycle the engine may issue the admission that it
-- announced, with or without adm_ok, and announces the next one, and at most
-- one request reaches a source queue at the edge.

procedure arrive(s: source_t; kind: kind_t; e: entry_t; reject: boolean; depth: depth_t; watch: boolean);
var
  op: op_t;
begin
  undefine op;
  op.kind := kind;
  op.entry := e;
  if kind = BACKOUT then
    op.reject := reject;
  end;
  if kind = WRITE then
    op.depth := depth;
  end;
  op.watched := watch;
  queue[s].valid := true;
  queue[s].head := op;
end;

-- The engine's choices for one cycle
function engine_may(admission: 0..2): boolean;
begin
  return admission = 0 | (announce.valid & !(s1.valid & s1.op.kind = ADMIT));
end;

-- A depth write carries 0 or the saturation value
function written_depth(high: boolean): depth_t;
begin
  if high then
    return DEPTH_MAX;
  end;
  return 0;
end;

function may_arrive(request: 1..5; e: entry_t): boolean;
begin
  switch request
  case 1:
    return !queue[DECREMENT_SOURCE].valid & cells(e) > 0;
  case 2:
    return !queue[BACKOUT_SOURCE].valid & cells(e) > 0;
  case 3, 4:
    return !queue[LINK_SOURCE].valid;
  case 5:
    return WITH_REFRESH & !queue[REFRESH_SOURCE].valid;
  else
    return true;
  end;
end;

-- Whatever reaches a source queue in this cycle: nothing, or one request
-- where the queue has room after this cycle's issue
procedure arrival(request: 1..5; e: entry_t; flag: boolean; watch: boolean);
begin
  if !may_arrive(request, e) | (watch & watching()) then
    return;
  end;
  switch request
  case 1:
    arrive(DECREMENT_SOURCE, DECREMENT, e, false, 0, watch);
  case 2:
    arrive(BACKOUT_SOURCE, BACKOUT, e, flag, 0, watch);
  case 3:
    arrive(LINK_SOURCE, CHECK, e, false, 0, watch);
  case 4:
    arrive(LINK_SOURCE, WRITE, e, false, written_depth(flag), watch);
  case 5:
    arrive(REFRESH_SOURCE, REFRESH, e, false, 0, watch);
  else
  end;
end;

-- A request can enter a queue that is empty, or whose head may issue now
function may_enter(request: 1..5; admission: 0..2): boolean;
var
  source: source_t;
begin
  switch request
  case 1:
    source := DECREMENT_SOURCE;
  case 2:
    source := BACKOUT_SOURCE;
  case 3, 4:
    source := LINK_SOURCE;
  else
    source := REFRESH_SOURCE;
  end;
  return !queue[source].valid | admission = 0;
end;

ruleset admission: 0..2 do
  rule "cycle, nothing announced"
    engine_may(admission)
  ==>
  var
    none: entry_t;
  begin
    undefine none;
    tick(admission, false, none);
  end;

  ruleset next_entry: entry_t do
    rule "cycle, next admission announced"
      engine_may(admission)
    ==>
      tick(admission, true, next_entry);
    end;
  end;

  ruleset request: 1..5; e: entry_t; flag: boolean; watch: boolean do
    rule "cycle, a request arrives"
      engine_may(admission) & may_enter(request, admission)
      & (request = 2 | request = 4 | !flag) & !(watch & watching())
    ==>
    var
      none: entry_t;
    begin
      undefine none;
      tick(admission, false, none);
      arrival(request, e, flag, watch);
    end;

    ruleset next_entry: entry_t do
      rule "cycle, next admission announced, a request arrives"
        engine_may(admission) & may_enter(request, admission)
        & (request = 2 | request = 4 | !flag) & !(watch & watching())
      ==>
        tick(admission, true, next_entry);
        arrival(request, e, flag, watch);
      end;
    end;
  end;
end;

-- Out of reset: the sweep has cleared every entry

startstate "after the sweep"
begin
  for e: entry_t do
    rf[e].local := 0;
    rf[e].shadow := 0;
    golden[e] := rf[e];
  end;
  for s: source_t do
    undefine queue[s].head;
    queue[s].valid := false;
    end;
  pointer := 0;
  announce.valid := false;
  undefine announce.entry;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  age := 0;
end;

-- Properties

invariant "an idle pipeline holds the atomic ledger"
  (s1.valid | s2.valid) | forall e: entry_t do rf[e] = golden[e] end;


