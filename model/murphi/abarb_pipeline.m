-- Partition pipeline, one clock edge per rule, two units in one bank

-- Each unit gets a few records with numbers 0 to 6, enough to hold, release,
-- reuse a slot, overflow and time out. Wrap is left to the message model.
const
  UNITS: 2;
  WINDOW: 4;
  SEQS: 16;
  TOP_SEQ: 6;
  MARK_LIMIT: 6;
  BUDGET: 3;
  QUEUE_DEPTH: 4;

type
  unit_t: 0..UNITS-1;
  seq_t: 0..SEQS-1;
  distance_t: -8..7;
  count_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  line_t: 0..1;
  mark_t: 0..MARK_LIMIT;
  budget_t: 0..BUDGET;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  kind_t: enum { LINE_A, LINE_B, SCAN };

  -- one entry of the sequence table
  state_t: record
    seen: boolean;
    expected: seq_t;
    held: array[slot_t] of boolean;
    mark: mark_t;
    saturated: boolean;
    resync: boolean;
  end;

  -- what the drain does for one operation, in this order: a gap report, a
  -- passing record, a pool write, then a run of held records
  action_t: record
    unit: unit_t;
    report: count_t;
    first: seq_t;
    pass: boolean;
    write: boolean;
    seq: seq_t;
    release: 0..WINDOW;
  end;

  record_t: record
    unit: unit_t;
    seq: seq_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    trailing: boolean;
    unit: unit_t;
    seq: seq_t;
    minus: array[1..WINDOW] of seq_t;
    bank: state_t;
    state: state_t;
    action: action_t;
    active: boolean;
    shadow_state: state_t;
    shadow_action: action_t;
    shadow_active: boolean;
  end;

  output_t: record
    valid: boolean;
    unit: unit_t;
    report: boolean;
    seq: seq_t;
    count: count_t;
    content: seq_t;
  end;

var
  fifo: array[line_t] of record_t;
  fifo_valid: array[line_t] of boolean;
  scan_unit: unit_t;
  revisit_valid: boolean;
  revisit_unit: unit_t;
  s0: op_t;
  s1: op_t;
  s2: op_t;
  bank: array[unit_t] of state_t;
  forward_valid: boolean;
  forward_unit: unit_t;
  forward: state_t;
  queue: array[queue_index_t] of action_t;
  queue_count: queue_count_t;
  pool_full: array[unit_t] of array[slot_t] of boolean;
  pool: array[unit_t] of array[slot_t] of seq_t;
  output: output_t;

  -- environment and checker
  shadow: array[unit_t] of state_t;
  budget: array[unit_t] of budget_t;
  accounted: array[unit_t] of seq_t;
  started: array[unit_t] of boolean;

  -- a visit found the timer expired and has not applied the expiry
  owed: array[unit_t] of boolean;

function distance(a: seq_t; b: seq_t): distance_t;
var
  r: 0..SEQS-1;
begin
  r := (a - b + SEQS) % SEQS;
  if r >= SEQS / 2 then
    return r - SEQS;
  endif;
  return r;
end;

function gap(st: state_t): boolean;
begin
  return (exists s: slot_t do st.held[s] endexists) | st.mark != 0 | st.saturated;
end;

procedure clear_action(var a: action_t; u: unit_t);
begin
  a.unit := u;
  a.first := 0;
  a.seq := 0;
  a.report := 0;
  a.pass := false;
  a.write := false;
  a.release := 0;
end;

-- The saturated flag ends with its count
procedure step(var st: state_t);
begin
  st.expected := (st.expected + 1) % SEQS;
  if st.mark >= 1 then
    st.mark := st.mark - 1;
    if st.mark = 0 then
      st.saturated := false;
    endif;
  endif;
end;

procedure release_run(var st: state_t; var a: action_t);
begin
  while st.held[st.expected % WINDOW] do
    st.held[st.expected % WINDOW] := false;
    a.release := a.release + 1;
    step(st);
  endwhile;
end;

