Bench cases for four places where the register interface and the RTL of
release 1.3 may disagree. They drive the pins only and go into existing runs:
the lattice run releases bank 0 in the core cycle of record 511 and the cycle
before, and releases banks that are not ready, the pruning run sends START
after its utterance and reads the counters that START clears, the bist run
reads BIST_CTRL during BIST and the invalidation, and the bistrace run reads
STATUS during BIST and sweeps a STATUS read and a BIST start across the end of
March C-. ID reads of the case scripts are checked against the bench's ID
value, so that a new revision needs no change to the cases. Applied after the
bench patch, to the copy of the bench.

--- a/tb/cachalot_tb.sv
+++ b/tb/cachalot_tb.sv
@@ -20,6 +20,9 @@
   localparam logic [7:0] REG_CYCLES      = 8'h22;
   localparam logic [7:0] REG_MISS_STALLS = 8'h23;
   localparam logic [7:0] REG_COLL_STALLS = 8'h24;
+  localparam logic [7:0] REG_OVERRUNS    = 8'h25;
+  localparam logic [7:0] REG_TOKEN_DROPS = 8'h26;
+  localparam logic [7:0] REG_LAT_DROPS   = 8'h27;
   localparam logic [7:0] REG_LAT_INDEX   = 8'h30;
   localparam logic [7:0] REG_LAT_RELEASE = 8'h31;
   localparam logic [7:0] REG_LAT_ADDR    = 8'h32;
@@ -33,10 +36,13 @@
 
   localparam int ST_FRAME_DONE = 0;
   localparam int ST_UTT_DONE   = 1;
+  localparam int ST_LAT_READY0 = 2;
+  localparam int ST_LAT_READY1 = 3;
   localparam int ST_BUSY       = 8;
   localparam int ST_BIST_BUSY  = 9;
   localparam int ST_INIT       = 10;
 
+  localparam logic [31:0] ERR_LAT_DROP    = 32'h02;
   localparam logic [31:0] ERR_SHORT_FRAME = 32'h08;
   localparam logic [31:0] ERR_BAD_CMD     = 32'h10;
 
@@ -60,6 +66,7 @@
   localparam int LINE_WORDS   = 64;
   localparam int STREAM_DEPTH = 1 << 20;
   localparam int RECORDS      = 1024;
+  localparam int BANK_RECORDS = 512;
 
   localparam real PORT_PERIOD   = 20.0;
   localparam real RING_PERIOD   = 100.0;
@@ -75,6 +82,10 @@
   localparam real RACE_FROM_NS  = -32.0;    // last score word against the BIST_CTRL write, first step
   localparam real RACE_STEP_NS  = 3.5;      // below one core period
   localparam int  RACE_STEPS    = 8;
+  localparam real LATTICE_SPAN_NS = 420.0;  // irq rise back to a STATUS read that cannot yet see LAT_READY
+  localparam real LATTICE_PHASE   = 0.3;    // core_clk phase of the port edge that takes the last score word
+  localparam int  GAP_FROM        = 5124;   // core cycles from the BIST start to the first gap step
+  localparam int  GAP_STEPS       = 7;      // one core cycle apart
 
   localparam int GUARD_NONE       = 0;
   localparam int GUARD_SOFT_SET   = 1;
@@ -1101,6 +1112,12 @@
     address = stream[pc][7:0];
     want    = stream[pc + 1][31:0];
     mask    = stream[pc + 2][31:0];
+
+    // The cases hold the ID of the first revision, so ID reads are checked
+    // against the bench's own value, which carries the revision.
+    if (address == REG_ID) begin
+      want = ID_VALUE;
+    end
     checks++;
     if ((data & mask) !== (want & mask)) begin
       fail($sformatf("stream entry %0d: register %h read %h, expected %h under mask %h", pc, address, data, want,
@@ -1587,7 +1604,9 @@
   task automatic run_bist();
     logic [31:0] status;
     logic [31:0] bist_status;
+    logic [31:0] control;
     logic [31:0] unused;
+    real         base;
     real         start;
     real         running_time;
     real         status_time;
@@ -1602,11 +1621,22 @@
     status_time = ring_exec_time;
     ring_transfer(1'b0, REG_BIST_STATUS, 32'h0, GUARD_NONE, status);
     read_time = ring_exec_time;
-    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, bist_status);
+    ring_transfer(1'b0, REG_BIST_CTRL, 32'h0, GUARD_NONE, bist_status);
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, control);
 
