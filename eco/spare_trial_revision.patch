Trial metal-only fix of the spare-cell base: revision 0x02, applied after
eco/revision.patch. The layout side is eco/spare_trial.tcl.

--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -109,7 +109,7 @@
 
   // The low byte of ID is the revision, set by metal-programmable tie cells
   localparam logic [23:0] CHIP_ID_BASE = 24'hCA0C_00;
-  localparam logic [7:0]  REVISION     = 8'h01;
+  localparam logic [7:0]  REVISION     = 8'h02;
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     return (&value) ? value : value + 32'd1;
