// ============================================================================
// frame_count_tb.sv - FRAME_COUNT saturation in the frame sequencer
// ============================================================================
`default_nettype none
`timescale 1ns/1ps

module frame_count_tb;

  localparam real         PERIOD_NS     = 8.695;
  localparam int          FRAME_WORDS   = 1024;
  localparam int          WAIT_CYCLES   = 200;
  localparam logic [15:0] NEAR_END      = 16'hFFFD;
  localparam logic [31:0] START_COMMAND = 32'h1000_0005;
  localparam logic [31:0] FRAME_COMMAND = 32'h2000_0000;

  // --------------------------------------------------------------------------
  // Sequencer ports
  // --------------------------------------------------------------------------
  logic         clk              = 1'b0;
  logic         rst_n            = 1'b0;
  logic         scan_en          = 1'b0;
  logic         cmd_valid        = 1'b0;
  logic         cmd_ready;
  logic         cmd_is_cmd       = 1'b0;
  logic [31:0]  cmd_data         = '0;
  logic         fifo_flush       = 1'b0;
  logic         sb0_men;
  logic         sb0_wen;
  logic         sb0_ren;
  logic [8:0]   sb0_addr;
  logic [63:0]  sb0_din;
  logic [63:0]  sb0_bm;
  logic         sb1_men;
  logic         sb1_wen;
  logic         sb1_ren;
  logic [8:0]   sb1_addr;
  logic [63:0]  sb1_din;
  logic [63:0]  sb1_bm;
  logic         sb_rd_en         = 1'b0;
  logic [8:0]   sb_rd_addr       = '0;
  logic         sb_decode_sel;
  logic         lt0_men;
  logic         lt0_wen;
  logic         lt0_ren;
  logic [8:0]   lt0_addr;
  logic [63:0]  lt0_din;
  logic [63:0]  lt0_dout         = '0;
  logic         lt1_men;
  logic         lt1_wen;
  logic         lt1_ren;
  logic [8:0]   lt1_addr;
  logic [63:0]  lt1_din;
  logic [63:0]  lt1_dout         = '0;
  logic         lat_rd_req       = 1'b0;
  logic [9:0]   lat_rd_index     = '0;
  logic         lat_rd_done;
  logic [63:0]  lat_rd_data;
  logic         lat_release      = 1'b0;
  logic         lat_release_bank = 1'b0;
  logic         hash_clear;
  logic         start_insert;
  logic [15:0]  start_key;
  logic         scan_start;
  logic         scan_eps;
  logic         scan_done        = 1'b0;
  logic         copy_start;
  logic         copy_first;
  logic         copy_done        = 1'b0;
  logic [9:0]   copy_count       = '0;
  logic         swap;
  logic         update_idle      = 1'b1;
  logic [9:0]   active_count     = 10'd1;
  logic [21:0]  best_score       = '0;
  logic [9:0]   best_bp          = '0;
  logic [21:0]  norm_offset      = '0;
  logic         lat_wr           = 1'b0;
  logic [63:0]  lat_record       = '0;
  logic [9:0]   lat_index;
  logic         lat_can_write;
  logic         fetch_clear;
  logic         init_busy        = 1'b0;
  logic         arc_idle         = 1'b1;
  logic [15:0]  beam_in          = 16'h2000;
  logic [9:0]   max_active_in    = 10'd512;
  logic [3:0]   hist_shift_in    = 4'd6;
  logic [3:0]   eps_limit_in     = 4'd8;
  logic [255:0] weight_in        = '0;
  logic [15:0]  cfg_beam;
  logic [9:0]   cfg_max_active;
  logic [3:0]   cfg_hist_shift;
  logic [255:0] cfg_weight;
  logic [15:0]  frame_count;
  logic [31:0]  offset;
  logic [1:0]   lat_ready;
  logic         frame_done_pulse;
  logic         utt_done_pulse;
  logic         busy;
  logic         err_overrun;
  logic         err_short_frame;
  logic         err_bad_cmd;
  logic         err_eps_limit;
  logic         ev_overrun_word;
  logic         ev_lat_drop;
  logic         start_pulse;
  logic         pass_begin;
  logic         pass_end;
  logic         bist_start       = 1'b0;
  logic         bist_running     = 1'b0;
  logic         bist_done        = 1'b0;
  logic         bist_clean;
  logic         core_ready;

  frame_seq dut (.*);

  always #(PERIOD_NS / 2.0) clk = !clk;

  // --------------------------------------------------------------------------
  // Update block and arc fetcher stand-ins
  // --------------------------------------------------------------------------
  // Each scan and each copy ends one cycle after it starts, and a copy finds
  // no dirty token, so every frame runs the emitting pass and one copy only.
  always_ff @(posedge clk) begin
    scan_done <= scan_start;
    copy_done <= copy_start;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("FRAME COUNT FAIL: %s", reason);
  endtask

  task automatic expect_count(input logic [15:0] expected, input string step);
    if (frame_count !== expected) begin
      fail($sformatf("%s: frame_count is 0x%04h, expected 0x%04h", step, frame_count, expected));
    end else begin
      $display("%0.1f ns: %s: frame_count 0x%04h", $realtime, step, frame_count);
    end
  endtask

  // --------------------------------------------------------------------------
  // Command stream
  // --------------------------------------------------------------------------
  task automatic send_word(input logic is_command, input logic [31:0] data);
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_is_cmd = is_command;
    cmd_data   = data;
    @(posedge clk);
    while (!cmd_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    cmd_valid  = 1'b0;
    cmd_is_cmd = 1'b0;
  endtask

  task automatic wait_idle(input string step);
    int cycles = 0;
    while (busy && (cycles < WAIT_CYCLES)) begin
      @(posedge clk);
      cycles++;
    end
    if (busy) begin
      fail($sformatf("%s: sequencer still busy after %0d cycles", step, WAIT_CYCLES));
      $fatal(1, "FRAME COUNT FAIL: run stopped");
    end
    @(negedge clk);
  endtask

  task automatic run_start(input string step);
    send_word(1'b1, START_COMMAND);
    wait_idle(step);
  endtask

  task automatic run_frame(input string step);
    send_word(1'b1, FRAME_COMMAND);
    for (int word = 0; word < FRAME_WORDS; word++) begin
      send_word(1'b0, 32'(word));
    end
    wait_idle(step);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_start("START after reset");
    expect_count(16'h0000, "START after reset");
    run_frame("first frame");
    expect_count(16'h0001, "first frame");

    // Start near the end of the count
    // A released variable keeps the forced value until its next assignment,
    // and the sequencer is idle here, so the register holds 0xFFFD.
    force dut.frame_count = NEAR_END;
    @(negedge clk);
    release dut.frame_count;
    @(negedge clk);
    expect_count(NEAR_END, "count set near the end");

    run_frame("frame from 0xFFFD");
    expect_count(16'hFFFE, "frame from 0xFFFD");
    run_frame("frame from 0xFFFE");
    expect_count(16'hFFFF, "frame from 0xFFFE");
    for (int extra = 1; extra <= 3; extra++) begin
      run_frame($sformatf("frame %0d past all ones", extra));
      expect_count(16'hFFFF, $sformatf("frame %0d past all ones", extra));
    end

    run_start("START after saturation");
    expect_count(16'h0000, "START after saturation");
    run_frame("frame after the second START");
    expect_count(16'h0001, "frame after the second START");

    if (failures != 0) begin
      $fatal(1, "FRAME COUNT FAIL: %0d check(s) failed", failures);
    end
    $display("FRAME COUNT PASS");
    $finish;
  end

  // run time limit
  initial begin
    #(PERIOD_NS * 40000.0);
    $fatal(1, "FRAME COUNT FAIL: time limit reached");
  end

endmodule

// ============================================================================
// Kit clock-gate cell stand-in
// ============================================================================
// The frame sequencer's clock gates are kit cells. This latch model replaces
// the kit's timed model, so that the unit compiles without the cell library.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

`default_nettype wire
