Bench: the stale saturated flag after a pause (overflow), the single-unit rate (same_unit), the scanner reaching a gap behind a unit that both lines keep busy (timeout), and the protocol models' long scenarios (scenarios)

Bench: tests for the stale saturated flag (overflow run) and the single-unit rate with scanner visits (same_unit run), a busy unit's gaps reported within a sweep (timeout run), the passed saturated mark case of the overflow run moved to the new rule, and a run that replays the scenario files named by +scenarios= and checks each unit's outputs against them (scenarios run)

diff -ruN a/tb/abarb_tb.sv b/tb/abarb_tb.sv
--- a/tb/abarb_tb.sv	2026-12-30 04:23:10.075509218 +0000
+++ b/tb/abarb_tb.sv	2026-12-30 04:22:40.908170471 +0000
@@ -760,6 +760,7 @@
       "ring": test_ring();
       "reset": test_reset();
       "corner": test_corner();
+      "scenarios": test_scenarios();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/abarb_tb_tests.svh b/tb/abarb_tb_tests.svh
--- a/tb/abarb_tb_tests.svh	2026-12-30 04:23:10.075585350 +0000
+++ b/tb/abarb_tb_tests.svh	2026-12-30 04:22:46.194580188 +0000
@@ -310,6 +310,7 @@
     $display("timeouts: %0d units reported within the bounds", units.size() + 2);
     timeout_long_prescale();
     timeout_busy_line();
+    timeout_busy_unit();
   endtask
 
   // PRESCALE of 64 and more, so the prescaler counts through its bits 6 and 7
@@ -389,6 +390,54 @@
     finish_gaps();
   endtask
 
+  // One unit kept busy on both lines, with a gap of its own and one on another unit of its partition.
+  // The scanner's visits of the busy unit come right behind its records, and both gaps must still be
+  // reported within a sweep of their timeouts. Time runs only in the cycles that issue one of the
+  // busy unit's records, every second cycle, so a timeout takes up to twice its ticks in cycles.
+  localparam int BUSY_UNIT_RECORDS = 900;
+
+  task automatic timeout_busy_unit();
+    int units[$];
+    int earlier [int];
+    int busy;
+    longint delay;
+
+    set_timing(BUSY_TIMEOUT, 0);
+    busy = 0 * UNITS_PER_PART + 66;
+    units = '{busy, 0 * UNITS_PER_PART + 67};
+    foreach (units[index])
+      open_unit(units[index], cycle + 1);
+    drain();
+    foreach (units[index]) begin
+      earlier[units[index]] = gap_count(units[index]);
+      put(index % 2, units[index], base_seq[units[index]] + 2, cycle + 1);
+    end
+    wait_lines(100);
+    foreach (units[index])
+      opened[units[index]] = last_accept_unit[units[index]];
+    for (int index = 0; index < BUSY_UNIT_RECORDS; index++)
+      for (int line = 0; line < 2; line++)
+        put(line, busy, base_seq[busy] - 1 - index, cycle + 1);
+    wait_new_reports(units, earlier, 2 * (BUSY_TIMEOUT + 1) + 2048 + 200);
+    foreach (units[index]) begin
+      if (gap_count(units[index]) <= earlier[units[index]]) begin
+        fail($sformatf("unit %0d: no gap report within %0d cycles while unit %0d was busy on both lines", units[index],
+                       2 * (BUSY_TIMEOUT + 1) + 2048 + 200, busy));
+        continue;
+      end
+      delay = gap_time(units[index], earlier[units[index]]) - opened[units[index]];
+      if (delay < BUSY_TIMEOUT - 1 || delay > 2 * (BUSY_TIMEOUT + 1) + 2048 + 40)
+        fail($sformatf("unit %0d: gap report came %0d cycles after its timer started while unit %0d was busy on both lines, expected %0d to %0d",
+                       units[index], delay, busy, BUSY_TIMEOUT - 1, 2 * (BUSY_TIMEOUT + 1) + 2048 + 40));
+      else
+        $display("busy unit: unit %0d reported %0d cycles after its timer started, unit %0d busy on both lines", units[index], delay, busy);
+    end
+    if (line_queue[0].size() == 0 || line_queue[1].size() == 0)
+      fail($sformatf("unit %0d ran out of records on a line before the gaps were reported", busy));
+    wait_lines(8 * BUSY_UNIT_RECORDS);
+    finish_gaps();
+  endtask
+
   // The missing record arrives during a stall of the merged stream longer than the timeout
   task automatic stall_case(int unit, int line, int stall);
     traffic_t plan;
