deliberate test bug: u_cfg_reset releases one edge early after a configuration reset alone, and on time after a core reset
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
@@ -50,13 +50,17 @@
     .sync_rst_n  (rst_core_n)
   );
 
-  bcd_reset_sync u_cfg_reset (
+  logic rst_cfg_early_n;
+
+  bcd_reset_sync #(.EARLY(1'b1)) u_cfg_reset (
     .clk         (cfg_clk),
     .async_rst_n (either_rst_n),
     .scan_mode   (scan_mode),
-    .sync_rst_n  (rst_cfg_n)
+    .sync_rst_n  (rst_cfg_early_n)
   );
 
+  assign rst_cfg_n = rst_cfg_early_n & rst_link_n;
+
   bcd_reset_sync u_link_reset (
     .clk         (cfg_clk),
     .async_rst_n (rst_n),
