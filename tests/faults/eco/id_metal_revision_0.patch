deliberate test bug: ID keeps the metal revision of release 2.0 and reads 0x42434431
fails the lap overrun parts of the bench run descriptors (+test=descriptors)

diff -ru a/rtl/bcd_sched.sv b/rtl/bcd_sched.sv
--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -43,7 +43,7 @@
 );
 
   // release 2.1: ID[3:1] is the metal revision, 0 in releases 1.0 to 2.0 and 1 in release 2.1
-  localparam logic [2:0]  METAL_REVISION = 3'd1;
+  localparam logic [2:0]  METAL_REVISION = 3'd0;
   localparam logic [31:0] ID = {28'h4243443, METAL_REVISION, 1'b1};
   localparam logic [1:0]  VERDICT_ABORTED = 2'd2;
 
