deliberate test bug: CONTROL.clear_lap_overrun does not clear STATUS[24]
fails the lap overrun parts of the bench run descriptors (+test=descriptors)

diff -ru a/rtl/bcd_sched.sv b/rtl/bcd_sched.sv
--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -158,8 +158,6 @@
         rejected <= 1'b0;
       if (lap_overrun)
         lap_overrun_seen <= 1'b1;
-      else if (write_control && creq_wdata[3])
-        lap_overrun_seen <= 1'b0;
       if (write_discards)
         discards <= '0;
       else if (discard && discards != 16'hffff)
