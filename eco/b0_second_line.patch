--- a/rtl/rcu_alloc.sv
+++ b/rtl/rcu_alloc.sv
@@ -541,7 +541,7 @@
   for (genvar p = 0; p < PORTS; p++) begin : g_b0
     rcu_eco_gate u_gate (
       .a      (offer[p]),
-      .enable (1'b1),
+      .enable (!(second_line[p] && few_left[p])),
       .y      (claim[p])
     );
   end
