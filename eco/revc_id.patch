Bench expects revision 0x20 in the ID register, for revision C of the
125 MHz part. Applied after eco/revb_id.patch.

--- a/tb/cachalot_tb.sv
+++ b/tb/cachalot_tb.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] REG_BIST_CTRL   = 8'h38;
   localparam logic [7:0] REG_BIST_STATUS = 8'h39;
 
-  localparam logic [31:0] ID_VALUE   = 32'hCA0C_0010;
+  localparam logic [31:0] ID_VALUE   = 32'hCA0C_0020;
   localparam logic [31:0] BEAM_RESET = 32'h0000_2000;
 
   localparam int ST_FRAME_DONE = 0;
