deliberate test bug: revision bit 1 taken from its tie-high cell, so ID
reads 0xCA0C0003

--- a/eco/revision.patch
+++ b/eco/revision.patch
@@ -17,7 +17,7 @@
 -  localparam logic [31:0] CHIP_ID = 32'hCA0C_0001;
 +  // The low byte of ID is the revision, set by metal-programmable tie cells
 +  localparam logic [23:0] CHIP_ID_BASE = 24'hCA0C_00;
-+  localparam logic [7:0]  REVISION     = 8'h01;
++  localparam logic [7:0]  REVISION     = 8'h03;
  
    function automatic logic [31:0] saturating_increment(input logic [31:0] value);
      return (&value) ? value : value + 32'd1;