@@ -419,6 +468,7 @@
   task automatic test_overflow();
     int unit;
     int units[$];
+    int reports;
     bit [31:0] start;
     longint at;
     set_timing(80, 0);
@@ -520,10 +570,16 @@
     end
     drain();
 
-    // the last unit's mark was passed by E, so its saturated flag expires without a report
+    // The last unit's mark was passed by E, which cleared its saturated flag, so the pause sets no
+    // resynchronization. A record four ahead is held and its gap reported at the timeout.
     wait_lines(10000);
     cycles(80 + 2048 + 200);
+    reports = gap_count(units[6]);
     put(0, units[6], base_seq[units[6]] + 1105, cycle + 1);
+    wait_lines(100);
+    opened[units[6]] = last_accept_unit[units[6]];
+    wait_report(units[6], reports + 1, 80 + 2048 + 200);
+    check_report_time(units[6], reports, opened[units[6]], 80, 0);
     drain();
 
     // resynchronization after a saturated mark, ended by a record with d = 0, which passes without a report
@@ -549,6 +605,92 @@
     stall_case(2 * UNITS_PER_PART + 7, 0, 1500);
     stall_case((PARTITIONS - 1) * UNITS_PER_PART + 7, 1, 900);
     finish_gaps();
+    overflow_passed_mark();
+  endtask
+
+  // A unit's outputs in the short form of the traces, against the list expected, from the first
+  // record logged. The first `due` of them must have been sent, and every one sent must be in its
+  // place. The first difference is reported with the outputs around it.
+  function automatic bit check_outputs(int unit, string expected[$], string situation, int due);
+    string seen[$];
+    string around;
+    string shown;
+    string wanted;
+    foreach (output_log[index])
+      if (output_log[index].unit == unit)
+        seen.push_back(output_log[index].text);
+    for (int index = 0; index < due || index < seen.size(); index++)
+      if (index >= expected.size() || index >= seen.size() || seen[index] != expected[index]) begin
+        around = "";
+        for (int other = index < 3 ? 0 : index - 3; other < seen.size() && other < index + 4; other++)
+          around = {around, other == index ? " [" : " ", seen[other], other == index ? "]" : ""};
+        shown = index < seen.size() ? seen[index] : "nothing";
+        wanted = index < expected.size() ? expected[index] : "nothing";
+        if (index >= seen.size())
+          around = {around, " and nothing more"};
+        fail($sformatf("unit %0d %s: output %0d is '%s', expected '%s'; the block sent%s", unit, situation, index + 1, shown,
+                       wanted, around));
+        return 0;
+      end
+    return 1;
+  endfunction
+
+  // A saturated mark that E passes, because the other line delivers every overflowed number, ends
+  // with its count. A pause longer than the timeout then leaves nothing to expire, and the next
+  // numbers are judged as usual: a record ahead of E waits for the missing ones from the other line.
+  localparam int PASSED_TIMEOUT = 5000;
+  localparam int PASSED_PAUSE = 7500;
+  localparam int PASSED_LAST = 1200;
+
+  task automatic overflow_passed_mark();
+    int units [2] = '{0 * UNITS_PER_PART + 16, 0 * UNITS_PER_PART + 17};
+    string expected [2][$];
+    longint at;
+
+    set_timing(PASSED_TIMEOUT, 0);
+    drain();
+    output_log.delete();
+    log_outputs = 1'b1;
+
+    // Line B: 99, then 101 to 1200, which overflow from 105 and saturate the mark from 1123. The
+    // drain lets the model judge them all before line A starts, instead of in every order with it.
+    foreach (units[index])
+      put(1, units[index], 99, cycle + 1);
+    for (int number = 101; number <= PASSED_LAST; number++)
+      foreach (units[index])
+        put(1, units[index], number, cycle + 1);
+    drain();
+
+    // line A: 100 to 1200, so E passes the saturated mark
+    for (int number = 100; number <= PASSED_LAST; number++)
+      foreach (units[index])
+        put(0, units[index], number, cycle + 1);
+    wait_lines(20000);
+
+    // no record for longer than the timeout and a sweep
+    while (cycle < last_accept + PASSED_PAUSE)
+      @(posedge core_clk);
+
+    // line B first, line A twenty cycles later
+    at = cycle + 1;
+    put(1, units[0], PASSED_LAST + 2, at);
+    put(1, units[1], PASSED_LAST + 11, at);
+    put(0, units[0], PASSED_LAST + 1, at + 20);
+    for (int number = PASSED_LAST + 1; number <= PASSED_LAST + 11; number++)
+      put(0, units[1], number, at + 20);
+    wait_lines(1000);
+    drain();
+    log_outputs = 1'b0;
+
+    // every number once and in order, without a gap report
+    for (int number = 99; number <= PASSED_LAST + 2; number++)
+      expected[0].push_back($sformatf("P %0d", number));
+    for (int number = 99; number <= PASSED_LAST + 11; number++)
+      expected[1].push_back($sformatf("P %0d", number));
+    foreach (units[index])
+      void'(check_outputs(units[index], expected[index], "after E passed its saturated mark and a pause",
+                          expected[index].size()));
+    finish_gaps();
   endtask
 
   // Sequence numbers through 2^32
