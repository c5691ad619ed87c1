// ============================================================================
// port_reset_check_tb.sv - FIFO read reset and fill flush on core edges
// ============================================================================
`default_nettype none
`timescale 1ns/1ps

module port_reset_check_tb;

  cachalot_tb u_bench ();

  localparam int FIFO_RESET = 0;
  localparam int FILL_FLUSH = 1;

  // A change is judged 1 ps after its time step, when every process of that
  // step has run, so that a change made after the core edge in delta order
  // is matched with that edge.
  localparam real SETTLE_NS = 0.001;

  string signal_names[2] = '{"fifo_rst_n", "fill_flush"};

  // ==========================================================================
  // Core clock edges
  // ==========================================================================
  realtime core_edge_time = -1.0;
  longint  core_edges     = 0;

  always @(posedge u_bench.core_clk) begin
    core_edge_time = $realtime;
    core_edges++;
  end

  // ==========================================================================
  // Changes
  // ==========================================================================
  // The chip reset asserts asynchronously in every domain, and a core soft
  // reset asserts the core domain's reset like rst_n. A change while either
  // holds the core domain in reset meets no running core register, so it is
  // counted apart and not judged.
  int asserted_at_edge[2];
  int released_at_edge[2];
  int chip_reset_changes[2];
  int core_reset_changes[2];
  int violations[2];

  task automatic judge(input int signal, input logic value);
    realtime changed;
    bit      asserted;
    string   kind;
    changed = $realtime;
    #(SETTLE_NS);

    asserted = (signal == FIFO_RESET) ? (value === 1'b0) : (value === 1'b1);
    kind     = $isunknown(value) ? "went unknown" : (asserted ? "asserted" : "released");
    if (u_bench.rst_n !== 1'b1) begin
      chip_reset_changes[signal]++;
    end else if (u_bench.dut.u_core.core_rst_n !== 1'b1) begin
      core_reset_changes[signal]++;
    end else if (core_edge_time == changed && !$isunknown(value)) begin
      if (asserted) begin
        asserted_at_edge[signal]++;
      end else begin
        released_at_edge[signal]++;
      end
    end else begin
      violations[signal]++;
      $display("%0.3f ns: PORT RESET CHECK FAIL: %s %s %0.3f ns after the core_clk edge at %0.3f ns",
               changed, signal_names[signal], kind, changed - core_edge_time, core_edge_time);
    end
  endtask

  always @(u_bench.dut.u_core.fifo_rst_n) begin
    fork
      judge(FIFO_RESET, u_bench.dut.u_core.fifo_rst_n);
    join_none
  end

  always @(u_bench.dut.u_core.fill_flush) begin
    fork
      judge(FILL_FLUSH, u_bench.dut.u_core.fill_flush);
    join_none
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // The bench ends the run with $finish, after its own verdict line.
  final begin
    bit passed;
    passed = (u_bench.errors == 0) && (core_edges > 0);
    for (int signal = 0; signal < 2; signal++) begin
      $display("port_reset_check: %s: %0d assertions and %0d releases at core_clk edges, %0d changes in a chip reset, %0d in a core reset, %0d violations",
               signal_names[signal], asserted_at_edge[signal], released_at_edge[signal],
               chip_reset_changes[signal], core_reset_changes[signal], violations[signal]);
      if (violations[signal] != 0) begin
        passed = 1'b0;
      end

      // A port soft reset asserts each signal at least once outside both
      // resets, at a core_clk edge or as a violation.
      if (asserted_at_edge[signal] + violations[signal] == 0) begin
        $display("port_reset_check: %s was never asserted outside a chip or core reset", signal_names[signal]);
        passed = 1'b0;
      end
    end
    if (u_bench.errors != 0) begin
      $display("port_reset_check: the bench counted %0d errors", u_bench.errors);
    end
    if (passed) begin
      $display("PORT RESET CHECK PASS");
    end else begin
      $display("PORT RESET CHECK FAIL");
      $error("port_reset_check: failed");
    end
  end

endmodule

`default_nettype wire
