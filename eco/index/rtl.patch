diff --git a/rtl/pf_index_table.sv b/rtl/pf_index_table.sv
index e783f5b..be0dafa 100644
--- a/rtl/pf_index_table.sv
+++ b/rtl/pf_index_table.sv
@@ -189,6 +189,17 @@ module pf_index_table (
         lookup_lap_previous <= lap - 12'd1;
     end
 
+    // Tail of the lap, the last 64 slots. Every previous-lap head is then less
+    // than 64 slots ahead of the insert pointer, and its chain is overwritten by
+    // the inserts that follow while the walk is under way, so such heads are
+    // dead. The flag runs on the free clock, since the slot only moves with an
+    // event and it is read only in the lookup cycle.
+    logic lookup_tail;
+
+    always_ff @(posedge clk) begin
+        lookup_tail <= &slot[10:6];
+    end
+
     // Forwarding from the write of the previous event, which lands in this cycle.
     // The set compare is done a cycle early to keep it off the read data path.
     way_t [WAYS-1:0]       lookup_way;
@@ -208,7 +219,8 @@ module pf_index_table (
         assign previous_lap    = lookup_way[w].epoch == lookup_lap_previous;
         assign lookup_older[w] = lookup_way[w].head < lookup_slot;
         assign lookup_hit[w]   = lookup_way[w].valid & (lookup_way[w].tag == lookup_tag);
-        assign lookup_live[w]  = lookup_way[w].valid & ((same_lap & lookup_older[w]) | (previous_lap & (lookup_way[w].head > lookup_slot)));
+        assign lookup_live[w]  = lookup_way[w].valid & ((same_lap & lookup_older[w]) |
+                                                        (previous_lap & ~lookup_tail & (lookup_way[w].head > lookup_slot)));
 
         assign lookup_same_lap[w] = same_lap;
     end
