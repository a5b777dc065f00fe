diff --git a/model/pf_model.sv b/model/pf_model.sv
index c07d9b0..c85a994 100644
--- a/model/pf_model.sv
+++ b/model/pf_model.sv
@@ -145,7 +145,8 @@ package pf_model_pkg;
                                   logic [10:0] new_slot, logic [11:0] new_lap);
       if (epoch == new_lap && head < new_slot)
         return 1;
-      if (epoch == new_lap - 12'd1 && head > new_slot)
+      // In the last 64 slots of a lap a previous-lap head is dead
+      if (epoch == new_lap - 12'd1 && head > new_slot && new_slot[10:6] != 5'h1F)
         return 1;
       return 0;
     endfunction
diff --git a/tb/greenstone_pf_tb.sv b/tb/greenstone_pf_tb.sv
index 15b92aa..c2b5ead 100644
--- a/tb/greenstone_pf_tb.sv
+++ b/tb/greenstone_pf_tb.sv
@@ -1781,6 +1781,7 @@ module greenstone_pf_tb;
   // Stale links and DR-4, over one lap of the ring with walks disabled
   task automatic test_stale();
     logic [15:0] pc_x, pc_y, pc_z;
+    logic [15:0] pc_edge, pc_tail;
     logic [15:0] pc_q [5];
     logic [7:0] set_q;
     logic [7:0] used_sets [$];
@@ -1800,10 +1801,13 @@ module greenstone_pf_tb;
     pc_x = 16'h1A2B;
     pc_y = 16'h3C4D;
     pc_z = 16'h5E6F;
+    pc_edge = pc_of(8'h2E, 8'h71);
+    pc_tail = pc_of(8'h9A, 8'h0D);
     set_q = 8'hC3;
     for (int i = 0; i < 5; i++)
       pc_q[i] = pc_of(set_q, 8'(i * 29 + 3));
-    used_sets = '{pf_model::set_of(pc_x), pf_model::set_of(pc_y), pf_model::set_of(pc_z), set_q};
+    used_sets = '{pf_model::set_of(pc_x), pf_model::set_of(pc_y), pf_model::set_of(pc_z), set_q,
+                  pf_model::set_of(pc_edge), pf_model::set_of(pc_tail)};
 
     // Eight sets of four live heads over lap 0, then a fifth PC each. Each PC
     // is seen once early, which fixes its way, and again at a random slot,
@@ -1824,6 +1828,8 @@ module greenstone_pf_tb;
       end
       placed[2000 + set_index] = victim_pcs[set_index][4];
     end
+    placed[2040] = pc_tail;
+    placed[2045] = pc_edge;
     while (filler_pcs.size() < 48) begin
       pc = 16'($urandom);
       if (!set_used(pf_model::set_of(pc), used_sets))
@@ -1891,6 +1897,26 @@ module greenstone_pf_tb;
                        victim_pcs[set_index][3], victim_pcs[set_index][4]});
     drained("oldest head");
     check_counters("stale and victims");
+
+    // lap tail
+    // Heads of lap 0 ahead of the slot stay live up to slot 1983 of lap 1 and
+    // are dead from slot 1984, the last 64 slots of the lap.
+    reg_write(REG_CTRL, 32'h5);
+    for (index = 2299; index <= 4030; index++)
+      send(random_line(), filler_pcs[$urandom_range(0, filler_pcs.size() - 1)], 0);
+    settle(40);
+    reg_write(REG_CTRL, 32'h7);
+    if (model.slot != 11'd1983 || model.lap != 12'd1)
+      fail($sformatf("lap tail: ring at slot %0d lap %0d, expected slot 1983 lap 1", model.slot, model.lap));
+    clear_counters();
+    send(random_line(), pc_edge, SPACING);
+    drained("before the lap tail");
+    read_expect(REG_COUNTERS + 4 * WALKS, 32'd1);
+    clear_counters();
+    send(random_line(), pc_tail, SPACING);
+    drained("lap tail");
+    read_expect(REG_COUNTERS + 4 * WALKS, 32'd0);
+    check_counters("lap tail");
   endtask
 
   task automatic test_ahb();
