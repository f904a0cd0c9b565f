deliberate test bug: a rejected push sees the queue after the edge's completion or abort, so it leaves STATUS[6] clear on the edge at which the head of a full queue leaves
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -143,7 +143,7 @@
       end
       if (write_desc_hi)
         desc_hi <= creq_wdata[23:0];
-      if (write_desc_hi && count == 4'd8)
+      if (write_desc_hi && (desc_in_range ? count == 4'd8 : count_after_pop == 4'd8))
         overflow <= 1'b1;
       else if (write_control && creq_wdata[1])
         overflow <= 1'b0;
