deliberate test bug: a rejected push leaves the staged DESC_HI unchanged
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -141,7 +141,7 @@
         desc_lo <= creq_wdata[28:0];
         desc_in_range <= staged_in_range;
       end
-      if (write_desc_hi)
+      if (write_desc_hi && desc_in_range)
         desc_hi <= creq_wdata[23:0];
       if (write_desc_hi && count == 4'd8)
         overflow <= 1'b1;
