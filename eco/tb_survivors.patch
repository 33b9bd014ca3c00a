Bench: checks that the lines take turns at the issue arbiter (backpressure run), and that the visits of a unit kept busy on the lines cost it no record while its gap is young, with a TIMEOUT whose bit 13 is set, or restarted by every record, with a TIMEOUT of 0 (same_unit run)

Bench: in the backpressure run, a unit's missing record on one line while the other line sends its partition a duplicate in every cycle must be judged before its gap times out, in both directions; in the same_unit run, one unit on both lines with a gap far inside a TIMEOUT of 8,200 ticks, and one unit on line A alone in sequence behind an overflow mark with a TIMEOUT of 0, must each take a record in every second cycle

diff -ruN a/tb/abarb_tb_tests.svh b/tb/abarb_tb_tests.svh
--- a/tb/abarb_tb_tests.svh	2026-12-31 03:39:48.549721268 +0000
+++ b/tb/abarb_tb_tests.svh	2026-12-31 03:50:37.064763605 +0000
@@ -906,6 +906,91 @@
     end
     $display("one partition a line: %0d records a line in at most %0d cycles", BURST_RECORDS, slowest);
     finish_gaps();
+
+    // visits behind a busy unit with a gap, the last with TIMEOUT 0
+    same_unit_young_gap();
+    same_unit_restarted_gap();
+  endtask
+
+  // Records of a single unit taken by the lines in a window that starts a warm-up after `at`
+  task automatic unit_window(longint at, int warmup, int length, output longint taken);
+    window_accepts = '{0, 0};
+    window_start = at + warmup;
+    window_end = window_start + length;
+    while (cycle <= window_end)
+      @(posedge core_clk);
+    taken = window_accepts[0] + window_accepts[1];
+  endtask
+
+  // One unit on both lines in every cycle, with duplicates only, while a gap of its own stays far
+  // inside a TIMEOUT of 8,200 ticks (bit 13 set). The visits that trail its records find the gap
+  // young, so they cost the unit no record.
+  localparam int YOUNG_GAP_TIMEOUT = 8200;
+
+  task automatic same_unit_young_gap();
+    int unit;
+    longint at;
+    longint taken;
+
+    set_timing(YOUNG_GAP_TIMEOUT, 0);
+    unit = 0 * UNITS_PER_PART + 74;
+    open_unit(unit, cycle + 1);
+    drain();
+    put(1, unit, base_seq[unit] + 2, cycle + 1);
+    wait_lines(100);
+
+    at = cycle + 1;
+    for (int index = 0; index < RATE_RECORDS; index++)
+      for (int line = 0; line < 2; line++)
+        put(line, unit, base_seq[unit] - 1 - index, at);
+    unit_window(at, RATE_WARMUP, RATE_CYCLES, taken);
+    $display("one unit with a young gap: %0d records (A %0d, B %0d) in %0d cycles after %0d of warm-up", taken,
+             window_accepts[0], window_accepts[1], RATE_CYCLES, RATE_WARMUP);
+    if (line_queue[0].size() == 0 || line_queue[1].size() == 0)
+      fail("a line ran out of records before the end of the young-gap window");
+    if (taken < RATE_CYCLES / 2)
+      fail($sformatf("one unit with a gap far younger than its TIMEOUT of %0d took %0d records in %0d cycles, fewer than one in every second cycle",
+                     YOUNG_GAP_TIMEOUT, taken, RATE_CYCLES));
+    wait_lines(4 * RATE_RECORDS);
+
+    // the missing record closes the gap
+    put(0, unit, base_seq[unit] + 1, cycle + 1);
+    drain();
+  endtask
+
+  // One unit on line A alone in every cycle, in sequence, behind an overflow mark 1,022 ahead, with
+  // a TIMEOUT of 0. Each record restarts the gap timer, and the visit that trails it stops time for a
+  // cycle, since the unit's next record waits unissued. So the state that the visit tests has not
+  // passed TIMEOUT, and the visits cost the unit no record. With TIMEOUT 0 the model allows an expiry
+  // at any time, so this case comes last in the run.
+  localparam int RESTART_RECORDS = 1000;
+  localparam int RESTART_WARMUP = 200;
+  localparam int RESTART_CYCLES = 1600;
+
+  task automatic same_unit_restarted_gap();
+    int unit;
+    longint at;
+    longint taken;
+
+    set_timing(0, 0);
+    unit = 0 * UNITS_PER_PART + 75;
+    open_unit(unit, cycle + 1);
+    drain();
+
+    at = cycle + 1;
+    put(0, unit, base_seq[unit] + 1 + MARK_REACH, at);
+    for (int index = 1; index <= RESTART_RECORDS; index++)
+      put(0, unit, base_seq[unit] + index, at);
+    unit_window(at, RESTART_WARMUP, RESTART_CYCLES, taken);
+    $display("one unit on one line with its timer restarted by every record: %0d records in %0d cycles after %0d of warm-up",
+             taken, RESTART_CYCLES, RESTART_WARMUP);
+    if (line_queue[0].size() == 0)
+      fail("line A ran out of records before the end of the restarted-gap window");
+    if (taken < RESTART_CYCLES / 2)
+      fail($sformatf("one unit whose every record restarts its gap timer (TIMEOUT 0) took %0d records in %0d cycles, fewer than one in every second cycle",
+                     taken, RESTART_CYCLES));
+    wait_lines(4 * RESTART_RECORDS);
+    finish_gaps();
   endtask
 
   // Output backpressure: merge_ready toggling, random, and long stalls
