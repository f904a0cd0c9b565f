deliberate test bug: STATUS[7] is not cleared by a core reset
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -131,7 +131,6 @@
       desc_lo   <= '0;
       desc_hi   <= '0;
       overflow  <= 1'b0;
-      rejected  <= 1'b0;
       desc_in_range <= 1'b0;
       discards  <= '0;
     end else begin
@@ -147,10 +146,6 @@
         overflow <= 1'b1;
       else if (write_control && creq_wdata[1])
         overflow <= 1'b0;
-      if (write_desc_hi && !desc_in_range)
-        rejected <= 1'b1;
-      else if (write_control && creq_wdata[2])
-        rejected <= 1'b0;
       if (write_discards)
         discards <= '0;
       else if (discard && discards != 16'hffff)
@@ -160,6 +155,13 @@
 
   assign slot_cfg = slot_word;
 
+  always_ff @(posedge clk) begin
+    if (write_desc_hi && !desc_in_range)
+      rejected <= 1'b1;
+    else if (write_control && creq_wdata[2])
+      rejected <= 1'b0;
+  end
+
   // start and completion
   job_t head;
   logic head_valid;
