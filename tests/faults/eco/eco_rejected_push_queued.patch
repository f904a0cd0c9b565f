deliberate test bug: a rejected descriptor sets STATUS[7] and still enters the queue
fails the bench run descriptors (+test=descriptors)

--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -102,7 +102,7 @@
   end
 
   assign pushed = {creq_wdata[23:0], desc_lo};
-  assign push = write_desc_hi & (count != 4'd8) & desc_in_range;
+  assign push = write_desc_hi & (count != 4'd8);
   assign count_after_pop = count - {3'b000, pop};
 
   always_ff @(posedge clk or negedge rst_n) begin
