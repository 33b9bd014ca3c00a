Partition repairs: a saturated flag ends with its count, and the scanner's visit of a busy unit costs no record slot (trailing visits and revisits)

diff -ruN a/rtl/part/abarb_issue.sv b/rtl/part/abarb_issue.sv
--- a/rtl/part/abarb_issue.sv	2026-12-29 23:01:55.921066760 +0000
+++ b/rtl/part/abarb_issue.sv	2026-12-29 23:02:26.338458802 +0000
@@ -1,9 +1,11 @@
 // Issue arbiter and the S0 register. One operation a cycle is taken from the
-// line A head, the line B head or the timeout scanner, never for the unit
-// issued in the cycle before. The lines take turns, the scanner takes spare
-// cycles and goes first once urgent, and nothing issues while the release
-// queue could overflow. The chosen unit's bank address goes straight to the
-// register file, which registers it on the S0 edge.
+// line A head, the line B head or the timeout scanner. The lines take turns,
+// the scanner takes spare cycles and goes first once urgent, a revisit goes
+// ahead of both, and nothing issues while the release queue could overflow.
+// No operation follows one of its unit in the next cycle, except the
+// scanner's trailing visit, which writes nothing and may itself be followed.
+// The chosen unit's bank address goes straight to the register file, which
+// registers it on the S0 edge.
 module abarb_issue
   import abarb_pkg::*;
 #(
@@ -20,12 +22,15 @@
   input  logic [PART_IN_W-1:0]         line_b_record,
   input  logic [UNIT_BITS-1:0]         visit_unit,
   input  logic                         visit_urgent,
+  input  logic                         revisit_valid,
+  input  logic [UNIT_BITS-1:0]         revisit_unit,
   input  logic [$clog2(RELEASE_DEPTH):0] queue_fill,
   input  logic                         s2_valid,
 
   output logic                         issue_a,
   output logic                         issue_b,
   output logic                         issue_visit,
+  output logic                         issue_revisit,
   output logic                         input_wait,
   output logic                         record_issued,
 
@@ -34,6 +39,7 @@
 
   output logic                         s0_valid,
   output logic                         s0_visit,
+  output logic                         s0_trailing,
   output logic [UNIT_BITS-1:0]         s0_unit,
   output logic [SEQ_W-1:0]             s0_seq,
   output logic [SEQ_W-3:0]             s0_seq_upper_less,
@@ -49,6 +55,9 @@
   logic                 eligible_a;
   logic                 eligible_b;
   logic                 eligible_visit;
+  logic                 eligible_revisit;
+  logic                 trailing_visit;
+  logic                 s2_trailing;
   logic                 room;
   logic                 b_first;
   logic                 issue_any;
@@ -60,10 +69,15 @@
   assign unit_a = line_a_record[UNIT_LSB +: UNIT_BITS];
   assign unit_b = line_b_record[UNIT_LSB +: UNIT_BITS];
 
-  // Candidates, none for the unit issued last cycle
-  assign eligible_a = line_a_valid && !(s0_valid && unit_a == s0_unit);
-  assign eligible_b = line_b_valid && !(s0_valid && unit_b == s0_unit);
-  assign eligible_visit = !(s0_valid && visit_unit == s0_unit);
+  // Candidates, none for the unit issued last cycle unless that was a trailing visit
+  assign eligible_a = line_a_valid && !(s0_valid && !s0_trailing && unit_a == s0_unit);
+  assign eligible_b = line_b_valid && !(s0_valid && !s0_trailing && unit_b == s0_unit);
+  assign eligible_revisit = revisit_valid && !(s0_valid && !s0_trailing && revisit_unit == s0_unit);
+
+  // A visit right behind its unit is a trailing visit. One is in flight at a
+  // time, and none while a revisit waits, so revisit requests never overlap.
+  assign trailing_visit = s0_valid && visit_unit == s0_unit;
+  assign eligible_visit = !(trailing_visit && (s0_trailing || s2_trailing || revisit_valid));
 
   // The new operation is queued two edges after S0 and S2 have queued theirs
   assign room = queue_fill + FILL_W'(s0_valid) + FILL_W'(s2_valid) < FILL_W'(RELEASE_DEPTH);
