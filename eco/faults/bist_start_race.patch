deliberate test bug: the release 1.0 frame sequencer, which pops a frame
loaded in the cycle in which a BIST start executes

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -18,27 +18,3 @@
    input  logic         bist_running,
    input  logic         bist_done,
    output logic         bist_clean,
-@@ -411,7 +412,7 @@
-   assign end_ready  = end_pending && (end_wait == 2'd0);
-   assign drain_done = arc_idle && update_idle;
-   assign in_bist    = (state == S_BIST) || (state == S_BIST_CLEAR) || (state == S_BIST_WAIT);
--  assign frame_pop  = (state == S_IDLE) && !bist_running && !start_pending && !end_ready && (queue_count != 2'd0);
-+  assign frame_pop  = (state == S_IDLE) && !bist_start && !bist_running && !start_pending && !end_ready && (queue_count != 2'd0);
- 
-   always_ff @(posedge clk or negedge rst_n) begin
-     if (!rst_n) begin
-@@ -432,8 +433,13 @@
-       bist_clean <= 1'b0;
-     end else begin
-       case (state)
-+        // A BIST start holds the sequencer here until March C- runs, so that
-+        // a frame or command taken in the start cycle is dropped with the
-+        // invalidation instead of being decoded over the test.
-         S_IDLE: begin
--          if (start_pending) begin
-+          if (bist_start) begin
-+            state <= S_IDLE;
-+          end else if (start_pending) begin
-             state <= S_START_CLEAR;
-           end else if (end_ready) begin
-             state <= S_END_RECORD;
