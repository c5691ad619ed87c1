# ============================================================================
# reset_test.sdc - chip reset in the scan modes
# ============================================================================

# In shift and capture rst_n reaches every register through the bypass of
# each reset synchronizer, and the tester moves it between clock pulses. Its
# release is therefore timed at every register, removal against the tester's
# earliest drive after the core_clk edge (ports_test.sdc), and its delay from
# the pad is bounded as in the functional modes.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