@@ -73,8 +87,11 @@
     issue_a = 1'b0;
     issue_b = 1'b0;
     issue_visit = 1'b0;
+    issue_revisit = 1'b0;
     if (!rst && room) begin
-      if (visit_urgent && eligible_visit)
+      if (eligible_revisit)
+        issue_revisit = 1'b1;
+      else if (visit_urgent && eligible_visit)
         issue_visit = 1'b1;
       else if (eligible_a && eligible_b)
         if (b_first)
@@ -90,7 +107,7 @@
     end
   end
 
-  assign issue_any = issue_a || issue_b || issue_visit;
+  assign issue_any = issue_a || issue_b || issue_visit || issue_revisit;
   // A record that only lost to the other line does not stop time
   assign record_issued = issue_a || issue_b;
   assign input_wait = (line_a_valid || line_b_valid) && !issue_a && !issue_b;
@@ -104,7 +121,14 @@
 
   // Bank read, unit bit 6 selects the bank
   assign line_record = issue_b ? line_b_record : line_a_record;
-  assign issue_unit = issue_visit ? visit_unit : line_record[UNIT_LSB +: UNIT_BITS];
+  always_comb begin
+    if (issue_revisit)
+      issue_unit = revisit_unit;
+    else if (issue_visit)
+      issue_unit = visit_unit;
+    else
+      issue_unit = line_record[UNIT_LSB +: UNIT_BITS];
+  end
   assign issue_seq = line_record[SEQ_LSB +: SEQ_W];
 
   assign bank_read_enable[0] = issue_any && !issue_unit[6];
@@ -116,10 +140,14 @@
     if (rst) begin
       s0_valid <= 1'b0;
       s0_visit <= 1'b0;
+      s0_trailing <= 1'b0;
+      s2_trailing <= 1'b0;
     end
     else begin
       s0_valid <= issue_any;
-      s0_visit <= issue_visit;
+      s0_visit <= issue_visit || issue_revisit;
+      s0_trailing <= issue_visit && trailing_visit;
+      s2_trailing <= s0_trailing;
     end
   end
 
diff -ruN a/rtl/part/abarb_part.sv b/rtl/part/abarb_part.sv
--- a/rtl/part/abarb_part.sv	2026-12-29 23:01:55.921118968 +0000
+++ b/rtl/part/abarb_part.sv	2026-12-29 23:02:26.341766514 +0000
@@ -56,6 +56,11 @@
   logic                         issue_a;
   logic                         issue_b;
   logic                         issue_visit;
+  logic                         issue_revisit;
+  logic                         revisit_request;
+  logic [UNIT_BITS-1:0]         revisit_request_unit;
+  logic                         revisit_valid;
+  logic [UNIT_BITS-1:0]         revisit_unit;
   logic                         input_wait;
   logic                         record_issued;
 
@@ -69,6 +74,7 @@
   logic [5:0]                   bank_read_address;
   logic                         s0_valid;
   logic                         s0_visit;
+  logic                         s0_trailing;
   logic [UNIT_BITS-1:0]         s0_unit;
   logic [SEQ_W-1:0]             s0_seq;
   logic [SEQ_W-3:0]             s0_seq_upper_less;
@@ -137,6 +143,9 @@
     .clk          (core_clk),
     .rst          (rst),
     .visit_issued (issue_visit),
+    .revisit_request (revisit_request),
+    .revisit_request_unit (revisit_request_unit),
+    .revisit_issued (issue_revisit),
     .time_hold    (time_hold),
     .time_stop    (time_stop),
     .input_wait   (input_wait),
@@ -144,6 +153,8 @@
     .prescale     (prescale),
     .visit_unit   (visit_unit),
     .visit_urgent (visit_urgent),