-- The rules of the interface page, applied to one record or scanner visit.
-- d is the classification that S1 makes: 0 to WINDOW by equality, otherwise
-- only the sign of seq - E matters.
procedure apply(var st: state_t; var a: action_t; var active: boolean;
                kind: kind_t; seq: seq_t; d: distance_t);
var
  first: 0..WINDOW;
  flagged: boolean;
begin
  active := false;
  if kind = SCAN then
    if !st.seen | !gap(st) then
      return;
    endif;
    active := true;
    first := 0;
    for k := WINDOW to 1 by -1 do
      if st.held[(st.expected + k) % WINDOW] then
        first := k;
      endif;
    endfor;
    a.first := st.expected;
    if first > 0 then
      a.report := first;
      for k := 1 to first do
        step(st);
      endfor;
      release_run(st, a);
    else
      a.report := st.mark;
      flagged := st.saturated;
      for k := 1 to st.mark do
        step(st);
      endfor;
      if flagged then
        st.resync := true;
      endif;
    endif;
    return;
  endif;

  if !st.seen then
    st.seen := true;
    st.expected := seq;
    active := true;
    a.pass := true;
    a.seq := seq;
    step(st);
    return;
  endif;

  if d < 0 then
    return;
  elsif d = 0 then
    active := true;
    a.pass := true;
    a.seq := seq;
    step(st);
    st.resync := false;
    release_run(st, a);
  elsif st.resync then
    active := true;
    a.first := st.expected;
    a.report := d;
    for k := 1 to d do
      step(st);
    endfor;
    a.pass := true;
    a.seq := seq;
    step(st);
    st.resync := false;
  elsif d <= WINDOW then
    if !st.held[seq % WINDOW] then
      st.held[seq % WINDOW] := true;
      active := true;
      a.write := true;
      a.seq := seq;
    endif;
  else
    if d + 1 > MARK_LIMIT then
      st.mark := MARK_LIMIT;
      st.saturated := true;
    elsif d + 1 > st.mark then
      st.mark := d + 1;
    endif;
  endif;
end;

-- S1 compare: equality against seq and the four values S0 subtracted
function classify(st: state_t; seq: seq_t; minus: array[1..WINDOW] of seq_t): distance_t;
begin
  if !st.seen then
    return 0;
  endif;
  if st.expected = seq then
    return 0;
  endif;
  for k := 1 to WINDOW do
    if st.expected = minus[k] then
      return k;
    endif;
  endfor;
  return distance(seq, st.expected);
end;

procedure idle_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- merged output leaves the partition
procedure take_output();
begin
  if output.report then
    assert !started[output.unit] | output.seq = accounted[output.unit] "gap report out of order or repeated";
    assert output.count >= 1 "empty gap report";
    accounted[output.unit] := (output.seq + output.count) % SEQS;
  else
    assert !started[output.unit] | output.seq = accounted[output.unit] "record delivered twice or out of order";
    assert output.content = output.seq "delivered content is not the message with that number";
    accounted[output.unit] := (output.seq + 1) % SEQS;
  endif;
  started[output.unit] := true;
  undefine output;
  output.valid := false;
end;

-- One drain step on the head of the release queue. Returns with the head
-- popped once every part of it is done.
procedure drain();
var
  head: action_t;
  u: unit_t;
  n: seq_t;
begin
  if queue_count = 0 then
    return;
  endif;
  head := queue[0];
  u := head.unit;

  if head.report > 0 then
    if output.valid then
      return;
    endif;
    output.valid := true;
    output.unit := u;
    output.report := true;
    output.seq := head.first;
    output.count := head.report;
    queue[0].report := 0;
    queue[0].seq := (head.first + head.report) % SEQS;
  elsif head.pass then
    if output.valid then
      return;
    endif;
    output.valid := true;
    output.unit := u;
    output.report := false;
    output.seq := head.seq;
    output.content := head.seq;
    queue[0].pass := false;
    queue[0].seq := (head.seq + 1) % SEQS;
  elsif head.write then
    assert !pool_full[u][head.seq % WINDOW] "pool slot rewritten before the drain read it";
    pool_full[u][head.seq % WINDOW] := true;
    pool[u][head.seq % WINDOW] := head.seq;
    queue[0].write := false;
  elsif head.release > 0 then
    if output.valid then
      return;
    endif;
    n := head.seq;
    assert pool_full[u][n % WINDOW] "drain reads an empty pool slot";
    output.valid := true;
    output.unit := u;
    output.report := false;
    output.seq := n;
    output.content := pool[u][n % WINDOW];
    pool_full[u][n % WINDOW] := false;
    undefine pool[u][n % WINDOW];
    queue[0].release := head.release - 1;
    queue[0].seq := (n + 1) % SEQS;
  endif;

  if queue[0].report = 0 & !queue[0].pass & !queue[0].write & queue[0].release = 0 then
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  endif;
end;

