deliberate test bug: the table end takes floor(K / 2) in place of ceil(K / 2), so an odd K may end one word past 511
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -92,7 +92,7 @@
   assign staged_k = creq_wdata[19:13];
   assign staged_table = creq_wdata[28:20];
   assign staged_lte = creq_wdata[12];
-  assign staged_table_end = {1'b0, staged_table} + 10'd7 + {4'b0000, staged_k[6:1]} + {9'b0, staged_k[0]};
+  assign staged_table_end = {1'b0, staged_table} + 10'd7 + {4'b0000, staged_k[6:1]};
 
   always_comb begin
     if (staged_lte)
