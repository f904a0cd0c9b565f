deliberate test bug: a STATUS read carried out at the edge that sets STATUS[24] returns the new value
fails the lap overrun parts of the bench run descriptors (+test=descriptors)

diff -ru a/rtl/bcd_sched.sv b/rtl/bcd_sched.sv
--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -318,7 +318,7 @@
   // register reads
   logic [31:0] status;
 
-  assign status = {7'h00, lap_overrun_seen, slot_lock, slot_ready, rejected, overflow, count == 4'd8, running, count};
+  assign status = {7'h00, lap_overrun_seen | lap_overrun, slot_lock, slot_ready, rejected, overflow, count == 4'd8, running, count};
 
   always_comb begin
     reg_rdata = '0;