function in_flight(): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  if s1.valid then n := n + 1; endif;
  if s2.valid then n := n + 1; endif;
  return n;
end;

function room(): boolean;
begin
  return queue_count + in_flight() + (s0.valid ? 1 : 0) < QUEUE_DEPTH;
end;

-- An ordinary operation may follow a trailing visit of its unit, never
-- another operation of it.
function spaced(u: unit_t): boolean;
begin
  return !(s0.valid & s0.unit = u & !s0.trailing);
end;

-- The revisit goes ahead of the lines and the scanner's own visit
function revisit_due(): boolean;
begin
  return revisit_valid & spaced(revisit_unit) & room();
end;

-- line records arrive at the partition input
ruleset l: line_t; u: unit_t; n: 0..TOP_SEQ do
  rule "line record enters its input FIFO"
    !fifo_valid[l] & budget[u] > 0
  ==>
    fifo_valid[l] := true;
    fifo[l].unit := u;
    fifo[l].seq := n;
    budget[u] := budget[u] - 1;
  endrule;
endruleset;

-- one core_clk edge: issue choice and whether the merge takes the output
ruleset pick: 0..3; take: boolean do
  rule "clock edge"
    (revisit_due() ? pick = 3
     : (pick = 0 | (pick = 1 & fifo_valid[0]) | (pick = 2 & fifo_valid[1])
        | (pick = 3 & gap(shadow[scan_unit]))))
  ==>
  var
    issue: op_t;
    next_s1: op_t;
    next_s2: op_t;
    st: state_t;
    u: unit_t;
    write_unit: unit_t;
    write_valid: boolean;
    write_state: state_t;
  begin
    -- issue, with same-unit spacing and room in the release queue
    idle_op(issue);
    if revisit_due() then
      u := revisit_unit;
      issue.valid := true;
      issue.kind := SCAN;
      issue.trailing := false;
      issue.unit := u;
      issue.seq := 0;
      revisit_valid := false;
      undefine revisit_unit;
    elsif pick = 3 then
      u := scan_unit;
      if !room() then
        return;
      endif;
      issue.valid := true;
      issue.kind := SCAN;
      issue.trailing := s0.valid & s0.unit = u;
      issue.unit := u;
      issue.seq := 0;
      scan_unit := 1 - scan_unit;
    elsif pick != 0 then
      u := fifo[pick - 1].unit;
      if !room() | !spaced(u) then
        return;
      endif;
      issue.valid := true;
      issue.kind := (pick = 1) ? LINE_A : LINE_B;
      issue.trailing := false;
      issue.unit := u;
      issue.seq := fifo[pick - 1].seq;
      fifo_valid[pick - 1] := false;
      undefine fifo[pick - 1];
    endif;

    -- the atomic rules on the shadow state. A trailing visit is a no-op
    -- there, and the expiry it found is owed to a later ordinary visit.
    if issue.valid then
      for k := 1 to WINDOW do
        issue.minus[k] := (issue.seq - k + SEQS) % SEQS;
      endfor;
      clear_action(issue.shadow_action, u);
      if issue.trailing then
        issue.shadow_active := false;
        owed[u] := true;
      else
        apply(shadow[u], issue.shadow_action, issue.shadow_active, issue.kind, issue.seq,
              shadow[u].seen ? distance(issue.seq, shadow[u].expected) : 0);
        if issue.kind = SCAN then
          owed[u] := false;
        endif;
      endif;
      issue.shadow_state := shadow[u];
    endif;

    -- output register
    if take & output.valid then
      take_output();
    endif;

    -- drain
    drain();

    -- S2 writes the bank and the forward register, and queues its action.
    -- A trailing visit writes nothing and asks for a revisit if the state
    -- that the operation ahead of it left has a gap.
    write_valid := s2.valid & !s2.trailing;
    if s2.valid & s2.trailing then
      assert s2.active = s2.shadow_active "pipeline action differs from the atomic rules";
      assert forward_valid & forward_unit = s2.unit "trailing visit without the state ahead of it";
      if gap(forward) then
        assert !revisit_valid "a second revisit request while one waits";
        revisit_valid := true;
        revisit_unit := s2.unit;
      endif;
    endif;
    if write_valid then
      write_unit := s2.unit;
      write_state := s2.state;
      assert s2.state = s2.shadow_state "pipeline state differs from the atomic rules";
      assert s2.active = s2.shadow_active "pipeline action differs from the atomic rules";
      if s2.active then
        assert s2.action = s2.shadow_action "pipeline action differs from the atomic rules";
        assert queue_count < QUEUE_DEPTH "release queue overflow";
        queue[queue_count] := s2.action;
        queue_count := queue_count + 1;
      endif;
    endif;

    -- S1 judges against the forward register or the bank data
    next_s2 := s1;
    if s1.valid then
      if forward_valid & forward_unit = s1.unit then
        st := forward;
      else
        st := s1.bank;
      endif;
      clear_action(next_s2.action, s1.unit);
      if s1.trailing then
        next_s2.active := false;
      else
        apply(st, next_s2.action, next_s2.active, s1.kind, s1.seq, classify(st, s1.seq, s1.minus));
      endif;
      next_s2.state := st;
      undefine next_s2.bank;
    endif;

    -- S0 address is registered by the macro, which returns the old data on
    -- the edge that also writes it
    next_s1 := s0;
    if s0.valid then
      next_s1.bank := bank[s0.unit];
    endif;

    if write_valid then
      bank[write_unit] := write_state;
      forward_valid := true;
      forward_unit := write_unit;
      forward := write_state;
    endif;
    s2 := next_s2;
    s1 := next_s1;
    s0 := issue;
  endrule;
