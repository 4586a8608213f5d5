--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -37,7 +37,10 @@
   localparam int POOL = 4;
 
   localparam logic [31:0] ID_VALUE = 32'h4353_4932;
-  localparam logic [31:0] PARAMS_VALUE = {12'd0, 4'(PORTS), 8'(TILES), 8'(CONTEXTS)};
+  // Release 1.1 had no revision field, so software could not tell a part with a metal change from the base.
+  // Release 1.2 reads revision 1 in bits 23:20.
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] PARAMS_VALUE = {8'd0, REVISION, 4'(PORTS), 8'(TILES), 8'(CONTEXTS)};
 
   // port counters by word offset within the port
   localparam int PORT_REGISTERS = 7;
