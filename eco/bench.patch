--- a/tb/cachalot_tb.sv
+++ b/tb/cachalot_tb.sv
@@ -72,6 +72,9 @@
   localparam real VIRUS_LOAD_NS = 1000.0;   // a pass starts within this of its last score word
   localparam real VIRUS_FROM_NS = 150.0;    // missing row on the bus to the first lookup, about 100 ns
   localparam real VIRUS_TO_NS   = 200.0;    // last scan read to the next request at the pins, about 160 ns
+  localparam real RACE_FROM_NS  = -32.0;    // last score word against the BIST_CTRL write, first step
+  localparam real RACE_STEP_NS  = 3.5;      // below one core period
+  localparam int  RACE_STEPS    = 8;
 
   localparam int GUARD_NONE       = 0;
   localparam int GUARD_SOFT_SET   = 1;
@@ -146,9 +149,14 @@
   string       last_error;
 
   // Clock edge counts
-  longint      core_cycles = 0;
-  longint      ring_edges  = 0;
-  bit          core_pause  = 1'b0;
+  longint      core_cycles        = 0;
+  longint      ring_edges         = 0;
+  bit          core_pause         = 1'b0;
+  real         core_edge_time     = 0.0;
+  real         core_edge_previous = 0.0;
+  real         port_edge_time     = 0.0;
+  real         ring_edge_time     = 0.0;
+  real         ring_stretch       = 0.0;
 
   // Outputs sampled before each edge
   logic        in_ready_s     = 1'b0;
@@ -157,6 +165,7 @@
   logic        ring_dout_s    = 1'b0;
   logic        irq_s          = 1'b0;
   longint      irq_rise_cycle = 0;
+  real         irq_rise_time  = 0.0;
   bit          irq_seen       = 1'b0;
 
   // Reset guards
@@ -181,6 +190,7 @@
   int          requests_seen     = 0;
   int          line_words_taken  = 0;
   int          last_request_kind = 0;
+  real         request_time      = 0.0;
   real         line_request_time[$];
   real         arc_word_time[$];
 
@@ -233,6 +243,11 @@
   bit          sample_valid [0:65535];
   int          model_matches = 0;
   int          probes_done   = 0;
+  int          done_clears   = 0;
+
+  // BIST race
+  bit          race_watch      = 1'b0;
+  real         race_start_time = 0.0;
 
   // Script player
   bit          player_abort      = 1'b0;
@@ -295,9 +310,10 @@
   // ==========================================================================
   // Clocks
   // ==========================================================================
-  // Counters advance just before their edge, so every process woken by the
-  // edge reads the number of that edge. The core clock stops low while
-  // core_pause is set.
+  // Counters and edge times advance just before their edge, so every process
+  // woken by the edge reads the number of that edge. The core clock stops low
+  // while core_pause is set, and the ring clock's low phase is lengthened once
+  // by ring_stretch.
   task automatic run_clocks();
     fork
       begin
@@ -307,7 +323,9 @@
             #(core_low);
           end
           core_cycles++;
-          core_clk = 1'b1;
+          core_edge_previous = core_edge_time;
+          core_edge_time     = $realtime;
+          core_clk           = 1'b1;
           #(core_high);
           core_clk = 1'b0;
           #(core_low);
@@ -316,7 +334,8 @@
       begin
         #3.7;
         forever begin
-          port_clk = 1'b1;
+          port_edge_time = $realtime;
+          port_clk       = 1'b1;
           #(PORT_PERIOD / 2.0);
           port_clk = 1'b0;
           #(PORT_PERIOD / 2.0);
@@ -326,10 +345,15 @@
         #11.9;
         forever begin
           ring_edges++;
-          ring_clk = 1'b1;
+          ring_edge_time = $realtime;
+          ring_clk       = 1'b1;
           #(RING_PERIOD / 2.0);
           ring_clk = 1'b0;
           #(RING_PERIOD / 2.0);
+          if (ring_stretch > 0.0) begin
+            #(ring_stretch);
+            ring_stretch = 0.0;
+          end
         end
       end
     join_none
@@ -350,6 +374,7 @@
     ring_dout_s = ring_dout;
     if (irq === 1'b1 && irq_s !== 1'b1) begin
       irq_rise_cycle = core_cycles;