-    // BIST lasts about 45 us, so both reads meet it running
+    // BIST lasts about 45 us, so all three reads meet it running
+    expect_equal("BIST_CTRL while BIST runs", {32'h0, control}, 64'h0);
     expect_equal("BIST_BUSY while BIST runs", {63'h0, status[ST_BIST_BUSY]}, 64'h1);
     expect_equal("BIST_STATUS while BIST runs", {32'h0, bist_status}, 64'h0);
+
+    // A read placed 256 core cycles before the invalidation ends, counted
+    // from the start as the core sees both
+    base = core_edge_after(start_time);
+    ring_transfer_at(1'b0, REG_BIST_CTRL, 32'h0, GUARD_NONE,
+                     base + (BIST_CYCLES - 256 + 0.25) * (core_edge_time - core_edge_previous),
+                     "BIST_CTRL in the invalidation", unused);
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, control);
+    expect_equal("BIST_CTRL in the middle of the invalidation after BIST", {32'h0, control}, 64'h0);
     if (status[ST_BIST_BUSY] === 1'b1) begin
       running_time = status_time;
     end
@@ -1644,8 +1674,9 @@
       fail($sformatf("in_ready rose %0.1f core cycles after the BIST start, not within %0d to %0d", cycles,
                      BIST_CYCLES, BIST_CYCLES + BIST_MARGIN));
     end
-    ring_read(REG_STATUS, status);
+    ring_read2(REG_STATUS, REG_BIST_CTRL, status, control);
     expect_equal("STATUS after BIST", {32'h0, status}, 64'h0);
+    expect_equal("BIST_CTRL after BIST", {32'h0, control}, 64'h0);
     check_cleared_lattice();
   endtask
 
@@ -1679,6 +1710,8 @@
     ring_read2(REG_STATUS, REG_BIST_STATUS, status, unused);
     expect_equal("BIST_BUSY after a start while BUSY", {63'h0, status[ST_BIST_BUSY]}, 64'h0);
     expect_equal("BIST_STATUS after a start while BUSY", {32'h0, unused}, 64'h0);
+    ring_read(REG_BIST_CTRL, unused);
+    expect_equal("BIST_CTRL after a start while BUSY", {32'h0, unused}, 64'h0);
     fill_hold = 1'b0;
   endtask
 
@@ -1944,6 +1977,617 @@
   endtask
 
   // ==========================================================================
+  // Ring frames at a set time
+  // ==========================================================================
+  // The first core_clk edge at or after a time. The core clock must not have
+  // been paused since its last two edges.
+  function automatic real core_edge_after(input real when);
+    real step;
+    step = core_edge_time - core_edge_previous;
+    return core_edge_time - step * $floor((core_edge_time - when) / step);
+  endfunction
+
+  // Places the execution edge of one frame at target by lengthening one low
+  // phase of ring_clk. The ring must be idle, and target at least 51 ring
+  // periods and the ring gap ahead.
+  task automatic ring_transfer_at(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                  input int guard, input real target, input string what,
+                                  output logic [31:0] returned);
+    bit          done;
+    real         nominal;
+    logic [31:0] result;
+    while (ring_edge_time + 51.0 * RING_PERIOD <= target || ring_edges + 1 < ring_last_shift + ring_gap) begin
+      @(posedge ring_clk);
+    end
+    done = 1'b0;
+    fork
+      begin
+        ring_transfer(write, address, data, guard, result);
+        done = 1'b1;
+      end
+    join_none
+    wait (ring_sel === 1'b1);
+    nominal = ring_edge_time + 49.0 * RING_PERIOD;
+    checks++;
+    if (nominal > target) begin
+      fail($sformatf("%s: frame executes at %0.3f ns at the earliest, after its set time %0.3f ns", what, nominal,
+                     target));
+    end else begin
+      ring_stretch = target - nominal;
+    end
+    wait (done);
+    returned = result;
+    checks++;
+    if (magnitude(ring_exec_time - target) > 0.01) begin
+      fail($sformatf("%s: frame executed at %0.3f ns, set for %0.3f ns", what, ring_exec_time, target));
+    end
+  endtask
+
+  // ==========================================================================
+  // Lattice release against the last record of a bank
+  // ==========================================================================
+  // Frame 0 of the lattice case fills bank 0 and part of bank 1. Each replay
+  // starts from a core soft reset, writes the case's weights, sends START and
+  // frame 0, and holds its last score word. The word is then taken at a port
+  // edge of one fixed core_clk phase, so every replay decodes frame 0 in the
+  // same core cycles counted from that edge, and a ring frame can be placed
+  // in any of them.
+  typedef struct {
+    logic [31:0] ready;
+    logic [31:0] index;
+    logic [63:0] first;
+    logic [63:0] last;
+    logic [63:0] latest;
+  } lattice_view_t;
+
+  function automatic int stream_frame_pc(input int frame);
+    int seen;
+    seen = 0;
+    for (int pc = 0; pc < STREAM_DEPTH; pc++) begin
+      if (stream[pc][39:32] == 8'hFF) begin
+        break;
+      end
+      if (stream[pc][39:32] == 8'h13 && stream[pc][31:28] == CMD_FRAME) begin
+        if (seen == frame) begin
+          return pc;
+        end
+        seen++;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic wait_script_sent();
+    while (script_words.size() > 0 || script_inflight) begin
+      @(posedge port_clk);
+    end
+  endtask
+
+  // Weights and START of the case, after a core soft reset
+  task automatic lattice_setup();
+    int pc;
+    script_core_reset(1'b0);
+    pc = 0;
+    while (!(stream[pc][39:32] == 8'h13 && stream[pc][31:28] == CMD_START)) begin
+      if (stream[pc][39:32] == 8'h20) begin
+        ring_write(stream[pc][7:0], stream[pc + 1][31:0]);
+        pc++;
+      end else if (stream[pc][39:32] == 8'hFF || stream[pc][39:32] == 8'h13) begin
+        fail($sformatf("lattice release: stream entry %0d is not a weight write before START", pc));
+        return;
+      end
+      pc++;
+    end
+    send_word(TAG_COMMAND, stream[pc][31:0]);
+    wait_script_sent();
+  endtask
+
+  // FRAME and score words of one frame of the case, the last one held if asked
+  task automatic lattice_send_frame(input int frame, input bit hold_last);
+    int pc;
+    pc = stream_frame_pc(frame);
+    if (pc < 0) begin
+      fail($sformatf("lattice release: the case has no frame %0d", frame));
+      return;
+    end
+    send_word(TAG_COMMAND, stream[pc][31:0]);
+    for (int i = 1; i <= FRAME_WORDS; i++) begin
+      if (stream[pc + i][39:32] != 8'h10) begin
+        fail($sformatf("lattice release: stream entry %0d is not a score word of frame %0d", pc + i, frame));
+        return;
+      end
+      if (i == FRAME_WORDS && hold_last) begin
+        wait_script_sent();
+        script_hold = 1'b1;
+      end
+      send_word(TAG_SCORE, stream[pc + i][31:0]);
+    end
+    if (!hold_last) begin
+      wait_script_sent();
+    end
+  endtask
+
+  // Lets the held last word of frame 0 go at a port edge of the set core_clk
+  // phase. With placed set, a ring frame is executed the given core cycles
+  // after the first core edge that follows. The edge is picked far enough
+  // ahead for the frame to be shifted in before then.
+  task automatic lattice_take_last(input bit placed, input bit write, input logic [7:0] address,
+                                   input logic [31:0] data, input real cycles, output real take_edge,
+                                   output real core_edge, output logic [31:0] returned);
+    real step;
+    real lead;
+    real edge_time;
+    real phase;
+    real distance;
+    real best;
+    real target;
+    int  first;
+    returned  = 32'h0;
+    step      = core_edge_time - core_edge_previous;
+    lead      = 10.0 * PORT_PERIOD;
+    if (placed && 53.0 * RING_PERIOD - cycles * step > lead) begin
+      lead = 53.0 * RING_PERIOD - cycles * step;
+    end
+    first     = int'($ceil(lead / PORT_PERIOD)) + 2;
+    best      = 2.0;
+    take_edge = 0.0;
+    for (int n = first; n < first + 12; n++) begin
+      edge_time = port_edge_time + n * PORT_PERIOD;
+      phase     = (edge_time - core_edge_time) / step;
+      phase     = phase - $floor(phase);
+      distance  = magnitude(phase - LATTICE_PHASE);
+      if (distance < best - 0.001) begin
+        best      = distance;
+        take_edge = edge_time;
+      end
+    end
+    core_edge = core_edge_after(take_edge);
+    target    = core_edge + cycles * step;
+    fork
+      begin
+        while (port_edge_time < take_edge - PORT_PERIOD - 0.5) begin
+          @(posedge port_clk);
+        end
+        script_hold = 1'b0;
+      end
+      if (placed) begin
+        ring_transfer_at(write, address, data, GUARD_NONE, target, "lattice release", returned);
+      end
+    join
+    wait_script_sent();
+    checks++;
+    if (frame_word_count != FRAME_WORDS || magnitude(frame_loaded_time[frames_sent - 1] - take_edge) > 0.01) begin
+      fail($sformatf("lattice release: last score word taken at %0.3f ns, planned for %0.3f ns",
+                     frame_loaded_time[frames_sent - 1], take_edge));
+    end
+  endtask
+
+  task automatic read_record(input int index, output logic [63:0] record);
+    logic [31:0] low;
+    logic [31:0] high;
+    ring_write(REG_LAT_ADDR, index);
+    ring_read2(REG_LAT_LO, REG_LAT_HI, low, high);
+    record = {high, low};
+  endtask
+
+  // LAT_READY bits, LAT_INDEX, the first and last record of bank 0 and the
+  // record before the index
+  task automatic lattice_view(output lattice_view_t view);
+    logic [31:0] status;
+    ring_read2(REG_STATUS, REG_LAT_INDEX, status, view.index);
+    view.ready = status & (32'h3 << ST_LAT_READY0);
+    read_record(0, view.first);
+    read_record(BANK_RECORDS - 1, view.last);
+    read_record((int'(view.index[9:0]) + RECORDS - 1) % RECORDS, view.latest);
+  endtask
+
+  function automatic void lattice_view_check(input string what, input lattice_view_t view,
+                                             input lattice_view_t want);
+    expect_equal({what, ": LAT_READY1 and LAT_READY0"}, {32'h0, view.ready >> ST_LAT_READY0},
+                 {32'h0, want.ready >> ST_LAT_READY0});
+    expect_equal({what, ": LAT_INDEX"}, {32'h0, view.index}, {32'h0, want.index});
+    expect_equal({what, ": record 0"}, view.first, want.first);
+    expect_equal({what, ": record 511"}, view.last, want.last);
+    expect_equal($sformatf("%s: record %0d", what, (int'(want.index[9:0]) + RECORDS - 1) % RECORDS), view.latest,
+                 want.latest);
+  endfunction
+
+  // START writes records of its own, so the index settles only when BUSY falls
+  task automatic wait_not_busy(input string what);
+    logic [31:0] status;
+    status = 32'h1 << ST_BUSY;
+    for (int n = 0; n < 10 && status[ST_BUSY] !== 1'b0; n++) begin
+      ring_read(REG_STATUS, status);
+    end
+    expect_equal({what, ": BUSY"}, {63'h0, status[ST_BUSY]}, 64'h0);
+  endtask
+
+  task automatic lattice_ready_index(output logic [31:0] ready, output logic [31:0] index);
+    logic [31:0] status;
+    ring_read2(REG_STATUS, REG_LAT_INDEX, status, index);
+    ready = status & (32'h3 << ST_LAT_READY0);
+  endtask
+
+  // Frames 1 and 2 fill bank 1 while bank 0 is still ready, so the later
+  // records are dropped and nothing of bank 0 is overwritten.
+  task automatic lattice_later_drops(input string what, input lattice_view_t after_frame0);
+    logic [31:0] ready;
+    logic [31:0] index;
+    logic [31:0] drops;
+    logic [31:0] latched;
+    logic [63:0] record;
+    lattice_send_frame(1, 1'b0);
+    lattice_send_frame(2, 1'b0);
+    wait_frame_done(3);
+    lattice_ready_index(ready, index);
+    ring_read2(REG_LAT_DROPS, REG_ERRORS, drops, latched);
+    expect_equal({what, ": LAT_READY1 and LAT_READY0 after frame 2"}, {32'h0, ready >> ST_LAT_READY0}, 64'h3);
+    expect_equal({what, ": LAT_INDEX after frame 2"}, {32'h0, index}, 64'h0);
+    expect_equal({what, ": LAT_DROP after frame 2"}, {32'h0, latched & ERR_LAT_DROP}, {32'h0, ERR_LAT_DROP});
+    checks++;
+    if (drops == 0) begin
+      fail({what, ": LAT_DROPS is 0 after frame 2"});
+    end
+    read_record(0, record);
+    expect_equal({what, ": record 0 after frame 2"}, record, after_frame0.first);
+    read_record(BANK_RECORDS - 1, record);
+    expect_equal({what, ": record 511 after frame 2"}, record, after_frame0.last);
+  endtask
+
+  // One replay with a STATUS read placed the given core cycles after the
+  // take edge. Returns LAT_READY0 as the read found it.
+  task automatic lattice_probe(input int cycles, output bit ready);
+    logic [31:0] status;
+    real         take_edge;
+    real         core_edge;
+    logic [31:0] unused;
+    lattice_setup();
+    lattice_send_frame(0, 1'b1);
+    lattice_take_last(1'b1, 1'b0, REG_STATUS, 32'h0, real'(cycles) + 0.25, take_edge, core_edge, unused);
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, status);
+    ready = status[ST_LAT_READY0];
+    $display("%t lattice release: STATUS %h read %0d core cycles after the take edge", $realtime, status, cycles);
+    wait_frame_done(1);
+  endtask
+
+  // One replay with a release of bank 0 placed the given core cycles after
+  // the take edge, in a cycle that reads LAT_READY0 at 0
+  task automatic lattice_race_release(input int cycles, input string when, input lattice_view_t reference,
+                                      input bit later_frames);
+    lattice_view_t view;
+    logic [31:0]   unused;
+    real           take_edge;
+    real           core_edge;
+    lattice_setup();
+    lattice_send_frame(0, 1'b1);
+    lattice_take_last(1'b1, 1'b1, REG_LAT_RELEASE, 32'h0, real'(cycles) + 0.25, take_edge, core_edge, unused);
+    wait_frame_done(1);
+    lattice_view(view);
+    checks++;
+    if (view.ready[ST_LAT_READY0] !== 1'b1) begin
+      fail({$sformatf("lattice release race: LAT_READY0 is 0 after frame 0, with bank 0 released %0d core cycles ",
+                      cycles), "after the take edge, ", when});
+    end
+    lattice_view_check("lattice release race", view, reference);
+    if (later_frames) begin
+      lattice_later_drops("lattice release race", reference);
+    end
+  endtask
+
+  task automatic lattice_release_race();
+    lattice_view_t reference;
+    lattice_view_t view;
+    logic [31:0]   ready;
+    logic [31:0]   index;
+    logic [31:0]   ready_before;
+    logic [31:0]   index_before;
+    logic [31:0]   unused;
+    real           take_edge;
+    real           core_edge;
+    real           step;
+    int            low;
+    int            high;
+    int            middle;
+    bit            low_known;
+    bit            high_known;
+    bit            found;
+    $display("%t lattice release: replays of frame 0", $realtime);
+
+    // Reference replay, with releases of banks that are not ready: the empty
+    // bank 1 and bank 0 in use after START, and bank 1 in use after frame 0
+    lattice_setup();
+    wait_not_busy("lattice release: START");
+    lattice_ready_index(ready_before, index_before);
+    ring_write(REG_LAT_RELEASE, 32'h1);
+    ring_write(REG_LAT_RELEASE, 32'h0);
+    lattice_ready_index(ready, index);
+    expect_equal("lattice release of banks not ready after START: LAT_READY1 and LAT_READY0",
+                 {32'h0, ready >> ST_LAT_READY0}, {32'h0, ready_before >> ST_LAT_READY0});
+    expect_equal("lattice release of banks not ready after START: LAT_INDEX", {32'h0, index}, {32'h0, index_before});
+    lattice_send_frame(0, 1'b1);
+    checks++;
+    if (irq_s !== 1'b0 || owed_words != 0 || fill_words.size() != 0) begin
+      fail($sformatf("lattice release: irq %b and %0d fill words owed before frame 0", irq_s, owed_words));
+      return;
+    end
+    lattice_take_last(1'b0, 1'b0, REG_ID, 32'h0, 0.0, take_edge, core_edge, unused);
+
+    // The first irq rise after the take edge is LAT_READY0, and follows its
+    // core cycle within three ring periods.
+    step = core_edge_time - core_edge_previous;
+    while (irq_s !== 1'b1 && $realtime - take_edge < 400000.0) begin
+      @(posedge ring_clk);
+    end
+    checks++;
+    if (irq_s !== 1'b1) begin
+      fail("lattice release: no irq during frame 0");
+      return;
+    end
+    high = int'($ceil((irq_rise_time - core_edge) / step)) + 1;
+    low  = high - int'($ceil(LATTICE_SPAN_NS / step)) - 1;
+    wait_frame_done(1);
+    lattice_view(reference);
+    $display("%t lattice release: irq rose %0.1f core cycles after the take edge, LAT_INDEX %0d after frame 0",
+             $realtime, (irq_rise_time - core_edge) / step, reference.index);
+    checks++;
+    if (reference.ready != (32'h1 << ST_LAT_READY0) || reference.index < BANK_RECORDS) begin
+      fail($sformatf("lattice release: frame 0 left STATUS bits %h and LAT_INDEX %0d, not bank 0 full, bank 1 in use",
+                     reference.ready, reference.index));
+      return;
+    end
+    ring_write(REG_LAT_RELEASE, 32'h1);
+    lattice_view(view);
+    lattice_view_check("lattice release of bank 1 in use", view, reference);
+
+    // STATUS reads find the last core cycle in which LAT_READY0 is still 0
+    low_known  = 1'b0;
+    high_known = 1'b0;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      lattice_probe(middle, found);
+      if (found) begin
+        high       = middle;
+        high_known = 1'b1;
+      end else begin
+        low       = middle;
+        low_known = 1'b1;
+      end
+    end
+    if (!low_known) begin
+      lattice_probe(low, found);
+      checks++;
+      if (found) begin
+        fail($sformatf("lattice release: LAT_READY0 already 1 %0d core cycles after the take edge", low));
+        return;
+      end
+    end
+    if (!high_known) begin
+      lattice_probe(high, found);
+      checks++;
+      if (!found) begin
+        fail($sformatf("lattice release: LAT_READY0 still 0 %0d core cycles after the take edge", high));
+        return;
+      end
+    end
+    $display("%t lattice release: LAT_READY0 reads 0 at %0d and 1 at %0d core cycles after the take edge", $realtime,
+             low, high);
+
+    // Releases of bank 0 in the last cycle that reads LAT_READY0 at 0, which
+    // is the cycle of record 511, and in the cycle before. Both must be
+    // ignored.
+    lattice_race_release(low, "the last cycle in which STATUS reads LAT_READY0 at 0", reference, 1'b1);
+    lattice_race_release(low - 1, "one cycle before the last that reads LAT_READY0 at 0", reference, 1'b0);
+
+    // One cycle later the bank is ready and the release frees it
+    lattice_setup();
+    lattice_send_frame(0, 1'b1);
+    lattice_take_last(1'b1, 1'b1, REG_LAT_RELEASE, 32'h0, real'(high) + 0.25, take_edge, core_edge, unused);
+    wait_frame_done(1);
+    lattice_ready_index(ready, index);
+    expect_equal("lattice release one cycle after record 511: LAT_READY1 and LAT_READY0",
+                 {32'h0, ready >> ST_LAT_READY0}, 64'h0);
+    expect_equal("lattice release one cycle after record 511: LAT_INDEX", {32'h0, index}, {32'h0, reference.index});
+  endtask
+
+  // ==========================================================================
+  // START and the counters
+  // ==========================================================================
+  // START clears the counters that the previous utterance left, before any
+  // frame of the new one is decoded.
+  task automatic start_clears_counters();
+    logic [7:0]  names[7];
+    string       labels[7];
+    logic [31:0] earlier[7];
+    logic [31:0] later[7];
+    logic [31:0] latched;
+    logic [31:0] data;
+    names  = '{REG_ARCS, REG_FRAME_COUNT, REG_MISS_STALLS, REG_COLL_STALLS, REG_OVERRUNS, REG_TOKEN_DROPS,
+               REG_LAT_DROPS};
+    labels = '{"ARCS", "FRAME_COUNT", "MISS_STALLS", "COLL_STALLS", "OVERRUNS", "TOKEN_DROPS", "LAT_DROPS"};
+    $display("%t START after the utterance", $realtime);
+    ring_transfer(1'b0, REG_ERRORS, 32'h0, GUARD_NONE, data);
+    foreach (names[i]) begin
+      ring_transfer(1'b0, names[i], 32'h0, GUARD_NONE, data);
+      if (i == 0) begin
+        latched = data;
+      end else begin
+        earlier[i - 1] = data;
+      end
+    end
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, earlier[6]);
+    checks++;
+    if (earlier[0] == 0) begin
+      fail("START clears ARCS: ARCS is already 0 before START, so the case shows nothing");
+      return;
+    end
+
+    send_word(TAG_COMMAND, {CMD_START, 12'h0, start_state});
+    wait_script_sent();
+    wait_not_busy("START after the utterance");
+    ring_transfer(1'b0, REG_ERRORS, 32'h0, GUARD_NONE, data);
+    foreach (names[i]) begin
+      ring_transfer(1'b0, names[i], 32'h0, GUARD_NONE, data);
+      if (i == 0) begin
+        checks++;
+        if ((data & ~latched & ERR_BAD_CMD) != 0) begin
+          fail("START after the utterance: BAD_CMD latched, so START was refused");
+        end
+      end else begin
+        later[i - 1] = data;
+      end
+    end
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, later[6]);
+    foreach (names[i]) begin
+      checks++;
+      if (later[i] != 0) begin
+        fail($sformatf("START clears %s: %s reads %0d after START and before any frame, %0d before START",
+                       labels[i], labels[i], later[i], earlier[i]));
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // BIST state in the status registers
+  // ==========================================================================
+  // A BIST start placed a quarter core cycle after a core edge, so that a
+  // frame placed k whole cycles later is seen by the core exactly k cycles
+  // after the start. Returns the core edge before the start.
+  task automatic bist_start_placed(input string what, output real base);
+    real         step;
+    real         target;
+    logic [31:0] unused;
+    step   = core_edge_time - core_edge_previous;
+    target = core_edge_after($realtime + 60.0 * RING_PERIOD) + 0.25 * step;
+    ring_transfer_at(1'b1, REG_BIST_CTRL, 32'h1, GUARD_BIST_SET, target, what, unused);
+    base = target - 0.25 * step;
+  endtask
+
+  // Waits for BIST_STATUS done and in_ready, and checks when in_ready rose
+  task automatic bist_finish(input string what, input real base);
+    logic [31:0] bist_status;
+    real         start;
+    real         cycles;
+    start       = $realtime;
+    bist_status = 32'h0;
+    while (bist_status[0] !== 1'b1) begin
+      if ($realtime - start > 400000.0) begin
+        fail({what, ": BIST never finished"});
+        return;
+      end
+      ring_read(REG_BIST_STATUS, bist_status);
+    end
+    wait_ready(what);
+    #(PORT_PERIOD);
+    bist_watch = 1'b0;
+    expect_equal({what, ": BIST_STATUS after BIST"}, {32'h0, bist_status}, 64'h3);
+    cycles = (bist_ready_time - base) / (core_edge_time - core_edge_previous);
+    checks++;
+    if (cycles < real'(BIST_CYCLES) || cycles > real'(BIST_CYCLES + BIST_MARGIN)) begin
+      fail($sformatf("%s: in_ready rose %0.1f core cycles after the BIST start, not within %0d to %0d", what,
+                     cycles, BIST_CYCLES, BIST_CYCLES + BIST_MARGIN));
+    end
+  endtask
+
+  function automatic void bist_state_check(input string what, input logic [31:0] status);
+    checks++;
+    if (status[ST_BIST_BUSY] !== 1'b1) begin
+      fail($sformatf("%s: STATUS.BIST_BUSY is 0 (STATUS %h)", what, status));
+    end
+    checks++;
+    if (status[ST_BUSY] !== 1'b0) begin
+      fail($sformatf("%s: STATUS.BUSY is 1 with no START, frame or END pending (STATUS %h)", what, status));
+    end
+  endfunction
+
+  // STATUS early in March C- and in the middle of the invalidation
+  task automatic bist_busy_reads();
+    logic [31:0] status;
+    logic [31:0] unused;
+    real         base;
+    real         step;
+    $display("%t STATUS during BIST and the invalidation", $realtime);
+    bist_start_placed("STATUS during BIST", base);
+    step = core_edge_time - core_edge_previous;
+    ring_transfer(1'b0, REG_STATUS, 32'h0, GUARD_NONE, unused);
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, status);
+    bist_state_check("STATUS during March C-", status);
+    ring_transfer_at(1'b0, REG_STATUS, 32'h0, GUARD_NONE, base + (BIST_CYCLES - 256 + 0.25) * step,
+                     "STATUS in the invalidation", unused);
+    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, status);
+    bist_state_check("STATUS in the middle of the invalidation after BIST", status);
+    bist_finish("STATUS during BIST", base);
+    ring_read(REG_STATUS, status);
+    expect_equal("STATUS after BIST and the invalidation", {32'h0, status}, 64'h0);
+  endtask
+
+  // A STATUS read or a BIST start in each core cycle of a window around the
+  // end of March C-, one per BIST. BIST_BUSY must stay 1 and the start must be
+  // ignored, so that BIST_STATUS shows done and in_ready rises after one BIST.
+  // March C- ends about 5,127 core cycles after the start as the core sees
+  // both (5,120 operations and the start's own pipeline), and the window
+  // holds three cycles either side. The reads check that the window reaches
+  // from March C- (INIT 0) into the state-cache clear (INIT 1).
+  task automatic march_gap_sweep(input bit write);
+    int          from;
+    int          steps;
+    int          cycles;
+    bit          march_seen;
+    bit          clear_seen;
+    string       what;
+    real         base;
+    real         step;
+    logic [31:0] status;
+    logic [31:0] bist_status;
+    logic [31:0] unused;
+    if (!$value$plusargs("gap_from=%d", from)) begin
+      from = GAP_FROM;
+    end
+    if (!$value$plusargs("gap_steps=%d", steps)) begin
+      steps = GAP_STEPS;
+    end
+    $display("%t march gap: %s %0d to %0d core cycles after the BIST start", $realtime,
+             write ? "BIST start" : "STATUS read", from, from + steps - 1);
+    march_seen = 1'b0;
+    clear_seen = 1'b0;
+    for (int k = 0; k < steps; k++) begin
+      cycles = from + k;
+      what   = $sformatf("march gap: %s %0d core cycles after the BIST start", write ? "BIST start" : "STATUS read",
+                         cycles);
+      bist_start_placed(what, base);
+      step = core_edge_time - core_edge_previous;
+      if (write) begin
+        ring_transfer_at(1'b1, REG_BIST_CTRL, 32'h1, GUARD_NONE, base + (cycles + 0.25) * step, what, unused);
+        while ($realtime < base + (BIST_CYCLES + BIST_MARGIN + 64) * step) begin
+          @(posedge ring_clk);
+        end
+        ring_read2(REG_BIST_STATUS, REG_STATUS, bist_status, status);
+        checks++;
+        if (bist_status !== 32'h3 || status[ST_BIST_BUSY] !== 1'b0) begin
+          fail($sformatf("%s: accepted, BIST_STATUS %h and STATUS %h %0d core cycles after the first start",
+                         what, bist_status, status, BIST_CYCLES + BIST_MARGIN + 64));
+        end
+      end else begin
+        ring_transfer_at(1'b0, REG_STATUS, 32'h0, GUARD_NONE, base + (cycles + 0.25) * step, what, unused);
+        ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, status);
+        $display("%t %s: STATUS %h", $realtime, what, status);
+        bist_state_check(what, status);
+        if (k == 0 && status[ST_INIT] === 1'b0) begin
+          march_seen = 1'b1;
+        end
+        if (k == steps - 1 && status[ST_INIT] === 1'b1) begin
+          clear_seen = 1'b1;
+        end
+      end
+      bist_finish(what, base);
+    end
+    checks++;
+    if (!write && !(march_seen && clear_seen)) begin
+      fail({$sformatf("march gap: STATUS.INIT not 0 at %0d and 1 at %0d core cycles, ", from, from + steps - 1),
+            "so the window misses the end of March C-"});
+    end
+  endtask
+
+  // ==========================================================================
   // Resets run
   // ==========================================================================
   task automatic start_traffic();
@@ -2640,6 +3284,11 @@
         send_word(TAG_COMMAND, {CMD_START, 12'h0, start_state});
         bist_race();
         decode("workload after the race");
+
+        // STATUS and BIST starts from March C- to the invalidation
+        bist_busy_reads();
+        march_gap_sweep(1'b0);
+        march_gap_sweep(1'b1);
       end
       "collide": begin
         power_on();
@@ -2658,9 +3307,19 @@
           fail($sformatf("%0d of 8 FIFO probes found their moment in the decode", probes_done));
         end
       end
-      "epsilon", "pacing", "lattice", "pruning", "long": begin
+      "epsilon", "pacing", "long": begin
+        power_on();
+        decode(test_name);
+      end
+      "lattice": begin
+        power_on();
+        decode(test_name);
+        lattice_release_race();
+      end
+      "pruning": begin
         power_on();
         decode(test_name);
+        start_clears_counters();
       end
       default: begin
         fail($sformatf("unknown test %s", test_name));
