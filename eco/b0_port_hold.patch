--- a/rtl/rcu_slice.sv
+++ b/rtl/rcu_slice.sv
@@ -106,7 +106,7 @@
   for (genvar p = 0; p < PORTS; p++) begin : g_hold
     (* keep *)
     always_ff @(posedge clk) begin
-      dsp_hold[p] <= any_lost;
+      dsp_hold[p] <= lost[p];
     end
   end
 