+    .revisit_valid (revisit_valid),
+    .revisit_unit (revisit_unit),
     .now          (now)
   );
 
@@ -160,17 +171,21 @@
     .line_b_record     (fifo_b_record),
     .visit_unit        (visit_unit),
     .visit_urgent      (visit_urgent),
+    .revisit_valid     (revisit_valid),
+    .revisit_unit      (revisit_unit),
     .queue_fill        (queue_fill),
     .s2_valid          (s2_valid),
     .issue_a           (issue_a),
     .issue_b           (issue_b),
     .issue_visit       (issue_visit),
+    .issue_revisit     (issue_revisit),
     .input_wait        (input_wait),
     .record_issued     (record_issued),
     .bank_read_enable  (bank_read_enable),
     .bank_read_address (bank_read_address),
     .s0_valid          (s0_valid),
     .s0_visit          (s0_visit),
+    .s0_trailing       (s0_trailing),
     .s0_unit           (s0_unit),
     .s0_seq            (s0_seq),
     .s0_seq_upper_less (s0_seq_upper_less),
@@ -188,6 +203,7 @@
     .bank_read_address (bank_read_address),
     .s0_valid          (s0_valid),
     .s0_visit          (s0_visit),
+    .s0_trailing       (s0_trailing),
     .s0_unit           (s0_unit),
     .s0_seq            (s0_seq),
     .s0_seq_upper_less (s0_seq_upper_less),
@@ -195,6 +211,8 @@
     .now               (now),
     .timeout           (timeout),
     .s2_valid          (s2_valid),
+    .revisit           (revisit_request),
+    .revisit_unit      (revisit_request_unit),
     .entry_valid       (entry_valid),
     .entry             (entry),
     .bypass_valid      (bypass_valid),
diff -ruN a/rtl/part/abarb_s2.sv b/rtl/part/abarb_s2.sv
--- a/rtl/part/abarb_s2.sv	2026-12-29 23:01:55.921678327 +0000
+++ b/rtl/part/abarb_s2.sv	2026-12-29 23:02:15.163621344 +0000
@@ -16,6 +16,7 @@
   // S1
   input  logic                    s1_valid,
   input  logic                    s1_visit,
+  input  logic                    s1_trailing,
   input  logic                    s1_known,
   input  logic [UNIT_BITS-1:0]    s1_unit,
   input  logic [SEQ_W-1:0]        s1_seq,
@@ -42,7 +43,13 @@
   input  logic [15:0]             now,
   input  logic [15:0]             timeout,
 
+  // Forward register, the state that the operation ahead left
+  input  logic                    forward_valid,
+  input  logic [UNIT_BITS-1:0]    forward_unit,
+  input  logic [63:0]             forward_state,
+
   output logic                    valid,
+  output logic                    revisit,
 
   // Bank write
   output logic                    write_enable,
@@ -69,6 +76,7 @@
   localparam logic [9:0] MARK_LIMIT = 10'd1023;
 
   logic                    visit;
+  logic                    trailing;
   logic                    known;
   logic [UNIT_BITS-1:0]    unit;
   logic [SEQ_W-1:0]        seq;
@@ -93,10 +101,14 @@
   logic [15:0]             elapsed;
   logic                    s2_clk;
 
+  logic                    gap_expired;
   logic                    expired;
   logic                    held_expiry;
   logic                    mark_expiry;
-  logic                    empty_expiry;
+  logic                    forward_hit;
+  logic                    forward_gap;
+  logic [15:0]             forward_elapsed;
+  logic                    forward_expired;
   logic                    saturated;
   logic [10:0]             mark_count;
   logic [SEQ_W-1:0]        base;
@@ -136,6 +148,7 @@
 
   always_ff @(posedge s2_clk) begin
     visit <= s1_visit;
+    trailing <= s1_trailing;
     known <= s1_known;
     unit <= s1_unit;
     seq <= s1_seq;
