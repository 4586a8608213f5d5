--- a/tb/csi_tb_pkg.sv
+++ b/tb/csi_tb_pkg.sv
@@ -2,6 +2,8 @@
 
   localparam int TILE_WORDS = 64;
   localparam int TILES = 32;
+  // PARAMS bits 23:20 of release 1.2
+  localparam int REVISION = 1;
   localparam int MAX_CONTEXTS = 32;
 
   localparam int ALIGN_NONE = 0;
--- a/tb/csi_capture_tb.sv
+++ b/tb/csi_capture_tb.sv
@@ -1378,7 +1378,7 @@
     power_on_reset();
     ahb_read('h004, value);
     contexts = value & 'hFF;
-    if (contexts < 8 || contexts > 24 || ((value >> 8) & 'hFF) != TILES || ((value >> 16) & 'hF) != 4) begin
+    if (contexts < 8 || contexts > 24 || ((value >> 8) & 'hFF) != TILES || ((value >> 16) & 'hF) != 4 || (value >> 20) != REVISION) begin
       fail($sformatf("PARAMS reads %h", value));
       finish_bench();
     end
--- a/tb/csi_capture_tests.svh
+++ b/tb/csi_capture_tests.svh
@@ -526,7 +526,7 @@
 
     // identity and idle state
     expect_register('h000, 'h43534932, -1, "ID");
-    expect_register('h004, contexts | (TILES << 8) | (4 << 16), 'hFFFFF, "PARAMS");
+    expect_register('h004, contexts | (TILES << 8) | (4 << 16) | (REVISION << 20), -1, "PARAMS");
     expect_register('h010, TILES, 'h3F3F, "POOL idle");
     expect_register('h008, 0, -1, "IRQ_STATUS after reset");
     expect_register('h00C, 0, -1, "IRQ_ENABLE after reset");
@@ -534,7 +534,7 @@
     ahb_write('h004, 0);
     ahb_write('h010, 0);
     expect_register('h000, 'h43534932, -1, "ID after a write");
-    expect_register('h004, contexts | (TILES << 8) | (4 << 16), 'hFFFFF, "PARAMS after a write");
+    expect_register('h004, contexts | (TILES << 8) | (4 << 16) | (REVISION << 20), -1, "PARAMS after a write");
     expect_register('h010, TILES, 'h3F3F, "POOL after a write");
 
     // read-write registers