@@ -625,6 +767,43 @@
 
   localparam int BURST_RECORDS = 48;
 
+  // One unit on both lines in every cycle from the start of the run, line B carrying line A's
+  // numbers, at the reset timing and with nothing else to do. The unit must take a record in every
+  // second cycle although the scanner's round-robin visits reach it.
+  localparam int RATE_WARMUP = 400;
+  localparam int RATE_CYCLES = 2000;
+  localparam int RATE_RECORDS = 1400;
+
+  task automatic same_unit_rate();
+    int unit;
+    longint at;
+    longint taken;
+    record_t record;
+    unit = 0 * UNITS_PER_PART + 70;
+    at = cycle + 1;
+    for (int index = 0; index < RATE_RECORDS; index++) begin
+      record = new_record(unit, next_seq[unit] + index);
+      send(0, record, at);
+      send(1, other_copy(record), at);
+    end
+    next_seq[unit] += RATE_RECORDS;
+    window_start = at + RATE_WARMUP;
+    window_end = window_start + RATE_CYCLES;
+    while (cycle <= window_end)
+      @(posedge core_clk);
+    taken = window_accepts[0] + window_accepts[1];
+    $display("one unit on both lines: %0d records (A %0d, B %0d) in %0d cycles after %0d of warm-up", taken,
+             window_accepts[0], window_accepts[1], RATE_CYCLES, RATE_WARMUP);
+    $display("FIGURE single_unit_records_per_2000_cycles %0d", taken);
+    if (line_queue[0].size() == 0 || line_queue[1].size() == 0)
+      fail("a line ran out of records before the end of the single-unit window");
+    if (taken < RATE_CYCLES / 2)
+      fail($sformatf("one unit with a record on both lines in every cycle took %0d records in %0d cycles, not one every second cycle",
+                     taken, RATE_CYCLES));
+    wait_lines(4 * RATE_RECORDS);
+    drain();
+  endtask
+
   // One unit at its full rate, and same-unit records two cycles apart
   task automatic test_same_unit();
     int unit;
@@ -635,6 +814,7 @@
     int records;
     int offset;
     longint slowest;
+    same_unit_rate();
     set_timing(50, 0);
 
     // one record every second cycle over both lines
@@ -1566,3 +1746,258 @@
     end
     finish_gaps();
   endtask
