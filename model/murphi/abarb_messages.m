-- Ordering rules of one unit fed by the A and B lines

-- Sequence numbers wrap at 16, so a distance is read as a signed number from
-- -8 to 7. A line never publishes more than HORIZON ahead of E, which keeps
-- every record inside that range, as the 32-bit numbers are in the design.
const
  SEQS: 16;
  WINDOW: 4;
  MARK_LIMIT: 6;
  SKEW: 2;
  HORIZON: 7;

type
  seq_t: 0..SEQS-1;
  distance_t: -8..7;
  ahead_t: -4..11;
  count_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  line_t: 0..1;

  -- numbers from E through the highest overflowed one
  mark_t: 0..MARK_LIMIT;

  record_t: record
    seq: seq_t;
    content: seq_t;
    early: boolean;
  end;

var
  -- unit state
  seen: boolean;
  expected: seq_t;
  held: array[slot_t] of boolean;
  pool: array[slot_t] of seq_t;
  mark: mark_t;
  saturated: boolean;
  resync: boolean;
  aged: boolean;

  -- lines and the records waiting to be judged
  cursor: array[line_t] of seq_t;
  waiting: array[line_t] of boolean;
  queue: array[line_t] of record_t;

  -- checker
  accounted: seq_t;
  timer_due: boolean;

  -- highest overflowed number under the saturated flag, until E passes it
  flag_top: seq_t;
  flag_spent: boolean;

  -- numbers reported by a resynchronization on a spent saturated flag
  spent_resync: boolean;
  forfeit: boolean;
  forfeit_first: seq_t;
  forfeit_count: count_t;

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

-- Line cursors run up to HORIZON+1 ahead of E and a few behind it
function ahead(a: seq_t; b: seq_t): ahead_t;
begin
  return (a - b + SEQS + 4) % SEQS - 4;
end;

function holding(): boolean;
begin
  return exists s: slot_t do held[s] endexists;
end;

function gap(): boolean;
begin
  return holding() | mark != 0 | saturated;
end;

-- highest number published on either line
function frontier(): seq_t;
begin
  if ahead(cursor[0], cursor[1]) > 0 then
    return (cursor[0] + SEQS - 1) % SEQS;
  endif;
  return (cursor[1] + SEQS - 1) % SEQS;
end;

function early_waiting(): boolean;
begin
  return exists l: line_t do waiting[l] & queue[l].early endexists;
end;

-- output checks
procedure deliver(n: seq_t; content: seq_t);
begin
  assert n = accounted "record delivered twice or out of order";
  assert content = n "delivered content is not the message with that number";
  accounted := (accounted + 1) % SEQS;
end;

procedure report(first: seq_t; count: count_t);
begin
  assert count >= 1 "empty gap report";
  assert first = accounted "gap report repeated or out of order";
  assert ahead(frontier(), first) >= count - 1 "gap report covers a number not yet published";
  accounted := (accounted + count) % SEQS;
end;

-- A timeout must not report a record that arrived before it was due
procedure report_timeout(first: seq_t; count: count_t);
var
  offset: distance_t;
begin
  for l: line_t do
    if waiting[l] & queue[l].early then
      offset := distance(queue[l].seq, first);
      assert offset < 0 | offset >= count "a record accepted in time is reported missing";
    endif;
  endfor;
  report(first, count);
end;

procedure clear_flag();
begin
  saturated := false;
  flag_spent := false;
  undefine flag_top;
end;

-- E moves up by one. The saturated flag ends with its count.
procedure step();
begin
  if saturated & !flag_spent & expected = flag_top then
    flag_spent := true;
    undefine flag_top;
  endif;
  expected := (expected + 1) % SEQS;
  if mark >= 1 then
    mark := mark - 1;
    if mark = 0 then
      clear_flag();
    endif;
  endif;
end;

procedure release_chain();
var
  s: slot_t;
begin
  s := expected % WINDOW;
  while held[s] do
    deliver(expected, pool[s]);
    held[s] := false;
    undefine pool[s];
    step();
    s := expected % WINDOW;
  endwhile;
end;

-- gap timer start and restart, and the idle encoding
procedure timer_update(had_gap: boolean; old: seq_t);
begin
  if expected != old then
    timer_due := false;
  endif;
  if gap() & (!had_gap | expected != old) then
    aged := false;
    for l: line_t do
      if waiting[l] then
        queue[l].early := true;
      endif;
    endfor;
  endif;
  if !gap() then
    aged := false;
    timer_due := false;
    for l: line_t do
      if waiting[l] then
        queue[l].early := true;
      endif;
    endfor;
  endif;
end;

-- Rotating every number by a multiple of the window keeps the slots and the
-- distances, so states are stored with E below WINDOW.
procedure rotate();
var
  shift: seq_t;
begin
  if !seen then
    return;
  endif;
  shift := expected - expected % WINDOW;
  expected := expected - shift;
  accounted := (accounted - shift + SEQS) % SEQS;
  for s: slot_t do
    if held[s] then
      pool[s] := (pool[s] - shift + SEQS) % SEQS;
    endif;
  endfor;
  for l: line_t do
    cursor[l] := (cursor[l] - shift + SEQS) % SEQS;
    if waiting[l] then
      queue[l].seq := (queue[l].seq - shift + SEQS) % SEQS;
      queue[l].content := (queue[l].content - shift + SEQS) % SEQS;
    endif;
  endfor;
  if saturated & !flag_spent then
    flag_top := (flag_top - shift + SEQS) % SEQS;
  endif;
  if forfeit then
    forfeit_first := (forfeit_first - shift + SEQS) % SEQS;
  endif;
end;

