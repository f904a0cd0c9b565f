deliberate test bug: CONTROL.clear_rejected does not clear STATUS[7]
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -149,8 +149,6 @@
         overflow <= 1'b0;
       if (write_desc_hi && !desc_in_range)
         rejected <= 1'b1;
-      else if (write_control && creq_wdata[2])
-        rejected <= 1'b0;
       if (write_discards)
         discards <= '0;
       else if (discard && discards != 16'hffff)
