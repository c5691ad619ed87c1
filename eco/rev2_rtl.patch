Revision 0x02 of the 125 MHz spare-cell base, applied after eco/revision.patch:
five register-interface fixes, each made on the base's layout by metal alone
(eco/rev2.tcl), and the revision ties set to 0x02.

- A lattice release of a bank whose LAT_READY bit is 0 is ignored, also in
  the cycle in which the writer stores that bank's last record.
- START clears ARCS: reads return 0 from START until the next emitting pass
  ends.
- FRAME_COUNT saturates at all ones.
- BIST_CTRL[0] reads 0.
- STATUS.BUSY reads 0 during BIST and the invalidation after it, and
  STATUS.BIST_BUSY reads 1 from the BIST start to the end of the
  invalidation without a gap.

--- a/rtl/frame_seq.sv
+++ b/rtl/frame_seq.sv
@@ -513,8 +513,10 @@
           in_start <= 1'b0;
           in_frame <= 1'b0;
           if (!in_start) begin
-            offset      <= offset + {{10{norm_offset[21]}}, norm_offset};
-            frame_count <= frame_count + 1'b1;
+            offset <= offset + {{10{norm_offset[21]}}, norm_offset};
+            if (!(&frame_count)) begin
+              frame_count <= frame_count + 1'b1;
+            end
           end
         end
 
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -109,7 +109,7 @@
 
   // The low byte of ID is the revision, set by metal-programmable tie cells
   localparam logic [23:0] CHIP_ID_BASE = 24'hCA0C_00;
-  localparam logic [7:0]  REVISION     = 8'h01;
+  localparam logic [7:0]  REVISION     = 8'h02;
 
   function automatic logic [31:0] saturating_increment(input logic [31:0] value);
     return (&value) ? value : value + 32'd1;
@@ -580,6 +580,18 @@
     end
   end
 
+  // START clears ARCS at the read: from START until the next emitting pass
+  // ends, ARCS reads 0 while the register keeps the last pass's figure.
+  logic arcs_cleared_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      arcs_cleared_q <= 1'b0;
+    end else begin
+      arcs_cleared_q <= start_pulse | (arcs_cleared_q & ~(in_pass_q & pass_end));
+    end
+  end
+
   // ==========================================================================
   // Core domain: lattice readout and BIST control
   // ==========================================================================
@@ -609,7 +621,9 @@
       bist_clean_q       <= 1'b0;
     end else begin
       lat_rd_req_q  <= access & lattice_access;
-      lat_release_q <= write_to(write_strobe, cmd_addr_q, ADDR_LAT_RELEASE);
+      // A release of a bank whose LAT_READY bit reads 0 in the write's cycle
+      // is ignored, also when the writer fills that bank in the same cycle.
+      lat_release_q <= write_to(write_strobe, cmd_addr_q, ADDR_LAT_RELEASE) & lat_ready[cmd_data_q[0]];
       if (write_to(write_strobe, cmd_addr_q, ADDR_LAT_RELEASE)) begin
         lat_release_bank_q <= cmd_data_q[0];
       end
@@ -649,7 +663,12 @@
   logic [31:0] status_value;
   logic [31:0] bist_status_value;
 
-  assign status_value      = {21'b0, init_busy, ~bist_idle, busy, 3'b0, error_any, lat_ready, done_flags_q};
+  // BIST_BUSY also covers the cycle between the end of the March test and
+  // the invalidation, and BUSY leaves out the sequencer's BIST states.
+  logic bist_busy;
+
+  assign bist_busy         = ~bist_idle | bist_done;
+  assign status_value      = {21'b0, init_busy, bist_busy, busy & ~bist_busy, 3'b0, error_any, lat_ready, done_flags_q};
   assign bist_status_value = {5'b0, bist_fail, 14'b0, bist_pass_q & bist_done_q, bist_done_q};
 
   always_comb begin
@@ -664,7 +683,7 @@
       ADDR_HIST_SHIFT:  read_value = {28'b0, hist_shift_q};
       ADDR_EPS_LIMIT:   read_value = {28'b0, eps_limit_q};
       ADDR_FRAME_COUNT: read_value = {16'b0, frame_count};
-      ADDR_ARCS:        read_value = arcs_q;
+      ADDR_ARCS:        read_value = arcs_cleared_q ? 32'b0 : arcs_q;
       ADDR_CYCLES:      read_value = cycles_q;
       ADDR_MISS_STALLS: read_value = count_q[0];
       ADDR_COLL_STALLS: read_value = count_q[1];
@@ -678,7 +697,7 @@
       ADDR_LAT_INDEX:   read_value = {22'b0, lat_write_index};
       ADDR_LAT_ADDR:    read_value = {22'b0, lat_addr_q};
       ADDR_LAT_HI:      read_value = lat_hi_q;
-      ADDR_BIST_CTRL:   read_value = {31'b0, ~bist_idle};
+      ADDR_BIST_CTRL:   read_value = 32'b0;
       ADDR_BIST_STATUS: read_value = bist_status_value;
       default: begin
         if ((cmd_addr_q >= ADDR_WEIGHT0) && (cmd_addr_q <= ADDR_WEIGHT7)) begin
