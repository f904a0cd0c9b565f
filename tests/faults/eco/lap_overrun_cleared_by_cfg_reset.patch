deliberate test bug: STATUS[24] is cleared by a configuration reset
fails the lap overrun parts of the bench run descriptors (+test=descriptors)

diff -ru a/rtl/bcd_sched.sv b/rtl/bcd_sched.sv
--- a/rtl/bcd_sched.sv
+++ b/rtl/bcd_sched.sv
@@ -18,6 +18,7 @@
   input  logic         discard,
   input  logic         freeze,
   input  logic         lap_overrun,
+  input  logic         cfg_reset_n,
   output logic         own_next,
   output logic         bank_next,
 
@@ -158,7 +159,7 @@
         rejected <= 1'b0;
       if (lap_overrun)
         lap_overrun_seen <= 1'b1;
-      else if (write_control && creq_wdata[3])
+      else if ((write_control && creq_wdata[3]) || !cfg_reset_n)
         lap_overrun_seen <= 1'b0;
       if (write_discards)
         discards <= '0;
diff -ru a/rtl/lahti_bcd.sv b/rtl/lahti_bcd.sv
--- a/rtl/lahti_bcd.sv
+++ b/rtl/lahti_bcd.sv
@@ -155,6 +155,7 @@
     .discard         (discard),
     .freeze          (freeze),
     .lap_overrun     (lap_overrun),
+    .cfg_reset_n     (rst_cfg_n),
     .own_next        (own_next),
     .bank_next       (bank_next),
     .job_start       (job_start),
