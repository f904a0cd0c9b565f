deliberate test bug: a rejected push into a full queue sets STATUS[6] but not STATUS[7]
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -147,7 +147,7 @@
         overflow <= 1'b1;
       else if (write_control && creq_wdata[1])
         overflow <= 1'b0;
-      if (write_desc_hi && !desc_in_range)
+      if (write_desc_hi && !desc_in_range && count != 4'd8)
         rejected <= 1'b1;
       else if (write_control && creq_wdata[2])
         rejected <= 1'b0;
