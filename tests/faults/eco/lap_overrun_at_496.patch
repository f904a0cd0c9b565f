deliberate test bug: STATUS[24] is set by an accepted beat at position 496 as well as 504
fails the lap overrun parts of the bench run descriptors (+test=descriptors)

diff -ru a/rtl/bcd_ingest.sv b/rtl/bcd_ingest.sv
--- a/rtl/bcd_ingest.sv
+++ b/rtl/bcd_ingest.sv
@@ -161,7 +161,7 @@
 
   // release 2.1: a beat at position 504 whose lap does not wrap there takes the position past 511 (to 0, as
   // positions are taken modulo 512), which a lap_start + lap_length above 512 does
-  assign lap_overrun = |beat_read & (&beat_pos) & ~wrap;
+  assign lap_overrun = |beat_read & (&beat_pos[5:1]) & ~wrap;
 
   // combiner
   logic [63:0] stored;
