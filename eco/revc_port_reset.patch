Revision C: a port soft reset reaches the core-side FIFO logic and the fill
flush through a synchronizer into core_clk. Applied after
eco/revc_counters.patch.

--- a/rtl/cachalot_core.sv
+++ b/rtl/cachalot_core.sv
@@ -51,26 +51,38 @@
   // Soft resets reach the reset synchronizers as grants from the inbound
   // port, which closes the bus first. The grants are masked in test_mode, so
   // every domain reset is then the rst_n pin alone.
+  // The port reset grant asserts the FIFO resets only once its synchronizer
+  // into core_clk has taken it, so both FIFO sides and the flush assert just
+  // after a core_clk edge, at which the inbound port already hides its FIFO
+  // outputs from the core.
 
   logic soft_core_rst;
   logic soft_port_rst;
   logic core_reset_grant;
-  logic port_reset_grant;
+  logic port_reset_hold;
   logic core_soft_hold;
   logic port_soft_hold;
   logic core_rst_in;
   logic fifo_rst_in;
   logic core_rst_n;
+  logic hold_rst_n;
   logic fifo_rst_n;
   logic port_rst_n;
   logic owed_rst_n;
   logic ring_rst_n;
 
   assign core_soft_hold = core_reset_grant && !test_mode;
-  assign port_soft_hold = port_reset_grant && !test_mode;
+  assign port_soft_hold = port_reset_hold && !test_mode;
   assign core_rst_in    = rst_n && !core_soft_hold;
   assign fifo_rst_in    = rst_n && !port_soft_hold;
 
+  reset_sync u_hold_rst_sync (
+    .clk       (core_clk),
+    .rst_n_in  (rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (hold_rst_n)
+  );
+
   reset_sync u_core_rst_sync (
     .clk       (core_clk),
     .rst_n_in  (core_rst_in),
@@ -262,8 +274,9 @@
     .soft_core_rst       (soft_core_rst),
     .soft_port_rst       (soft_port_rst),
     .core_reset_grant    (core_reset_grant),
-    .port_reset_grant    (port_reset_grant),
+    .port_reset_hold     (port_reset_hold),
     .clk                 (core_clk),
+    .hold_rst_n          (hold_rst_n),
     .fifo_rst_n          (fifo_rst_n),
     .scan_en             (scan_en),
     .core_ready          (core_ready),
--- a/rtl/inport.sv
+++ b/rtl/inport.sv
@@ -17,11 +17,12 @@
   input  wire         soft_core_rst,
   input  wire         soft_port_rst,
   output logic        core_reset_grant,
-  output logic        port_reset_grant,
 
   // core domain
   input  wire         clk,
+  input  wire         hold_rst_n,
   input  wire         fifo_rst_n,
+  output logic        port_reset_hold,
   input  wire         scan_en,
   input  wire         core_ready,
   output logic        cmd_valid,
@@ -119,7 +120,6 @@
   end
 
   assign core_reset_grant = core_grant_q;
-  assign port_reset_grant = port_grant_q;
 
   // Bus capture
   always_ff @(posedge port_clk) begin
@@ -225,6 +225,10 @@
   logic [33:0] score_word;
   logic [33:0] fill_word;
 
+  logic score_valid;
+  logic fill_word_valid;
+  logic port_hold;
+
   async_fifo #(
     .WIDTH (34),
     .DEPTH (FIFO_DEPTH)
@@ -237,8 +241,8 @@
     .wr_count (score_count),
     .rd_clk   (clk),
     .rd_rst_n (fifo_rst_n),
-    .rd_valid (cmd_valid),
-    .rd_ready (cmd_ready),
+    .rd_valid (score_valid),
+    .rd_ready (cmd_ready & ~port_hold),
     .rd_data  (score_word)
   );
 
@@ -254,8 +258,8 @@
     .wr_count (fill_count),
     .rd_clk   (clk),
     .rd_rst_n (fifo_rst_n),
-    .rd_valid (fill_valid),
-    .rd_ready (fill_ready),
+    .rd_valid (fill_word_valid),
+    .rd_ready (fill_ready & ~port_hold),
     .rd_data  (fill_word)
   );
 
@@ -281,6 +285,24 @@
   // ==========================================================================
   // Core domain
   // ==========================================================================
+  // Port reset hold
+  // While the synchronized grant is set, the core sees no FIFO word, no
+  // unexpected fill and a flush, all from this register. The FIFO resets
+  // assert only once it is set, at a core_clk edge, and then change nothing
+  // that the core reads. They release with the grant itself, as the domain
+  // resets do, because the grant lasts at least one ring frame, far longer
+  // than the synchronizer takes.
+  sync_2ff u_port_hold_sync (
+    .clk   (clk),
+    .rst_n (hold_rst_n),
+    .d     (port_grant_q),
+    .q     (port_hold)
+  );
+
+  assign port_reset_hold = port_hold & port_grant_q;
+  assign cmd_valid       = score_valid & ~port_hold;
+  assign fill_valid      = fill_word_valid & ~port_hold;
+
   assign cmd_is_cmd = (score_word[33:32] == TAG_COMMAND);
   assign cmd_data   = score_word[31:0];
   assign fill_kind  = (fill_word[33:32] == TAG_STATE_FILL);
@@ -310,9 +332,9 @@
   );
 
   // No request is taken while the core is told to drop its outstanding one
-  assign req_ready           = ~req_count[$clog2(REQ_DEPTH)] & ~fill_flush_q;
-  assign fill_flush          = fill_flush_q;
-  assign err_fill_unexpected = unexpected_core ^ unexpected_seen_q;
+  assign fill_flush          = fill_flush_q | port_hold;
+  assign req_ready           = ~req_count[$clog2(REQ_DEPTH)] & ~fill_flush;
+  assign err_fill_unexpected = (unexpected_core ^ unexpected_seen_q) & ~port_hold;
 
   // ==========================================================================
   // Checks