-- A forfeited number stops mattering once neither line can send it again
procedure settle_forfeit();
begin
  if forfeit
     & forall l: line_t do
         ahead(cursor[l], forfeit_first) >= forfeit_count
         & !(waiting[l] & distance(queue[l].seq, forfeit_first) >= 0
             & distance(queue[l].seq, forfeit_first) < forfeit_count)
       endforall then
    forfeit := false;
    undefine forfeit_first;
    undefine forfeit_count;
  endif;
end;

procedure judge(l: line_t);
var
  item: record_t;
  d: distance_t;
  s: slot_t;
  had_gap: boolean;
  old: seq_t;
begin
  item := queue[l];
  waiting[l] := false;
  undefine queue[l];

  if !seen then
    seen := true;
    accounted := item.seq;
    expected := item.seq;
    deliver(item.seq, item.content);
    step();
    return;
  endif;

  had_gap := gap();
  old := expected;
  d := distance(item.seq, expected);
  s := item.seq % WINDOW;

  if d < 0 then
    -- duplicate
    if forfeit & item.early then
      assert distance(item.seq, forfeit_first) < 0 | distance(item.seq, forfeit_first) >= forfeit_count
        "a record that arrived in time is dropped after a spent saturated flag";
    endif;
  elsif d = 0 then
    deliver(item.seq, item.content);
    step();
    resync := false;
    spent_resync := false;
    release_chain();
  elsif resync then
    assert !gap() "resynchronization pending with a gap";
    if spent_resync then
      forfeit := true;
      forfeit_first := expected;
      forfeit_count := d;
    endif;
    report(expected, d);
    for k := 1 to d do
      step();
    endfor;
    deliver(item.seq, item.content);
    step();
    resync := false;
    spent_resync := false;
  elsif d <= WINDOW then
    if !held[s] then
      held[s] := true;
      pool[s] := item.content;
    endif;
  elsif d <= HORIZON then
    if d + 1 > MARK_LIMIT then
      mark := MARK_LIMIT;
      saturated := true;
    elsif d + 1 > mark then
      mark := d + 1;
    endif;
    if saturated & (flag_spent | isundefined(flag_top) | distance(item.seq, flag_top) > 0) then
      flag_spent := false;
      flag_top := item.seq;
    endif;
  else
    error "record outside the signed range";
  endif;

  timer_update(had_gap, old);
end;

-- lines
ruleset l: line_t do
  rule "line publishes its next record"
    !waiting[l]
    & (seen ? ahead(cursor[l], expected) <= HORIZON : cursor[l] < WINDOW)
    & ahead(cursor[l], cursor[1-l]) < SKEW
  ==>
    waiting[l] := true;
    queue[l].seq := cursor[l];
    queue[l].content := cursor[l];
    queue[l].early := !(gap() & aged);
    cursor[l] := (cursor[l] + 1) % SEQS;
    settle_forfeit();
    rotate();
  endrule;

  -- Losing the record at the horizon would leave both lines beyond the range
  -- that the model can represent, so only nearer records can be lost.
  rule "line loses its next record"
    !waiting[l]
    & (seen ? ahead(cursor[l], expected) < HORIZON : cursor[l] < WINDOW - 1)
    & ahead(cursor[l], cursor[1-l]) < SKEW
  ==>
    cursor[l] := (cursor[l] + 1) % SEQS;
    settle_forfeit();
    rotate();
  endrule;

  rule "unit judges a waiting record"
    waiting[l]
  ==>
    judge(l);
    settle_forfeit();
    rotate();
  endrule;
endruleset;


-- gap timer
rule "gap reaches the timeout"
  gap() & (!aged | !timer_due)
==>
  aged := true;
  timer_due := true;
endrule;

-- Time stops while a record accepted before the timeout waits, so the
-- expiry cannot overtake it.
rule "gap timer expires"
  gap() & aged & !early_waiting()
==>
  var
    first: 0..WINDOW;
    old: seq_t;
    flagged: boolean;
  begin
    assert timer_due "gap reported before a full timeout";
    old := expected;
    first := 0;
    for k := WINDOW to 1 by -1 do
      if held[(expected + k) % WINDOW] then
        first := k;
      endif;
    endfor;

    if first > 0 then
      report_timeout(expected, first);
      for k := 1 to first do
        step();
      endfor;
      release_chain();
    else
      flagged := saturated;
      spent_resync := saturated & flag_spent;
      if mark > 0 then
        report_timeout(expected, mark);
        for k := 1 to mark do
          step();
        endfor;
      endif;
      if flagged then
        clear_flag();
        resync := true;
      endif;
    endif;

    timer_update(true, old);
    rotate();
  endrule;

startstate
  seen := false;
  undefine expected;
  for s: slot_t do
    held[s] := false;
    undefine pool[s];
  endfor;
  mark := 0;
  saturated := false;
  resync := false;
  aged := false;
  for l: line_t do
    cursor[l] := 0;
    waiting[l] := false;
    undefine queue[l];
  endfor;
  undefine accounted;
  timer_due := false;
  flag_spent := false;
  undefine flag_top;
  spent_resync := false;
  forfeit := false;
  undefine forfeit_first;
  undefine forfeit_count;
endstartstate;

invariant "resynchronization only without a gap"
  resync -> !gap();

invariant "held records lie in the window"
  seen -> forall s: slot_t do
    held[s] -> (distance(pool[s], expected) >= 1 & distance(pool[s], expected) <= WINDOW)
  endforall;

liveness "a gap is reported or filled"
  !gap();

liveness "every published number is delivered or reported"
  seen & ahead(cursor[0], accounted) <= 0 & ahead(cursor[1], accounted) <= 0;
