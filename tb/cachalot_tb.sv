// ============================================================================
// cachalot_tb.sv - chip testbench driven from the pins
// ============================================================================
`default_nettype none
`timescale 1ns / 1ps

module cachalot_tb;

  // ==========================================================================
  // Register map and protocol constants
  // ==========================================================================
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_ERRORS      = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE  = 8'h04;
  localparam logic [7:0] REG_BEAM        = 8'h08;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h20;
  localparam logic [7:0] REG_ARCS        = 8'h21;
  localparam logic [7:0] REG_CYCLES      = 8'h22;
  localparam logic [7:0] REG_MISS_STALLS = 8'h23;
  localparam logic [7:0] REG_COLL_STALLS = 8'h24;
  localparam logic [7:0] REG_LAT_INDEX   = 8'h30;
  localparam logic [7:0] REG_LAT_RELEASE = 8'h31;
  localparam logic [7:0] REG_LAT_ADDR    = 8'h32;
  localparam logic [7:0] REG_LAT_LO      = 8'h33;
  localparam logic [7:0] REG_LAT_HI      = 8'h34;
  localparam logic [7:0] REG_BIST_CTRL   = 8'h38;
  localparam logic [7:0] REG_BIST_STATUS = 8'h39;

  localparam logic [31:0] ID_VALUE   = 32'hCA0C_0001;
  localparam logic [31:0] BEAM_RESET = 32'h0000_2000;

  localparam int ST_FRAME_DONE = 0;
  localparam int ST_UTT_DONE   = 1;
  localparam int ST_BUSY       = 8;
  localparam int ST_BIST_BUSY  = 9;
  localparam int ST_INIT       = 10;

  localparam logic [31:0] ERR_SHORT_FRAME = 32'h08;
  localparam logic [31:0] ERR_BAD_CMD     = 32'h10;

  localparam logic [1:0] TAG_SCORE   = 2'd0;
  localparam logic [1:0] TAG_ARC     = 2'd1;
  localparam logic [1:0] TAG_STATE   = 2'd2;
  localparam logic [1:0] TAG_COMMAND = 2'd3;

  localparam logic [3:0] CMD_START = 4'd1;
  localparam logic [3:0] CMD_FRAME = 4'd2;

  // Opcode 0 is no command, so the chip discards it and latches BAD_CMD.
  // The resets run uses it as a marker whose arrival shows in ERRORS.
  localparam logic [31:0] MARKER_WORD = 32'h0000_0000;

  localparam int FRAME_WORDS  = 1024;
  localparam int FIFO_WORDS   = 8;
  localparam int BIST_CYCLES  = 11 * 512;
  localparam int BIST_MARGIN  = 64;
  localparam int WAIT_CYCLES  = 250_000;  // a frame or END wait, far above the longest case's
  localparam int LINE_WORDS   = 64;
  localparam int STREAM_DEPTH = 1 << 20;
  localparam int RECORDS      = 1024;

  localparam real PORT_PERIOD   = 20.0;
  localparam real RING_PERIOD   = 100.0;
  localparam real PORT_DRIVE    = 5.0;      // within the 2 ns to 10 ns input window
  localparam real RING_DRIVE    = 20.0;     // within the 0 ns to 45 ns input window
  localparam real RESET_MIN_NS  = 1000.0;
  localparam real TEST_PERIOD   = 50.0;
  localparam real TEST_DRIVE    = 5.0;      // within the 2 ns to 10 ns input window of scan
  localparam real READY_TIMEOUT = 40000.0;
  localparam real VIRUS_LOAD_NS = 1000.0;   // a pass starts within this of its last score word
  localparam real VIRUS_FROM_NS = 150.0;    // missing row on the bus to the first lookup, about 100 ns
  localparam real VIRUS_TO_NS   = 200.0;    // last scan read to the next request at the pins, about 160 ns

  localparam int GUARD_NONE       = 0;
  localparam int GUARD_SOFT_SET   = 1;
  localparam int GUARD_SOFT_CLEAR = 2;
  localparam int GUARD_BIST_SET   = 3;

  typedef struct packed {
    logic [1:0]  tag;
    logic [31:0] data;
  } bus_word_t;

  // ==========================================================================
  // Pins and chip
  // ==========================================================================
  logic        core_clk;
  logic        port_clk;
  logic        ring_clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [31:0] in_data;
  logic [1:0]  in_tag;
  logic        in_valid;
  wire         in_ready;
  wire  [19:0] req_addr;
  wire         req_strobe;
  logic        ring_sel;
  logic        ring_din;
  wire         ring_dout;
  wire         irq;

  cachalot_chip dut (
    .core_clk   (core_clk),
    .port_clk   (port_clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .req_addr   (req_addr),
    .req_strobe (req_strobe),
    .ring_sel   (ring_sel),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .irq        (irq)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Run settings
  string       test_name;
  string       case_dir;
  real         core_period;
  real         core_high;
  real         core_low;
  int          latency;
  int          bubble_percent;
  int          fill_gap_percent;
  int          max_errors    = 1;
  longint      watchdog_cycles;
  bit          workload_mode = 1'b0;
  bit          virus_mode    = 1'b0;
  logic [63:0] random_state;

  // Checks
  int          errors = 0;
  int          checks = 0;
  string       last_error;

  // Clock edge counts
  longint      core_cycles = 0;
  longint      ring_edges  = 0;
  bit          core_pause  = 1'b0;

  // Outputs sampled before each edge
  logic        in_ready_s     = 1'b0;
  logic        req_strobe_s   = 1'b0;
  logic [19:0] req_addr_s     = 20'h0;
  logic        ring_dout_s    = 1'b0;
  logic        irq_s          = 1'b0;
  longint      irq_rise_cycle = 0;
  bit          irq_seen       = 1'b0;

  // Reset guards
  real         rst_fall_time      = 0.0;
  real         rst_rise_time      = 0.0;
  longint      rst_rise_ring_edge = 0;
  bit          soft_guard         = 1'b0;
  bit          bist_watch         = 1'b0;
  real         bist_ready_time    = 0.0;
  bit          outputs_known      = 1'b0;

  // External memory
  logic [31:0] arc_memory   [0:65535];
  logic [31:0] state_memory [0:65535];
  bus_word_t   fill_words[$];
  real         fill_due[$];
  bit          fill_hold         = 1'b0;
  int          owed_words        = 0;
  bit          owed_relaxed      = 1'b0;
  int          line_requests     = 0;
  int          state_requests    = 0;
  int          requests_seen     = 0;
  int          line_words_taken  = 0;
  int          last_request_kind = 0;
  real         line_request_time[$];
  real         arc_word_time[$];

  // Inbound bus
  bus_word_t   script_words[$];
  bit          script_hold          = 1'b0;
  bit          bus_is_fill          = 1'b0;
  bit          script_inflight      = 1'b0;
  bit          bus_flush            = 1'b0;
  bit          bus_flush_keeps_fill = 1'b0;
  int          words_sent           = 0;
  int          words_taken          = 0;
  int          fill_taken           = 0;
  int          frames_sent          = 0;
  int          frame_word_count     = FRAME_WORDS;
  longint      frame_loaded_cycle [0:65535];
  real         frame_loaded_time  [0:65535];
  int          markers_taken        = 0;
  int          markers_queued       = 0;

  // Register ring
  int          ring_gap            = 8;
  longint      ring_last_shift     = 0;
  real         ring_exec_time      = 0.0;
  longint      ring_exec_edge      = 0;
  bit          ring_busy           = 1'b0;
  logic [47:0] ring_previous       = 48'h0;
  bit          ring_previous_valid = 1'b0;
  bit          id_echo_check       = 1'b1;
  bit          ring_allow_reset    = 1'b0;
  bit          ring_cancel         = 1'b0;
  longint      ring_first_edge     = 0;
  logic [31:0] irq_enable          = 32'hF;
  bit          ring_request        = 1'b0;
  logic [47:0] ring_request_frame  = 48'h0;
  int          ring_request_guard  = GUARD_NONE;
  logic [31:0] ring_request_result = 32'h0;

  // Case files
  logic [39:0] stream     [0:STREAM_DEPTH-1];
  logic [63:0] expect_mem [0:RECORDS-1];
  logic [15:0] start_state;

  // Frames and throughput
  int          frames_seen   = 0;
  int          samples       = 0;
  real         worst_ratio   = 0.0;
  logic [31:0] sample_arcs  [0:65535];
  logic [31:0] sample_cycles [0:65535];
  bit          sample_valid [0:65535];
  int          model_matches = 0;
  int          probes_done   = 0;

  // Script player
  bit          player_abort      = 1'b0;
  bit          player_pause      = 1'b0;
  bit          player_busy       = 1'b0;
  bit          player_start      = 1'b0;
  int          player_rewind     = -1;
  int          player_frame_pc   = 0;
  logic [7:0]  player_op         = 8'h0;
  bit          clear_short_frame = 1'b0;

  // ==========================================================================
  // Checks and random numbers
  // ==========================================================================
  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycles);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed", errors);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    last_error = message;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // The run ends at the error limit, in a process of its own.
  initial begin : error_limit
    wait (errors > 0 && errors >= max_errors);
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH FAIL");
    $error("%s", last_error);
    $finish;
  end

  function automatic void expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: read %h, expected %h", what, got, want));
    end
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Counters advance just before their edge, so every process woken by the
  // edge reads the number of that edge. The core clock stops low while
  // core_pause is set.
  task automatic run_clocks();
    fork
      begin
        #1.3;
        forever begin
          while (core_pause) begin
            #(core_low);
          end
          core_cycles++;
          core_clk = 1'b1;
          #(core_high);
          core_clk = 1'b0;
          #(core_low);
        end
      end
      begin
        #3.7;
        forever begin
          port_clk = 1'b1;
          #(PORT_PERIOD / 2.0);
          port_clk = 1'b0;
          #(PORT_PERIOD / 2.0);
        end
      end
      begin
        #11.9;
        forever begin
          ring_edges++;
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Output sampling, one nanosecond before each rising edge
  // ==========================================================================
  always @(negedge port_clk) begin
    #(PORT_PERIOD / 2.0 - 1.0);
    in_ready_s   = in_ready;
    req_strobe_s = req_strobe;
    req_addr_s   = req_addr;
  end

  always @(negedge ring_clk) begin
    #(RING_PERIOD / 2.0 - 1.0);
    ring_dout_s = ring_dout;
    if (irq === 1'b1 && irq_s !== 1'b1) begin
      irq_rise_cycle = core_cycles;
    end
    if (irq === 1'b1) begin
      irq_seen = 1'b1;
    end
    irq_s = irq;
  end

  // ==========================================================================
  // Reset guards
  // ==========================================================================
  // No port may take a transfer while the logic behind it is in reset, so
  // in_ready and req_strobe stay low. rst_n asserts at once, a soft reset when
  // its ring write executes.
  always @(posedge port_clk) begin
    if (rst_n === 1'b0 && $realtime - rst_fall_time > 1.0) begin
      if (in_ready_s !== 1'b0 || req_strobe_s !== 1'b0) begin
        fail($sformatf("in_ready %b req_strobe %b while rst_n is low", in_ready_s, req_strobe_s));
      end
    end
    if (soft_guard && (in_ready_s !== 1'b0 || req_strobe_s !== 1'b0)) begin
      fail($sformatf("in_ready %b req_strobe %b during a soft reset", in_ready_s, req_strobe_s));
    end
    if (bist_watch && in_ready_s !== 1'b0 && bist_ready_time == 0.0) begin
      bist_ready_time = $realtime;
    end
    if (outputs_known && rst_n === 1'b1 && $realtime - rst_rise_time > 2000.0) begin
      if ($isunknown({in_ready_s, req_strobe_s})) begin
        fail("in_ready or req_strobe unknown after reset");
      end
      if (req_strobe_s === 1'b1 && $isunknown(req_addr_s)) begin
        fail("req_addr unknown with req_strobe");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (rst_n === 1'b0 && $realtime - rst_fall_time > 1.0 && irq_s !== 1'b0) begin
      fail("irq not low while rst_n is low");
    end
    if (outputs_known && rst_n === 1'b1 && $realtime - rst_rise_time > 2000.0 && $isunknown(irq_s)) begin
      fail("irq unknown after reset");
    end
  end

  // ==========================================================================
  // External memory model
  // ==========================================================================
  // Replies follow the requests in order, each after the set latency.
  always @(posedge port_clk) begin
    if (req_strobe_s === 1'b1 && rst_n === 1'b1) begin
      memory_request(req_addr_s);
    end
  end

  function automatic void memory_request(input logic [19:0] address);
    bus_word_t word;
    real       due;
    due = $realtime + latency * PORT_PERIOD;
    checks++;
    if (owed_words > 0 && !owed_relaxed) begin
      fail($sformatf("request %h while %0d words of the previous reply are owed", address, owed_words));
    end
    requests_seen++;
    if (address[19]) begin
      if (address[18:16] != 3'b000) begin
        fail($sformatf("state request %h has bits 18:16 set", address));
      end
      word.tag  = TAG_STATE;
      word.data = state_memory[address[15:0]];
      fill_words.push_back(word);
      fill_due.push_back(due);
      owed_words += 1;
      state_requests++;
      last_request_kind = 2;
    end else begin
      if (address[18:16] != 3'b000 || address[5:0] != 6'b0) begin
        fail($sformatf("line request %h is not a line address", address));
      end
      for (int k = 0; k < LINE_WORDS; k++) begin
        word.tag  = TAG_ARC;
        word.data = arc_memory[{address[15:6], 6'b0} + k];
        fill_words.push_back(word);
        fill_due.push_back(due);
      end
      owed_words += LINE_WORDS;
      line_requests++;
      line_request_time.push_back($realtime);
      line_words_taken  = 0;
      last_request_kind = 1;
    end
  endfunction

  // ==========================================================================
  // Inbound bus sender
  // ==========================================================================
  // Fill words go first. A presented word stays on the bus until it is taken.
  always @(posedge port_clk) begin : sender
    bit taken;
    taken = (in_valid === 1'b1) && (in_ready_s === 1'b1);
    if (taken) begin
      word_taken();
    end
    #(PORT_DRIVE);
    if (bus_flush) begin
      flush_bus();
      taken = 1'b1;
    end
    if (taken || in_valid !== 1'b1) begin
      present_next();
    end
  end

  function automatic void flush_bus();
    bus_word_t word;
    bus_flush = 1'b0;
    if (in_valid === 1'b1 && bus_is_fill && bus_flush_keeps_fill) begin
      word.tag  = in_tag;
      word.data = in_data;
      fill_words.push_front(word);
      fill_due.push_front(0.0);
    end
    in_valid        = 1'b0;
    script_inflight = 1'b0;
    bus_is_fill     = 1'b0;
  endfunction

  function automatic void word_taken();
    bus_word_t word;
    word.tag  = in_tag;
    word.data = in_data;
    words_taken++;
    if (bus_is_fill) begin
      fill_taken++;
      owed_words--;
      if (owed_words <= 0) begin
        owed_words   = 0;
        owed_relaxed = 1'b0;
      end
      if (word.tag == TAG_ARC) begin
        line_words_taken++;
      end
    end else begin
      script_inflight = 1'b0;
      words_sent++;
      script_word_taken(word);
    end
  endfunction

  function automatic void script_word_taken(input bus_word_t word);
    if (word.tag == TAG_COMMAND) begin
      case (word.data[31:28])
        CMD_START: begin
          frames_sent      = 0;
          frames_seen      = 0;
          frame_word_count = FRAME_WORDS;
        end
        CMD_FRAME: begin
          frames_sent++;
          frame_word_count = 0;
        end
        4'd0: begin
          markers_taken++;
        end
        default: ;
      endcase
    end else if (word.tag == TAG_SCORE && frame_word_count < FRAME_WORDS) begin
      frame_word_count++;
      if (frame_word_count == FRAME_WORDS && frames_sent > 0) begin
        frame_loaded_cycle[frames_sent - 1] = core_cycles;
        frame_loaded_time[frames_sent - 1]  = $realtime;
      end
    end
  endfunction

  function automatic void present_next();
    bus_word_t word;
    in_valid = 1'b0;
    if (bubble_percent > 0 && random_range(0, 99) < bubble_percent) begin
      return;
    end
    if (fill_words.size() > 0 && !fill_hold && $realtime >= fill_due[0]) begin
      if (fill_gap_percent == 0 || random_range(0, 99) >= fill_gap_percent) begin
        word = fill_words.pop_front();
        void'(fill_due.pop_front());
        in_tag      = word.tag;
        in_data     = word.data;
        in_valid    = 1'b1;
        bus_is_fill = 1'b1;
        return;
      end
    end
    if (script_words.size() > 0 && !script_hold) begin
      word = script_words.pop_front();
      in_tag          = word.tag;
      in_data         = word.data;
      in_valid        = 1'b1;
      bus_is_fill     = 1'b0;
      script_inflight = 1'b1;
    end
  endfunction

  task automatic send_word(input logic [1:0] tag, input logic [31:0] data);
    bus_word_t word;
    word.tag  = tag;
    word.data = data;
    script_words.push_back(word);
  endtask

  // Takes the script words off the bus. Fill words stay owed unless dropped.
  task automatic retract_script_words();
    script_words.delete();
    bus_flush_keeps_fill = 1'b1;
    bus_flush            = 1'b1;
  endtask

  // ==========================================================================
  // Register ring master
  // ==========================================================================
  task automatic ring_acquire();
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
  endtask

  // One 48-bit frame, MSB first, at least ring_gap idle cycles after the last.
  // rst_n cuts the frame short (ok = 0) unless ring_allow_reset is set.
  task automatic ring_frame(input logic [47:0] frame_out, input int guard, output logic [47:0] frame_in,
                            output bit ok);
    frame_in = '0;
    ok       = 1'b1;
    do begin
      @(posedge ring_clk);
    end while (ring_edges < ring_last_shift + ring_gap || ring_edges < ring_first_edge - 1);
    ring_first_edge = 0;
    #(RING_DRIVE);
    ring_sel = 1'b1;
    ring_din = frame_out[47];
    for (int k = 0; k < 48; k++) begin
      @(posedge ring_clk);
      frame_in[47 - k] = ring_dout_s;
      if (rst_n !== 1'b1 && !ring_allow_reset) begin
        ok       = 1'b0;
        ring_sel = 1'b0;
        ring_din = 1'b0;
        return;
      end
      #(RING_DRIVE);
      if (k < 47) begin
        ring_din = frame_out[46 - k];
      end
    end
    ring_last_shift = ring_edges;
    ring_sel = 1'b0;
    ring_din = 1'b0;
    @(posedge ring_clk);
    ring_exec_time = $realtime;
    ring_exec_edge = ring_edges;
    if (rst_n !== 1'b1 && !ring_allow_reset) begin
      ok = 1'b0;
    end
    case (guard)
      GUARD_SOFT_SET: begin
        #(3.0 * PORT_PERIOD);
        soft_guard = 1'b1;
      end
      GUARD_SOFT_CLEAR: begin
        soft_guard = 1'b0;
      end
      GUARD_BIST_SET: begin
        #(10.0 * PORT_PERIOD);
        bist_ready_time = 0.0;
        bist_watch      = 1'b1;
      end
      default: ;
    endcase
  endtask

  // The ring master runs in one process, which every caller hands its frame
  // to. The data bits shifted out carry the result of the previous frame if
  // that was a read, and the header comes back as it went in. A write frame
  // comes back whole.
  initial begin : ring_master
    logic [47:0] frame_in;
    bit          ok;
    forever begin
      wait (ring_request);
      ring_frame(ring_request_frame, ring_request_guard, frame_in, ok);
      ring_request_result = frame_in[31:0];
      if (ok && ring_previous_valid) begin
        checks++;
        if (frame_in[47:32] !== ring_previous[47:32]) begin
          fail($sformatf("ring frame header came back as %h after %h", frame_in[47:32], ring_previous[47:32]));
        end
        if (ring_previous[47] && frame_in !== ring_previous) begin
          fail($sformatf("write frame %h came back as %h", ring_previous, frame_in));
        end
        if (id_echo_check && !ring_previous[47] && ring_previous[39:32] == REG_ID) begin
          expect_equal("ID", {32'h0, frame_in[31:0]}, {32'h0, ID_VALUE});
        end
      end
      ring_previous       = ring_request_frame;
      ring_previous_valid = ok;
      if (ok && ring_request_frame[47] && ring_request_frame[39:32] == REG_IRQ_ENABLE) begin
        irq_enable = ring_request_frame[31:0];
      end
      ring_request = 1'b0;
    end
  end

  task automatic ring_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                               input int guard, output logic [31:0] returned);
    ring_transfer_frame({write, 7'b0, address, data}, guard, returned);
  endtask

  task automatic ring_transfer_frame(input logic [47:0] frame, input int guard, output logic [31:0] returned);
    returned = 32'h0;
    if (ring_cancel) begin
      return;
    end
    ring_acquire();
    ring_request_frame = frame;
    ring_request_guard = guard;
    ring_request       = 1'b1;
    wait (!ring_request);
    returned  = ring_request_result;
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_transfer(1'b1, address, data, GUARD_NONE, unused);
  endtask

  // A read returns in the next frame, here a read of ID whose own result the
  // frame after it checks.
  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] unused;
    ring_transfer(1'b0, address, 32'h0, GUARD_NONE, unused);
    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, data);
  endtask

  task automatic ring_read2(input logic [7:0] first, input logic [7:0] second, output logic [31:0] first_data,
                            output logic [31:0] second_data);
    logic [31:0] unused;
    ring_transfer(1'b0, first, 32'h0, GUARD_NONE, unused);
    ring_transfer(1'b0, second, 32'h0, GUARD_NONE, first_data);
    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, second_data);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names[4];
    names = '{"arcs.hex", "states.hex", "stream.hex", "expect.hex"};
    foreach (names[i]) begin
      if (!file_exists({case_dir, names[i]})) begin
        fail($sformatf("case file %s%s is missing", case_dir, names[i]));
      end
    end
    for (int i = 0; i < 65536; i++) begin
      arc_memory[i]   = 32'h0;
      state_memory[i] = 32'h0;
    end
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = 40'h0;
    end
    for (int i = 0; i < RECORDS; i++) begin
      expect_mem[i] = 64'hx;
    end
    $readmemh({case_dir, "arcs.hex"}, arc_memory);
    $readmemh({case_dir, "states.hex"}, state_memory);
    $readmemh({case_dir, "stream.hex"}, stream);
    $readmemh({case_dir, "expect.hex"}, expect_mem);
    start_state = 16'h0;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (stream[i][39:32] == 8'hFF) begin
        break;
      end
      if (stream[i][39:32] == 8'h13 && stream[i][31:28] == CMD_START) begin
        start_state = stream[i][15:0];
        break;
      end
    end
  endtask

  // ==========================================================================
  // Frame and utterance waits
  // ==========================================================================
  task automatic wait_irq_or_poll(input int poll_cycles);
    int n;
    n = 0;
    while (irq_s !== 1'b1 && n < poll_cycles && !player_abort) begin
      @(posedge ring_clk);
      n++;
    end
  endtask

  // Waits until FRAME_COUNT reaches count. A done bit that already covers the
  // next frame is accepted, and the wait for that frame then returns at once.
  task automatic wait_frame_done(input int count);
    logic [31:0] status;
    logic [31:0] frame_count;
    longint      rise;
    bit          irq_was_seen;
    longint      limit;
    if (frames_seen >= count) begin
      return;
    end
    irq_seen = 1'b0;
    limit    = core_cycles + WAIT_CYCLES;
    while (!player_abort) begin
      if (core_cycles > limit) begin
        fail($sformatf("frame %0d not done %0d core cycles into its wait", count - 1, WAIT_CYCLES));
        return;
      end
      wait_irq_or_poll(200);
      irq_was_seen = irq_seen;
      rise         = irq_rise_cycle;
      ring_read2(REG_STATUS, REG_FRAME_COUNT, status, frame_count);
      if (player_abort) begin
        return;
      end
      if (status[ST_FRAME_DONE] === 1'b1) begin
        checks++;
        if (irq_enable[0] && !irq_was_seen && irq_s !== 1'b1) begin
          fail("FRAME_DONE set but irq never rose");
        end
        ring_write(REG_STATUS, 32'h1 << ST_FRAME_DONE);
        irq_seen = 1'b0;
        if (int'(frame_count) > frames_seen) begin
          frames_seen = int'(frame_count);
        end
        checks++;
        if (int'(frame_count) > count + 1) begin
          fail($sformatf("FRAME_COUNT %0d while waiting for frame %0d", frame_count, count));
          return;
        end
        if (int'(frame_count) >= count) begin
          if (workload_mode && int'(frame_count) == count) begin
            throughput_sample(count, status[4:1] == 4'b0 ? rise : longint'(0));
          end
          return;
        end
      end
    end
  endtask

  task automatic wait_utterance_done(input int count);
    logic [31:0] status;
    logic [31:0] frame_count;
    bit          irq_was_seen;
    longint      limit;
    irq_seen = 1'b0;
    limit    = core_cycles + WAIT_CYCLES;
    while (!player_abort) begin
      if (core_cycles > limit) begin
        fail($sformatf("utterance not done %0d core cycles into its wait", WAIT_CYCLES));
        return;
      end
      wait_irq_or_poll(200);
      irq_was_seen = irq_seen;
      ring_read2(REG_STATUS, REG_FRAME_COUNT, status, frame_count);
      if (player_abort) begin
        return;
      end
      if (status[ST_UTT_DONE] === 1'b1) begin
        checks++;
        if (irq_enable[1] && !irq_was_seen && irq_s !== 1'b1) begin
          fail("UTT_DONE set but irq never rose");
        end
        ring_write(REG_STATUS, 32'h1 << ST_UTT_DONE);
        expect_equal("FRAME_COUNT at UTT_DONE", {32'h0, frame_count}, count);
        if (int'(frame_count) > frames_seen) begin
          frames_seen = int'(frame_count);
        end
        return;
      end
    end
  endtask

  // ==========================================================================
  // Power virus window
  // ==========================================================================
  // The window is the emitting pass of the frame before the last, which
  // starts on its last score word and runs while the last frame loads. Its
  // first token misses on a line that refills while the tokens after it hit,
  // and its last token misses again, so both ends show at the pins.
  always @(posedge port_clk) begin
    if (virus_mode && in_valid === 1'b1 && in_ready_s === 1'b1 && bus_is_fill && in_tag == TAG_ARC) begin
      arc_word_time.push_back($realtime);
    end
  end

  task automatic report_virus_window();
    logic [31:0] collision_stalls;
    logic [31:0] miss_stalls;
    int          frame;
    int          first;
    int          words;
    real         row_ns;
    real         refilled_ns;
    real         from_ns;
    real         to_ns;
    frame = frames_seen - 2;
    checks++;
    if (frame < 1) begin
      fail($sformatf("virus: %0d frames decoded, too few for a window", frames_seen));
      return;
    end

    // the two line requests of the pass
    first = -1;
    foreach (line_request_time[i]) begin
      if (first < 0 && line_request_time[i] > frame_loaded_time[frame]) begin
        first = i;
      end
    end
    checks++;
    if (first < 0 || first + 1 >= line_request_time.size()) begin
      fail($sformatf("virus: no two line requests after frame %0d loaded", frame));
      return;
    end
    checks++;
    if (line_request_time[first] > frame_loaded_time[frame] + VIRUS_LOAD_NS) begin
      fail($sformatf("virus: frame %0d loaded at %0.1f ns, its first line request only at %0.1f ns", frame,
                     frame_loaded_time[frame], line_request_time[first]));
    end

    // The whole first line lands before the second request, its first row
    // opening the window and its last inside it.
    words       = 0;
    row_ns      = 0.0;
    refilled_ns = 0.0;
    foreach (arc_word_time[i]) begin
      if (arc_word_time[i] > line_request_time[first] && arc_word_time[i] < line_request_time[first + 1]) begin
        words++;
        if (words == 2) begin
          row_ns = arc_word_time[i];
        end
        refilled_ns = arc_word_time[i];
      end
    end
    from_ns = row_ns + VIRUS_FROM_NS;
    to_ns   = line_request_time[first + 1] - VIRUS_TO_NS;
    checks++;
    if (words != LINE_WORDS) begin
      fail($sformatf("virus: %0d words of the refill before the next request, expected %0d", words, LINE_WORDS));
    end
    checks++;
    if (refilled_ns >= to_ns || from_ns >= to_ns) begin
      fail($sformatf("virus: refill ends at %0.1f ns, outside the window from %0.1f ns to %0.1f ns", refilled_ns,
                     from_ns, to_ns));
    end

    ring_read2(REG_COLL_STALLS, REG_MISS_STALLS, collision_stalls, miss_stalls);
    $display("virus: COLL_STALLS %0d, MISS_STALLS %0d", collision_stalls, miss_stalls);
    checks++;
    if (collision_stalls == 0 || miss_stalls == 0) begin
      fail("virus: no collision or no miss stall counted");
    end

    $display("virus: frame %0d's emitting pass from %0.1f ns to %0.1f ns, %0.0f core cycles, refill done at %0.1f ns",
             frame, from_ns, to_ns, (to_ns - from_ns) / core_period, refilled_ns);
    $display("FIGURE virus_busy_from_ns %0d", longint'($ceil(from_ns)));
    $display("FIGURE virus_busy_to_ns %0d", longint'($floor(to_ns)));
  endtask

  // ==========================================================================
  // Throughput figure
  // ==========================================================================
  // CYCLES must fit between the last score word of the frame and the irq edge
  // that reported it, or the status read that showed it if irq was already up.
  task automatic throughput_sample(input int count, input longint irq_cycle);
    logic [31:0] arcs;
    logic [31:0] cycles;
    longint      loaded;
    longint      bench_cycles;
    ring_read2(REG_ARCS, REG_CYCLES, arcs, cycles);
    loaded = frame_loaded_cycle[count - 1];
    if (irq_cycle > loaded) begin
      bench_cycles = irq_cycle - loaded;
    end else begin
      bench_cycles = core_cycles - loaded;
    end
    $display("%t frame %0d: ARCS %0d, CYCLES %0d, bench count %0d", $realtime, count - 1, arcs, cycles,
             bench_cycles);
    checks++;
    if (arcs == 0 || cycles == 0) begin
      fail($sformatf("frame %0d: ARCS %0d CYCLES %0d", count - 1, arcs, cycles));
      return;
    end
    checks++;
    if (longint'(cycles) > bench_cycles) begin
      fail($sformatf("frame %0d: CYCLES %0d exceeds the %0d core cycles counted by the bench", count - 1, cycles,
                     bench_cycles));
    end
    checks++;
    if (arcs > cycles) begin
      fail($sformatf("frame %0d: ARCS %0d above CYCLES %0d", count - 1, arcs, cycles));
    end
    sample_arcs[count - 1]   = arcs;
    sample_cycles[count - 1] = cycles;
    sample_valid[count - 1]  = 1'b1;
    samples++;
  endtask

  // The case checks ARCS against the model after the frames that hit the
  // cache and do not collide. Only those frames count for the figure.
  function automatic void model_arc_count(input logic [31:0] want);
    int  frame;
    real ratio;
    frame = frames_seen - 1;
    if (frame >= 0 && sample_valid[frame]) begin
      expect_equal($sformatf("ARCS of frame %0d against the model", frame), {32'h0, sample_arcs[frame]},
                   {32'h0, want});
      ratio = real'(sample_arcs[frame]) / real'(sample_cycles[frame]);
      if (model_matches == 0 || ratio < worst_ratio) begin
        worst_ratio = ratio;
      end
      model_matches++;
    end
  endfunction

  // The figure is the worst measured frame, rounded down.
  task automatic report_throughput();
    real figure;
    checks++;
    if (samples == 0) begin
      fail("workload gave no throughput sample");
      return;
    end
    checks++;
    if (model_matches == 0) begin
      fail("workload case checks ARCS after no measured frame");
    end
    figure = $floor(worst_ratio * 100.0) / 100.0;
    $display("throughput: %0d frames measured, worst ARCS/CYCLES %f", model_matches, worst_ratio);
    $display("FIGURE arcs_per_cycle %0.2f", figure);
  endtask

  // ==========================================================================
  // Lattice readout
  // ==========================================================================
  // LAT_ADDR, LAT_LO and LAT_HI for each record. A read returns in the frame
  // after it, so the next LAT_ADDR write brings back the previous LAT_HI.
  task automatic check_lattice(input int count);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    low = 32'h0;
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        ring_transfer(1'b1, REG_LAT_ADDR, i, GUARD_NONE, high);
      end else begin
        ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, high);
      end
      if (player_abort) begin
        return;
      end
      if (i > 0) begin
        checks++;
        if ($isunknown(expect_mem[i - 1])) begin
          fail($sformatf("expect.hex holds no record %0d", i - 1));
        end else if ({high, low} !== expect_mem[i - 1]) begin
          fail($sformatf("lattice record %0d read %h, expected %h", i - 1, {high, low}, expect_mem[i - 1]));
        end
      end
      if (i < count) begin
        ring_transfer(1'b0, REG_LAT_LO, 32'h0, GUARD_NONE, unused);
        ring_transfer(1'b0, REG_LAT_HI, 32'h0, GUARD_NONE, low);
      end
    end
  endtask

  // ==========================================================================
  // Script player
  // ==========================================================================
  task automatic push_script(input logic [1:0] tag, input logic [31:0] data);
    while ((script_words.size() >= 2 || player_pause) && !player_abort) begin
      @(posedge port_clk);
    end
    if (!player_abort && player_rewind < 0) begin
      send_word(tag, data);
    end
  endtask

  task automatic drain_script();
    while ((script_words.size() > 0 || script_inflight || player_pause) && !player_abort) begin
      @(posedge port_clk);
    end
  endtask

  task automatic script_read_check(input int pc, input logic [31:0] data);
    logic [7:0]  address;
    logic [31:0] want;
    logic [31:0] mask;
    if (player_abort) begin
      return;
    end
    address = stream[pc][7:0];
    want    = stream[pc + 1][31:0];
    mask    = stream[pc + 2][31:0];
    checks++;
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("stream entry %0d: register %h read %h, expected %h under mask %h", pc, address, data, want,
                     mask));
    end
    if (workload_mode && address == REG_ARCS && mask == 32'hFFFF_FFFF) begin
      model_arc_count(want);
    end
  endtask

  task automatic play_script_body();
    logic [39:0] entry;
    logic [7:0]  op;
    logic [31:0] arg;
    logic [31:0] data;
    int          pc;
    bit          read_pending;
    int          read_pc;
    read_pending = 1'b0;
    read_pc      = 0;
    pc            = 0;
    player_busy   = 1'b1;
    player_rewind = -1;
    while (!player_abort) begin
      if (player_rewind >= 0) begin
        pc            = player_rewind;
        player_rewind = -1;
      end
      if (pc >= STREAM_DEPTH - 3) begin
        fail("stream.hex has no end entry");
        break;
      end
      entry     = stream[pc];
      op        = entry[39:32];
      arg       = entry[31:0];
      player_op = op;
      if (op != 8'h10 && op != 8'h13 && clear_short_frame) begin
        drain_script();
        settle_short_frame();
      end
      case (op)
        8'h10: begin
          push_script(TAG_SCORE, arg);
        end
        8'h13: begin
          if (arg[31:28] == CMD_FRAME) begin
            player_frame_pc = pc;
            if (workload_mode) begin
              // One frame at a time, so that each frame's counters can be read
              drain_script();
              if (frames_sent > frames_seen) begin
                wait_frame_done(frames_sent);
              end
            end
          end
          push_script(TAG_COMMAND, arg);
        end
        8'h20: begin
          if (stream[pc + 1][39:32] != 8'h21) begin
            fail($sformatf("stream entry %0d: ring write without its data entry", pc));
          end
          drain_script();
          ring_write(arg[7:0], stream[pc + 1][31:0]);
          pc++;
        end
        8'h22: begin
          if (stream[pc + 1][39:32] != 8'h23 || stream[pc + 2][39:32] != 8'h24) begin
            fail($sformatf("stream entry %0d: ring read without expected value and mask", pc));
          end
          // Reads in a row share frames: each one's frame brings back the one before.
          drain_script();
          ring_transfer(1'b0, arg[7:0], 32'h0, GUARD_NONE, data);
          if (read_pending) begin
            script_read_check(read_pc, data);
          end
          read_pending = 1'b1;
          read_pc      = pc;
          if (stream[pc + 3][39:32] != 8'h22) begin
            ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, data);
            script_read_check(read_pc, data);
            read_pending = 1'b0;
          end
          pc += 2;
        end
        8'h30: begin
          drain_script();
          wait_frame_done(int'(arg));
        end
        8'h31: begin
          drain_script();
          wait_utterance_done(int'(arg));
        end
        8'h32: begin
          drain_script();
          repeat (arg) @(posedge port_clk);
        end
        8'h34: begin
          while (ring_busy) begin
            @(posedge ring_clk);
          end
          while (ring_edges < ring_exec_edge + 16) begin
            @(posedge ring_clk);
          end
          checks++;
          if (irq_s !== arg[0]) begin
            fail($sformatf("stream entry %0d: irq %b, expected %b", pc, irq_s, arg[0]));
          end
        end
        8'h40: begin
          drain_script();
          check_lattice(int'(arg));
        end
        8'h41: begin
          drain_script();
          ring_write(REG_LAT_RELEASE, {31'b0, arg[0]});
        end
        8'h50: begin
          drain_script();
          script_core_reset(arg[0]);
        end
        8'h51: begin
          drain_script();
          script_chip_reset(arg[0]);
        end
        8'hFF: begin
          drain_script();
          break;
        end
        default: begin
          fail($sformatf("stream entry %0d: unknown op %h", pc, op));
          break;
        end
      endcase
      pc++;
    end
    player_busy = 1'b0;
  endtask

  // The script runs in one process. A caller starts it and may wait for it.
  initial begin : player
    forever begin
      wait (player_start);
      player_start = 1'b0;
      play_script_body();
    end
  end

  task automatic play_script();
    player_busy  = 1'b1;
    player_start = 1'b1;
    wait (!player_busy);
  endtask

  // After a port soft reset in the middle of a frame, the frame is sent again
  // and the chip may latch SHORT_FRAME for it. Nothing else may be latched.
  task automatic settle_short_frame();
    logic [31:0] latched;
    clear_short_frame = 1'b0;
    repeat (8) @(posedge port_clk);
    ring_read(REG_ERRORS, latched);
    checks++;
    if ((latched & ~ERR_SHORT_FRAME) != 0) begin
      fail($sformatf("ERRORS %h after a frame was sent again", latched));
    end
    ring_write(REG_ERRORS, ERR_SHORT_FRAME);
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================
  // Bench state that a core reset clears along with the chip
  task automatic forget_core_state();
    frames_sent      = 0;
    frames_seen      = 0;
    frame_word_count = FRAME_WORDS;
    irq_enable       = 32'hF;
  endtask

  // rst_n also resets the external memory's replies and the ring.
  task automatic assert_chip_reset();
    rst_n         = 1'b0;
    rst_fall_time = $realtime;
    fill_hold     = 1'b0;
    script_hold   = 1'b0;
    script_words.delete();
    fill_words.delete();
    fill_due.delete();
    owed_words           = 0;
    owed_relaxed         = 1'b0;
    bus_flush_keeps_fill = 1'b0;
    bus_flush            = 1'b1;
    ring_previous_valid  = 1'b0;
    forget_core_state();
  endtask

  task automatic release_chip_reset();
    rst_n              = 1'b1;
    rst_rise_time      = $realtime;
    rst_rise_ring_edge = ring_edges;
  endtask

  task automatic chip_reset(input real low_ns);
    assert_chip_reset();
    #(low_ns);
    release_chip_reset();
  endtask

  task automatic wait_ready(input string what);
    real start;
    start = $realtime;
    while (in_ready_s !== 1'b1) begin
      @(posedge port_clk);
      if ($realtime - start > READY_TIMEOUT) begin
        fail($sformatf("in_ready stayed low after %s", what));
        return;
      end
    end
  endtask

  // The first bit shifts on the first ring edge after the ring domain's
  // two-stage reset release, counted from the rst_n edge.
  task automatic ring_first_access_after_reset(input string what);
    logic [31:0] data;
    ring_first_edge = rst_rise_ring_edge + 3;
    ring_read(REG_ID, data);
    expect_equal({"ID in the first ring cycle after ", what}, {32'h0, data}, {32'h0, ID_VALUE});
  endtask

  task automatic soft_reset_assert(input logic [31:0] mask);
    logic [31:0] unused;
    if (mask[0]) begin
      id_echo_check = 1'b0;
    end
    ring_transfer(1'b1, REG_CONTROL, mask, GUARD_SOFT_SET, unused);
  endtask

  task automatic soft_reset_release(input logic [31:0] mask);
    logic [31:0] unused;
    ring_transfer(1'b1, REG_CONTROL, 32'h0, GUARD_SOFT_CLEAR, unused);
    id_echo_check = 1'b1;
    if (mask[0]) begin
      forget_core_state();
    end
  endtask

  // Resets asked for by a case script, at a point where every frame has
  // ended. With arg 1 the script goes on at once, so its next bus word is
  // taken in the first cycle of in_ready.
  task automatic script_core_reset(input bit go_on);
    $display("%t script: core soft reset", $realtime);
    soft_reset_assert(32'h1);
    soft_reset_release(32'h1);
    if (!go_on) begin
      wait_ready("a core soft reset");
    end
  endtask

  task automatic script_chip_reset(input bit go_on);
    $display("%t script: rst_n", $realtime);
    chip_reset(RESET_MIN_NS);
    id_echo_check   = 1'b1;
    ring_first_edge = rst_rise_ring_edge + 10;
    if (!go_on) begin
      wait_ready("rst_n");
    end
  endtask

  // The write that clears the expected bits brings back the read.
  task automatic expect_errors(input string what, input logic [31:0] want);
    logic [31:0] latched;
    logic [31:0] unused;
    ring_transfer(1'b0, REG_ERRORS, 32'h0, GUARD_NONE, unused);
    ring_transfer(1'b1, REG_ERRORS, want, GUARD_NONE, latched);
    checks++;
    if (latched !== want) begin
      fail($sformatf("%s: ERRORS %h, expected %h", what, latched, want));
    end
  endtask

  task automatic queue_marker();
    markers_queued = markers_taken + script_words.size() + 1;
    send_word(TAG_COMMAND, MARKER_WORD);
  endtask

  // The marker word waits on the bus through the reset, so it is taken in the
  // first cycle that in_ready allows, after any owed fill words. Its BAD_CMD
  // shows that it reached the core.
  task automatic marker_check(input string what, input bit already_queued);
    real start;
    if (!already_queued) begin
      queue_marker();
    end
    wait_ready(what);
    start = $realtime;
    while (markers_taken < markers_queued && $realtime - start < READY_TIMEOUT) begin
      @(posedge port_clk);
    end
    checks++;
    if (markers_taken < markers_queued) begin
      fail($sformatf("marker word not taken after %s", what));
    end
    repeat (8) @(posedge port_clk);
    expect_errors(what, ERR_BAD_CMD);
  endtask

  // ==========================================================================
  // Common run steps
  // ==========================================================================
  task automatic power_on();
    rst_n         = 1'b0;
    rst_fall_time = 0.0;
    #(RESET_MIN_NS + 3.1);
    release_chip_reset();
    outputs_known = 1'b1;
    wait_ready("power-on reset");
    check_malformed_frames();
  endtask

  // Frames with bits 46:40 set are not executed. A read of one returns 0, and
  // a write comes back unchanged and leaves the register as it was.
  task automatic check_malformed_frames();
    logic [31:0] data;
    ring_transfer_frame({8'h11, REG_BEAM, 32'hDEAD_BEEF}, GUARD_NONE, data);
    ring_transfer_frame({8'hA2, REG_BEAM, 32'h0000_5555}, GUARD_NONE, data);
    expect_equal("read of a frame with bits 46:40 set", {32'h0, data}, 64'h0);
    ring_read(REG_BEAM, data);
    expect_equal("BEAM after a write with bits 46:40 set", {32'h0, data}, {32'h0, BEAM_RESET});
  endtask

  // A case on another graph follows a core soft reset, which clears the caches.
  // Its START is taken in the first cycle of in_ready.
  task automatic next_case(input string name);
    script_core_reset(1'b1);
    case_dir = {"tests/cases/", name, "/"};
    load_case();
  endtask

  task automatic decode(input string what);
    int previous;
    previous = errors;
    $display("%t decode: %s", $realtime, what);
    player_abort = 1'b0;
    play_script();
    if (errors == previous) begin
      $display("%t decode matched the model: %s", $realtime, what);
    end
  endtask

  // ==========================================================================
  // Inbound FIFO probes
  // ==========================================================================
  // With the core clock stopped nothing leaves the inbound FIFOs, so exactly
  // eight words of one kind must be taken, and in_ready must stay high until
  // the eighth. The bus is held first until the core has emptied both FIFOs,
  // and the ring is kept idle, since its core accesses would wait for the
  // clock. The FIFO's pointers then stand at the count of its words since
  // reset, and one word more is let through where that count has the wrong
  // parity. With gap set the sender idles for one cycle after the seventh word.
  function automatic int kind_taken(input bit fill);
    return fill ? fill_taken : words_sent;
  endfunction

  task automatic kind_hold(input bit fill, input bit hold);
    if (fill) begin
      fill_hold = hold;
    end else begin
      script_hold = hold;
    end
  endtask

  task automatic fifo_probe(input bit fill, input bit odd, input bit gap);
    string what;
    int    first;
    int    taken;
    int    at_fall;
    bit    fallen;
    int    bubbles;
    int    fill_gaps;
    int    idle;
    bubbles          = bubble_percent;
    fill_gaps        = fill_gap_percent;
    bubble_percent   = 0;
    fill_gap_percent = 0;
    ring_acquire();
    repeat (3) @(posedge ring_clk);
    @(posedge port_clk);
    script_hold = 1'b1;
    fill_hold   = 1'b1;
    repeat (60) @(posedge port_clk);
    if (kind_taken(fill) % 2 != int'(odd)) begin
      first = kind_taken(fill);
      kind_hold(fill, 1'b0);
      for (int n = 0; n < 20 && kind_taken(fill) == first; n++) begin
        @(posedge port_clk);
        #1;
      end
      kind_hold(fill, 1'b1);
      repeat (20) @(posedge port_clk);
    end

    // Core stopped
    core_pause = 1'b1;
    repeat (2) @(posedge port_clk);
    first = kind_taken(fill);
    what  = $sformatf("FIFO probe at pointer %0d", first % 16);
    what  = fill ? {"fill ", what} : {"score ", what};
    if (gap) begin
      what = {what, " with a gap"};
    end
    kind_hold(fill, 1'b0);
    fallen  = 1'b0;
    at_fall = 0;
    taken   = 0;
    idle    = 0;
    for (int n = 0; n < 60; n++) begin
      @(posedge port_clk);
      #1;
      taken = kind_taken(fill) - first;
      if (!fallen && in_ready_s !== 1'b1) begin
        fallen  = 1'b1;
        at_fall = taken;
      end
      if (gap && taken == FIFO_WORDS - 1 && idle < 2) begin
        idle++;
        kind_hold(fill, idle == 1);
      end
    end
    $display("%t %s: in_ready fell after %0d words, %0d taken with the core stopped", $realtime, what, at_fall,
             taken);
    checks++;
    if (taken != FIFO_WORDS) begin
      fail($sformatf("%s: %0d words taken with the core stopped, not %0d", what, taken, FIFO_WORDS));
    end
    checks++;
    if (at_fall != FIFO_WORDS) begin
      fail($sformatf("%s: in_ready fell after %0d words, before the FIFO was full", what, at_fall));
    end

    core_pause = 1'b0;
    repeat (4) @(posedge port_clk);
    script_hold      = 1'b0;
    fill_hold        = 1'b0;
    ring_busy        = 1'b0;
    bubble_percent   = bubbles;
    fill_gap_percent = fill_gaps;
    probes_done++;
  endtask

  // Four probes of the score FIFO in the first frame and four of the fill
  // FIFO, each in a different line reply, at pointers of both parities, with
  // and without a gap.
  task automatic fifo_probes();
    int score_marks[4];
    int score_done;
    int fill_done;
    int last_line;
    score_marks = '{101, 342, 579, 812};
    score_done  = 0;
    fill_done   = 0;
    last_line   = -1;
    while (score_done + fill_done < 8 && !(player_busy == 1'b0 && frames_sent > 0)) begin
      @(posedge port_clk);
      if (ring_busy || core_pause) begin
        continue;
      end
      if (score_done < 4 && frames_sent == 1 && frame_word_count >= score_marks[score_done]
          && frame_word_count < FRAME_WORDS - 64 && owed_words == 0 && fill_words.size() == 0) begin
        fifo_probe(1'b0, score_done[1], score_done[0]);
        score_done++;
      end else if (fill_done < 4 && last_request_kind == 1 && line_requests != last_line
                   && line_words_taken >= 4 && owed_words >= 32 && owed_words <= LINE_WORDS) begin
        last_line = line_requests;
        fifo_probe(1'b1, fill_done[1], fill_done[0]);
        fill_done++;
      end
    end
  endtask

  // ==========================================================================
  // BIST run
  // ==========================================================================
  // in_ready must stay low from the start of BIST until at least the last
  // read that still found it running.
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] bist_status;
    logic [31:0] unused;
    real         start;
    real         running_time;
    real         status_time;
    real         read_time;
    real         start_time;
    real         cycles;
    $display("%t BIST start", $realtime);
    ring_transfer(1'b1, REG_BIST_CTRL, 32'h1, GUARD_BIST_SET, unused);
    running_time = ring_exec_time;
    start_time   = ring_exec_time;
    ring_transfer(1'b0, REG_STATUS, 32'h0, GUARD_NONE, unused);
    status_time = ring_exec_time;
    ring_transfer(1'b0, REG_BIST_STATUS, 32'h0, GUARD_NONE, status);
    read_time = ring_exec_time;
    ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, bist_status);

    // BIST lasts about 45 us, so both reads meet it running
    expect_equal("BIST_BUSY while BIST runs", {63'h0, status[ST_BIST_BUSY]}, 64'h1);
    expect_equal("BIST_STATUS while BIST runs", {32'h0, bist_status}, 64'h0);
    if (status[ST_BIST_BUSY] === 1'b1) begin
      running_time = status_time;
    end
    if (bist_status[0] !== 1'b1) begin
      running_time = read_time;
    end
    start = $realtime;
    while (bist_status[0] !== 1'b1) begin
      if ($realtime - start > 400000.0) begin
        fail("BIST never finished");
        return;
      end
      ring_transfer(1'b0, REG_BIST_STATUS, 32'h0, GUARD_NONE, unused);
      read_time = ring_exec_time;
      ring_transfer(1'b0, REG_ID, 32'h0, GUARD_NONE, bist_status);
      if (bist_status[0] !== 1'b1) begin
        running_time = read_time;
      end
    end
    wait_ready("BIST");
    #(PORT_PERIOD);
    bist_watch = 1'b0;
    checks++;
    if (bist_ready_time != 0.0 && bist_ready_time <= running_time) begin
      fail($sformatf("in_ready high at %t while BIST ran until at least %t", bist_ready_time, running_time));
    end
    $display("%t BIST_STATUS %h", $realtime, bist_status);
    expect_equal("BIST_STATUS after BIST", {32'h0, bist_status}, 64'h3);

    // March C- and the invalidation after it, from the ring edge of the start
    cycles = (bist_ready_time - start_time) / core_period;
    $display("%t BIST and invalidation: in_ready up %0.1f core cycles after the start", $realtime, cycles);
    checks++;
    if (cycles < real'(BIST_CYCLES) || cycles > real'(BIST_CYCLES + BIST_MARGIN)) begin
      fail($sformatf("in_ready rose %0.1f core cycles after the BIST start, not within %0d to %0d", cycles,
                     BIST_CYCLES, BIST_CYCLES + BIST_MARGIN));
    end
    ring_read(REG_STATUS, status);
    expect_equal("STATUS after BIST", {32'h0, status}, 64'h0);
    check_cleared_lattice();
  endtask

  // A start while frame 0 is decoding is ignored. The frame is held at its
  // first arc-memory request after loading, by holding back the reply, so that
  // BUSY is surely set when the start executes.
  task automatic bist_start_while_busy();
    logic [31:0] status;
    logic [31:0] unused;
    int          requests;
    real         start;
    while (!(frames_sent == 1 && frame_word_count == FRAME_WORDS)) begin
      @(posedge port_clk);
    end
    fill_hold = 1'b1;
    requests  = requests_seen;
    start     = $realtime;
    while (requests_seen == requests && $realtime - start < READY_TIMEOUT) begin
      @(posedge port_clk);
    end
    checks++;
    if (requests_seen == requests) begin
      fail("frame 0 made no arc-memory request");
      fill_hold = 1'b0;
      return;
    end
    $display("%t BIST start while frame 0 waits for its reply", $realtime);
    ring_read(REG_STATUS, status);
    expect_equal("BUSY while frame 0 decodes", {63'h0, status[ST_BUSY]}, 64'h1);
    ring_transfer(1'b1, REG_BIST_CTRL, 32'h1, GUARD_NONE, unused);
    ring_read2(REG_STATUS, REG_BIST_STATUS, status, unused);
    expect_equal("BIST_BUSY after a start while BUSY", {63'h0, status[ST_BIST_BUSY]}, 64'h0);
    expect_equal("BIST_STATUS after a start while BUSY", {32'h0, unused}, 64'h0);
    fill_hold = 1'b0;
  endtask

  // March C- ends by writing and reading zeros, so every record reads 0 until
  // it is written again, and the write index is back at 0.
  task automatic check_cleared_lattice();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] index;
    int          records[6];
    records = '{0, 1, 2, 511, 512, 1023};
    foreach (records[i]) begin
      ring_write(REG_LAT_ADDR, records[i]);
      ring_read2(REG_LAT_LO, REG_LAT_HI, low, high);
      expect_equal($sformatf("lattice record %0d after BIST", records[i]), {high, low}, 64'h0);
    end
    ring_read(REG_LAT_INDEX, index);
    expect_equal("LAT_INDEX after BIST", {32'h0, index}, 64'h0);
  endtask

  // ==========================================================================
  // Resets run
  // ==========================================================================
  task automatic start_traffic();
    player_abort = 1'b0;
    player_pause = 1'b0;
    player_busy  = 1'b1;
    player_start = 1'b1;
    #1;
  endtask

  task automatic stop_traffic();
    player_abort = 1'b1;
    while (player_busy) begin
      @(posedge port_clk);
    end
    player_abort = 1'b0;
  endtask

  task automatic finish_traffic();
    while (player_busy) begin
      @(posedge port_clk);
    end
  endtask

  // Waits until a line reply is part way over the bus, then holds the rest.
  task automatic wait_mid_line_fill(input string what, input bit during_wait, output bit found);
    found = 1'b0;
    while (player_busy) begin
      @(posedge port_clk);
      if (last_request_kind == 1 && line_words_taken >= 10 && owed_words >= 10
          && (!during_wait || (player_op != 8'h10 && player_op != 8'h13 && script_words.size() == 0
                               && !script_inflight))) begin
        fill_hold = 1'b1;
        found     = 1'b1;
        $display("%t %s cuts a line fill after %0d of 64 words", $realtime, what, line_words_taken);
        return;
      end
    end
    fail($sformatf("%s: no line fill in flight during the decode", what));
  endtask

  task automatic wait_mid_frame(input string what, input int words, output bit found);
    found = 1'b0;
    while (player_busy) begin
      @(posedge port_clk);
      if (frames_sent >= 1 && frame_word_count >= words && frame_word_count < FRAME_WORDS - 8) begin
        found = 1'b1;
        $display("%t %s cuts frame %0d after %0d score words", $realtime, what, frames_sent - 1, frame_word_count);
        return;
      end
    end
    fail($sformatf("%s: no frame in flight during the decode", what));
  endtask

  // rst_n for its minimum length at a random point of a decode
  task automatic episode_chip_reset_mid_traffic();
    int cycles;
    $display("%t rst_n for 1.0 us in the middle of a decode", $realtime);
    start_traffic();
    cycles = random_range(1500, 4000);
    for (int n = 0; n < cycles && player_busy; n++) begin
      @(posedge port_clk);
    end
    #(random_range(0, 19) * 1.0 + 0.37);
    player_abort = 1'b1;
    ring_cancel  = 1'b1;
    $display("%t rst_n falls with %0d fill words owed and %0d words into frame %0d", $realtime, owed_words,
             frame_word_count, frames_sent - 1);
    chip_reset(RESET_MIN_NS);
    queue_marker();
    stop_traffic();
    ring_cancel = 1'b0;
    ring_first_access_after_reset("rst_n in mid-traffic");
    marker_check("rst_n in mid-traffic", 1'b1);
  endtask

  // The owed words of the cut line arrive after the reset and must be
  // discarded without FILL_UNEXPECTED.
  task automatic episode_core_reset_mid_fill();
    bit          found;
    logic [31:0] data;
    $display("%t core soft reset in the middle of a line fill", $realtime);
    start_traffic();
    wait_mid_line_fill("core soft reset", 1'b0, found);
    if (!found) begin
      return;
    end
    stop_traffic();
    retract_script_words();
    owed_relaxed = 1'b1;
    soft_reset_assert(32'h1);
    fill_hold = 1'b0;

    // Core registers read 0 and drop writes while the core is in reset
    ring_write(REG_BEAM, 32'h1234);
    ring_read(REG_BEAM, data);
    expect_equal("BEAM during core reset", {32'h0, data}, 64'h0);
    ring_read(REG_CONTROL, data);
    expect_equal("CONTROL during core reset", {32'h0, data}, 64'h1);

    soft_reset_release(32'h1);
    marker_check("core soft reset in a line fill", 1'b0);
    checks++;
    if (owed_words != 0) begin
      fail($sformatf("%0d owed fill words never taken after the core soft reset", owed_words));
    end
    ring_read(REG_BEAM, data);
    expect_equal("BEAM after core reset", {32'h0, data}, {32'h0, BEAM_RESET});
  endtask

  task automatic episode_soft_reset_mid_frame(input logic [31:0] mask);
    bit found;
    $display("%t soft reset %0d in the middle of a score frame", $realtime, mask);
    start_traffic();
    wait_mid_frame("soft reset", random_range(100, 900), found);
    if (!found) begin
      return;
    end
    stop_traffic();
    retract_script_words();
    owed_relaxed = 1'b1;
    soft_reset_assert(mask);
    soft_reset_release(mask);
    marker_check("soft reset in a score frame", 1'b0);
  endtask

  // A decode that goes on across a port soft reset in a line fill. The fill
  // is cut while no script word is on the bus, so the decode must still match.
  task automatic decode_across_port_reset_in_fill();
    bit found;
    int previous;
    previous = errors;
    $display("%t decode with a port soft reset in the middle of a line fill", $realtime);
    start_traffic();
    wait_mid_line_fill("port soft reset", 1'b1, found);
    if (found) begin
      owed_relaxed = 1'b1;
      soft_reset_assert(32'h2);
      fill_hold = 1'b0;
      soft_reset_release(32'h2);
    end
    finish_traffic();
    if (errors == previous) begin
      $display("%t decode matched the model across the port soft reset", $realtime);
    end
  endtask

  // Score words taken before the reset may be lost, so the frame is sent
  // again from its FRAME command once the port is back.
  task automatic decode_across_port_reset_in_frame();
    bit found;
    int previous;
    previous = errors;
    $display("%t decode with a port soft reset in the middle of a score frame", $realtime);
    start_traffic();
    wait_mid_frame("port soft reset", random_range(100, 900), found);
    if (found) begin
      player_pause = 1'b1;
      script_hold  = 1'b1;
      owed_relaxed = 1'b1;
      soft_reset_assert(32'h2);
      retract_script_words();
      soft_reset_release(32'h2);
      frame_word_count  = FRAME_WORDS;
      frames_sent       = frames_sent - 1;
      player_rewind     = player_frame_pc;
      clear_short_frame = 1'b1;
      script_hold       = 1'b0;
      player_pause      = 1'b0;
    end
    finish_traffic();
    if (errors == previous) begin
      $display("%t decode matched the model across the port soft reset", $realtime);
    end
  endtask

  task automatic episode_chip_reset_over_soft();
    logic [31:0] data;
    $display("%t rst_n while both soft resets are held", $realtime);
    soft_reset_assert(32'h3);
    repeat (3) @(posedge ring_clk);
    #17.3;
    chip_reset(RESET_MIN_NS);
    soft_guard    = 1'b0;
    id_echo_check = 1'b1;
    queue_marker();
    ring_first_access_after_reset("rst_n over soft resets");
    ring_read(REG_CONTROL, data);
    expect_equal("CONTROL after rst_n", {32'h0, data}, 64'h0);
    marker_check("rst_n over soft resets", 1'b1);
  endtask

  // A port soft reset released while core_clk is stopped. The FIFOs' core
  // side leaves reset on the second core edge after the grant falls, and the
  // core's readiness reaches in_ready through a core register, a two-flop
  // synchronizer and the registered in_ready. in_ready is therefore first seen
  // high three port edges after the first port edge past the third core edge,
  // and must be high by four port edges after the second core edge.
  task automatic episode_port_reset_core_stopped(input real resume_ns, inout bit straddled);
    string what;
    real   core_edge[3];
    real   port_edge[16];
    int    high_edge;
    int    after_second;
    int    after_third;
    what = $sformatf("port soft reset released with core_clk stopped, resumed %0.1f ns after a port edge",
                     resume_ns);
    $display("%t %s", $realtime, what);
    soft_reset_assert(32'h2);
    repeat (4) @(posedge port_clk);
    core_pause = 1'b1;
    soft_reset_release(32'h2);

    // No core edge, so the FIFOs stay in reset
    checks++;
    for (int n = 0; n < 16; n++) begin
      @(posedge port_clk);
      if (in_ready_s !== 1'b0) begin
        fail($sformatf("%s: in_ready %b before core_clk resumed", what, in_ready_s));
        break;
      end
    end

    // Core edges and port edges after the restart
    @(posedge port_clk);
    #(resume_ns);
    core_pause = 1'b0;
    high_edge  = -1;
    fork
      for (int n = 0; n < 3; n++) begin
        @(posedge core_clk);
        core_edge[n] = $realtime;
      end
      for (int n = 0; n < 16; n++) begin
        @(posedge port_clk);
        port_edge[n] = $realtime;
        if (in_ready_s === 1'b1 && high_edge < 0) begin
          high_edge = n;
        end
      end
    join

    after_second = 16;
    after_third  = 16;
    for (int n = 15; n >= 0; n--) begin
      if (port_edge[n] > core_edge[1]) begin
        after_second = n;
      end
      if (port_edge[n] > core_edge[2]) begin
        after_third = n;
      end
    end
    if (after_second < after_third) begin
      straddled = 1'b1;
    end
    $display("%t %s: core edges %0.2f, %0.2f, %0.2f ns after a port edge, in_ready at port edge %0d", $realtime,
             what, core_edge[0] - port_edge[0] + PORT_PERIOD, core_edge[1] - port_edge[0] + PORT_PERIOD,
             core_edge[2] - port_edge[0] + PORT_PERIOD, high_edge);
    checks++;
    if (high_edge < 0 || high_edge > after_second + 4) begin
      fail($sformatf("%s: in_ready not high by port edge %0d", what, after_second + 4));
    end else if (high_edge < after_third + 3) begin
      fail($sformatf("%s: in_ready high at port edge %0d, before edge %0d", what, high_edge, after_third + 3));
    end
  endtask

  // Restarts 4.4 ns apart, one pause step of core_clk or more, cover a port
  // period, so that some put a port edge between the second and third core
  // edge, where an early release would show.
  task automatic port_reset_core_stopped_sweep();
    bit straddled;
    straddled = 1'b0;
    for (int k = 0; k < 5; k++) begin
      episode_port_reset_core_stopped(0.6 + 4.4 * k, straddled);
    end
    checks++;
    if (!straddled) begin
      fail("no restart put a port edge between the second and third core edge");
    end
  endtask

  // --------------------------------------------------------------------------
  // Phase sweeps
  // --------------------------------------------------------------------------
  function automatic string word_kind(input bit fill);
    if (fill) begin
      return "fill";
    end
    return "score";
  endfunction

  // Sets up a word that crosses from the port to the core and holds it: the
  // state-entry fill that START asks for, or a score word after FRAME.
  task automatic sweep_setup(input bit fill);
    int  previous;
    real start;
    if (fill) begin
      fill_hold = 1'b1;
      previous    = requests_seen;
      send_word(TAG_COMMAND, {CMD_START, 12'h0, start_state});
      start = $realtime;
      while (requests_seen == previous && $realtime - start < READY_TIMEOUT) begin
        @(posedge port_clk);
      end
      checks++;
      if (requests_seen == previous) begin
        fail("START sent no state request");
      end
      repeat (latency + 2) @(posedge port_clk);
    end else begin
      send_word(TAG_COMMAND, {CMD_FRAME, 28'h0});
      repeat (4) @(posedge port_clk);
      script_hold = 1'b1;
      send_word(TAG_SCORE, 32'h0102_0304);
    end
  endtask

  // Lets the held word go at a port edge. It is taken on the next edge unless
  // a reset has dropped in_ready by then.
  task automatic sweep_release(input bit fill);
    @(posedge port_clk);
    if (fill) begin
      fill_hold = 1'b0;
    end else begin
      script_hold = 1'b0;
    end
  endtask

  task automatic sweep_cleanup(input string what);
    chip_reset(RESET_MIN_NS);
    soft_guard    = 1'b0;
    id_echo_check = 1'b1;
    wait_ready(what);
  endtask

  // rst_n falls k core periods after the edge meant to take the word.
  task automatic sweep_chip_reset(input bit fill, input int k);
    string what;
    real   offset;
    int    taken;
    what = $sformatf("rst_n %0d core cycles after a %s word", k, word_kind(fill));
    sweep_setup(fill);
    sweep_release(fill);
    offset = PORT_PERIOD + k * core_period + 0.31;
    taken  = words_taken;
    if (offset > 0.0) begin
      #(offset);
    end
    $display("%t %s: taken before the reset %0d", $realtime, what, words_taken - taken);
    chip_reset(RESET_MIN_NS);
    queue_marker();
    ring_first_access_after_reset(what);
    marker_check(what, 1'b1);
  endtask

  // A soft reset takes effect on the ring edge that executes the CONTROL
  // write. The word is taken about j port cycles from that edge, so that
  // negative j puts the reset inside its crossing and j = 0 keeps the word
  // waiting on the bus through the reset.
  task automatic sweep_soft_reset(input bit fill, input logic [31:0] mask, input int j);
    string       what;
    real         exec_time;
    bit          written;
    bit          busy;
    logic [31:0] status;
    logic [31:0] lat_index;
    int          taken;
    what = $sformatf("soft reset %0d with a %s word %0d port cycles from it", mask, word_kind(fill), j);
    sweep_setup(fill);
    owed_relaxed = 1'b1;
    written      = 1'b0;
    fork
      begin
        soft_reset_assert(mask);
        written = 1'b1;
      end
    join_none
    #1;
    while (ring_sel !== 1'b1) begin
      @(posedge ring_clk);
    end
    exec_time = $realtime + 48.0 * RING_PERIOD;
    while ($realtime < exec_time + (j - 2) * PORT_PERIOD) begin
      @(posedge port_clk);
    end
    taken = words_taken;
    sweep_release(fill);
    while ($realtime < exec_time) begin
      @(posedge port_clk);
    end
    $display("%t %s: taken before the reset %0d", $realtime, what, words_taken - taken);
    while (!written) begin
      @(posedge ring_clk);
    end
    if (!fill) begin
      retract_script_words();
    end
    soft_reset_release(mask);
    marker_check(what, 1'b0);
    if (fill && !mask[0]) begin
      // The core was not reset, so START must complete on a new request
      busy = 1'b1;
      for (int n = 0; n < 20 && busy; n++) begin
        ring_read(REG_STATUS, status);
        busy = status[ST_BUSY] === 1'b1;
      end
      expect_equal({what, ": BUSY"}, {63'h0, status[ST_BUSY]}, 64'h0);
      ring_read(REG_LAT_INDEX, lat_index);
      checks++;
      if (lat_index == 0) begin
        fail({what, ": START wrote no start record"});
      end
    end
    sweep_cleanup(what);
  endtask

  // A core reset leaves the caches cold, so the decode after it misses.
  // Each episode that needs a line fill in flight follows one.
  task automatic run_resets();
    logic [31:0] data;
    int          sweep_low;
    int          sweep_high;

    // Power-on reset with a ring frame inside it, which must be ignored
    $display("%t power-on reset with a ring frame inside it", $realtime);
    rst_n            = 1'b0;
    rst_fall_time    = 0.0;
    ring_allow_reset = 1'b1;
    queue_marker();
    ring_write(REG_CONTROL, 32'h3);
    ring_allow_reset = 1'b0;
    #731.7;
    release_chip_reset();
    outputs_known       = 1'b1;
    ring_previous_valid = 1'b0;
    ring_first_access_after_reset("power-on reset");
    ring_read(REG_CONTROL, data);
    expect_equal("CONTROL after a frame during reset", {32'h0, data}, 64'h0);
    marker_check("power-on reset", 1'b1);

    // Each reset alone and together, in mid-traffic, then a decode
    episode_chip_reset_mid_traffic();
    decode_across_port_reset_in_fill();
    episode_soft_reset_mid_frame(32'h1);
    decode_across_port_reset_in_frame();
    chip_reset(RESET_MIN_NS);
    wait_ready("rst_n");
    episode_core_reset_mid_fill();
    decode("after a core soft reset in a line fill");
    episode_soft_reset_mid_frame(32'h3);
    episode_chip_reset_over_soft();

    // Phase sweeps across a fill word and a score word crossing to the core
    if (!$value$plusargs("sweep_low=%d", sweep_low)) begin
      sweep_low = -1;
    end
    if (!$value$plusargs("sweep_high=%d", sweep_high)) begin
      sweep_high = 8;
    end
    $display("%t rst_n phase sweep, %0d to %0d core cycles", $realtime, sweep_low, sweep_high);
    for (int k = sweep_low; k <= sweep_high; k++) begin
      sweep_chip_reset(1'b1, k);
      sweep_chip_reset(1'b0, k);
    end
    $display("%t soft reset phase sweep", $realtime);
    for (int j = -5; j <= 0; j++) begin
      sweep_soft_reset(1'b1, 32'h1, j);
      sweep_soft_reset(1'b1, 32'h2, j);
      sweep_soft_reset(1'b0, 32'h1, j);
      sweep_soft_reset(1'b0, 32'h2, j);
    end

    // Port soft reset released with core_clk stopped
    port_reset_core_stopped_sweep();
    decode("after the phase sweeps");
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  // In test mode every domain runs on core_clk, here at the 50 ns of scan, and
  // takes rst_n as its reset, so ring frames are shifted on core_clk edges.
  // ring_dout is sampled before the falling and before the rising edge of each
  // cycle, and must not change between them.
  task automatic test_mode_frame(input logic [47:0] frame_out, output logic [47:0] frame_in);
    logic middle;
    frame_in = '0;
    @(posedge core_clk);
    #(TEST_DRIVE);
    ring_sel = 1'b1;
    ring_din = frame_out[47];
    for (int k = 0; k < 48; k++) begin
      #(TEST_PERIOD / 2.0 - 1.0 - TEST_DRIVE);
      middle = ring_dout;
      #(TEST_PERIOD / 2.0);
      frame_in[47 - k] = ring_dout;
      checks++;
      if (ring_dout !== middle) begin
        fail($sformatf("test mode: ring_dout changed from %b to %b after the falling core_clk edge", middle,
                       ring_dout));
      end
      @(posedge core_clk);
      #(TEST_DRIVE);
      if (k < 47) begin
        ring_din = frame_out[46 - k];
      end
    end
    ring_sel = 1'b0;
    ring_din = 1'b0;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic test_mode_ring();
    real         high;
    real         low;
    logic [47:0] frame_in;
    logic [47:0] id_frame;
    logic [47:0] beam_frame;
    logic [47:0] write_frame;
    $display("%t ring access in test mode", $realtime);
    ring_acquire();
    assert_chip_reset();
    test_mode = 1'b1;
    high      = core_high;
    low       = core_low;
    core_high = TEST_PERIOD / 2.0;
    core_low  = TEST_PERIOD / 2.0;
    #(RESET_MIN_NS);
    release_chip_reset();
    repeat (10) @(posedge core_clk);

    id_frame    = {8'h00, REG_ID, 32'h0};
    beam_frame  = {8'h00, REG_BEAM, 32'h0};
    write_frame = {8'h80, REG_BEAM, 32'h0000_1234};
    test_mode_frame(id_frame, frame_in);
    test_mode_frame(beam_frame, frame_in);
    expect_equal("test mode: ID read", frame_in, {id_frame[47:32], ID_VALUE});
    test_mode_frame(write_frame, frame_in);
    expect_equal("test mode: BEAM read", frame_in, {beam_frame[47:32], BEAM_RESET});
    test_mode_frame(id_frame, frame_in);
    expect_equal("test mode: write frame echo", frame_in, write_frame);
    test_mode_frame(beam_frame, frame_in);
    expect_equal("test mode: ID read after the write", frame_in, {id_frame[47:32], ID_VALUE});
    test_mode_frame(id_frame, frame_in);
    expect_equal("test mode: BEAM after the write", frame_in, {beam_frame[47:32], 32'h0000_1234});

    // Back to functional mode
    assert_chip_reset();
    test_mode = 1'b0;
    core_high = high;
    core_low  = low;
    #(RESET_MIN_NS);
    release_chip_reset();
    ring_first_edge = rst_rise_ring_edge + 10;
    id_echo_check   = 1'b1;
    ring_busy       = 1'b0;
    wait_ready("test mode");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    logic [31:0] data;
    core_clk  = 1'b0;
    port_clk  = 1'b0;
    ring_clk  = 1'b0;
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    in_data   = 32'h0;
    in_tag    = 2'd0;
    in_valid  = 1'b0;
    ring_sel  = 1'b0;
    ring_din  = 1'b0;
    for (int i = 0; i < 65536; i++) begin
      sample_valid[i]       = 1'b0;
      sample_arcs[i]        = 32'h0;
      sample_cycles[i]      = 32'h0;
      frame_loaded_cycle[i] = 0;
      frame_loaded_time[i]  = 0.0;
    end

    // Run settings
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_dir = {"tests/cases/", test_name, "/"};
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.695;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    begin
      int seed;
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    end
    latency          = 6;
    bubble_percent   = 0;
    fill_gap_percent = 0;
    watchdog_cycles  = 3_000_000;
    case (test_name)
      "workload": begin
        workload_mode = 1'b1;
      end
      "virus": begin
        // The power workload is held to 50,000 core cycles. A one-cycle
        // memory keeps the state fills of its 512 states within that.
        virus_mode      = 1'b1;
        watchdog_cycles = 50_000;
        latency         = 1;
      end
      "misses": begin
        latency          = 40;
        bubble_percent   = 10;
        fill_gap_percent = 20;
      end
      "pacing": begin
        latency = 20;
      end
      default: ;
    endcase
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s, core period %0.3f ns, memory latency %0d port cycles", test_name, core_period, latency);

    run_clocks();
    fork
      begin
        while (core_cycles < watchdog_cycles) begin
          #(1000.0 * core_period);
        end
        fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
        finish_bench();
      end
    join_none

    load_case();

    case (test_name)
      "workload": begin
        power_on();
        decode("workload");
        report_throughput();
      end
      "virus": begin
        power_on();
        decode("power virus");
        $display("virus: %0d line and %0d state requests in %0d core cycles", line_requests, state_requests,
                 core_cycles);
        checks++;
        if (line_requests == 0) begin
          fail("virus run refilled no arc line");
        end
        report_virus_window();
      end
      "bist": begin
        power_on();
        fork
          bist_start_while_busy();
        join_none
        decode("before BIST");
        ring_read(REG_BIST_STATUS, data);
        expect_equal("BIST_STATUS after a start while BUSY", {32'h0, data}, 64'h0);
        run_bist();
        decode("right after BIST");
        run_bist();
        test_mode_ring();
      end
      "resets": begin
        run_resets();
      end
      "collide": begin
        power_on();
        decode("collide");
        next_case("overflow");
        decode("overflow");
      end
      "misses": begin
        power_on();
        fork
          fifo_probes();
        join_none
        decode("misses");
        checks++;
        if (probes_done != 8) begin
          fail($sformatf("%0d of 8 FIFO probes found their moment in the decode", probes_done));
        end
      end
      "epsilon", "pacing", "lattice", "pruning", "long": begin
        power_on();
        decode(test_name);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("requests: %0d line, %0d state; %0d script words sent", line_requests, state_requests, words_sent);
    finish_bench();
  end

endmodule

`default_nettype wire
