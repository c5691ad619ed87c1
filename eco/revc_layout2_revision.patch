Revision C's second layout, the third all-layer revision of the 125 MHz
part: the revision ties set to 0x30, applied after eco/revc_revision.patch.

--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -109,7 +109,7 @@
 
   // The low byte of ID is the revision, set by metal-programmable tie cells
   localparam logic [23:0] CHIP_ID_BASE = 24'hCA0C_00;
-  localparam logic [7:0]  REVISION     = 8'h20;
+  localparam logic [7:0]  REVISION     = 8'h30;
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     return (&value) ? value : value + 32'd1;
