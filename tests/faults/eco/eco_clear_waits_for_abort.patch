deliberate test bug: CONTROL.clear_rejected does not act in a write whose abort waits for the packet register
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -149,7 +149,7 @@
         overflow <= 1'b0;
       if (write_desc_hi && !desc_in_range)
         rejected <= 1'b1;
-      else if (write_control && creq_wdata[2])
+      else if (write_control && creq_wdata[2] && !(creq_wdata[0] && !packet_empty))
         rejected <= 1'b0;
       if (write_discards)
         discards <= '0;
