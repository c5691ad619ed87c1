--- a/rtl/cachalot_core.sv
+++ b/rtl/cachalot_core.sv
@@ -647,6 +647,7 @@
     .start_pulse      (start_pulse),
     .pass_begin       (pass_begin),
     .pass_end         (pass_end),
+    .bist_start       (bist_start),
     .bist_running     (bist_running),
     .bist_done        (bist_done),
     .bist_clean       (bist_clean),
--- a/rtl/frame_seq.sv
+++ b/rtl/frame_seq.sv
@@ -120,6 +120,7 @@
   output logic         pass_end,
 
   // memory BIST
+  input  logic         bist_start,
   input  logic         bist_running,
   input  logic         bist_done,
   output logic         bist_clean,
@@ -411,7 +412,7 @@
   assign end_ready  = end_pending && (end_wait == 2'd0);
   assign drain_done = arc_idle && update_idle;
   assign in_bist    = (state == S_BIST) || (state == S_BIST_CLEAR) || (state == S_BIST_WAIT);
-  assign frame_pop  = (state == S_IDLE) && !bist_running && !start_pending && !end_ready && (queue_count != 2'd0);
+  assign frame_pop  = (state == S_IDLE) && !bist_start && !bist_running && !start_pending && !end_ready && (queue_count != 2'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -432,8 +433,13 @@
       bist_clean <= 1'b0;
     end else begin
       case (state)
+        // A BIST start holds the sequencer here until March C- runs, so that
+        // a frame or command taken in the start cycle is dropped with the
+        // invalidation instead of being decoded over the test.
         S_IDLE: begin
-          if (start_pending) begin
+          if (bist_start) begin
+            state <= S_IDLE;
+          end else if (start_pending) begin
             state <= S_START_CLEAR;
           end else if (end_ready) begin
             state <= S_END_RECORD;
