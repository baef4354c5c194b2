--- a/tb/gyrfalcon_sb_tb.sv
+++ b/tb/gyrfalcon_sb_tb.sv
@@ -14,6 +14,21 @@
   localparam int ISSUE_DELAY = 4;        // issue transfer to its report while nothing holds the allocation stage
   localparam int ALLOC_FREE = 5;         // alloc_ready is 0 below this many free tokens
 
+  // CHANGED REVISION
+  // Clears beat allocation writes at the bank ports. A returned token joins the clear queue, which
+  // drops alloc_ready at six and holds it until the queue is back at two.
+`ifdef ECO_REVISION
+  localparam bit ECO = 1'b1;
+`else
+  localparam bit ECO = 1'b0;
+`endif
+  localparam int QUEUE_HIGH = 6;
+  localparam int QUEUE_LOW = 2;
+  localparam int QUEUE_ENTER = 3;        // return at the pins to its count in the queue
+  localparam int QUEUE_PASS = 3;         // cycles in the queue of a token that is picked at once
+  localparam int QUEUE_LAG = 3;          // queue count to alloc_ready at the pins
+  localparam int REPORT_LIMIT = 400;     // a report later than this is taken as lost
+
   localparam int K_INTAKE = 0;
   localparam int K_ALLOC = 1;
   localparam int K_RET = 2;
@@ -198,6 +213,7 @@
     int intake_cycle;
     int ready_at;
     int issue_cycle;
+    int report_cycle;
     int token;
     int token_cycle;
     int return_cycle;
@@ -229,6 +245,7 @@
       intake_cycle = -1;
       ready_at = 0;
       issue_cycle = -1;
+      report_cycle = -1;
       token = -1;
       token_cycle = -1;
       return_cycle = -1;
@@ -533,6 +550,26 @@
   Instr drain_list[SLICES][$];
   int floor_at[SLICES][HISTORY_CYCLES];
 
+  // clear queue of the changed revision, as few and as many tokens as it can hold in each cycle
+  int queue_arrive[SLICES][HISTORY_CYCLES];
+  int waiting_low[SLICES];
+  int waiting_high[SLICES];
+  int passing_low[SLICES][$];            // cycles in which picked tokens leave
+  int passing_high[SLICES][$];
+  bit skip_held[SLICES];                 // the higher count's token that waits for its own allocation write
+  int skip_report[SLICES];               // report of that token's issue, -1 for none
+  int skip_from[SLICES];
+  int queue_low[SLICES][HISTORY_CYCLES];
+  int queue_high[SLICES][HISTORY_CYCLES];
+  bit throttle_low[SLICES][HISTORY_CYCLES];
+  bit throttle_high[SLICES][HISTORY_CYCLES];
+  int queue_left[SLICES][$];             // cycles in which tokens left the queue
+  int last_stage_hold[SLICES];           // last cycle in which an issue was seen waiting in the allocation stage
+  bit pick_sure[SLICES][HISTORY_CYCLES];
+  bit pick_possible[SLICES][HISTORY_CYCLES];
+  int last_write_report[SLICES];         // last report of a long issue with a destination
+  bit long_report_now[SLICES];
+
   // scheduler
   Instr offer_q[SLICES][$];
   Instr offering[SLICES];
@@ -699,12 +736,38 @@
   function automatic int count_free_upper(int s, int c);
     int busy;
     busy = outstanding[s] + token_instr[s].size();
+    if (ECO) begin
+      for (int x = c; x <= c + QUEUE_ENTER && x < HISTORY_CYCLES; x++) busy += queue_arrive[s][x];
+      if (c > 0 && c <= HISTORY_CYCLES) busy += queue_high[s][c - 1];
+      busy += queue_left[s].size();
+      return tokens - busy;
+    end
     foreach (return_times[s][k]) begin
       if (drain_start(s, return_times[s][k]) > c - DRAIN_CYCLES) busy++;
     end
     return tokens - busy;
   endfunction
 
+  // A token in the clear queue in some cycle from a to b, which can have held an allocation write.
+  function automatic bit queue_busy(int s, int a, int b);
+    for (int k = (a < 0) ? 0 : a; k <= b && k < HISTORY_CYCLES; k++) begin
+      if (queue_high[s][k] != 0) return 1;
+    end
+    return 0;
+  endfunction
+
+  // The allocation write of a report in cycle g is valid from g - 1 and lands in the first cycle x with no
+  // clear at the ports, which is a cycle with no pick in x - 2.
+  function automatic bit write_may_hold(int s, int x);
+    int g;
+    g = last_write_report[s];
+    if (g < 0 || g - 1 > x) return 0;
+    for (int y = g - 1; y <= x; y++) begin
+      if (y - 2 < 0 || y - 2 >= HISTORY_CYCLES || !pick_possible[s][y - 2]) return 0;
+    end
+    return 1;
+  endfunction
+
   // GENERATOR
   function automatic logic [7:0] pick_in_word(int hi, logic [255:0] avoid, output bit ok);
     logic [7:0] r;
@@ -1009,6 +1072,11 @@
         full_run_start[s] = -1;
         drain_list[s].delete();
         for (int t = 0; t < 128; t++) owner[s][t] = null;
+        for (int x = cycle; x < HISTORY_CYCLES; x++) queue_arrive[s][x] = 0;
+        queue_left[s].delete();
+        skip_report[s] = -1;
+        last_stage_hold[s] = -1000;
+        last_write_report[s] = -1000;
       end
       for (int l = 0; l < LANES; l++) begin
         kept_count[l] = 0;
@@ -1030,13 +1098,15 @@
     endtask
 
     // CORE STEP
-    // In this revision every report comes ISSUE_DELAY cycles after its issue, so a report that is
-    // late is taken as lost and dropped, to keep the order matching in step.
+    // In the base revision every report comes ISSUE_DELAY cycles after its issue, so a report that is
+    // late is taken as lost and dropped, to keep the order matching in step. In the changed revision a
+    // report is late only while the clear queue can hold the allocation stage, and then by any amount.
     task check_report(int s, int c);
       IssueRequest r;
       int lane;
       logic done_valid;
       logic [2:0] done_warp;
+      long_report_now[s] = 0;
       done_valid = seen_done_valid[s];
       done_warp = seen_done_warp[3*s +: 3];
       if (done_valid === 1'b1) begin
@@ -1052,10 +1122,23 @@
           fail($sformatf("issue_done_warp[%0d] is %0d, expected %0d for the issue of cycle %0d", s, done_warp, r.warp,
                          r.issue_cycle));
         end
-        if (c - r.issue_cycle != ISSUE_DELAY) begin
+        if (ECO) begin
+          if (c - r.issue_cycle < ISSUE_DELAY) begin
+            fail($sformatf("slice %0d reported the issue of cycle %0d after %0d cycles, at least %0d expected", s,
+                           r.issue_cycle, c - r.issue_cycle, ISSUE_DELAY));
+          end else if (c - r.issue_cycle > ISSUE_DELAY && !queue_busy(s, r.issue_cycle, c)) begin
+            fail($sformatf("slice %0d reported the issue of cycle %0d after %0d cycles with no clear to hold it", s,
+                           r.issue_cycle, c - r.issue_cycle));
+          end
+        end else if (c - r.issue_cycle != ISSUE_DELAY) begin
           fail($sformatf("slice %0d reported the issue of cycle %0d after %0d cycles, expected %0d", s, r.issue_cycle,
                          c - r.issue_cycle, ISSUE_DELAY));
         end
+        if (r.head != null) r.head.report_cycle = c;
+        if (r.head != null && r.head.is_long) begin
+          long_report_now[s] = 1;
+          if (r.head.dst_valid) last_write_report[s] = c;
+        end
         if (r.head != null && r.head.is_long) begin
           void'(token_instr[s].pop_front());
           if (seen_token_valid[s] !== 1'b1) begin
@@ -1073,8 +1156,9 @@
                                                          seen_token_valid[s]));
       end
 
-      // lost reports
-      while (report_q[s].size() != 0 && c - report_q[s][0].issue_cycle >= ISSUE_DELAY) begin
+      // lost reports, and an issue held in the allocation stage
+      if (ECO && report_q[s].size() != 0 && c - report_q[s][0].issue_cycle >= ISSUE_DELAY) last_stage_hold[s] = c;
+      while (report_q[s].size() != 0 && c - report_q[s][0].issue_cycle >= (ECO ? REPORT_LIMIT : ISSUE_DELAY)) begin
         r = report_q[s].pop_front();
         lane = s * WARPS + r.warp;
         issue_open[lane]--;
@@ -1182,7 +1266,9 @@
             fail($sformatf("alloc_ready[%0d] is 1 with at most %0d tokens free at the slice", s,
                            tokens - count_held_lower(s, c)));
           end
-          if (seen_alloc_ready[s] !== 1'b1 && count_free_upper(s, c) >= ALLOC_MARGIN) begin
+          if (ECO) begin
+            check_alloc_changed(s, c);
+          end else if (seen_alloc_ready[s] !== 1'b1 && count_free_upper(s, c) >= ALLOC_MARGIN) begin
             fail($sformatf("alloc_ready[%0d] is 0 with %0d tokens outstanding, %0d being given, %0d returned recently",
                            s, outstanding[s], token_instr[s].size(), tokens - outstanding[s] - token_instr[s].size()
                            - count_free_upper(s, c)));
@@ -1191,6 +1277,35 @@
       end
     endtask
 
+    // alloc_ready of the changed revision. Beside the base terms it is 0 while the backlog flag is set, and
+    // on the hold term: a clear picked in cycle c - 3 and the allocation write register valid in cycle c - 1,
+    // which a long report in cycle c or a write still held makes so. Issues queued behind a held stage are
+    // the base term that it shares.
+    task check_alloc_changed(int s, int c);
+      int k;
+      bit hold_sure;
+      bit hold_possible;
+      k = c - QUEUE_LAG;
+      if (k < 0 || k >= HISTORY_CYCLES) return;
+      hold_sure = pick_sure[s][k] && long_report_now[s];
+      hold_possible = pick_possible[s][k] && (long_report_now[s] || write_may_hold(s, c - 2));
+      if (seen_alloc_ready[s] === 1'b1 && throttle_low[s][k]) begin
+        fail($sformatf("alloc_ready[%0d] is 1 with at least %0d tokens in the clear queue in cycle %0d, not down to %0d since it reached %0d",
+                       s, queue_low[s][k], k, QUEUE_LOW, QUEUE_HIGH));
+      end
+      if (seen_alloc_ready[s] === 1'b1 && last_stage_hold[s] == c) begin
+        fail($sformatf("alloc_ready[%0d] is 1 with an issue queued behind the held allocation stage", s));
+      end
+      if (seen_alloc_ready[s] === 1'b1 && hold_sure) begin
+        fail($sformatf("alloc_ready[%0d] is 1 with a clear picked in cycle %0d and a long issue reported now", s, k));
+      end
+      if (seen_alloc_ready[s] !== 1'b1 && !throttle_high[s][k] && last_stage_hold[s] != c && !hold_possible
+          && count_free_upper(s, c) >= ALLOC_MARGIN) begin
+        fail($sformatf("alloc_ready[%0d] is 0 with at most %0d tokens in the clear queue in cycle %0d, no clear to meet a write and %0d tokens free",
+                       s, queue_high[s][k], k, count_free_upper(s, c)));
+      end
+    endtask
+
     task schedule_return(Instr i, int c);
       ReturnEntry r;
       int lat;
@@ -1503,6 +1618,68 @@
       end
     endtask
 
+    // Each accepted return joins its slice's clear queue QUEUE_ENTER cycles later. One waiting token is
+    // picked a cycle and leaves QUEUE_PASS cycles after it was picked. The lower count picks every token at
+    // once. The higher one passes over a token while its own allocation write may still be held.
+    task update_queue();
+      int c;
+      c = cycle;
+      if (c >= HISTORY_CYCLES) return;
+      for (int s = 0; s < SLICES; s++) begin
+        int arriving;
+        int low;
+        bit skip_now;
+        bit low_before;
+        bit high_before;
+        arriving = queue_arrive[s][c];
+        if (phase != PH_LIVE) begin
+          arriving = 0;
+          waiting_low[s] = 0;
+          waiting_high[s] = 0;
+          skip_held[s] = 0;
+          skip_report[s] = -1;
+          passing_low[s].delete();
+          passing_high[s].delete();
+        end
+        skip_now = skip_report[s] >= 0 && c >= skip_from[s] && write_may_hold(s, c - 1) && skip_report[s] == last_write_report[s];
+        if (skip_report[s] >= 0 && c >= skip_from[s] && !skip_now) skip_report[s] = -1;
+        waiting_low[s] += arriving;
+        if (skip_now && c == skip_from[s]) begin
+          skip_held[s] = 1;
+          arriving--;
+        end
+        waiting_high[s] += arriving;
+        if (skip_held[s] && !skip_now) begin
+          skip_held[s] = 0;
+          waiting_high[s]++;
+        end
+        while (passing_low[s].size() != 0 && passing_low[s][0] <= c) begin
+          void'(passing_low[s].pop_front());
+          queue_left[s].push_back(c);
+        end
+        while (passing_high[s].size() != 0 && passing_high[s][0] <= c) void'(passing_high[s].pop_front());
+        while (queue_left[s].size() != 0 && queue_left[s][0] < c - 12) void'(queue_left[s].pop_front());
+        low = waiting_low[s] + passing_low[s].size();
+        queue_low[s][c] = low;
+        queue_high[s][c] = waiting_high[s] + passing_high[s].size() + skip_held[s];
+        pick_sure[s][c] = waiting_low[s] >= (skip_held[s] ? 2 : 1);
+        pick_possible[s][c] = waiting_low[s] > 0 || waiting_high[s] > 0 || skip_held[s];
+        if (waiting_low[s] > 0) begin
+          waiting_low[s]--;
+          passing_low[s].push_back(c + QUEUE_PASS);
+        end
+        if (waiting_high[s] > 0) begin
+          waiting_high[s]--;
+          passing_high[s].push_back(c + QUEUE_PASS);
+        end
+        low_before = (c > 0) ? throttle_low[s][c - 1] : 1'b0;
+        high_before = (c > 0) ? throttle_high[s][c - 1] : 1'b0;
+        throttle_low[s][c] = queue_low[s][c] >= QUEUE_HIGH || (low_before && queue_low[s][c] > QUEUE_LOW);
+        throttle_high[s][c] = queue_high[s][c] >= QUEUE_HIGH || (high_before && queue_high[s][c] > QUEUE_LOW);
+        floor_at[s][c] = queue_low[s][c];
+      end
+    endtask
+
     task accept_returns();
       for (int p = 0; p < PORTS; p++) begin
         int s;
@@ -1524,6 +1701,11 @@
           outstanding[s]--;
           recent_back[s].push_back(l);
           return_times[s].push_back(cycle);
+          if (cycle + QUEUE_ENTER < HISTORY_CYCLES) queue_arrive[s][cycle + QUEUE_ENTER]++;
+          if (l.dst_valid && l.token_cycle == last_write_report[s]) begin
+            skip_report[s] = l.token_cycle;
+            skip_from[s] = cycle + QUEUE_ENTER;
+          end
           last_return[s] = cycle;
           drains_now[s]++;
           if (l.dst_valid) begin
@@ -1634,7 +1816,8 @@
         end
       end
       accept_returns();
-      update_floor();
+      if (ECO) update_queue();
+      else update_floor();
       retire_old();
       if (trace_slice >= 0 && trace_slice < SLICES) trace(trace_slice);
 
@@ -2603,9 +2786,9 @@
       wait_head(a);
       issue(s, 0, 0, 0, 1);
       wait_intake(c);
-      if (c.intake_cycle != a.issue_cycle + ISSUE_DELAY) begin
+      if (c.intake_cycle != a.report_cycle) begin
         fail($sformatf("bench: slice %0d offer taken in cycle %0d, the report of the issue of cycle %0d is in %0d", s,
-                       c.intake_cycle, a.issue_cycle, a.issue_cycle + ISSUE_DELAY));
+                       c.intake_cycle, a.issue_cycle, a.report_cycle));
       end
       if (c.dropped) fail($sformatf("bench: slice %0d offer in the cycle of the report was taken as a rule break", s));
       wait_issue(c);
@@ -3151,7 +3334,7 @@
         fail($sformatf("bench: slice %0d long issues in cycles %0d and %0d, planned %0d and %0d", s, x.issue_cycle,
                        y.issue_cycle, at, at + 1));
       end
-      if (x.token_cycle != x.issue_cycle + ISSUE_DELAY || y.token_cycle != y.issue_cycle + ISSUE_DELAY) begin
+      if (!ECO && (x.token_cycle != x.issue_cycle + ISSUE_DELAY || y.token_cycle != y.issue_cycle + ISSUE_DELAY)) begin
         fail($sformatf("bench: slice %0d tokens in cycles %0d and %0d for issues in %0d and %0d", s, x.token_cycle,
                        y.token_cycle, x.issue_cycle, y.issue_cycle));
       end
@@ -4252,6 +4435,13 @@
       last_return[s] = -1000;
       full_alloc_now[s] = 0;
       full_run_start[s] = -1;
+      waiting_low[s] = 0;
+      waiting_high[s] = 0;
+      skip_held[s] = 0;
+      skip_report[s] = -1;
+      last_stage_hold[s] = -1000;
+      last_write_report[s] = -1000;
+      long_report_now[s] = 0;
       read_free[s] = 0;
       backlog_end[s] = 0;
       outstanding[s] = 0;
@@ -4292,7 +4482,16 @@
       clear_at[x] = 0;
       reset_at[x] = 1;
       for (int n = 0; n < SLICES * KINDS; n++) events[n][x] = 0;
-      for (int s = 0; s < SLICES; s++) floor_at[s][x] = 0;
+      for (int s = 0; s < SLICES; s++) begin
+        floor_at[s][x] = 0;
+        queue_arrive[s][x] = 0;
+        queue_low[s][x] = 0;
+        queue_high[s][x] = 0;
+        throttle_low[s][x] = 0;
+        throttle_high[s][x] = 0;
+        pick_sure[s][x] = 0;
+        pick_possible[s][x] = 0;
+      end
     end
     begin
       HeldSet held_set;
