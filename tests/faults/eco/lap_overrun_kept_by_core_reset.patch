deliberate test bug: STATUS[24] is not cleared by a core reset
fails the lap overrun parts of the bench run descriptors (+test=descriptors)

diff -ru a/rtl/bcd_sched.sv b/rtl/bcd_sched.sv
--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -137,7 +137,6 @@
       overflow  <= 1'b0;
       rejected  <= 1'b0;
       desc_in_range <= 1'b0;
-      lap_overrun_seen <= 1'b0;
       discards  <= '0;
     end else begin
       if (write_slot)
@@ -156,10 +155,6 @@
         rejected <= 1'b1;
       else if (write_control && creq_wdata[2])
         rejected <= 1'b0;
-      if (lap_overrun)
-        lap_overrun_seen <= 1'b1;
-      else if (write_control && creq_wdata[3])
-        lap_overrun_seen <= 1'b0;
       if (write_discards)
         discards <= '0;
       else if (discard && discards != 16'hffff)
@@ -169,6 +164,15 @@
 
   assign slot_cfg = slot_word;
 
+  initial lap_overrun_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (lap_overrun)
+      lap_overrun_seen <= 1'b1;
+    else if (write_control && creq_wdata[3])
+      lap_overrun_seen <= 1'b0;
+  end
+
   // start and completion
   job_t head;
   logic head_valid;