endruleset;

startstate
  for l: line_t do
    fifo_valid[l] := false;
    undefine fifo[l];
  endfor;
  scan_unit := 0;
  revisit_valid := false;
  undefine revisit_unit;
  idle_op(s0);
  idle_op(s1);
  idle_op(s2);
  for u: unit_t do
    undefine bank[u];
    bank[u].seen := false;
    for s: slot_t do
      bank[u].held[s] := false;
      pool_full[u][s] := false;
      undefine pool[u][s];
    endfor;
    bank[u].mark := 0;
    bank[u].saturated := false;
    bank[u].resync := false;
    shadow[u] := bank[u];
    budget[u] := (u = 0) ? BUDGET : 1;
    undefine accounted[u];
    started[u] := false;
    owed[u] := false;
  endfor;
  forward_valid := false;
  undefine forward_unit;
  undefine forward;
  undefine queue;
  queue_count := 0;
  undefine output;
  output.valid := false;
endstartstate;

liveness "every operation drains to the output"
  !s0.valid & !s1.valid & !s2.valid & queue_count = 0 & !output.valid
  & !fifo_valid[0] & !fifo_valid[1] & !revisit_valid;

invariant "an expiry that a trailing visit found is kept until applied"
  forall u: unit_t do
    owed[u] ->
      ((s0.valid & s0.trailing & s0.unit = u) | (s1.valid & s1.trailing & s1.unit = u)
       | (s2.valid & s2.trailing & s2.unit = u) | (revisit_valid & revisit_unit = u))
  endforall;

liveness "an expiry that a trailing visit found is applied"
  !owed[0] & !owed[1];
