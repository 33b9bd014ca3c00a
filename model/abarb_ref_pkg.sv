// Reference model of the A/B line arbiter at its ports and register ring
package abarb_ref_pkg;

  import abarb_pkg::*;

  localparam int UNITS = PARTITIONS * UNITS_PER_PART;
  localparam int SLOTS = 4;
  localparam int MARK_REACH = 1022;
  localparam int RESET_TIMEOUT = 1000;
  localparam int LATE_TICKS = 24;

  // Unit states explored for one output at most. The busiest unit of the runs needs about 15,000;
  // beyond the limit the bench reports that it cannot decide, and never guesses.
  localparam int MOST_STATES = 100000;

  typedef bit [REC_W-1:0] record_t;
  typedef bit [RING_W-1:0] frame_t;

  // Partition counters in register order, from PASSED at 0x03
  localparam int EVENTS = 7;
  localparam int EV_PASSED = 0;
  localparam int EV_RELEASED = 1;
  localparam int EV_DUPLICATES = 2;
  localparam int EV_OVERFLOWS = 3;
  localparam int EV_GAPS = 4;
  localparam int EV_TIMEOUTS = 5;
  localparam int EV_HELD = 6;

  // Register addresses
  localparam bit [7:0] REG_IDENT = 8'h00;
  localparam bit [7:0] REG_DROP_A = 8'h01;
  localparam bit [7:0] REG_DROP_B = 8'h02;
  localparam bit [7:0] REG_SCRATCH = 8'h03;
  localparam bit [7:0] REG_TIMEOUT = 8'h01;
  localparam bit [7:0] REG_PRESCALE = 8'h02;
  localparam bit [7:0] REG_FIRST_COUNTER = 8'h03;
  localparam bit [7:0] REG_LAST_COUNTER = 8'h09;

  localparam bit [1:0] CMD_READ = 2'd0;
  localparam bit [1:0] CMD_WRITE = 2'd1;
  localparam bit [1:0] CMD_CLEAR = 2'd2;
  localparam bit [1:0] CMD_RESERVED = 2'd3;

  localparam bit [31:0] TOP_IDENT = 32'hABA80000 + PARTITIONS;
  localparam bit [31:0] PART_IDENT = 32'hABA90000;

  // Record fields
  function automatic bit [31:0] unit_id_of(record_t record);
    return record[319:288];
  endfunction

  function automatic bit [31:0] seq_of(record_t record);
    return record[287:256];
  endfunction

  function automatic bit [31:0] arrival_of(record_t record);
    return record[255:224];
  endfunction

  function automatic bit unit_id_valid(bit [31:0] unit_id);
    return unit_id[31:10] == 0 && int'(unit_id[9:0]) < UNITS;
  endfunction

  function automatic record_t make_record(bit [31:0] unit_id, bit [31:0] seq, bit [31:0] arrival, bit [MSG_W-1:0] message);
    return {unit_id, seq, arrival, message};
  endfunction

  function automatic record_t gap_record(int unit, bit [31:0] first, bit [31:0] count);
    record_t record;
    record = '0;
    record[319] = 1'b1;
    record[297:288] = unit[9:0];
    record[287:256] = first;
    record[31:0] = count;
    return record;
  endfunction

  function automatic string describe(record_t record);
    if (record[319])
      return $sformatf("gap report unit %0d first %0d count %0d", record[297:288], record[287:256], record[31:0]);
    return $sformatf("record unit %0d seq %0d arrival %0h msg %0h", record[319:288], record[287:256], record[255:224], record[31:0]);
  endfunction

  function automatic frame_t make_frame(bit [1:0] command, int node, bit [7:0] address, bit [31:0] data);
    return {command, 1'b0, 1'b0, 4'(node), address, data};
  endfunction

  function automatic string describe_frame(frame_t frame);
    return $sformatf("cmd %0d done %0d err %0d node %0d addr %02h data %08h",
                     frame[47:46], frame[45], frame[44], frame[43:40], frame[39:32], frame[31:0]);
  endfunction

  // One output that a unit state still owes: a record by its store index, or a gap report
  typedef struct {
    bit gap;
    int id;
    bit [31:0] first;
    bit [31:0] count;
  } outcome_t;

  // Every accepted record, by index
  class abarb_ref_store;
    record_t data[$];
    longint accepted[$];
    bit line[$];

    function int add(bit line_b, record_t record, longint cycle);
      data.push_back(record);
      accepted.push_back(cycle);
      line.push_back(line_b);
      return data.size() - 1;
    endfunction
  endclass

  // Timing and counters of one partition, as the ordering checks need them
  class abarb_ref_part;
    int index;
    int timeout_min;
    int prescale_min;
    int timeout_max;
    int prescale_max;
    longint accepted;
    longint cleared[EVENTS];
    bit clear_unknown;
    bit broken;

    // Outputs seen, and counter totals read while the block stood settled
    longint records_out;
    longint reports_out;
    longint totals[EVENTS];
    bit [EVENTS-1:0] totals_known;
    int totals_epoch;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      timeout_min = RESET_TIMEOUT;
      timeout_max = RESET_TIMEOUT;
      prescale_min = 0;
      prescale_max = 0;
      accepted = 0;
      clear_unknown = 0;
      broken = 0;
      records_out = 0;
      reports_out = 0;
      totals_known = 0;
      totals_epoch = -1;
      foreach (cleared[event_index])
        cleared[event_index] = 0;
    endfunction

    // A value that may be in effect from now on
    function void timing_value(bit [7:0] address, bit [31:0] value);
      int number;
      number = address == REG_TIMEOUT ? int'(value[14:0]) : int'(value[15:0]);
      if (address == REG_TIMEOUT) begin
        if (number < timeout_min)
          timeout_min = number;
        if (number > timeout_max)
          timeout_max = number;
      end
      else begin
        if (number < prescale_min)
          prescale_min = number;
        if (number > prescale_max)
          prescale_max = number;
      end
    endfunction

    // Earliest cycles from a gap timer start to its expiry
    function longint shortest_expiry();
      return longint'(timeout_min - 1) * longint'(prescale_min + 1);
    endfunction

    // A record accepted this soon after a timer start is judged before that timer expires
    function longint judged_first_within();
      return longint'(timeout_min - LATE_TICKS - 1) * longint'(prescale_min + 1);
    endfunction

    // Which counter an event lands in follows the judging order, but some sums do not: every
    // record judged lands in exactly one of PASSED, DUPLICATES, OVERFLOWS and HELD, every record
    // sent was passed or released, and with no gap open every held record has been released
    function string check_totals();
      if (totals[EV_PASSED] + totals[EV_RELEASED] != records_out)
        return $sformatf("partition %0d: PASSED %0d and RELEASED %0d do not add up to the %0d records sent", index,
                         totals[EV_PASSED], totals[EV_RELEASED], records_out);
      if (totals[EV_GAPS] != reports_out)
        return $sformatf("partition %0d: GAPS %0d, but %0d gap reports were sent", index, totals[EV_GAPS], reports_out);
      if (totals[EV_HELD] != totals[EV_RELEASED])
        return $sformatf("partition %0d: HELD %0d and RELEASED %0d differ with no gap open", index, totals[EV_HELD],
                         totals[EV_RELEASED]);
      if (totals[EV_PASSED] + totals[EV_DUPLICATES] + totals[EV_OVERFLOWS] + totals[EV_HELD] != accepted)
        return $sformatf("partition %0d: PASSED %0d, DUPLICATES %0d, OVERFLOWS %0d and HELD %0d do not add up to the %0d records accepted",
                         index, totals[EV_PASSED], totals[EV_DUPLICATES], totals[EV_OVERFLOWS], totals[EV_HELD], accepted);
      return "";
    endfunction

    // A counter total read while settled; the sums are checked once all seven are known from one settled spell
    function string note_total(int event_index, longint total, int epoch);
      if (epoch != totals_epoch) begin
        totals_known = 0;
        totals_epoch = epoch;
      end
      totals[event_index] = total;
      totals_known[event_index] = 1'b1;
      if (totals_known != '1)
        return "";
      totals_known = 0;
      return check_totals();
    endfunction

    // Latest cycles from a gap start to its report without stalls
    function longint longest_report();
      return longint'(timeout_max + 1) * longint'(prescale_max + 1) + 2048;
    endfunction
  endclass

  // One state that a unit may be in, with the records it has judged so far
  class abarb_ref_state;
    bit seen;
    bit [31:0] expected;
    bit held[SLOTS];
    bit [31:0] held_seq[SLOTS];
    int held_id[SLOTS];
    bit mark;
    bit [31:0] mark_seq;
    bit saturated;
    bit resync;
    longint timer_start;
    longint last_event;
    int next_a;
    int next_b;
    outcome_t owed[$];
    int low[EVENTS];
    int high[EVENTS];
    longint gap_since;

    function abarb_ref_state copy();
      abarb_ref_state other;
      other = new();
      other.seen = seen;
      other.expected = expected;
      other.held = held;
      other.held_seq = held_seq;
      other.held_id = held_id;
      other.mark = mark;
      other.mark_seq = mark_seq;
      other.saturated = saturated;
      other.resync = resync;
      other.timer_start = timer_start;
      other.last_event = last_event;
      other.next_a = next_a;
      other.next_b = next_b;
      other.owed = owed;
      other.low = low;
      other.high = high;
      other.gap_since = gap_since;
      return other;
    endfunction

    // Everything that a later output or judgement can depend on; counters and time bounds are left out
    function string key();
      string text;
      text = $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d", next_a, next_b, seen, expected, saturated, resync, mark,
                       mark ? mark_seq : 32'd0);
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[slot])
          text = {text, $sformatf(" h%0d", held_id[slot])};
      foreach (owed[index])
        text = {text, owed[index].gap ? $sformatf(" g%0d+%0d", owed[index].first, owed[index].count) : $sformatf(" r%0d", owed[index].id)};
      return text;
    endfunction

    // Take in a state with the same key: counters widen to cover both, time bounds keep the earlier.
    // Returns 1 if anything widened.
    function bit absorb(abarb_ref_state other);
      bit widened;
      widened = 0;
      foreach (low[event_index]) begin
        if (other.low[event_index] < low[event_index]) begin
          low[event_index] = other.low[event_index];
          widened = 1;
        end
        if (other.high[event_index] > high[event_index]) begin
          high[event_index] = other.high[event_index];
          widened = 1;
        end
      end
      if (other.timer_start < timer_start) begin
        timer_start = other.timer_start;
        widened = 1;
      end
      if (other.last_event < last_event) begin
        last_event = other.last_event;
        widened = 1;
      end
      if (other.gap_since < gap_since)
        gap_since = other.gap_since;
      return widened;
    endfunction

    local function void bump(int event_index);
      low[event_index]++;
      high[event_index]++;
    endfunction

    // An expiry that reports nothing: the saturated flag alone turns into resynchronization
    function bit quiet_expiry();
      return !(held[0] || held[1] || held[2] || held[3] || mark) && saturated;
    endfunction

    function bit has_gap();
      return held[0] || held[1] || held[2] || held[3] || mark || saturated;
    endfunction

    function string summary();
      string text;
      text = $sformatf("E=%0d held=%0d%0d%0d%0d", expected, held[3], held[2], held[1], held[0]);
      if (mark)
        text = {text, $sformatf(" mark=%0d", mark_seq)};
      if (saturated)
        text = {text, " saturated"};
      if (resync)
        text = {text, " resync"};
      if (!seen)
        text = "unseen";
      return text;
    endfunction

    local function void emit_record(int id);
      outcome_t outcome;
      outcome = '{gap: 1'b0, id: id, first: 0, count: 0};
      owed.push_back(outcome);
    endfunction

    local function void emit_gap(bit [31:0] first, bit [31:0] number);
      outcome_t outcome;
      outcome = '{gap: 1'b1, id: -1, first: first, count: number};
      owed.push_back(outcome);
      bump(EV_GAPS);
    endfunction

    local function void release_run();
      int slot;
      forever begin
        slot = int'(expected[1:0]);
        if (!held[slot] || held_seq[slot] != expected)
          break;
        emit_record(held_id[slot]);
        bump(EV_RELEASED);
        held[slot] = 0;
        expected++;
      end
    endfunction

    // E moved: an overflow mark that E has passed is cleared, and a remaining gap restarts its timer
    local function void advanced();
      if (mark && $signed(expected - mark_seq) > 0)
        mark = 0;
      if (has_gap())
        timer_start = last_event;
    endfunction

    // A record that is a duplicate now stays one in every later state, since E only moves up
    // and a held number stays held until E passes it
    function bit lasting_duplicate(abarb_ref_store store, int id);
      bit [31:0] seq;
      bit [31:0] diff;
      if (!seen)
        return 0;
      seq = seq_of(store.data[id]);
      diff = seq - expected;
      if (diff[31])
        return 1;
      return diff != 0 && diff <= SLOTS && held[seq[1:0]] && held_seq[seq[1:0]] == seq;
    endfunction

    // Judged at once: its time bound is left alone, as it may really have been judged later
    function void drop_duplicate();
      bump(EV_DUPLICATES);
    endfunction

    function void judge(abarb_ref_store store, int id);
      bit [31:0] seq;
      bit [31:0] diff;
      bit had_gap;
      int slot;
      seq = seq_of(store.data[id]);
      diff = seq - expected;
      had_gap = has_gap();
      if (store.accepted[id] > last_event)
        last_event = store.accepted[id];

      // first record since reset
      if (!seen) begin
        seen = 1;
        expected = seq + 1;
        emit_record(id);
        bump(EV_PASSED);
        return;
      end

      // duplicate
      if (diff[31]) begin
        bump(EV_DUPLICATES);
        return;
      end

      // in sequence
      if (diff == 0) begin
        emit_record(id);
        bump(EV_PASSED);
        expected++;
        resync = 0;
        release_run();
        advanced();
        return;
      end

      // resynchronizing record
      if (resync) begin
        emit_gap(expected, diff);
        emit_record(id);
        bump(EV_PASSED);
        expected = seq + 1;
        resync = 0;
        advanced();
        return;
      end

      // early record
      if (diff <= SLOTS) begin
        slot = int'(seq[1:0]);
        if (held[slot]) begin
          bump(EV_DUPLICATES);
          return;
        end
        held[slot] = 1;
        held_seq[slot] = seq;
        held_id[slot] = id;
        bump(EV_HELD);
        if (!had_gap) begin
          timer_start = last_event;
          gap_since = last_event;
        end
        return;
      end

      // window overflow; the mark reaches E+1022 at most, and beyond that it saturates
      bump(EV_OVERFLOWS);
      if (diff > MARK_REACH) begin
        mark = 1;
        mark_seq = expected + MARK_REACH;
        saturated = 1;
      end
      else if (!mark || diff > mark_seq - expected) begin
        mark = 1;
        mark_seq = seq;
      end
      if (!had_gap) begin
        timer_start = last_event;
        gap_since = last_event;
      end
    endfunction

    // Gap timer expiry, judged no earlier than the cycle given
    function void expire(longint earliest);
      bit [31:0] first;
      bit found;
      if (earliest > last_event)
        last_event = earliest;
      bump(EV_TIMEOUTS);
      found = 0;
      first = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[slot] && (!found || held_seq[slot] - expected < first - expected)) begin
          first = held_seq[slot];
          found = 1;
        end
      if (found) begin
        emit_gap(expected, first - expected);
        expected = first;
        release_run();
      end
      else begin
        if (mark) begin
          emit_gap(expected, mark_seq - expected + 1);
          expected = mark_seq + 1;
          mark = 0;
        end
        if (saturated) begin
          saturated = 0;
          resync = 1;
        end
      end
      advanced();
    endfunction
  endclass

  // One unit: its accepted records not yet judged, and every state that an allowed order could
  // have reached. Where the interface page leaves an order free (A against B, a timeout against a
  // record) or bounds a time only, the states fan out, and each output keeps those that explain it.
  // States are explored in order of records judged and merged by key, so a long wait on both lines
  // costs one state per pair of positions and not one per interleaving.
  class abarb_ref_unit;
    int unit;
    abarb_ref_store store;
    abarb_ref_part part;
    int items_a[$];
    int items_b[$];
    int first_a;
    int first_b;
    abarb_ref_state states[$];
    int matched_id;
    bit broken;

    // exploration towards one output, or to the end of a flush
    local abarb_ref_state known[string];
    local bit queued[string];
    local abarb_ref_state waiting_at[int][$];
    local abarb_ref_state finished[string];
    local bit flushing;
    local record_t seen_record;
    local longint seen_at;

    function new(int unit, abarb_ref_store store, abarb_ref_part part);
      abarb_ref_state fresh;
      this.unit = unit;
      this.store = store;
      this.part = part;
      first_a = 0;
      first_b = 0;
      fresh = new();
      states.push_back(fresh);
    endfunction

    // Records of one line are judged in the order taken, and the lines in any order between them
    function void add(int id);
      if (store.line[id])
        items_b.push_back(id);
      else
        items_a.push_back(id);
      take_duplicates();
      trim();
    endfunction

    // After a mismatch the unit's outputs are no longer checked, so one fault is reported once
    function void give_up();
      abarb_ref_state fresh;
      fresh = new();
      broken = 1;
      part.broken = 1;
      items_a.delete();
      items_b.delete();
      states.delete();
      states.push_back(fresh);
    endfunction

    function bit idle();
      if (broken)
        return 1;
      if (items_a.size() != 0 || items_b.size() != 0)
        return 0;
      foreach (states[index])
        if (states[index].owed.size() != 0 || states[index].has_gap())
          return 0;
      return 1;
    endfunction

    function bit gap_open();
      if (broken)
        return 0;
      foreach (states[index])
        if (states[index].has_gap())
          return 1;
      return 0;
    endfunction

    // The next record of a line that a state has not judged, or -1
    local function int next_item(abarb_ref_state state, bit line_b);
      if (line_b)
        return state.next_b < first_b + items_b.size() ? items_b[state.next_b - first_b] : -1;
      return state.next_a < first_a + items_a.size() ? items_a[state.next_a - first_a] : -1;
    endfunction

    // Lines whose next record a state may judge next
    local function void choices(abarb_ref_state state, ref int found[$]);
      found.delete();
      if (next_item(state, 1'b0) >= 0)
        found.push_back(0);
      if (next_item(state, 1'b1) >= 0)
        found.push_back(1);
    endfunction

    // Judge the next record of a line
    local function void take(abarb_ref_state state, int line);
      int id;
      id = next_item(state, line[0]);
      if (line == 1)
        state.next_b++;
      else
        state.next_a++;
      state.judge(store, id);
    endfunction

    // A timeout may come now in this state
    local function bit may_expire(abarb_ref_state state, longint now);
      int id;
      if (!state.has_gap())
        return 0;
      if (now < state.timer_start + part.shortest_expiry())
        return 0;
      for (int line = 0; line < 2; line++) begin
        id = next_item(state, line[0]);
        if (id >= 0 && store.accepted[id] - state.timer_start < part.judged_first_within())
          return 0;
      end
      return 1;
    endfunction

    local function bit fits(outcome_t outcome, record_t seen);
      if (outcome.gap)
        return seen == gap_record(unit, outcome.first, outcome.count);
      return seen == store.data[outcome.id];
    endfunction

    local function void merge(ref abarb_ref_state group[string], input abarb_ref_state state);
      string name;
      name = state.key();
      if (!group.exists(name))
        group[name] = state;
      else if (group[name] != state)
        void'(group[name].absorb(state));
    endfunction

    // Judge at once every record that is a duplicate whenever it comes, so that states that
    // differ only in how far they have judged come together
    local function void take_duplicates();
      abarb_ref_state merged[string];
      int found[$];
      bit progress;
      foreach (states[index]) begin
        do begin
          progress = 0;
          choices(states[index], found);
          foreach (found[choice])
            if (!progress && states[index].lasting_duplicate(store, next_item(states[index], found[choice][0]))) begin
              if (found[choice] == 1)
                states[index].next_b++;
              else
                states[index].next_a++;
              states[index].drop_duplicate();
              progress = 1;
            end
        end while (progress);
        merge(merged, states[index]);
      end
      states.delete();
      foreach (merged[name])
        states.push_back(merged[name]);
    endfunction

    local function void trim();
      int lowest_a;
      int lowest_b;
      lowest_a = first_a + items_a.size();
      lowest_b = first_b + items_b.size();
      foreach (states[index]) begin
        if (states[index].next_a < lowest_a)
          lowest_a = states[index].next_a;
        if (states[index].next_b < lowest_b)
          lowest_b = states[index].next_b;
      end
      while (first_a < lowest_a) begin
        void'(items_a.pop_front());
        first_a++;
      end
      while (first_b < lowest_b) begin
        void'(items_b.pop_front());
        first_b++;
      end
    endfunction

    // Exploration

    // A new state: one that owes an output must owe the record seen (and none in a flush)
    local function void place(abarb_ref_state state);
      string name;
      if (state.owed.size() != 0) begin
        if (flushing || !fits(state.owed[0], seen_record))
          return;
        matched_id = state.owed[0].id;
        void'(state.owed.pop_front());
        merge(finished, state);
        return;
      end
      name = state.key();
      if (known.exists(name)) begin
        if (known[name] == state || !known[name].absorb(state) || queued[name])
          return;
        state = known[name];
      end
      known[name] = state;
      queued[name] = 1;
      waiting_at[state.next_a + state.next_b].push_back(state);
    endfunction

    local function void expand(abarb_ref_state state);
      int found[$];
      bit expiry;
      abarb_ref_state other;
      choices(state, found);
      expiry = may_expire(state, seen_at);
      if (flushing) begin
        expiry = expiry && state.quiet_expiry();
        if (found.size() == 0)
          merge(finished, state);
      end
      if (expiry) begin
        other = state.copy();
        other.expire(state.timer_start + part.shortest_expiry());
        place(other);
      end
      foreach (found[index]) begin
        other = state.copy();
        take(other, found[index]);
        place(other);
      end
    endfunction

    // Every state reachable from the present ones, lowest number of records judged first, so that a
    // state has taken in all its ways in before it moves on. A widened state is expanded again.
    local function bit explore();
      int level;
      int explored;
      abarb_ref_state state;
      known.delete();
      queued.delete();
      waiting_at.delete();
      finished.delete();
      foreach (states[index])
        place(states[index]);
      explored = 0;
      while (waiting_at.first(level)) begin
        while (waiting_at[level].size() != 0) begin
          state = waiting_at[level].pop_front();
          queued[state.key()] = 0;
          explored++;
          if (explored > MOST_STATES)
            return 0;
          expand(state);
        end
        waiting_at.delete(level);
      end
      return 1;
    endfunction

    local function void adopt_finished();
      states.delete();
      foreach (finished[name])
        states.push_back(finished[name]);
      known.delete();
      queued.delete();
      finished.delete();
    endfunction

    // Reports

    // Where a record seen on the output entered, if this unit accepted it
    function string origin(record_t seen);
      foreach (items_a[index])
        if (store.data[items_a[index]] == seen)
          return $sformatf(" (line A, accepted at cycle %0d)", store.accepted[items_a[index]]);
      foreach (items_b[index])
        if (store.data[items_b[index]] == seen)
          return $sformatf(" (line B, accepted at cycle %0d)", store.accepted[items_b[index]]);
      for (int id = store.data.size() - 1; id >= 0; id--)
        if (store.data[id] == seen)
          return $sformatf(" (line %s, accepted at cycle %0d, already judged)", store.line[id] ? "B" : "A", store.accepted[id]);
      return " (never accepted)";
    endfunction

    // The first records that a state has not judged yet
    function string waiting(abarb_ref_state state);
      string text;
      int id;
      text = "";
      for (int index = state.next_a; index < first_a + items_a.size() && index < state.next_a + 4; index++) begin
        id = items_a[index - first_a];
        text = {text, $sformatf(" %0d(A@%0d)", seq_of(store.data[id]), store.accepted[id])};
      end
      for (int index = state.next_b; index < first_b + items_b.size() && index < state.next_b + 4; index++) begin
        id = items_b[index - first_b];
        text = {text, $sformatf(" %0d(B@%0d)", seq_of(store.data[id]), store.accepted[id])};
      end
      return text;
    endfunction

    function string expectation();
      abarb_ref_state state;
      int found[$];
      outcome_t outcome;
      state = states[0];
      if (state.owed.size() != 0) begin
        outcome = state.owed[0];
        if (outcome.gap)
          return $sformatf("expected gap report first %0d count %0d", outcome.first, outcome.count);
        return $sformatf("expected %s (line %s, accepted at cycle %0d)", describe(store.data[outcome.id]),
                         store.line[outcome.id] ? "B" : "A", store.accepted[outcome.id]);
      end
      choices(state, found);
      if (found.size() != 0)
        return $sformatf("state %s, waiting%s", state.summary(), waiting(state));
      return $sformatf("expected nothing, state %s", state.summary());
    endfunction

    // A record or gap report of this unit left on the merged stream
    function string observe(record_t seen, longint now);
      string text;

      // one state owing an output: the common case
      if (states.size() == 1 && states[0].owed.size() != 0) begin
        if (!fits(states[0].owed[0], seen))
          return $sformatf("unit %0d: %s, seen %s%s", unit, expectation(), describe(seen), origin(seen));
        matched_id = states[0].owed[0].id;
        void'(states[0].owed.pop_front());
        if (states[0].owed.size() == 0)
          take_duplicates();
        trim();
        return "";
      end

      flushing = 0;
      seen_record = seen;
      seen_at = now;
      if (!explore())
        return $sformatf("unit %0d: more than %0d states to explain %s, %s", unit, MOST_STATES, describe(seen), expectation());
      if (finished.size() == 0) begin
        text = $sformatf("unit %0d: %s, seen %s%s", unit, expectation(), describe(seen), origin(seen));
        if (seen[319] && states[0].has_gap() && now < states[0].timer_start + part.shortest_expiry())
          text = {text, $sformatf(" (gap timer started no earlier than cycle %0d)", states[0].timer_start)};
        return text;
      end
      adopt_finished();
      take_duplicates();
      trim();
      return "";
    endfunction

    // Judge every accepted record, none of which may owe an output now
    function string flush(longint now);
      if (broken)
        return "";
      if (items_a.size() == 0 && items_b.size() == 0 && states.size() == 1 && states[0].owed.size() == 0 &&
          !states[0].quiet_expiry())
        return "";
      flushing = 1;
      seen_at = now;
      if (!explore())
        return $sformatf("unit %0d: more than %0d states at a flush, %s", unit, MOST_STATES, expectation());
      if (finished.size() == 0)
        return $sformatf("unit %0d: output missing, %s", unit, expectation());
      adopt_finished();
      trim();
      return "";
    endfunction

    // Every gap must have been reported by now
    function string gaps_reported();
      abarb_ref_state done[string];
      if (broken)
        return "";
      foreach (states[index]) begin
        if (states[index].quiet_expiry())
          states[index].expire(states[index].timer_start + part.shortest_expiry());
        if (!states[index].has_gap())
          merge(done, states[index]);
      end
      if (done.size() == 0)
        return $sformatf("unit %0d: gap never reported, %s, open since cycle %0d", unit, states[0].summary(), states[0].gap_since);
      states.delete();
      foreach (done[name])
        states.push_back(done[name]);
      return "";
    endfunction

    // Earliest start of an open gap over all states, or -1
    function longint gap_start();
      longint start;
      start = -1;
      foreach (states[index])
        if (states[index].has_gap() && (start < 0 || states[index].gap_since < start))
          start = states[index].gap_since;
      return start;
    endfunction

    function void counter_range(int event_index, ref longint low, ref longint high);
      int smallest;
      int largest;
      smallest = states[0].low[event_index];
      largest = states[0].high[event_index];
      foreach (states[index]) begin
        if (states[index].low[event_index] < smallest)
          smallest = states[index].low[event_index];
        if (states[index].high[event_index] > largest)
          largest = states[index].high[event_index];
      end
      low += smallest;
      high += largest;
    endfunction
  endclass

  // Register values that the ring may read, as a set where a reset or a lost frame leaves a choice
  class abarb_ref_register;
    bit [31:0] values[$];
    bit [31:0] before_reset[$];
    bit [31:0] reset_value;

    function new(bit [31:0] reset_value);
      this.reset_value = reset_value;
      values.push_back(reset_value);
    endfunction

    function void set(bit [31:0] value);
      values.delete();
      values.push_back(value);
    endfunction

    function void also(bit [31:0] value);
      foreach (values[index])
        if (values[index] == value)
          return;
      values.push_back(value);
    endfunction

    function void core_reset();
      before_reset = values;
      set(reset_value);
    endfunction

    function bit holds(bit [31:0] value, bit around_reset);
      foreach (values[index])
        if (values[index] == value)
          return 1;
      if (around_reset)
        foreach (before_reset[index])
          if (before_reset[index] == value)
            return 1;
      return 0;
    endfunction

    function string show();
      string text;
      text = "";
      foreach (values[index])
        text = {text, $sformatf(" %0h", values[index])};
      return text;
    endfunction
  endclass

  // A frame in the ring
  typedef struct {
    frame_t frame;
    bit around_core_reset;
    bit may_be_lost;
    bit settled;
    int epoch;
    longint taken_at;
  } ring_frame_t;

  // The whole block
  class abarb_ref_model;
    abarb_ref_store store;
    abarb_ref_part parts[PARTITIONS];
    abarb_ref_unit units[UNITS];
    abarb_ref_register timeouts[PARTITIONS];
    abarb_ref_register prescales[PARTITIONS];
    abarb_ref_register scratch;
    longint drops[2];
    longint drop_cleared[2];
    bit drop_clear_unknown[2];
    bit in_core_reset;
    bit settled;
    int settle_epoch;
    longint accepts;
    ring_frame_t ring[$];
    int matched_id;

    function new();
      store = new();
      scratch = new(0);
      for (int p = 0; p < PARTITIONS; p++) begin
        parts[p] = new(p);
        timeouts[p] = new(RESET_TIMEOUT);
        prescales[p] = new(0);
      end
      fresh_units();
      drops = '{0, 0};
      drop_cleared = '{0, 0};
      drop_clear_unknown = '{0, 0};
      in_core_reset = 0;
      settled = 0;
      accepts = 0;
    endfunction

    local function void fresh_units();
      for (int unit = 0; unit < UNITS; unit++)
        units[unit] = new(unit, store, parts[unit / UNITS_PER_PART]);
    endfunction

    // Line records

    function void accept(bit line_b, record_t record, longint cycle);
      bit [31:0] unit_id;
      int id;
      int unit;
      unit_id = unit_id_of(record);
      settled = 0;
      accepts++;
      if (!unit_id_valid(unit_id)) begin
        drops[line_b]++;
        return;
      end
      unit = int'(unit_id[9:0]);
      id = store.add(line_b, record, cycle);
      units[unit].add(id);
      parts[unit / UNITS_PER_PART].accepted++;
    endfunction

    function string observe(record_t record, longint cycle);
      bit [31:0] unit_id;
      int unit;
      string text;
      unit_id = unit_id_of(record);
      matched_id = -1;
      if (unit_id[30:10] != 0 || int'(unit_id[9:0]) >= UNITS)
        return $sformatf("output with a bad unit ID: %s", describe(record));
      if (unit_id[31] && (record[223:32] != 0 || record[255:224] != 0))
        return $sformatf("gap report with stray bits: %s", describe(record));
      unit = int'(unit_id[9:0]);
      if (units[unit].broken)
        return "";
      text = units[unit].observe(record, cycle);
      if (text != "") begin
        units[unit].give_up();
        return text;
      end
      matched_id = units[unit].matched_id;
      if (unit_id[31])
        parts[unit / UNITS_PER_PART].reports_out++;
      else
        parts[unit / UNITS_PER_PART].records_out++;
      return "";
    endfunction

    // Judge every accepted record; the bench calls this once the block has drained
    function string flush(longint now);
      string text;
      string first_text;
      int failures;
      first_text = "";
      failures = 0;
      for (int unit = 0; unit < UNITS; unit++) begin
        text = units[unit].flush(now);
        if (text != "") begin
          units[unit].give_up();
          if (failures == 0)
            first_text = text;
          failures++;
        end
      end
      if (failures > 1)
        first_text = {first_text, $sformatf(", and %0d more units", failures - 1)};
      return first_text;
    endfunction

    function string gaps_reported();
      string text;
      string first_text;
      int failures;
      first_text = "";
      failures = 0;
      for (int unit = 0; unit < UNITS; unit++) begin
        text = units[unit].gaps_reported();
        if (text != "") begin
          units[unit].give_up();
          if (failures == 0)
            first_text = text;
          failures++;
        end
      end
      if (failures > 1)
        first_text = {first_text, $sformatf(", and %0d more units", failures - 1)};
      return first_text;
    endfunction

    function bit gaps_open();
      for (int unit = 0; unit < UNITS; unit++)
        if (units[unit].gap_open())
          return 1;
      return 0;
    endfunction

    // Drained and without gaps: counters are then exact
    function string settle(longint now);
      string text;
      text = flush(now);
      settled = text == "" && !gaps_open();
      if (settled)
        settle_epoch++;
      return text;
    endfunction

    function void counter_range(int p, int event_index, ref longint low, ref longint high);
      low = 0;
      high = 0;
      for (int unit = p * UNITS_PER_PART; unit < (p + 1) * UNITS_PER_PART; unit++)
        units[unit].counter_range(event_index, low, high);
    endfunction

    // Resets

    function void core_reset_begin();
      in_core_reset = 1;
      settled = 0;
      foreach (ring[index])
        ring[index].around_core_reset = 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        timeouts[p].core_reset();
        prescales[p].core_reset();
      end

      // The interface page does not say whether a core reset alone clears SCRATCH, so both values pass
      scratch.before_reset = scratch.values;
      scratch.also(0);
    endfunction

    function void core_reset_end();
      in_core_reset = 0;
      for (int p = 0; p < PARTITIONS; p++)
        parts[p].reset();
      fresh_units();
      drops = '{0, 0};
      drop_cleared = '{0, 0};
      drop_clear_unknown = '{0, 0};

      // writes still in the ring take effect after the reset
      foreach (ring[index])
        ring_write_issued(ring[index].frame);
    endfunction

    // Register ring

    function void ring_take(frame_t frame, longint cycle, bit around_core_reset);
      ring_frame_t entry;
      entry.frame = frame;
      entry.around_core_reset = around_core_reset;
      entry.may_be_lost = 0;
      entry.settled = settled;
      entry.epoch = settle_epoch;
      entry.taken_at = cycle;
      ring.push_back(entry);
    endfunction

    function void ring_reset_begin();
      foreach (ring[index])
        ring[index].may_be_lost = 1;
    endfunction

    // Frames still in the ring are lost: what they would have written or cleared is now unknown
    function void ring_reset_end();
      ring_frame_t entry;
      int node;
      while (ring.size() != 0) begin
        entry = ring.pop_front();
        node = int'(entry.frame[43:40]);
        if (entry.frame[45] || node > PARTITIONS)
          continue;
        if (entry.frame[47:46] == CMD_WRITE)
          lost_write(node, entry.frame[39:32], entry.frame[31:0]);
        if (entry.frame[47:46] == CMD_CLEAR)
          lost_clear(node, entry.frame[39:32]);
      end
    endfunction

    local function void lost_write(int node, bit [7:0] address, bit [31:0] data);
      if (node == 0 && address == REG_SCRATCH)
        scratch.also(data);
      if (node > 0 && address == REG_TIMEOUT) begin
        timeouts[node - 1].also({17'h0, data[14:0]});
        parts[node - 1].timing_value(address, data);
      end
      if (node > 0 && address == REG_PRESCALE) begin
        prescales[node - 1].also({16'h0, data[15:0]});
        parts[node - 1].timing_value(address, data);
      end
    endfunction

    local function void lost_clear(int node, bit [7:0] address);
      if (node == 0 && (address == REG_DROP_A || address == REG_DROP_B))
        drop_clear_unknown[address == REG_DROP_B] = 1;
      if (node > 0 && address >= REG_FIRST_COUNTER && address <= REG_LAST_COUNTER)
        parts[node - 1].clear_unknown = 1;
    endfunction

    // A register write may take effect from its frame's entry on
    function void ring_write_issued(frame_t frame);
      int node;
      node = int'(frame[43:40]);
      if (frame[47:46] != CMD_WRITE || frame[45] || node == 0 || node > PARTITIONS)
        return;
      if (frame[39:32] == REG_TIMEOUT || frame[39:32] == REG_PRESCALE)
        parts[node - 1].timing_value(frame[39:32], frame[31:0]);
    endfunction

    function bit ring_idle();
      return ring.size() == 0;
    endfunction

    // A counter read: exact when the block was settled throughout, else only bounded
    local function string check_counter(int p, int event_index, bit [31:0] value, bit clear, ring_frame_t entry, bit settled_now);
      longint low;
      longint high;
      longint read_value;
      string text;
      read_value = longint'(value);
      counter_range(p, event_index, low, high);
      if (entry.around_core_reset) begin
        parts[p].clear_unknown = parts[p].clear_unknown || (clear && value != 0);
        return "";
      end
      if (parts[p].broken)
        ;
      else if (entry.settled && settled_now) begin
        if (parts[p].clear_unknown) begin
          if (read_value + parts[p].cleared[event_index] > high)
            return $sformatf("partition %0d counter %0d reads %0d, above %0d", p, event_index + 3, value,
                             high - parts[p].cleared[event_index]);
        end
        else if (read_value < low - parts[p].cleared[event_index] || read_value > high - parts[p].cleared[event_index])
          return $sformatf("partition %0d counter %0d reads %0d, expected %0d to %0d", p, event_index + 3, value,
                           low - parts[p].cleared[event_index], high - parts[p].cleared[event_index]);
        else if (entry.epoch == settle_epoch) begin
          text = parts[p].note_total(event_index, read_value + parts[p].cleared[event_index], settle_epoch);
          if (clear)
            parts[p].cleared[event_index] += read_value;
          return text;
        end
      end
      else if (read_value + parts[p].cleared[event_index] > 2 * parts[p].accepted + 1 && !parts[p].clear_unknown)
        return $sformatf("partition %0d counter %0d reads %0d, above twice the %0d records accepted", p,
                         event_index + 3, value, parts[p].accepted);
      if (clear)
        parts[p].cleared[event_index] += read_value;
      return "";
    endfunction

    local function string check_drop(int line_index, bit [31:0] value, bit clear, ring_frame_t entry, bit settled_now);
      longint read_value;
      read_value = longint'(value);
      if (entry.around_core_reset) begin
        drop_clear_unknown[line_index] = drop_clear_unknown[line_index] || (clear && value != 0);
        return "";
      end
      if (entry.settled && settled_now && !drop_clear_unknown[line_index]) begin
        if (read_value != drops[line_index] - drop_cleared[line_index])
          return $sformatf("DROP_%s reads %0d, expected %0d", line_index ? "B" : "A", value, drops[line_index] - drop_cleared[line_index]);
      end
      else if (read_value + drop_cleared[line_index] > drops[line_index] && !drop_clear_unknown[line_index])
        return $sformatf("DROP_%s reads %0d, above the %0d dropped", line_index ? "B" : "A", value, drops[line_index] - drop_cleared[line_index]);
      if (clear)
        drop_cleared[line_index] += read_value;
      return "";
    endfunction

    local function string check_register(abarb_ref_register register, string name, bit [1:0] command, bit [31:0] sent,
                                          bit [31:0] value, bit [31:0] defined, ring_frame_t entry);
      if (command == CMD_WRITE) begin
        if (value != sent && value != (sent & defined))
          return $sformatf("write of %s returned %08h, written %08h", name, value, sent);
        if (entry.around_core_reset) begin
          register.set(sent & defined);
          register.also(register.reset_value);
        end
        else
          register.set(sent & defined);
        return "";
      end
      if (!register.holds(value, entry.around_core_reset))
        return $sformatf("%s reads %08h, expected one of%s", name, value, register.show());

      // a read that met a core reset may show the value from before it, which says nothing of now
      if (!entry.around_core_reset)
        register.set(value);
      return "";
    endfunction

    // A response on ring_out, against the oldest frame in the ring
    function string ring_respond(frame_t out);
      ring_frame_t entry;
      frame_t sent;
      int node;
      bit [7:0] address;
      bit [1:0] command;
      bit error_expected;
      bit settled_now;
      string text;
      if (ring.size() == 0)
        return $sformatf("ring response without a request: %s", describe_frame(out));
      entry = ring.pop_front();
      sent = entry.frame;
      node = int'(sent[43:40]);
      address = sent[39:32];
      command = sent[47:46];
      settled_now = settled;

      // passed through unchanged
      if (sent[45] || node > PARTITIONS) begin
        if (out != sent)
          return $sformatf("ring frame changed: sent %s, returned %s", describe_frame(sent), describe_frame(out));
        return "";
      end
      if (out[47:46] != command || out[43:32] != sent[43:32] || !out[45])
        return $sformatf("ring response %s for request %s", describe_frame(out), describe_frame(sent));

      // error cases
      error_expected = command == CMD_RESERVED;
      if (node == 0) begin
        if (address > REG_SCRATCH)
          error_expected = 1;
        if (command == CMD_WRITE && address != REG_SCRATCH)
          error_expected = 1;
      end
      else begin
        if (address > REG_LAST_COUNTER)
          error_expected = 1;
        if (command == CMD_WRITE && address != REG_TIMEOUT && address != REG_PRESCALE)
          error_expected = 1;
      end
      if (out[44] != error_expected)
        return $sformatf("ring response %s for request %s: error bit should be %0d", describe_frame(out), describe_frame(sent), error_expected);
      if (error_expected)
        return "";

      // values
      text = "";
      if (node == 0) begin
        case (address)
          REG_IDENT:
            if (out[31:0] != TOP_IDENT)
              text = $sformatf("top IDENT reads %08h", out[31:0]);
          REG_DROP_A, REG_DROP_B:
            text = check_drop(address == REG_DROP_B, out[31:0], command == CMD_CLEAR, entry, settled_now);
          default:
            text = check_register(scratch, "SCRATCH", command, sent[31:0], out[31:0], 32'hFFFFFFFF, entry);
        endcase
      end
      else begin
        case (address)
          REG_IDENT:
            if (out[31:0] != PART_IDENT + node - 1)
              text = $sformatf("partition %0d IDENT reads %08h", node - 1, out[31:0]);
          REG_TIMEOUT:
            text = check_register(timeouts[node - 1], $sformatf("partition %0d TIMEOUT", node - 1), command, sent[31:0], out[31:0],
                                  32'h00007FFF, entry);
          REG_PRESCALE:
            text = check_register(prescales[node - 1], $sformatf("partition %0d PRESCALE", node - 1), command, sent[31:0], out[31:0],
                                  32'h0000FFFF, entry);
          default:
            text = check_counter(node - 1, int'(address) - int'(REG_FIRST_COUNTER), out[31:0], command == CMD_CLEAR, entry, settled_now);
        endcase
      end
      return text;
    endfunction
  endclass

endpackage
