deliberate test bug: CONTROL.clear_rejected clears STATUS[6] too
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -145,7 +145,7 @@
         desc_hi <= creq_wdata[23:0];
       if (write_desc_hi && count == 4'd8)
         overflow <= 1'b1;
-      else if (write_control && creq_wdata[1])
+      else if (write_control && creq_wdata[2:1] != 2'b00)
         overflow <= 1'b0;
       if (write_desc_hi && !desc_in_range)
         rejected <= 1'b1;