+
+  // Long scenarios of the protocol models, named by +scenarios= and separated by commas. Each file is
+  // read in full before its first record, and any line that does not parse is an error. A file's units
+  // must be fresh, so a unit may appear in one file only.
+  typedef struct {
+    longint at;
+    string kind;
+    int unit;
+    longint number;
+    int listed;
+  } scenario_row_t;
+
+  localparam longint NUMBER_LIMIT = 64'h1_0000_0000;
+
+  bit scenario_units [UNITS];
+
+  function automatic void split_text(string text, byte separator, output string parts[$]);
+    string part;
+    parts.delete();
+    part = "";
+    for (int position = 0; position < text.len(); position++)
+      if (text.getc(position) == separator) begin
+        parts.push_back(part);
+        part = "";
+      end
+      else
+        part = {part, string'(text.getc(position))};
+    parts.push_back(part);
+  endfunction
+
+  function automatic void split_words(string text, output string words[$]);
+    string parts[$];
+    words.delete();
+    split_text(text, " ", parts);
+    foreach (parts[index])
+      if (parts[index] != "")
+        words.push_back(parts[index]);
+  endfunction
+
+  // A decimal number of at most ten digits and nothing else
+  function automatic bit parse_number(string word, output longint value);
+    value = 0;
+    if (word.len() == 0 || word.len() > 10)
+      return 0;
+    for (int position = 0; position < word.len(); position++) begin
+      if (word.getc(position) < "0" || word.getc(position) > "9")
+        return 0;
+      value = value * 10 + word.substr(position, position).atoi();
+    end
+    return 1;
+  endfunction
+
+  function automatic bit parse_header(string line, output longint timeout, output longint prescale);
+    string words[$];
+    string word;
+    bit found [2];
+    found = '{1'b0, 1'b0};
+    timeout = 0;
+    prescale = 0;
+    if (line.len() == 0 || line.getc(0) != "#")
+      return 0;
+    split_words(line, words);
+    for (int index = 0; index + 1 < words.size(); index++) begin
+      word = words[index + 1];
+      while (word.len() > 0 && (word.getc(word.len() - 1) == "," || word.getc(word.len() - 1) == "."))
+        word = word.substr(0, word.len() - 2);
+      if (words[index] == "TIMEOUT")
+        found[0] = parse_number(word, timeout) && timeout < 2 ** 15;
+      if (words[index] == "PRESCALE")
+        found[1] = parse_number(word, prescale) && prescale < 2 ** 16;
+    end
+    return found[0] && found[1];
+  endfunction
+
+  // The outputs of a row: a dash, or items "P n" and "G n c" separated by commas
+  function automatic bit parse_outputs(string text, output string items[$]);
+    string parts[$];
+    string words[$];
+    longint first;
+    longint count;
+    items.delete();
+    if (text == "-")
+      return 1;
+    split_text(text, ",", parts);
+    foreach (parts[index]) begin
+      split_words(parts[index], words);
+      if (words.size() == 2 && words[0] == "P" && parse_number(words[1], first) && first < NUMBER_LIMIT)
+        items.push_back($sformatf("P %0d", first));
+      else if (words.size() == 3 && words[0] == "G" && parse_number(words[1], first) && first < NUMBER_LIMIT &&
+               parse_number(words[2], count) && count < NUMBER_LIMIT)
+        items.push_back($sformatf("G %0d %0d", first, count));
+      else
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  // cycle, line or row kind, unit, number, outputs
+  function automatic bit parse_row(string line, output scenario_row_t row, output string items[$]);
+    string words[$];
+    string outcome;
+    longint unit;
+    bit fits;
+    row = '{at: 0, kind: "", unit: 0, number: 0, listed: 0};
+    items.delete();
+    split_words(line, words);
+    if (words.size() < 5 || !parse_number(words[0], row.at))
+      return 0;
+    row.kind = words[1];
+    outcome = words[4];
+    for (int index = 5; index < words.size(); index++)
+      outcome = {outcome, " ", words[index]};
+    if (!parse_outputs(outcome, items))
+      return 0;
+    row.listed = items.size();
+    case (row.kind)
+      "A", "B": fits = parse_number(words[2], unit) && unit < UNITS && parse_number(words[3], row.number) && row.number < NUMBER_LIMIT;
+      "T": fits = parse_number(words[2], unit) && unit < UNITS && words[3] == "-";
+      "S": fits = words[2] == "-" && parse_number(words[3], row.number) && row.number > 0 && items.size() == 0;
+      default: fits = 0;
+    endcase
+    row.unit = int'(unit);
+    return fits;
+  endfunction
+
+  task automatic replay_scenario(string name);
+    int file;
+    int number;
+    string line;
+    string items[$];
+    scenario_row_t rows[$];
+    scenario_row_t row;
+    longint timeout;
+    longint prescale;
+    string expected [UNITS][$];
+    int due [UNITS];
+    bit listed [UNITS];
+    bit wrong [UNITS];
+    bit parsed;
+    longint start;
+    longint stall_end;
+
+    file = $fopen(name, "r");
+    if (file == 0) begin
+      fail($sformatf("%s: cannot open the scenario file", name));
+      return;
+    end
+
+    // the header with TIMEOUT and PRESCALE, then one row a line
+    parsed = 1;
+    number = 0;
+    while ($fgets(line, file) != 0) begin
+      number++;
+      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
+        line = line.substr(0, line.len() - 2);
+      if (number == 1) begin
+        if (!parse_header(line, timeout, prescale)) begin
+          fail($sformatf("%s line 1: not a header with TIMEOUT and PRESCALE: '%s'", name, line));
+          parsed = 0;
+        end
+        continue;
+      end
+      if (!parse_row(line, row, items)) begin
+        fail($sformatf("%s line %0d: not a scenario row: '%s'", name, number, line));
+        parsed = 0;
+        continue;
+      end
+      if (rows.size() != 0 && row.at < rows[$].at) begin
+        fail($sformatf("%s line %0d: cycle %0d comes after cycle %0d", name, number, row.at, rows[$].at));
+        parsed = 0;
+      end
+      if (row.kind != "S") begin
+        if (scenario_units[row.unit] && !listed[row.unit]) begin
+          fail($sformatf("%s line %0d: unit %0d was used by an earlier scenario", name, number, row.unit));
+          parsed = 0;
+        end
+        listed[row.unit] = 1'b1;
+        foreach (items[index])
+          expected[row.unit].push_back(items[index]);
+      end
+      rows.push_back(row);
+    end
+    $fclose(file);
+    if (number > 0 && rows.size() == 0) begin
+      fail($sformatf("%s: no rows", name));
+      parsed = 0;
+    end
+    if (number == 0) begin
+      fail($sformatf("%s: empty file", name));
+      parsed = 0;
+    end
+    if (!parsed)
+      return;
+    foreach (listed[unit])
+      if (listed[unit])
+        scenario_units[unit] = 1'b1;
+
+    // Records are queued ahead with their cycles. Each T row checks its unit's outputs so far, and an
+    // S row holds merge_ready low from its cycle.
+    set_timing(int'(timeout), int'(prescale));
+    drain();
+    output_log.delete();
+    log_outputs = 1'b1;
+    start = cycle + 4;
+    foreach (rows[index])
+      if (rows[index].kind == "A" || rows[index].kind == "B")
+        put(rows[index].kind == "B", rows[index].unit, 32'(rows[index].number), start + rows[index].at);
+    stall_end = 0;
+    foreach (rows[index]) begin
+      row = rows[index];
+      while (cycle < start + row.at) begin
+        @(posedge core_clk);
+        if (cycle >= stall_end)
+          ready_mode = 0;
+      end
+      if (row.kind == "S") begin
+        ready_mode = 3;
+        stall_end = cycle + row.number;
+        continue;
+      end
+      due[row.unit] += row.listed;
+      if (row.kind == "T" && !wrong[row.unit])
+        wrong[row.unit] = !check_outputs(row.unit, expected[row.unit], $sformatf("of %s by cycle %0d", name, row.at),
+                                         due[row.unit]);
+    end
+    while (cycle < stall_end)
+      @(posedge core_clk);
+    ready_mode = 0;
+    wait_lines(20000);
+    drain();
+    log_outputs = 1'b0;
+
+    // every listed output in order and nothing more, and nothing from units that the file does not name
+    foreach (listed[unit])
+      if (listed[unit] && !wrong[unit])
+        void'(check_outputs(unit, expected[unit], $sformatf("of %s at the end", name), expected[unit].size()));
+    foreach (output_log[index])
+      if (!listed[output_log[index].unit] && !wrong[output_log[index].unit]) begin
+        fail($sformatf("%s: unit %0d, which the scenario does not name, sent '%s'", name, output_log[index].unit,
+                       output_log[index].text));
+        wrong[output_log[index].unit] = 1'b1;
+      end
+  endtask
+
+  task automatic test_scenarios();
+    string names;
+    string list[$];
+    if (!$value$plusargs("scenarios=%s", names) || names == "") begin
+      fail("no scenario files named by +scenarios=");
+      return;
+    end
+    split_text(names, ",", list);
+    foreach (list[index])
+      replay_scenario(list[index]);
+  endtask