@@ -161,7 +174,8 @@
   end
 
   // Timeout test of a visit
-  assign expired = visit && known && gap_before && elapsed > timeout;
+  assign gap_expired = known && gap_before && elapsed > timeout;
+  assign expired = visit && !trailing && gap_expired;
   assign held_expiry = expired && slots != 4'd0;
   assign mark_expiry = expired && slots == 4'd0;
 
@@ -182,7 +196,8 @@
   end
 
   // Overflow mark, held at the limit with the saturated flag from a distance of 1,023 on.
-  // A saturated mark still moves with expected, so its report never covers unsent numbers.
+  // A saturated mark still moves with expected, so its report never covers unsent numbers,
+  // and expected passing it clears the flag with the count.
   assign overflow_far = difference[SEQ_W-1:10] != '0 || difference[9:0] == MARK_LIMIT;
   assign overflow_count = overflow_far ? MARK_LIMIT : difference[9:0] + 10'd1;
   assign raised_count = overflow_count > mark[9:0] ? overflow_count : mark[9:0];
@@ -193,7 +208,7 @@
     if (mark[9:0] > 10'(advance))
       mark_lowered = {saturated, mark[9:0] - 10'(advance)};
     else
-      mark_lowered = {saturated, 10'd0};
+      mark_lowered = 11'd0;
   end
 
   always_comb begin
@@ -211,7 +226,7 @@
   assign slots_new = visit && !expired ? slots : slots_after;
   assign resync_new = is_new || in_sequence || resync_pass ? 1'b0 : resync || (mark_expiry && saturated);
 
-  assign gap_remains = slots_after != 4'd0 || saturated || mark[9:0] > 10'(advance);
+  assign gap_remains = slots_after != 4'd0 || mark[9:0] > 10'(advance);
   assign gap_starts = (hold || overflow) && !gap_before;
   assign start_new = is_new || gap_starts || (advanced && gap_remains) ? now : start;
 
@@ -239,9 +254,7 @@
   assign visit_seq = expected + SEQ_W'(first_held);
   assign visit_gap_count = held_expiry ? SEQ_W'(first_held) : SEQ_W'(mark_count);
 
-  // A saturated mark that expected has already passed leaves nothing to report, only resynchronization
-  assign empty_expiry = mark_expiry && mark_count == 11'd0;
-  assign entry_valid = visit ? valid && expired && !empty_expiry : bypass_valid;
+  assign entry_valid = visit ? valid && expired : bypass_valid;
   assign entry = visit ? {3'b100, entry_release_count, unit, visit_seq, expected, visit_gap_count, payload} : bypass_entry;
 
   // Counter events
@@ -250,7 +263,17 @@
   assign event_duplicate = valid && duplicate;
   assign event_overflow = valid && overflow;
   assign event_timeout = valid && expired;
-  assign event_gap = valid && (resync_pass || (expired && !empty_expiry));
+  assign event_gap = valid && (resync_pass || expired);
   assign event_released = valid && (in_sequence || held_expiry) ? release_count : 3'd0;
 
+  // Revisit request of a trailing visit
+  // A trailing visit read the entry before the write of the operation ahead of it, so it applies
+  // nothing and tests the state in the forward register instead. An expired gap there is left
+  // to a revisit, which the scanner issues as an ordinary visit.
+  assign forward_hit = forward_valid && forward_unit == unit;
+  assign forward_gap = forward_state[35:32] != 4'd0 || forward_state[62:52] != 11'd0;
+  assign forward_elapsed = now - forward_state[51:36];
+  assign forward_expired = forward_gap && forward_elapsed > timeout;
+  assign revisit = valid && visit && trailing && (forward_hit ? forward_expired : gap_expired);
+
 endmodule
diff -ruN a/rtl/part/abarb_scanner.sv b/rtl/part/abarb_scanner.sv
--- a/rtl/part/abarb_scanner.sv	2026-12-29 23:01:55.921754139 +0000
+++ b/rtl/part/abarb_scanner.sv	2026-12-29 23:02:26.339453577 +0000
@@ -1,7 +1,8 @@
 // Timeout scanner and gap time base. The scanner offers one unit at a time
 // to the issue arbiter, moving round-robin after each visit, and asks for
 // priority once 14 cycles have passed without a visit, so visits are at most
-// 16 cycles apart even when its unit was issued in the cycle before.
+// 15 cycles apart. A trailing visit that finds its unit's gap expired in the
+// state left ahead of it asks for a revisit of that unit, which goes first.
 // The time base ticks every PRESCALE+1 cycles. It stops in a cycle that issues
 // no record while a record waits here or at the head of a line input, and in
 // every cycle while the stream is blocked or a record waits at the top behind
@@ -12,6 +13,9 @@
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 visit_issued,
+  input  logic                 revisit_request,
+  input  logic [UNIT_BITS-1:0] revisit_request_unit,
+  input  logic                 revisit_issued,
   input  logic                 time_hold,
   input  logic                 time_stop,
   input  logic                 input_wait,
@@ -19,6 +23,8 @@
   input  logic [15:0]          prescale,
   output logic [UNIT_BITS-1:0] visit_unit,
   output logic                 visit_urgent,
+  output logic                 revisit_valid,
+  output logic [UNIT_BITS-1:0] revisit_unit,
   output logic [15:0]          now
 );
 
@@ -45,6 +51,21 @@
 
   assign visit_urgent = wait_cycles >= 4'(URGENT_WAIT);
 
+  // Revisit
+  always_ff @(posedge clk) begin
+    if (rst)
+      revisit_valid <= 1'b0;
+    else if (revisit_request)
+      revisit_valid <= 1'b1;
+    else if (revisit_issued)
+      revisit_valid <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (revisit_request)
+      revisit_unit <= revisit_request_unit;
+  end
+
   // Gap time base
   // Registered, so the arbiter's decision does not reach the prescaler in the same cycle
   always_ff @(posedge clk) begin
diff -ruN a/rtl/part/abarb_seq_pipe.sv b/rtl/part/abarb_seq_pipe.sv
--- a/rtl/part/abarb_seq_pipe.sv	2026-12-29 23:01:55.921809753 +0000
+++ b/rtl/part/abarb_seq_pipe.sv	2026-12-29 23:02:15.164865617 +0000
@@ -21,6 +21,7 @@
   // S0 register
   input  logic                    s0_valid,
   input  logic                    s0_visit,
+  input  logic                    s0_trailing,
   input  logic [UNIT_BITS-1:0]    s0_unit,
   input  logic [SEQ_W-1:0]        s0_seq,
   input  logic [SEQ_W-3:0]        s0_seq_upper_less,
@@ -30,6 +31,8 @@
   input  logic [15:0]             timeout,
 
   output logic                    s2_valid,
+  output logic                    revisit,
+  output logic [UNIT_BITS-1:0]    revisit_unit,
   output logic                    entry_valid,
   output logic [ENTRY_W-1:0]      entry,
   output logic                    bypass_valid,
@@ -161,6 +164,7 @@
     .scan_en          (scan_en),
     .s1_valid         (s0_valid),
     .s1_visit         (s0_visit),
+    .s1_trailing      (s0_trailing),
     .s1_known         (known),
     .s1_unit          (s0_unit),
     .s1_seq           (s0_seq),
@@ -185,7 +189,11 @@
     .s1_elapsed       (s1_elapsed),
     .now              (now),
     .timeout          (timeout),
+    .forward_valid    (forward_valid),
+    .forward_unit     (forward_unit),
+    .forward_state    (forward_state),
     .valid            (s2_valid),
+    .revisit          (revisit),
     .write_enable     (write_enable),
     .write_unit       (write_unit),
     .write_state      (write_state),
@@ -202,4 +210,6 @@
     .event_released   (event_released)
   );
 
+  assign revisit_unit = write_unit;
+
 endmodule
