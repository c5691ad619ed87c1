# ============================================================================
# cachalot_125mhz_revc.toml - sign-off of revision C of the 125 MHz part
# ============================================================================

include = "signoff/cachalot_125mhz.limits.toml"
design  = "$revc_src/design.json"

# The sources are revision B's with its fixes, the revision ties at 0x30 of
# revision C's second layout and the bench's ID to match, copied into the
# build folder with core_clk at 8.0 ns.
[vars]
revc_src = "build/revc/src"

# A new layout from synthesis on, with revision B's spare scheme.
[files]
synth = "build/revc/synth/cachalot_chip.v"
odb   = "build/revc/flow/6_final_db.odb"
gds   = "build/revc/flow/cachalot_chip.gds"

# ----------------------------------------------------------------------------
# Project faults
# ----------------------------------------------------------------------------
# Each takes one of rev2's fixes out of eco/rev2_rtl.patch, which revision C
# applies too, so the copy is rebuilt without it, and the case of that
# defect must catch it.
[[fault]]
patch = "eco/faults/rev2_without_release_fix.patch"
build = "make revc-src"
fails = "bench"

[[fault]]
patch = "eco/faults/rev2_without_arcs_fix.patch"
build = "make revc-src"
fails = "bench"

[[fault]]
patch = "eco/faults/rev2_without_bist_ctrl_fix.patch"
build = "make revc-src"
fails = "bench"

[[fault]]
patch = "eco/faults/rev2_without_busy_fix.patch"
build = "make revc-src"
fails = "bench"

# FRAME_COUNT's saturation is out of the bench's reach: the frame sequencer's
# own test must catch the counter that wraps.
[[fault]]
patch   = "eco/faults/rev2_without_count_fix.patch"
build   = "make revc-src"
command = "make revc-frame-count"
says    = "frame_count: FAIL"

# The revision ties give 0x31 in place of 0x30, which the ID read of every
# bench run must catch.
[[fault]]
patch = "eco/faults/revc_revision_value.patch"
build = "make revc-src"
fails = "bench"

# Revision C's fixes, each taken out again, and the test of that defect must
# catch it: the counters clear in the sequencer's START-clear state, the FIFO
# resets follow the port-domain grant itself, and the hold cut on rst_n
# applies in the scan modes.
[[fault]]
patch   = "eco/faults/revc_without_counter_fix.patch"
build   = "make revc-src"
command = "make revc-start-overruns"
says    = "start_overruns: FAIL"

[[fault]]
patch   = "eco/faults/revc_without_hold_sync.patch"
build   = "make revc-src"
command = "make revc-port-reset-check"
says    = "port_reset_check: FAIL"

[[fault]]
patch   = "eco/faults/revc_reset_hold_cut.patch"
needs   = ["build/revc/flow/6_final_db.odb", "build/revc/flow/6_final.spef"]
command = "make revc-reset-removal"
says    = "reset_removal: FAIL"

# Release 1.6's layout of revision C, rebuilt in the copy from its revision
# ties and its tree stage, must fail the clock power check, which passes on
# the copy of the second layout that the files named under needs make up.
# The rebuild takes a synthesis and a whole layout run, so the fault is
# planted in release runs only.
[[fault]]
patch   = "eco/faults/revc_release_16_layout.patch"
needs   = ["build/revc/synth/cachalot_chip.v", "build/revc/flow/6_final_db.odb", "build/revc/flow/cachalot_chip.gds"]
build   = "make build/revc/flow/6_final_db.odb"
command = "make revc-clock-power"
says    = "clock_power: FAIL"
release = true

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# FRAME_COUNT reaches all ones after 65,535 frames, over a second of
# simulated time, which the bench cannot reach. The frame sequencer's own
# test (tests/frame_count_tb.sv, make revc-frame-count) runs the saturated
# branch, and the fault rev2_without_count_fix shows that it fails without.
[[coverage.exclude]]
module = "frame_seq"
text   = ["if (!(&frame_count)) begin"]
reason = "the saturated arm needs 65,535 frames; tests/frame_count_tb.sv covers it"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the grade's core clock from these variables. The test
# modes clock core_clk at 50 ns and ignore them, and they are set there too
# so that every mode reads the SDC in the same environment.
[[mode]]
name = "func"
sdc  = ["constraints/revc/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0", CORE_SETUP_UNCERTAINTY_NS = "0.24" }

[[mode]]
name = "shift"
sdc  = ["constraints/revc/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.0", CORE_SETUP_UNCERTAINTY_NS = "0.24" }