@@ -946,11 +1031,74 @@
     stall_case(4 * UNITS_PER_PART + 11, 1, 700);
     finish_gaps();
 
+    // a missing record while the other line keeps its partition busy
+    line_turns();
+
     // the time base against stalls, also runs of their own
     test_held_behind();
     test_stall_timeout();
   endtask
 
+  // A unit's missing record on one line while the other line sends its partition a duplicate in every
+  // cycle. The lines take turns at the issue arbiter, so the record is judged at once, far inside the
+  // timeout less 24 ticks, and its gap is never reported.
+  localparam int TURNS_TIMEOUT = 200;
+  localparam int TURNS_LEAD = 40;
+  localparam int TURNS_RECORDS = 2600;
+
+  task automatic turns_case(int line, int p);
+    int unit;
+    int others [3];
+    int reports;
+    longint opened_at;
+    longint accepted_at;
+    string name [2] = '{"A", "B"};
+
+    unit = p * UNITS_PER_PART + 48;
+    open_unit(unit, cycle + 1);
+    foreach (others[index]) begin
+      others[index] = p * UNITS_PER_PART + 49 + index;
+      open_unit(others[index], cycle + 1);
+    end
+    drain();
+
+    // the gap: E+2 held, E+1 missing
+    reports = gap_count(unit);
+    put(line, unit, base_seq[unit] + 2, cycle + 1);
+    wait_lines(100);
+    opened_at = last_accept_unit[unit];
+
+    // the other line keeps the partition busy for longer than the timeout and a sweep
+    for (int index = 0; index < TURNS_RECORDS; index++)
+      put(1 - line, others[index % 3], base_seq[others[index % 3]] - 1 - index / 3, cycle + 1 + index);
+    put(line, unit, base_seq[unit] + 1, opened_at + TURNS_LEAD);
+    while (last_accept_unit[unit] == opened_at && cycle < opened_at + TURNS_LEAD + 100)
+      @(posedge core_clk);
+    accepted_at = last_accept_unit[unit];
+    if (accepted_at == opened_at || accepted_at - opened_at >= TURNS_TIMEOUT - LATE_TICKS - 1)
+      fail($sformatf("unit %0d: the missing record on line %s was not taken within %0d cycles of its gap", unit, name[line],
+                     TURNS_TIMEOUT - LATE_TICKS - 1));
+    while (cycle < opened_at + TURNS_TIMEOUT + 2048)
+      @(posedge core_clk);
+    if (line_queue[1 - line].size() == 0)
+      fail($sformatf("line %s ran out of records for partition %0d before the timeout and a sweep had passed", name[1 - line], p));
+    wait_lines(4 * TURNS_RECORDS);
+    drain();
+    if (gap_count(unit) != reports)
+      fail($sformatf("unit %0d: gap reported in cycle %0d, although its missing record was taken on line %s %0d cycles after the gap opened (timeout %0d) while line %s sent partition %0d a record in every cycle; the lines take turns, so it must be judged first",
+                     unit, gap_time(unit, reports), name[line], accepted_at - opened_at, TURNS_TIMEOUT, name[1 - line], p));
+    else
+      $display("line turns: unit %0d's missing record on line %s, taken %0d cycles after its gap opened, passed while line %s kept partition %0d busy",
+               unit, name[line], accepted_at - opened_at, name[1 - line], p);
+  endtask
+
+  task automatic line_turns();
+    set_timing(TURNS_TIMEOUT, 0);
+    turns_case(0, 2);
+    turns_case(1, PARTITIONS - 1);
+    finish_gaps();
+  endtask
+
   // A record for partition p that waits in its line's port buffer behind a record for partition q,
   // while q has no credit because the merged output is blocked. Partition p keeps issuing duplicates
   // from the other line, yet its gap time must stand still while its record waits.
