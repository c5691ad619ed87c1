# ============================================================================
# crossings.sdc - bounds on paths between the three clocks
# ============================================================================

# Every crossing enters a two-stage synchronizer or is a FIFO word held while
# its Gray pointer is synchronized. Each is bounded by the faster clock's period
# (core_period_ns, from clocks_func.sdc)
# without clock latency, so that the bits of a pointer or a held word settle
# within one cycle of the reader. Hold is not defined between unrelated clocks.

# Inbound FIFO words and write pointers into the core
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]

# Read pointers, request FIFO and core ready into the port domain
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# Ring requests, held command words and the core soft reset
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Acknowledges, held read data and status into the ring domain
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Soft resets from the ring into the port reset synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks port_clk]
