Reference model: the saturated flag is cleared with its count, so an expiry always reports the mark it finds

Reference model: a saturated flag is cleared together with the count of its overflow mark

diff -ruN a/model/abarb_ref_pkg.sv b/model/abarb_ref_pkg.sv
--- a/model/abarb_ref_pkg.sv	2026-12-29 23:05:45.003207836 +0000
+++ b/model/abarb_ref_pkg.sv	2026-12-29 23:06:53.942192398 +0000
@@ -307,13 +307,9 @@
       high[event_index]++;
     endfunction
 
-    // An expiry that reports nothing: the saturated flag alone turns into resynchronization
-    function bit quiet_expiry();
-      return !(held[0] || held[1] || held[2] || held[3] || mark) && saturated;
-    endfunction
-
+    // A saturated flag never stands without its mark, so the mark and the slots tell the gap
     function bit has_gap();
-      return held[0] || held[1] || held[2] || held[3] || mark || saturated;
+      return held[0] || held[1] || held[2] || held[3] || mark;
     endfunction
 
     function string summary();
@@ -356,10 +352,13 @@
       end
     endfunction
 
-    // E moved: an overflow mark that E has passed is cleared, and a remaining gap restarts its timer
+    // E moved: an overflow mark that E has passed is cleared with its saturated flag, and a remaining
+    // gap restarts its timer
     local function void advanced();
-      if (mark && $signed(expected - mark_seq) > 0)
+      if (mark && $signed(expected - mark_seq) > 0) begin
         mark = 0;
+        saturated = 0;
+      end
       if (has_gap())
         timer_start = last_event;
     endfunction
@@ -486,11 +485,9 @@
         release_run();
       end
       else begin
-        if (mark) begin
-          emit_gap(expected, mark_seq - expected + 1);
-          expected = mark_seq + 1;
-          mark = 0;
-        end
+        emit_gap(expected, mark_seq - expected + 1);
+        expected = mark_seq + 1;
+        mark = 0;
         if (saturated) begin
           saturated = 0;
           resync = 1;
@@ -713,12 +710,11 @@
       bit expiry;
       abarb_ref_state other;
       choices(state, found);
-      expiry = may_expire(state, seen_at);
-      if (flushing) begin
-        expiry = expiry && state.quiet_expiry();
-        if (found.size() == 0)
-          merge(finished, state);
-      end
+
+      // every expiry sends a gap report, which a flush may not owe
+      expiry = !flushing && may_expire(state, seen_at);
+      if (flushing && found.size() == 0)
+        merge(finished, state);
       if (expiry) begin
         other = state.copy();
         other.expire(state.timer_start + part.shortest_expiry());
@@ -854,8 +850,7 @@
     function string flush(longint now);
       if (broken)
         return "";
-      if (items_a.size() == 0 && items_b.size() == 0 && states.size() == 1 && states[0].owed.size() == 0 &&
-          !states[0].quiet_expiry())
+      if (items_a.size() == 0 && items_b.size() == 0 && states.size() == 1 && states[0].owed.size() == 0)
         return "";
       flushing = 1;
       seen_at = now;
@@ -873,12 +868,9 @@
       abarb_ref_state done[string];
       if (broken)
         return "";
-      foreach (states[index]) begin
-        if (states[index].quiet_expiry())
-          states[index].expire(states[index].timer_start + part.shortest_expiry());
+      foreach (states[index])
         if (!states[index].has_gap())
           merge(done, states[index]);
-      end
       if (done.size() == 0)
         return $sformatf("unit %0d: gap never reported, %s, open since cycle %0d", unit, states[0].summary(), states[0].gap_since);
       states.delete();
