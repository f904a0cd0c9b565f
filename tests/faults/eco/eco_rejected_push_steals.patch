deliberate test bug: a rejected push is counted in the running job's stolen
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -280,7 +280,7 @@
     end else if (running) begin
       if (cycles != 16'hffff)
         cycles <= cycles + 16'd1;
-      if (freeze && stolen != 16'hffff)
+      if ((freeze || (write_desc_hi && !desc_in_range)) && stolen != 16'hffff)
         stolen <= stolen + 16'd1;
     end
   end
