diff -ru a/rtl/bcd_ingest.sv b/rtl/bcd_ingest.sv
--- a/rtl/bcd_ingest.sv
+++ b/rtl/bcd_ingest.sv
@@ -26,7 +26,8 @@
   output logic         slot_set,
   output logic [2:0]   slot_set_index,
   output logic         discard,
-  output logic         freeze
+  output logic         freeze,
+  output logic         lap_overrun
 );
 
   // nr sub-block interleaver pattern, entry i in bits 5i+4:5i
@@ -158,6 +159,10 @@
     end
   end
 
+  // release 2.1: a beat at position 504 whose lap does not wrap there takes the position past 511 (to 0, as
+  // positions are taken modulo 512), which a lap_start + lap_length above 512 does
+  assign lap_overrun = |beat_read & (&beat_pos) & ~wrap;
+
   // combiner
   logic [63:0] stored;
 
diff -ru a/rtl/bcd_sched.sv b/rtl/bcd_sched.sv
--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -17,6 +17,7 @@
   input  logic [2:0]   slot_set_index,
   input  logic         discard,
   input  logic         freeze,
+  input  logic         lap_overrun,
   output logic         own_next,
   output logic         bank_next,
 
@@ -41,7 +42,9 @@
   output logic [1:0]   packet_words
 );
 
-  localparam logic [31:0] ID = 32'h42434431;
+  // release 2.1: ID[3:1] is the metal revision, 0 in releases 1.0 to 2.0 and 1 in release 2.1
+  localparam logic [2:0]  METAL_REVISION = 3'd1;
+  localparam logic [31:0] ID = {28'h4243443, METAL_REVISION, 1'b1};
   localparam logic [1:0]  VERDICT_ABORTED = 2'd2;
 
   // register access
@@ -124,6 +127,7 @@
   logic [7:0][31:0] slot_word;
   logic [15:0]      discards;
   logic [7:0]       slot_ready;
+  logic             lap_overrun_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -133,6 +137,7 @@
       overflow  <= 1'b0;
       rejected  <= 1'b0;
       desc_in_range <= 1'b0;
+      lap_overrun_seen <= 1'b0;
       discards  <= '0;
     end else begin
       if (write_slot)
@@ -151,6 +156,10 @@
         rejected <= 1'b1;
       else if (write_control && creq_wdata[2])
         rejected <= 1'b0;
+      if (lap_overrun)
+        lap_overrun_seen <= 1'b1;
+      else if (write_control && creq_wdata[3])
+        lap_overrun_seen <= 1'b0;
       if (write_discards)
         discards <= '0;
       else if (discard && discards != 16'hffff)
@@ -309,7 +318,7 @@
   // register reads
   logic [31:0] status;
 
-  assign status = {8'h00, slot_lock, slot_ready, rejected, overflow, count == 4'd8, running, count};
+  assign status = {7'h00, lap_overrun_seen, slot_lock, slot_ready, rejected, overflow, count == 4'd8, running, count};
 
   always_comb begin
     reg_rdata = '0;
diff -ru a/rtl/lahti_bcd.sv b/rtl/lahti_bcd.sv
--- a/rtl/lahti_bcd.sv
+++ b/rtl/lahti_bcd.sv
@@ -107,6 +107,7 @@
   logic [2:0]   slot_set_index;
   logic         discard;
   logic         freeze;
+  logic         lap_overrun;
   logic         own_next;
   logic         bank_next;
   logic         job_start;
@@ -153,6 +154,7 @@
     .slot_set_index  (slot_set_index),
     .discard         (discard),
     .freeze          (freeze),
+    .lap_overrun     (lap_overrun),
     .own_next        (own_next),
     .bank_next       (bank_next),
     .job_start       (job_start),
@@ -204,7 +206,8 @@
     .slot_set       (slot_set),
     .slot_set_index (slot_set_index),
     .discard        (discard),
-    .freeze         (freeze)
+    .freeze         (freeze),
+    .lap_overrun    (lap_overrun)
   );
 
   // llr banks
