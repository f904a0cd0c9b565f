--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -78,10 +78,31 @@
   logic        push;
   logic        pop;
   logic        overflow;
+  logic        rejected;
   logic [3:0]  count_after_pop;
 
+  // descriptor ranges, checked as DESC_LO is written
+  logic [6:0] staged_k;
+  logic [8:0] staged_table;
+  logic [9:0] staged_table_end;
+  logic       staged_lte;
+  logic       staged_in_range;
+  logic       desc_in_range;
+
+  assign staged_k = creq_wdata[19:13];
+  assign staged_table = creq_wdata[28:20];
+  assign staged_lte = creq_wdata[12];
+  assign staged_table_end = {1'b0, staged_table} + 10'd7 + {4'b0000, staged_k[6:1]} + {9'b0, staged_k[0]};
+
+  always_comb begin
+    if (staged_lte)
+      staged_in_range = staged_k >= 7'd24 && staged_k <= 7'd64;
+    else
+      staged_in_range = staged_k >= 7'd32 && staged_k <= 7'd96 && staged_table[8] && staged_table_end <= 10'd511;
+  end
+
   assign pushed = {creq_wdata[23:0], desc_lo};
-  assign push = write_desc_hi & (count != 4'd8);
+  assign push = write_desc_hi & (count != 4'd8) & desc_in_range;
   assign count_after_pop = count - {3'b000, pop};
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -110,18 +131,26 @@
       desc_lo   <= '0;
       desc_hi   <= '0;
       overflow  <= 1'b0;
+      rejected  <= 1'b0;
+      desc_in_range <= 1'b0;
       discards  <= '0;
     end else begin
       if (write_slot)
         slot_word[creq_addr[2:0]] <= creq_wdata;
-      if (write_desc_lo)
+      if (write_desc_lo) begin
         desc_lo <= creq_wdata[28:0];
+        desc_in_range <= staged_in_range;
+      end
       if (write_desc_hi)
         desc_hi <= creq_wdata[23:0];
       if (write_desc_hi && count == 4'd8)
         overflow <= 1'b1;
       else if (write_control && creq_wdata[1])
         overflow <= 1'b0;
+      if (write_desc_hi && !desc_in_range)
+        rejected <= 1'b1;
+      else if (write_control && creq_wdata[2])
+        rejected <= 1'b0;
       if (write_discards)
         discards <= '0;
       else if (discard && discards != 16'hffff)
@@ -280,7 +309,7 @@
   // register reads
   logic [31:0] status;
 
-  assign status = {8'h00, slot_lock, slot_ready, 1'b0, overflow, count == 4'd8, running, count};
+  assign status = {8'h00, slot_lock, slot_ready, rejected, overflow, count == 4'd8, running, count};
 
   always_comb begin
     reg_rdata = '0;
