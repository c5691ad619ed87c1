--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/sram_2p_512x32.sv",
     "rtl/async_fifo.sv",
     "rtl/inport.sv",
+    "rtl/revision_ties.sv",
     "rtl/reg_ring.sv",
     "rtl/mbist.sv",
     "rtl/find_first_set.sv",
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -107,7 +107,9 @@
   localparam logic [7:0] ADDR_BIST_CTRL   = 8'h38;
   localparam logic [7:0] ADDR_BIST_STATUS = 8'h39;
 
-  localparam logic [31:0] CHIP_ID = 32'hCA0C_0001;
+  // The low byte of ID is the revision, set by metal-programmable tie cells
+  localparam logic [23:0] CHIP_ID_BASE = 24'hCA0C_00;
+  localparam logic [7:0]  REVISION     = 8'h01;
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     return (&value) ? value : value + 32'd1;
@@ -281,9 +283,16 @@
   logic [7:0]  cmd_addr_q;
   logic [31:0] cmd_data_q;
   logic [31:0] read_value;
+  logic [7:0]  revision;
   logic        access;
   logic        lattice_access;
 
+  revision_ties #(
+    .REVISION (REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
+
   sync_2ff u_req_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -646,7 +655,7 @@
   always_comb begin
     read_value = '0;
     case (cmd_addr_q)
-      ADDR_ID:          read_value = CHIP_ID;
+      ADDR_ID:          read_value = {CHIP_ID_BASE, revision};
       ADDR_STATUS:      read_value = status_value;
       ADDR_ERRORS:      read_value = {25'b0, errors_q};
       ADDR_IRQ_ENABLE:  read_value = {28'b0, irq_enable_q};
--- /dev/null
+++ b/rtl/revision_ties.sv
@@ -0,0 +1,32 @@
+// ============================================================================
+// revision_ties.sv - metal-programmable revision number
+// ============================================================================
+`default_nettype none
+
+module revision_ties #(
+  parameter logic [7:0] REVISION = 8'h01
+) (
+  output wire [7:0] revision
+);
+
+  // Each bit has a tie-high and a tie-low cell, both kept, and takes its
+  // value from one of them. A new revision moves a bit to the other cell,
+  // which changes Metal1 and the layers above only.
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    wire high;
+    wire low;
+
+    sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    assign revision[index] = REVISION[index] ? high : low;
+  end
+
+endmodule
+
+`default_nettype wire