+      irq_rise_time  = $realtime;
     end
     if (irq === 1'b1) begin
       irq_seen = 1'b1;
@@ -413,6 +438,7 @@
       fail($sformatf("request %h while %0d words of the previous reply are owed", address, owed_words));
     end
     requests_seen++;
+    request_time = $realtime;
     if (address[19]) begin
       if (address[18:16] != 3'b000) begin
         fail($sformatf("state request %h has bits 18:16 set", address));
@@ -505,6 +531,7 @@
           frames_sent      = 0;
           frames_seen      = 0;
           frame_word_count = FRAME_WORDS;
+          race_watch       = 1'b0;
         end
         CMD_FRAME: begin
           frames_sent++;
@@ -759,18 +786,24 @@
     end
   endtask
 
-  // Waits until FRAME_COUNT reaches count. A done bit that already covers the
-  // next frame is accepted, and the wait for that frame then returns at once.
+  // Waits until FRAME_COUNT reaches count, clearing FRAME_DONE whenever it is
+  // seen. The count ends the wait and not the done bit, because a clear that
+  // lands after the next frame has ended takes that frame's bit as well. A
+  // frame that ends between the STATUS and the FRAME_COUNT read still has its
+  // bit set, so a count reached without the bit polls once more to clear it.
+  // A count that an earlier read already covers returns at once.
   task automatic wait_frame_done(input int count);
     logic [31:0] status;
     logic [31:0] frame_count;
     longint      rise;
     bit          irq_was_seen;
+    bit          reached;
     longint      limit;
     if (frames_seen >= count) begin
       return;
     end
     irq_seen = 1'b0;
+    reached  = 1'b0;
     limit    = core_cycles + WAIT_CYCLES;
     while (!player_abort) begin
       if (core_cycles > limit) begin
@@ -791,20 +824,24 @@
         end
         ring_write(REG_STATUS, 32'h1 << ST_FRAME_DONE);
         irq_seen = 1'b0;
-        if (int'(frame_count) > frames_seen) begin
-          frames_seen = int'(frame_count);
-        end
-        checks++;
-        if (int'(frame_count) > count + 1) begin
-          fail($sformatf("FRAME_COUNT %0d while waiting for frame %0d", frame_count, count));
-          return;
-        end
-        if (int'(frame_count) >= count) begin
+        done_clears++;
+      end
+      if (int'(frame_count) > frames_seen) begin
+        frames_seen = int'(frame_count);
+      end
+      checks++;
+      if (int'(frame_count) > count + 1) begin
+        fail($sformatf("FRAME_COUNT %0d while waiting for frame %0d", frame_count, count));
+        return;
+      end
+      if (int'(frame_count) >= count) begin
+        if (status[ST_FRAME_DONE] === 1'b1 || reached) begin
           if (workload_mode && int'(frame_count) == count) begin
             throughput_sample(count, status[4:1] == 4'b0 ? rise : longint'(0));
           end
           return;
         end
+        reached = 1'b1;
       end
     end
   endtask
@@ -1663,6 +1700,250 @@
   endtask
 
   // ==========================================================================
+  // BIST start against the last score word
+  // ==========================================================================
+  function automatic real magnitude(input real value);
+    return (value < 0.0) ? -value : value;
+  endfunction
+
+  always @(posedge port_clk) begin
+    if (race_watch && req_strobe_s === 1'b1) begin
+      fail($sformatf("race: req_strobe for %h after the BIST start at %0.1f ns, before any START", req_addr_s,
+                     race_start_time));
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    if (race_watch && irq_s !== 1'b0) begin
+      fail($sformatf("race: irq %b after the BIST start at %0.1f ns, before any START", irq_s, race_start_time));
+    end
+  end
+
+  // FRAME and the first 1,023 score words, with the last word queued and held
+  task automatic race_load_frame();
+    send_word(TAG_COMMAND, {CMD_FRAME, 28'h0});
+    for (int i = 0; i < FRAME_WORDS - 1; i++) begin
+      send_word(TAG_SCORE, {16'(i), 16'(3 * i)});
+    end
+    while (script_words.size() > 0 || script_inflight) begin
+      @(posedge port_clk);
+    end
+    script_hold = 1'b1;
+    send_word(TAG_SCORE, 32'h0);
+  endtask
+
+  // The BIST_CTRL write is executed at ring edge R and the held word is
+  // written into the score FIFO at port edge W, one port cycle after the edge
+  // that takes it. The start samples BUSY three core edges after the first
+  // core edge past R, and the word is loaded three core edges after the first
+  // past W, so the word reaches the core in the start cycle when R and W fall
+  // in one core cycle. W is picked near the middle of a core cycle, and the
+  // ring clock is held so that R lands at a fixed distance from that middle.
+  // Each step thus repeats exactly, and the offset of the word from the write
+  // moves the arrival by at most one core cycle per step.
+  task automatic race_step(input int step, input real offset, output bit accepted, output real measured);
+    logic [31:0] status;
+    logic [31:0] bist_status;
+    bit          written;
+    real         nominal;
+    real         core_step;
+    real         edge_time;
+    real         core_before;
+    real         planned;
+    real         distance;
+    real         best;
+    real         write_edge;
+    real         ring_edge;
+    real         word_time;
+    int          found;
+
+    race_load_frame();
+    checks++;
+    if (irq_s !== 1'b0 || fill_words.size() != 0 || owed_words != 0 || ring_busy) begin
+      fail($sformatf("race step %0d: irq %b, %0d fill words owed, ring busy %b before the BIST start", step, irq_s,
+                     owed_words, ring_busy));
+      accepted = 1'b0;
+      return;
+    end
+
+    // BIST_CTRL write
+    written = 1'b0;
+    fork
+      begin
+        logic [31:0] unused;
+        ring_transfer(1'b1, REG_BIST_CTRL, 32'h1, GUARD_NONE, unused);
+        written = 1'b1;
+      end
+    join_none
+    wait (ring_sel === 1'b1);
+    nominal   = ring_edge_time + 49.0 * RING_PERIOD;
+    core_step = core_edge_time - core_edge_previous;
+
+    // Write edge nearest a core mid-cycle, among twelve that R can still meet
+    found      = 0;
+    best       = core_step;
+    write_edge = 0.0;
+    ring_edge  = 0.0;
+    for (int n = 2; found < 12; n++) begin
+      edge_time   = port_edge_time + n * PORT_PERIOD;
+      core_before = core_edge_time + core_step * $floor((edge_time - core_edge_time) / core_step);
+      planned     = core_before + core_step / 2.0 - PORT_PERIOD - offset;
+      if (planned >= nominal) begin
+        found++;
+        distance = magnitude(edge_time - core_before - core_step / 2.0);
+        if (distance < best) begin
+          best       = distance;
+          write_edge = edge_time;
+          ring_edge  = planned;
+        end
+      end
+    end
+    ring_stretch = ring_edge - nominal;
+
+    // Word released one port cycle before the edge that takes it
+    while (port_edge_time < write_edge - 2.0 * PORT_PERIOD - 0.5) begin
+      @(posedge port_clk);
+    end
+    script_hold = 1'b0;
+    wait (written);
+
+    word_time = frame_loaded_time[frames_sent - 1];
+    measured  = word_time - ring_exec_time;
+    checks++;
+    if (frame_word_count != FRAME_WORDS || magnitude(word_time + PORT_PERIOD - write_edge) > 0.01
+        || magnitude(ring_exec_time - ring_edge) > 0.01) begin
+      fail($sformatf("race step %0d: word taken at %0.3f ns and write executed at %0.3f ns, planned %0.3f and %0.3f ns",
+                     step, word_time, ring_exec_time, write_edge - PORT_PERIOD, ring_edge));
+    end
+    race_start_time = ring_exec_time;
+
+    ring_read2(REG_STATUS, REG_BIST_STATUS, status, bist_status);
+    accepted = status[ST_BIST_BUSY] === 1'b1;
+    $display("%t race step %0d: last score word %0.3f ns from the BIST_CTRL write, BIST %s", $realtime, step,
+             measured, accepted ? "started" : "refused");
+    expect_equal($sformatf("race step %0d: BIST_STATUS", step), {32'h0, bist_status}, 64'h0);
+  endtask
+
+  // Nothing may follow an accepted start until the next START: no request at
+  // the pins, no interrupt, no frame decoded and no lattice record.
+  task automatic race_after_start(input int frame_count);
+    logic [31:0] status;
+    logic [31:0] bist_status;
+    logic [31:0] count;
+    logic [31:0] index;
+    logic [31:0] latched;
+    real         start;
+    race_watch = 1'b1;
+    checks++;
+    if (request_time > race_start_time) begin
+      fail($sformatf("race: req_strobe at %0.1f ns, after the BIST start at %0.1f ns", request_time,
+                     race_start_time));
+    end
+    checks++;
+    if (irq_s !== 1'b0 || irq_rise_time > race_start_time) begin
+      fail($sformatf("race: irq rose at %0.1f ns, after the BIST start at %0.1f ns", irq_rise_time,
+                     race_start_time));
+    end
+
+    start       = $realtime;
+    bist_status = 32'h0;
+    while (bist_status[0] !== 1'b1 && !player_abort) begin
+      if ($realtime - start > 400000.0) begin
+        fail("race: BIST never finished");
+        return;
+      end
+      ring_read(REG_BIST_STATUS, bist_status);
+    end
+    wait_ready("BIST in the race");
+    ring_read2(REG_STATUS, REG_FRAME_COUNT, status, count);
+    ring_read2(REG_LAT_INDEX, REG_ERRORS, index, latched);
+    expect_equal("race: BIST_STATUS", {32'h0, bist_status}, 64'h3);
+    expect_equal("race: STATUS after BIST", {32'h0, status}, 64'h0);
+    expect_equal("race: FRAME_COUNT after BIST", {32'h0, count}, frame_count);
+    expect_equal("race: LAT_INDEX after BIST", {32'h0, index}, 64'h0);
+    expect_equal("race: ERRORS after BIST", {32'h0, latched}, 64'h0);
+  endtask
+
+  // Steps the last score word later against the write until the start is
+  // first accepted. A refused step leaves BUSY at 1, so its word arrived at
+  // least one core cycle early, and the first accepted step after it is the
+  // one whose word arrives in the start cycle.
+  task automatic bist_race();
+    real from_ns;
+    real step_ns;
+    int  steps;
+    bit  accepted;
+    bit  refused;
+    real measured;
+    int  hit;
+    if (!$value$plusargs("race_from_ns=%f", from_ns)) begin
+      from_ns = RACE_FROM_NS;
+    end
+    if (!$value$plusargs("race_step_ns=%f", step_ns)) begin
+      step_ns = RACE_STEP_NS;
+    end
+    if (!$value$plusargs("race_steps=%d", steps)) begin
+      steps = RACE_STEPS;
+    end
+    $display("%t race: %0d steps of %0.3f ns from %0.3f ns", $realtime, steps, step_ns, from_ns);
+    checks++;
+    if (step_ns <= 0.0 || step_ns >= core_period) begin
+      fail($sformatf("race: step of %0.3f ns is not below the core period of %0.3f ns", step_ns, core_period));
+      return;
+    end
+
+    refused = 1'b0;
+    hit     = -1;
+    for (int k = 0; k < steps && hit < 0; k++) begin
+      race_step(k, from_ns + k * step_ns, accepted, measured);
+      if (!accepted) begin
+        refused = 1'b1;
+        wait_frame_done(frames_sent);
+      end else if (!refused) begin
+        fail("race: BIST started at the first step, so no step is known to meet the start cycle");
+        return;
+      end else begin
+        hit = k;
+      end
+    end
+    checks++;
+    if (hit < 0) begin
+      fail($sformatf("race: BIST refused at all %0d steps", steps));
+      return;
+    end
+    $display("%t race: hit at step %0d, last score word %0.3f ns from the BIST_CTRL write", $realtime, hit, measured);
+    race_after_start(frames_sent - 1);
+  endtask
+
+  // Frame 1 ends after the wait has read FRAME_DONE of frame 0 and then
+  // FRAME_COUNT, and before the clear, so that one clear takes both bits.
+  task automatic frame_done_late_clear();
+    logic [31:0] status;
+    int          clears;
+    $display("%t FRAME_DONE cleared after the next frame has ended", $realtime);
+    send_word(TAG_COMMAND, {CMD_START, 12'h0, start_state});
+    send_word(TAG_COMMAND, {CMD_FRAME, 28'h0});
+    for (int i = 0; i < FRAME_WORDS; i++) begin
+      send_word(TAG_SCORE, {16'(i), 16'(3 * i)});
+    end
+    race_load_frame();
+    fork
+      begin
+        real shifted;
+        wait (ring_request && ring_request_frame[39:32] == REG_FRAME_COUNT);
+        shifted = $realtime;
+        wait (ring_exec_time > shifted);
+        script_hold = 1'b0;
+      end
+    join_none
+    clears = done_clears;
+    wait_frame_done(2);
+    ring_read(REG_STATUS, status);
+    expect_equal("FRAME_DONE after the wait", {63'h0, status[ST_FRAME_DONE]}, 64'h0);
+    expect_equal("FRAME_DONE clears in the wait for two frames", done_clears - clears, 1);
+  endtask
+
+  // ==========================================================================
   // Resets run
   // ==========================================================================
   task automatic start_traffic();
@@ -2282,6 +2563,9 @@
         watchdog_cycles = 50_000;
         latency         = 1;
       end
+      "bistrace": begin
+        case_dir = "tests/cases/short/";
+      end
       "misses": begin
         latency          = 40;
         bubble_percent   = 10;
@@ -2342,6 +2626,21 @@
       "resets": begin
         run_resets();
       end
+      "bistrace": begin
+        power_on();
+        frame_done_late_clear();
+
+        // A frame scanned while March C- owns the macros reads the outputs
+        // that the macros held before BIST. On the workload graph this gives a
+        // state miss, whose request leaves the chip after the invalidation,
+        // however many frames precede the start. On the other graphs the scan
+        // ends in cache hits for some or all of those counts and leaves no
+        // trace at the pins.
+        next_case("workload");
+        send_word(TAG_COMMAND, {CMD_START, 12'h0, start_state});
+        bist_race();
+        decode("workload after the race");
+      end
       "collide": begin
         power_on();
         decode("collide");
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=pruning",
       "+test=long",
       "+test=bist",
-      "+test=resets"
+      "+test=resets",
+      "+test=bistrace"
     ]
   },
   "spec": "doc/specification.rst",
