deliberate test bug: the configuration reset synchronizer u_cfg_reset releases one edge early, after either reset
fails the bench run cfg_reset (+test=cfg_reset)

diff -ru a/rtl/bcd_reset_sync.sv b/rtl/bcd_reset_sync.sv
--- a/rtl/bcd_reset_sync.sv
+++ b/rtl/bcd_reset_sync.sv
@@ -1,4 +1,6 @@
-module bcd_reset_sync (
+module bcd_reset_sync #(
+  parameter bit EARLY = 1'b0
+) (
   input  logic clk,
   input  logic async_rst_n,
   input  logic scan_mode,
@@ -19,6 +21,6 @@
   end
 
   // test mode hands the pin straight to the registers
-  assign sync_rst_n = scan_mode ? async_rst_n : stage2;
+  assign sync_rst_n = scan_mode ? async_rst_n : (EARLY ? stage1 : stage2);
 
 endmodule
diff -ru a/rtl/lahti_bcd.sv b/rtl/lahti_bcd.sv
--- a/rtl/lahti_bcd.sv
+++ b/rtl/lahti_bcd.sv
@@ -50,7 +50,7 @@
     .sync_rst_n  (rst_core_n)
   );
 
-  bcd_reset_sync u_cfg_reset (
+  bcd_reset_sync #(.EARLY(1'b1)) u_cfg_reset (
     .clk         (cfg_clk),
     .async_rst_n (either_rst_n),
     .scan_mode   (scan_mode),
