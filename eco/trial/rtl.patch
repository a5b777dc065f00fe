diff --git a/rtl/pf_replay.sv b/rtl/pf_replay.sv
index b03d9d3..e0e2394 100644
--- a/rtl/pf_replay.sv
+++ b/rtl/pf_replay.sv
@@ -253,9 +253,26 @@ module pf_replay #(
     end
   end
 
+  // A zero first delta makes the first candidate the trigger itself, a line
+  // the L2 is already fetching, so it is withheld. With no other delta every
+  // candidate repeats the trigger and the flag holds for the whole walk, while
+  // a second delta moves the index off zero and clears it. A later zero delta
+  // only repeats the candidate before it, which the filter drops.
+  logic repeated;
+
+  always_ff @(posedge clk) begin
+    if (reset_local) begin
+      repeated <= 1'b0;
+    end else if (load) begin
+      repeated <= ~|load_deltas[0];
+    end else if (delta_index != 2'd0) begin
+      repeated <= 1'b0;
+    end
+  end
+
   // The candidate comes straight from the walk registers, which stand in as
   // the register ahead of the filter compare.
-  assign candidate_valid = active & issue_enabled & offset_in_page;
+  assign candidate_valid = active & issue_enabled & offset_in_page & ~repeated;
   assign candidate_address = {page, offset};
 
 endmodule
