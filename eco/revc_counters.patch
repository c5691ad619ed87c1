Revision C: the event counters clear in the cycle in which the core takes
START, unless a BIST start drops that START. Applied after revision B's
patches.

--- a/rtl/cachalot_core.sv
+++ b/rtl/cachalot_core.sv
@@ -231,6 +231,7 @@
   logic         ev_seq_lat_drop;
   logic         ev_lat_drop;
   logic         start_pulse;
+  logic         start_take;
   logic         pass_begin;
   logic         pass_end;
 
@@ -706,6 +707,9 @@
   // Register ring
   // ==========================================================================
 
+  // START taken by the idle sequencer, which accepts it
+  assign start_take = cmd_valid && cmd_ready && cmd_is_cmd && (cmd_data[31:28] == 4'd1) && !busy;
+
   reg_ring u_reg_ring (
     .ring_clk            (ring_clk_int),
     .ring_rst_n          (ring_rst_n),
@@ -728,6 +732,7 @@
     .best_score          (best_score),
     .cutoff_bin          (cutoff_bin),
     .start_pulse         (start_pulse),
+    .start_take          (start_take),
     .pass_begin          (pass_begin),
     .pass_end            (pass_end),
     .ev_arc              (ev_arc),
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -36,6 +36,7 @@
 
   // events
   input  wire               start_pulse,
+  input  wire               start_take,
   input  wire               pass_begin,
   input  wire               pass_end,
   input  wire               ev_arc,
@@ -488,8 +489,13 @@
   // Core domain: counters
   // ==========================================================================
   // Event counters since START
+  // The counters clear in the cycle in which the core takes START, because
+  // score words taken in the next two cycles, before the sequencer's clear
+  // state, are already counted. A START that a BIST start accepted in the
+  // same cycle or the one before drops is never executed and clears nothing.
   logic [4:0]  count_event;
   logic [31:0] count_q [5];
+  logic        count_clear;
 
   assign count_event = {ev_lat_drop, ev_token_drop, ev_overrun_word, ev_coll_stall, ev_miss_stall};
 
@@ -499,7 +505,7 @@
 
     clock_gate u_gate (
       .clk     (clk),
-      .en      (count_event[c] | start_pulse | in_reset),
+      .en      (count_event[c] | count_clear | in_reset),
       .scan_en (scan_en),
       .gclk    (counter_clk)
     );
@@ -507,7 +513,7 @@
     always_ff @(posedge counter_clk or negedge rst_n) begin
       if (!rst_n) begin
         value_q <= '0;
-      end else if (start_pulse) begin
+      end else if (count_clear) begin
         value_q <= '0;
       end else begin
         value_q <= saturating_increment(value_q);
@@ -605,8 +611,11 @@
   logic        bist_pass_q;
   logic        bist_clean_q;
   logic        bist_idle;
+  logic        bist_accept;
 
-  assign bist_idle = ~bist_running & ~bist_wait_q & ~bist_start_q;
+  assign bist_idle   = ~bist_running & ~bist_wait_q & ~bist_start_q;
+  assign bist_accept = write_to(write_strobe, cmd_addr_q, ADDR_BIST_CTRL) & cmd_data_q[0] & bist_idle & ~busy;
+  assign count_clear = start_take & ~bist_accept & ~bist_start_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -635,7 +644,7 @@
       bist_clean_q <= bist_clean;
 
       // A start is ignored while the decoder is busy or BIST is running
-      bist_start_q <= write_to(write_strobe, cmd_addr_q, ADDR_BIST_CTRL) & cmd_data_q[0] & bist_idle & ~busy;
+      bist_start_q <= bist_accept;
       if (bist_start_q) begin
         bist_done_q <= 1'b0;
         bist_pass_q <= 1'b0;
