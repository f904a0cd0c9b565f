deliberate test bug: an LTE descriptor with K = 24 is rejected
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -96,7 +96,7 @@
 
   always_comb begin
     if (staged_lte)
-      staged_in_range = staged_k >= 7'd24 && staged_k <= 7'd64;
+      staged_in_range = staged_k > 7'd24 && staged_k <= 7'd64;
     else
       staged_in_range = staged_k >= 7'd32 && staged_k <= 7'd96 && staged_table[8] && staged_table_end <= 10'd511;
   end
