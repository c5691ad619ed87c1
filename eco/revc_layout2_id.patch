Bench expects revision 0x30 in the ID register, for revision C's second
layout. Applied after eco/revc_id.patch.

--- a/tb/cachalot_tb.sv
+++ b/tb/cachalot_tb.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] REG_BIST_CTRL   = 8'h38;
   localparam logic [7:0] REG_BIST_STATUS = 8'h39;
 
-  localparam logic [31:0] ID_VALUE   = 32'hCA0C_0020;
+  localparam logic [31:0] ID_VALUE   = 32'hCA0C_0030;
   localparam logic [31:0] BEAM_RESET = 32'h0000_2000;
 
   localparam int ST_FRAME_DONE = 0;
