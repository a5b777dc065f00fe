diff --git a/model/pf_model.sv b/model/pf_model.sv
index c07d9b0..b32875c 100644
--- a/model/pf_model.sv
+++ b/model/pf_model.sv
@@ -254,6 +254,7 @@ package pf_model_pkg;
       logic [10:0] target;
       logic [6:0] expected;
       logic signed [15:0] deltas [1:MAX_DEPTH];
+      logic signed [15:0] step;
       int n;
 
       result.depth = depth_limit;
@@ -316,11 +317,15 @@ package pf_model_pkg;
         return;
       page_line = result.trigger;
       for (int k = 1; k <= degree_limit; k++) begin
-        page_line = page_line + {{30{result.follow[(k - 1) % result.follow_count][15]}},
-                                 result.follow[(k - 1) % result.follow_count]};
+        step = result.follow[(k - 1) % result.follow_count];
+        page_line = page_line + {{30{step[15]}}, step};
         if (page_line[45:6] != result.trigger[45:6])
           break;
-        result.candidates.push_back(page_line);
+        // A zero first delta repeats the trigger, so replay withholds that
+        // candidate, and every one when it is the only delta. The step still
+        // counts against the degree.
+        if (result.follow[0] != 16'sd0 || (k > 1 && result.follow_count > 1))
+          result.candidates.push_back(page_line);
       end
     endfunction
   endclass
diff --git a/tb/greenstone_pf_tb.sv b/tb/greenstone_pf_tb.sv
index 15b92aa..cb6bb07 100644
--- a/tb/greenstone_pf_tb.sv
+++ b/tb/greenstone_pf_tb.sv
@@ -1695,8 +1695,6 @@ module greenstone_pf_tb;
     send_lines(lines, 16'($urandom), SPACING);
     forward_lines(page + 128 + 60, '{-2, 1}, 12, lines);
     send_lines(lines, 16'($urandom), SPACING);
-    forward_lines(page + 192 + 20, '{0}, 6, lines);
-    send_lines(lines, 16'($urandom), SPACING);
     forward_lines(page + 256 + 9, '{1000}, 6, lines);
     send_lines(lines, 16'($urandom), SPACING);
     forward_lines(page + 512, '{32767, -32767}, 8, lines);
@@ -1708,6 +1706,25 @@ module greenstone_pf_tb;
     drained("pages and deltas");
     check_counters("pages and deltas");
 
+    // repeated lines
+    // A zero first delta would prefetch the trigger itself. A PC that misses
+    // one line again and again gives no prefetch, and a zero delta followed
+    // by a +3 gives only the trigger + 3 and + 6.
+    count_before = prefetches_total;
+    forward_lines(random_page() + 20, '{0}, 6, lines);
+    send_lines(lines, 16'($urandom), SPACING);
+    drained("repeated lines");
+    if (prefetches_total - count_before != 0)
+      fail($sformatf("repeated lines: %0d prefetches, expected none", prefetches_total - count_before));
+    count_before = prefetches_total;
+    history_lines(random_page() + 20, '{3, 0, 3, 0}, lines);
+    send_lines(lines, 16'($urandom), SPACING);
+    drained("zero first delta");
+    if (prefetches_total - count_before != 2)
+      fail($sformatf("zero first delta: %0d prefetches, expected 2, the trigger + 3 and + 6",
+                     prefetches_total - count_before));
+    check_counters("repeated lines");
+
     // a match ten links back, with codes between
     deltas = '{1, 2, CODE_DELTA, -CODE_DELTA, CODE_DELTA, 2, 3, 4, 5, 1, 2};
     history_lines(random_page() + 20, deltas, lines);