[[mode]]
name = "mbist"
sdc  = ["constraints/revc/mbist.sdc"]
vars = { CORE_PERIOD_NS = "8.0", CORE_SETUP_UNCERTAINTY_NS = "0.24" }

# Scan capture: test_mode 1 and scan_en 0, every register on core_clk
[[mode]]
name = "capture"
sdc  = ["constraints/revc/capture.sdc"]
vars = { CORE_PERIOD_NS = "8.0", CORE_SETUP_UNCERTAINTY_NS = "0.24" }

# ----------------------------------------------------------------------------
# Test-mode clock and pin budgets (the tester's, tighter entries only)
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name     = ["in_data*", "in_tag*", "in_valid", "ring_sel", "ring_din", "rst_n"]
modes    = ["shift", "capture"]
input_ns = [2.0, 10.0]

[[timing.port]]
name      = ["in_ready", "req_addr*", "req_strobe", "ring_dout", "irq"]
modes     = ["shift", "capture"]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Corners, with the pad ring's Liberty
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Output pads into the board load
# ----------------------------------------------------------------------------
# The 10 pF board load exceeds the pad Liberty's max_capacitance (2.1 pF at
# the slow corner); the delay tables reach 15 pF and hold the pad to them.

[[timing.macro_pin]]
name   = ["u_pad_in_ready/pad", "u_pad_req_strobe/pad", "u_pad_req_addr_*/pad", "u_pad_ring_dout/pad", "u_pad_irq/pad"]
reason = "10 pF board load above the output pad's Liberty limit; held to its delay tables, which reach 15 pF"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# In the test modes every domain's reset comes straight from rst_n through
# the bypass, and every register is on core_clk.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test mode: the reset synchronizers are bypassed and rst_n is moved by the tester between clock pulses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_inport.u_fill_fifo.rd_gray_q", "u_core.u_inport.u_fill_fifo.wr_gray_q",
          "u_core.u_inport.u_score_fifo.rd_gray_q", "u_core.u_inport.u_score_fifo.wr_gray_q",
          "u_core.u_inport.u_req_fifo.rd_gray_q", "u_core.u_inport.u_req_fifo.wr_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_inport.core_ready_q", "u_core.u_inport.unexpected_toggle_q", "u_core.u_inport.port_grant_q",
          "u_core.u_reg_ring.control_q", "u_core.u_reg_ring.core_ack_q",
          "u_core.u_reg_ring.irq_core_q", "u_core.u_reg_ring.ring_req_q"]
reason = "single-bit levels and toggles: core ready, unexpected-fill toggle, port reset grant, soft-reset bits, ring request and acknowledge, irq sources"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_core_rst_sync.stage2_q", "u_core.u_inport.core_grant_q",
          "u_core.u_inport.port_grant_q", "u_core.u_inport.u_port_hold_sync.stage2_q"]
modes  = ["func", "mbist"]
reason = "asynchronous assert, release through each domain's two-stage reset synchronizer; the port reset grant asserts the FIFO resets together with its core_clk synchronizer's copy; the ring side samples the core reset as a status bit through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_inport.u_score_fifo.g_entry[*].entry_q", "u_core.u_inport.u_fill_fifo.g_entry[*].entry_q",
          "u_core.u_inport.u_req_fifo.g_entry[*].entry_q"]
to     = ["u_core.u_inport.u_score_fifo.rd_data_q", "u_core.u_inport.u_fill_fifo.rd_data_q",
          "u_core.u_inport.u_req_fifo.rd_data_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_ring.shift_q", "u_core.u_reg_ring.core_rdata_q"]
to     = ["u_core.u_reg_ring.cmd_addr_q", "u_core.u_reg_ring.cmd_data_q", "u_core.u_reg_ring.cmd_write_q",
          "u_core.u_reg_ring.shift_q"]
reason = "ring command and read data, held stable through the four-phase handshake and captured on the synchronized request or acknowledge"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and the eight chains are added in the layout; the functional mode holds scan_en and test_mode at 0, so the chain ends on the req_addr[7:0] test muxes are not selected"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# The virus run prints the edges of one emitting pass, about 500 core cycles
# in which both token tables and the score buffer being read are accessed in
# every cycle. The copy and epsilon passes of each frame read no score and
# leave one table idle, so a longer window would average them in.

[power]
from_ns = "virus_busy_from_ns"
to_ns   = "virus_busy_to_ns"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# As at a release of a block over 10,000 cells: the kit's main rules and the
# density rules run, the extra rules do not (each takes over half an hour on
# one core at this die size).

[decks]
extra_rules = false
