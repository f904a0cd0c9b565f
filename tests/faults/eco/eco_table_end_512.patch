deliberate test bug: an NR table whose last word is 512 is taken as in range
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -98,7 +98,7 @@
     if (staged_lte)
       staged_in_range = staged_k >= 7'd24 && staged_k <= 7'd64;
     else
-      staged_in_range = staged_k >= 7'd32 && staged_k <= 7'd96 && staged_table[8] && staged_table_end <= 10'd511;
+      staged_in_range = staged_k >= 7'd32 && staged_k <= 7'd96 && staged_table[8] && staged_table_end <= 10'd512;
   end
 
   assign pushed = {creq_wdata[23:0], desc_lo};
