// ============================================================================
// start_overruns_tb.sv - OVERRUNS of score words sent after START
// ============================================================================
`default_nettype none
`timescale 1ns/1ps

`ifndef HIST_BINS
`define HIST_BINS 32
`endif

module start_overruns_tb;

  localparam real CORE_PERIOD  = 8.0;
  localparam real PORT_PERIOD  = 20.0;
  localparam real RING_PERIOD  = 100.0;
  localparam real CORE_FIRST   = 1.3;
  localparam real PORT_FIRST   = 3.7;
  localparam real RING_FIRST   = 11.9;
  localparam real BUS_DRIVE    = 5.0;
  localparam real RING_DRIVE   = 30.0;
  localparam real RESET_LOW_NS = 2000.0;
  localparam real READY_NS     = 20000.0;
  localparam real LIMIT_NS     = 20_000_000.0;
  localparam int  RING_GAP     = 8;
  localparam int  BUSY_POLLS   = 20;

  localparam int  RESET_TRIALS     = 48;
  localparam int  RESET_FALL_EDGE  = 3;
  localparam int  RESET_RISE_EDGES = 9;
  localparam int  RESET_EDGE_LIMIT = 200;
  localparam real EDGE_SEPARATION  = 0.4;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CONTROL  = 8'h01;
  localparam logic [7:0] REG_STATUS   = 8'h02;
  localparam logic [7:0] REG_ERRORS   = 8'h03;
  localparam logic [7:0] REG_OVERRUNS = 8'h25;
  localparam logic [7:0] REG_CUTOFF   = 8'h2B;

  localparam int STATUS_ERROR = 4;
  localparam int STATUS_BUSY  = 8;
  localparam int STATUS_INIT  = 10;

  localparam logic [31:0] CONTROL_PORT_RESET = 32'h2;

  localparam logic [31:0] ERRORS_OVERRUN = 32'h1;
  localparam logic [31:0] ERRORS_ALL     = 32'h7F;

  localparam logic [1:0] TAG_SCORE = 2'd0;
  localparam logic [1:0] TAG_LINE  = 2'd1;
  localparam logic [1:0] TAG_STATE = 2'd2;
  localparam logic [1:0] TAG_CMD   = 2'd3;

  localparam logic [15:0] START_STATE = 16'h0123;
  localparam logic [31:0] START_WORD  = {4'h1, 12'h0, START_STATE};

  // Arc count 0 and first arc 0, so the start state expands no arc
  localparam logic [31:0] STATE_ENTRY = 32'h0000_0000;
  localparam int          LINE_WORDS  = 64;

  // ==========================================================================
  // Chip and pins
  // ==========================================================================
  logic        core_clk  = 1'b0;
  logic        port_clk  = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] in_data   = '0;
  logic [1:0]  in_tag    = '0;
  logic        in_valid  = 1'b0;
  logic        ring_sel  = 1'b0;
  logic        ring_din  = 1'b0;
  wire         in_ready;
  wire  [19:0] req_addr;
  wire         req_strobe;
  wire         ring_dout;
  wire         irq;

  cachalot_chip #(.HIST_BINS(`HIST_BINS)) dut (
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
  // Clocks
  // ==========================================================================
  // No core edge meets a port edge: port edges fall 2.4 ns or 6.4 ns after
  // a core edge, in turn.
  longint core_edges = 0;
  longint port_edges = 0;
  realtime core_edge_time = 0.0;

  // A pending delay stretches one high phase of its clock, which moves all
  // later edges against the other clocks. Only the port reset trials set one.
  realtime core_delay = 0.0;
  realtime ring_delay = 0.0;

  initial begin
    #(CORE_FIRST);
    forever begin
      core_edges++;
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      if (core_delay > 0.0) begin
        #(core_delay);
        core_delay = 0.0;
      end
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(PORT_FIRST);
    forever begin
      port_edges++;
      port_clk = 1'b1;
      #(PORT_PERIOD / 2.0);
      port_clk = 1'b0;
      #(PORT_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_FIRST);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      if (ring_delay > 0.0) begin
        #(ring_delay);
        ring_delay = 0.0;
      end
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Outputs are sampled 1 ns before each rising edge
  logic        in_ready_sampled   = 1'b0;
  logic        req_strobe_sampled = 1'b0;
  logic [19:0] req_addr_sampled   = '0;
  logic        ring_dout_sampled  = 1'b0;

  always @(negedge port_clk) begin
    #(PORT_PERIOD / 2.0 - 1.0);
    in_ready_sampled   = in_ready;
    req_strobe_sampled = req_strobe;
    req_addr_sampled   = req_addr;
  end

  always @(negedge ring_clk) begin
    #(RING_PERIOD / 2.0 - 1.0);
    ring_dout_sampled = ring_dout;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("%0.1f ns: START OVERRUNS FAIL: %s", $realtime, reason);
  endtask

  task automatic stop(input string reason);
    fail(reason);
    $display("START OVERRUNS FAIL");
    $error("start_overruns: %s", reason);
    $finish;
  endtask

  // ==========================================================================
  // Inbound bus
  // ==========================================================================
  // The script queue holds score words, commands and idle cycles in order.
  // Fill words answer the chip's requests and go out only while the script
  // queue is empty, so a trial's words are never split by a fill.
  typedef struct packed {
    logic        idle;
    logic [1:0]  tag;
    logic [31:0] data;
  } bus_entry_t;

  bus_entry_t script_queue[$];
  bus_entry_t fill_queue[$];
  bus_entry_t bus_word;
  bit         bus_holds_word = 1'b0;
  bit         bus_holds_fill = 1'b0;
  longint     taken_edge[$];
  int         line_requests = 0;
  int         state_requests = 0;

  always @(posedge port_clk) begin
    // Transfer at this edge
    if (bus_holds_word && in_valid && in_ready_sampled) begin
      if (!bus_holds_fill) begin
        taken_edge.push_back(port_edges);
      end
      bus_holds_word = 1'b0;
    end

    // Arc memory requests
    if (req_strobe_sampled === 1'b1) begin
      if (req_addr_sampled[19]) begin
        state_requests++;
        fill_queue.push_back('{idle: 1'b0, tag: TAG_STATE, data: STATE_ENTRY});
      end else begin
        line_requests++;
        for (int word = 0; word < LINE_WORDS; word++) begin
          fill_queue.push_back('{idle: 1'b0, tag: TAG_LINE, data: 32'h0});
        end
      end
    end

    // Next word or idle cycle, driven after the input hold
    #(BUS_DRIVE);
    if (!bus_holds_word) begin
      if (script_queue.size() > 0) begin
        bus_word       = script_queue.pop_front();
        bus_holds_word = !bus_word.idle;
        bus_holds_fill = 1'b0;
      end else if (fill_queue.size() > 0) begin
        bus_word       = fill_queue.pop_front();
        bus_holds_word = 1'b1;
        bus_holds_fill = 1'b1;
      end
    end
    in_valid = bus_holds_word;
    in_tag   = bus_holds_word ? bus_word.tag : 2'd0;
    in_data  = bus_holds_word ? bus_word.data : 32'h0;
  end

  task automatic queue_word(input logic [1:0] tag, input logic [31:0] data);
    script_queue.push_back('{idle: 1'b0, tag: tag, data: data});
  endtask

  task automatic queue_idle(input int cycles);
    repeat (cycles) script_queue.push_back('{idle: 1'b1, tag: 2'd0, data: 32'h0});
  endtask

  task automatic wait_bus_empty(input string step);
    realtime begun;
    begun = $realtime;
    while (script_queue.size() > 0 || (bus_holds_word && !bus_holds_fill)) begin
      @(posedge port_clk);
      if ($realtime - begun > 100_000.0) begin
        stop($sformatf("%s: the bus took no word for 100 us", step));
      end
    end
    @(posedge port_clk);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  // Each frame returns what the previous frame left in the shift register:
  // the header of a read with the register's value, or a write unchanged.
  logic [47:0] ring_previous;
  bit          ring_previous_valid = 1'b0;

  // Execution edges as the pins show them
  // The chip executes a frame at the first rising ring_clk edge at which
  // ring_sel is 0, one edge after the edge that takes the frame's last bit.
  logic [47:0] ring_shadow        = '0;
  bit          ring_sel_last      = 1'b0;
  int          ring_executions    = 0;
  logic [47:0] executed_frame     = '0;
  longint      executed_port_edge = 0;
  realtime     executed_time      = 0.0;
  realtime     executed_core_time = 0.0;

  always @(posedge ring_clk) begin
    if (ring_sel === 1'b1) begin
      ring_shadow = {ring_shadow[46:0], ring_din};
    end else if (ring_sel_last) begin
      executed_frame     = ring_shadow;
      executed_port_edge = port_edges;
      executed_time      = $realtime;
      executed_core_time = core_edge_time;
      ring_executions++;
    end
    ring_sel_last = (ring_sel === 1'b1);
  end

  task automatic ring_frame(input logic [47:0] frame_out, output logic [47:0] frame_in);
    @(posedge ring_clk);
    #(RING_DRIVE);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      ring_sel = 1'b1;
      ring_din = frame_out[bit_index];
      @(posedge ring_clk);
      frame_in[bit_index] = ring_dout_sampled;
      #(RING_DRIVE);
    end
    ring_sel = 1'b0;
    ring_din = 1'b0;
    repeat (RING_GAP) @(posedge ring_clk);

    if (ring_previous_valid) begin
      if (frame_in[47:32] !== ring_previous[47:32]) begin
        fail($sformatf("ring frame header came back as %h after %h", frame_in[47:32], ring_previous[47:32]));
      end
      if (ring_previous[47] && frame_in !== ring_previous) begin
        fail($sformatf("ring write %h came back as %h", ring_previous, frame_in));
      end
    end
    ring_previous       = frame_out;
    ring_previous_valid = 1'b1;
  endtask

  // A chain of accesses, each value coming back in the frame after it
  task automatic ring_chain(input logic [47:0] frames[], output logic [31:0] values[]);
    logic [47:0] returned;
    values = new[frames.size()];
    for (int k = 0; k <= frames.size(); k++) begin
      if (k < frames.size()) begin
        ring_frame(frames[k], returned);
      end else begin
        ring_frame({1'b0, 7'h0, REG_ID, 32'h0}, returned);
      end
      if (k > 0) begin
        values[k - 1] = returned[31:0];
      end
    end
  endtask

  function automatic logic [47:0] read_frame(input logic [7:0] address);
    return {1'b0, 7'h0, address, 32'h0};
  endfunction

  function automatic logic [47:0] write_frame(input logic [7:0] address, input logic [31:0] data);
    return {1'b1, 7'h0, address, data};
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] values[];
    ring_chain('{read_frame(address)}, values);
    data = values[0];
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  int trials        = 0;
  int failed_trials = 0;
  int expect_offset = 0;
  int gap_trials[8];
  int gap_failures[8];

  task automatic wait_idle(input string step, output logic [31:0] status);
    int polls = 0;
    ring_read(REG_STATUS, status);
    while (status[STATUS_BUSY] !== 1'b0 && polls < BUSY_POLLS) begin
      ring_read(REG_STATUS, status);
      polls++;
    end
    if (status[STATUS_BUSY] !== 1'b0) begin
      stop($sformatf("%s: STATUS 0x%08h, still BUSY after %0d reads", step, status, polls + 1));
    end
  endtask

  task automatic trial_failed(input int gap, input string reason);
    failed_trials++;
    gap_failures[gap]++;
    $display("%0.1f ns: START OVERRUNS FAIL: %s", $realtime, reason);
  endtask

  // START at a port edge numbered align modulo 4, gap idle port cycles, then
  // the score words back to back
  task automatic run_trial(input int words, input int gap, input int align);
    logic [47:0] frames[];
    logic [31:0] values[];
    logic [31:0] status;
    logic [31:0] overruns;
    logic [31:0] errors;
    logic [31:0] cleared;
    longint      start_edge;
    realtime     phase;
    int          expected;
    string       name;

    trials++;
    gap_trials[gap]++;
    name = $sformatf("trial %0d (n %0d, g %0d, align %0d)", trials, words, gap, align);

    // Start on the chosen port edge
    wait_bus_empty(name);
    while (((port_edges + 1) % 4) != align) begin
      @(posedge port_clk);
    end
    taken_edge.delete();
    queue_word(TAG_CMD, START_WORD);
    queue_idle(gap);
    for (int word = 0; word < words; word++) begin
      queue_word(TAG_SCORE, {16'(2 * word + 1), 16'(2 * word)});
    end
    wait_bus_empty(name);

    if (taken_edge.size() != words + 1) begin
      trial_failed(gap, $sformatf("%s: %0d words taken, %0d sent", name, taken_edge.size(), words + 1));
      return;
    end
    start_edge = taken_edge[0];
    for (int word = 1; word <= words; word++) begin
      if (taken_edge[word] != start_edge + gap + word) begin
        trial_failed(gap, $sformatf("%s: score word %0d taken %0d port edges after START, expected %0d", name,
                                    word, taken_edge[word] - start_edge, gap + word));
        return;
      end
    end
    phase = PORT_FIRST + PORT_PERIOD * real'(start_edge - 1) - CORE_FIRST;
    phase = phase - CORE_PERIOD * $floor(phase / CORE_PERIOD);

    // Counters once the decoder is idle, then the errors cleared
    wait_idle(name, status);
    frames = '{read_frame(REG_OVERRUNS), read_frame(REG_ERRORS), write_frame(REG_ERRORS, ERRORS_ALL),
               read_frame(REG_STATUS), read_frame(REG_ERRORS)};
    ring_chain(frames, values);
    overruns = values[0];
    errors   = values[1];
    status   = values[3];
    cleared  = values[4];

    expected = words + expect_offset;
    if (overruns !== 32'(expected) || errors !== ERRORS_OVERRUN) begin
      trial_failed(gap, $sformatf({"%s: START at port edge %0d (%0.1f ns after a core edge), first score word ",
                                   "%0d port edges later: OVERRUNS %0d, expected %0d, ERRORS 0x%02h, expected 0x%02h"},
                                  name, start_edge, phase, taken_edge[1] - start_edge, overruns, expected, errors,
                                  ERRORS_OVERRUN));
    end
    if (cleared !== 32'h0 || status[STATUS_ERROR] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) begin
      stop($sformatf("%s: after the clear ERRORS 0x%02h, STATUS 0x%08h", name, cleared, status));
    end
  endtask

  // ==========================================================================
  // Port soft reset trials
  // ==========================================================================
  bit reset_trial_failed;
  int reset_fall_min   = 1_000_000;
  int reset_fall_max   = -1;
  int reset_rise_min   = 1_000_000;
  int reset_rise_max   = -1;
  int reset_excess_min = 1_000_000;
  int reset_excess_max = -1_000_000;

  task automatic reset_failed(input string reason);
    reset_trial_failed = 1'b1;
    $display("%0.1f ns: START OVERRUNS FAIL: %s", $realtime, reason);
  endtask

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic real clearance(input real offset, input real period);
    real phase;
    phase = wrap(offset, period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Port and ring periods are odd multiples of half the core period, so
  // their edges meet the core edges at two phases half a core period apart.
  // The leads are measured from the execution edge to the next port and core
  // edges, and every pair of clocks keeps EDGE_SEPARATION.
  task automatic reset_alignment(input int index, output real port_lead, output real core_lead);
    int row;
    int column;
    row       = index / 8;
    column    = index % 8;
    port_lead = 0.4 + 2.5 * column + 0.35 * row;
    core_lead = 0.5 + (CORE_PERIOD / 6.0) * ((row + column) % 6) + 0.1 * column;
    while (clearance(core_lead, CORE_PERIOD / 2.0) < EDGE_SEPARATION ||
           clearance(port_lead - core_lead, CORE_PERIOD / 2.0) < EDGE_SEPARATION) begin
      core_lead = wrap(core_lead + 0.3, CORE_PERIOD);
    end
  endtask

  // Idle START, then score words back to back with no open buffer while a
  // CONTROL write sets PORT_RESET. Every word that reaches the core counts
  // in OVERRUNS, which the port soft reset leaves alone.
  task automatic run_port_reset_trial(input int trial);
    logic [31:0] values[];
    logic [31:0] status;
    logic [31:0] overruns;
    logic [31:0] errors;
    logic [47:0] set_frame;
    logic [47:0] clear_frame;
    real         port_lead;
    real         core_lead;
    real         port_seen;
    real         core_seen;
    realtime     execution;
    longint      set_edge;
    longint      expected_edge;
    int          lead_words;
    int          executions;
    int          fall_seen;
    int          fall_edge;
    int          rise_seen;
    int          words_before;
    int          words_early;
    int          words_late;
    int          excess;
    string       name;

    trials++;
    reset_trial_failed = 1'b0;
    name        = $sformatf("port reset trial %0d", trial);
    set_frame   = write_frame(REG_CONTROL, CONTROL_PORT_RESET);
    clear_frame = write_frame(REG_CONTROL, 32'h0);
    lead_words  = 6 + (trial % 5);
    reset_alignment(trial - 1, port_lead, core_lead);

    // Idle START, errors cleared, OVERRUNS noted
    wait_bus_empty(name);
    queue_word(TAG_CMD, START_WORD);
    wait_bus_empty(name);
    wait_idle(name, status);
    ring_chain('{write_frame(REG_ERRORS, ERRORS_ALL), read_frame(REG_OVERRUNS), read_frame(REG_ERRORS)}, values);
    if (values[1] !== 32'h0 || values[2] !== 32'h0) begin
      reset_failed($sformatf("%s: after START and the clear, OVERRUNS %0d and ERRORS 0x%02h, expected 0 and 0x00",
                             name, values[1], values[2]));
    end

    // Ring edges moved to port_lead before a port edge
    @(posedge ring_clk);
    ring_delay = wrap(PORT_FIRST - port_lead - $realtime, PORT_PERIOD);
    repeat (2) @(posedge ring_clk);

    // The frame starts at the next ring edge and executes 50 ring periods
    // after this one, so the core clock is moved to core_lead after that
    execution     = $realtime + 50 * RING_PERIOD;
    core_delay    = wrap(execution + core_lead - core_edge_time, CORE_PERIOD);
    expected_edge = longint'($floor((execution - PORT_FIRST) / PORT_PERIOD)) + 1;
    executions    = ring_executions;

    // Port reset set under a stream of score words
    fork
      ring_chain('{set_frame}, values);
      begin
        while (port_edges < expected_edge - lead_words - 1) begin
          @(posedge port_clk);
        end
        taken_edge.delete();
        for (int word = 0; word < lead_words + RESET_EDGE_LIMIT; word++) begin
          queue_word(TAG_SCORE, {16'(2 * word + 1), 16'(2 * word)});
        end

        wait (ring_executions > executions);
        if (executed_frame !== set_frame || executed_port_edge != expected_edge) begin
          stop($sformatf("%s: ring executed %h after port edge %0d, expected %h after port edge %0d", name,
                         executed_frame, executed_port_edge, set_frame, expected_edge));
        end
        set_edge  = executed_port_edge;
        port_seen = PORT_FIRST + PORT_PERIOD * real'(set_edge) - executed_time;
        core_seen = executed_core_time + CORE_PERIOD - executed_time;

        // Words stop at the first edge that finds in_ready low, and in_ready
        // fell at the edge before it
        fall_seen = 0;
        do begin
          @(posedge port_clk);
          fall_seen++;
        end while (in_ready_sampled === 1'b1 && fall_seen < RESET_EDGE_LIMIT);
        script_queue.delete();
        bus_holds_word = 1'b0;
      end
    join

    if (in_ready_sampled === 1'b1) begin
      stop($sformatf("%s: in_ready still high %0d port edges after the write that sets PORT_RESET", name,
                     fall_seen));
    end
    fall_edge = fall_seen - 1;
    if (fall_edge != RESET_FALL_EDGE) begin
      reset_failed($sformatf("%s: in_ready fell at port edge %0d after the execution edge, expected %0d", name,
                             fall_edge, RESET_FALL_EDGE));
    end

    // Words by the port edge that took them, against the execution edge
    words_before = 0;
    words_early  = 0;
    words_late   = 0;
    foreach (taken_edge[index]) begin
      if (taken_edge[index] <= set_edge) begin
        words_before++;
      end else if (taken_edge[index] <= set_edge + 2) begin
        words_early++;
      end else begin
        words_late++;
      end
      if (index > 0 && taken_edge[index] != taken_edge[index - 1] + 1) begin
        reset_failed($sformatf("%s: score word %0d taken %0d port edges after the word before it", name, index,
                               taken_edge[index] - taken_edge[index - 1]));
      end
    end

    // Port reset cleared, in_ready back
    executions = ring_executions;
    fork
      ring_chain('{clear_frame}, values);
      begin
        wait (ring_executions > executions);
        if (executed_frame !== clear_frame) begin
          stop($sformatf("%s: ring executed %h, expected %h", name, executed_frame, clear_frame));
        end
        // Counted to the first edge that finds in_ready high
        rise_seen = 0;
        do begin
          @(posedge port_clk);
          rise_seen++;
        end while (in_ready_sampled !== 1'b1 && rise_seen < RESET_EDGE_LIMIT);
      end
    join
    if (in_ready_sampled !== 1'b1) begin
      stop($sformatf("%s: in_ready still low %0d port edges after the write that clears PORT_RESET", name,
                     rise_seen));
    end
    if (rise_seen > RESET_RISE_EDGES) begin
      reset_failed($sformatf("%s: in_ready first seen high at port edge %0d after the execution edge, at most %0d",
                             name, rise_seen, RESET_RISE_EDGES));
    end

    // Counters
    ring_chain('{read_frame(REG_OVERRUNS), read_frame(REG_ERRORS)}, values);
    overruns = values[0];
    errors   = values[1];
    $display("%0.1f ns: %s", $realtime,
             $sformatf({"%s: execution edge %0.2f ns before a port edge and %0.2f ns before a core edge, ",
                        "B %0d, A %0d, later %0d, OVERRUNS %0d, ERRORS 0x%02h, ",
                        "in_ready fell at port edge %0d, seen high at port edge %0d after the clear"},
                       name, port_seen, core_seen, words_before, words_early, words_late, overruns,
                       errors, fall_edge, rise_seen));
    if (overruns < 32'(words_before) || overruns > 32'(words_before + words_early)) begin
      reset_failed($sformatf("%s: OVERRUNS %0d, expected %0d to %0d (B %0d, A %0d, later %0d)", name, overruns,
                             words_before, words_before + words_early, words_before, words_early, words_late));
    end
    if (errors !== ERRORS_OVERRUN) begin
      reset_failed($sformatf("%s: ERRORS 0x%02h, expected 0x%02h", name, errors, ERRORS_OVERRUN));
    end

    if (reset_trial_failed) begin
      failed_trials++;
    end
    reset_fall_min   = (fall_edge < reset_fall_min) ? fall_edge : reset_fall_min;
    reset_fall_max   = (fall_edge > reset_fall_max) ? fall_edge : reset_fall_max;
    reset_rise_min   = (rise_seen < reset_rise_min) ? rise_seen : reset_rise_min;
    reset_rise_max   = (rise_seen > reset_rise_max) ? rise_seen : reset_rise_max;
    excess           = int'(overruns) - words_before;
    reset_excess_min = (excess < reset_excess_min) ? excess : reset_excess_min;
    reset_excess_max = (excess > reset_excess_max) ? excess : reset_excess_max;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int word_counts[] = '{1, 2, 3, 4, 9, 20};

  initial begin
    logic [31:0] status;
    logic [31:0] overruns;
    logic [31:0] errors;
    logic [31:0] values[];
    realtime     released;
    bit          port_reset_mode;

    void'($value$plusargs("expect_offset=%d", expect_offset));
    port_reset_mode = $test$plusargs("port_reset");
    $display("start_overruns: HIST_BINS %0d, core %0.1f ns, port %0.1f ns, ring %0.1f ns", `HIST_BINS,
             CORE_PERIOD, PORT_PERIOD, RING_PERIOD);

    // Chip reset and the clear pass
    #(RESET_LOW_NS);
    rst_n    = 1'b1;
    released = $realtime;
    while (in_ready_sampled !== 1'b1) begin
      @(posedge port_clk);
      if ($realtime - released > READY_NS) begin
        stop("in_ready still low 20 us after rst_n rose");
      end
    end
    $display("%0.1f ns: in_ready high %0.1f ns after rst_n rose", $realtime, $realtime - released);
    ring_read(REG_STATUS, status);
    if (status[STATUS_INIT] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) begin
      stop($sformatf("STATUS 0x%08h after in_ready rose", status));
    end
    ring_chain('{read_frame(REG_ID), read_frame(REG_CUTOFF)}, values);
    $display("ID 0x%08h, CUTOFF %0d", values[0], values[1]);
    if (values[0][31:8] !== 24'hCA0C00) begin
      stop($sformatf("ID reads 0x%08h", values[0]));
    end
    if (values[1] !== 32'(`HIST_BINS - 1)) begin
      stop($sformatf("CUTOFF reads %0d after reset, expected %0d", values[1], `HIST_BINS - 1));
    end

    // First START fills the state cache with the start state
    queue_word(TAG_CMD, START_WORD);
    wait_bus_empty("first START");
    wait_idle("first START", status);
    ring_chain('{read_frame(REG_OVERRUNS), read_frame(REG_ERRORS)}, values);
    overruns = values[0];
    errors   = values[1];
    $display("%0.1f ns: first START done: %0d state and %0d line requests, OVERRUNS %0d, ERRORS 0x%02h",
             $realtime, state_requests, line_requests, overruns, errors);
    if (overruns !== 32'h0 || errors !== 32'h0) begin
      stop("first START left OVERRUNS or ERRORS set");
    end

    // Trials
    if (port_reset_mode) begin
      for (int trial = 1; trial <= RESET_TRIALS; trial++) begin
        run_port_reset_trial(trial);
      end
      $display("start_overruns: port_reset_words: %s",
               $sformatf({"%0d trials, %0d failed, in_ready fall edge min/max %0d/%0d (expected %0d), ",
                          "rise edges min/max %0d/%0d (at most %0d), OVERRUNS - B in [%0d,%0d]"},
                         trials, failed_trials, reset_fall_min, reset_fall_max, RESET_FALL_EDGE, reset_rise_min,
                         reset_rise_max, RESET_RISE_EDGES, reset_excess_min, reset_excess_max));
    end else begin
      foreach (word_counts[index]) begin
        for (int gap = 0; gap < 8; gap++) begin
          for (int align = 0; align < 4; align++) begin
            run_trial(word_counts[index], gap, align);
          end
        end
      end

      for (int gap = 0; gap < 8; gap++) begin
        $display("start_overruns: %0d idle port cycles after START: %0d of %0d trials failed", gap,
                 gap_failures[gap], gap_trials[gap]);
      end
    end
    $display("start_overruns: %0d trials, %0d failed, %0d other checks failed, %0d state and %0d line requests",
             trials, failed_trials, failures, state_requests, line_requests);
    if (failed_trials != 0 || failures != 0 || trials == 0) begin
      $display("START OVERRUNS FAIL");
      $error("start_overruns: %0d of %0d trials failed", failed_trials, trials);
    end else begin
      $display("START OVERRUNS PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(LIMIT_NS);
    stop("watchdog: the run passed 20 ms");
  end

endmodule

`default_nettype wire
