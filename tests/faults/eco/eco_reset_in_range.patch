deliberate test bug: the range flag of the staged descriptor resets to in range, so a DESC_HI write alone after a core reset queues a K = 0 job
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -132,7 +132,7 @@
       desc_hi   <= '0;
       overflow  <= 1'b0;
       rejected  <= 1'b0;
-      desc_in_range <= 1'b0;
+      desc_in_range <= 1'b1;
       discards  <= '0;
     end else begin
       if (write_slot)
