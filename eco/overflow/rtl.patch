diff --git a/rtl/pf_replay.sv b/rtl/pf_replay.sv
index b03d9d3..e45d087 100644
--- a/rtl/pf_replay.sv
+++ b/rtl/pf_replay.sv
@@ -226,11 +226,16 @@ module pf_replay #(
     end
   end
 
+  // The trigger's offset is the first candidate's less the first delta. Every
+  // candidate lies in the trigger's page, so an equal offset is the trigger.
+  logic [5:0] trigger_offset;
+
   // last_step stands for a candidate out of the page or the last one allowed
   always_ff @(posedge walk_clk) begin
     page <= load_page;
     deltas <= load_deltas;
     delta_count <= load_count;
+    trigger_offset <= first_offset - load_deltas[0][5:0];
   end
 
   always_ff @(posedge clk) begin
@@ -254,8 +259,9 @@ module pf_replay #(
   end
 
   // The candidate comes straight from the walk registers, which stand in as
-  // the register ahead of the filter compare.
-  assign candidate_valid = active & issue_enabled & offset_in_page;
+  // the register ahead of the filter compare. A candidate that comes back to
+  // the trigger is withheld, because the L2 is already fetching that line.
+  assign candidate_valid = active & issue_enabled & offset_in_page & (offset != trigger_offset);
   assign candidate_address = {page, offset};
 
 endmodule
