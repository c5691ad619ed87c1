# ============================================================================
# cachalot_125mhz.limits.toml - limits of the 125 MHz speed grade
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                    # twice the planned 31,000 cells

[limits]
# 2% of 1.2 V at 1.25 times the power-virus power. Static drop is linear in
# current, so the bar at the virus power itself is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5

[decks]
density = true                   # the final GDS carries fill

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 8.0             # 125 MHz speed grade
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 50.0            # 20 MHz scan shift on the core clock pad
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["port_clk"]
modes          = ["func", "mbist"]
period_ns      = 20.0            # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "mbist"]
period_ns      = 100.0           # 10 MHz
uncertainty_ns = [0.05, 3.0]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# System-synchronous budgets, taken against the clock edge at its pad.

[[timing.port]]
name     = ["in_data*", "in_tag*", "in_valid"]
modes    = ["func", "mbist"]
input_ns = [2.0, 10.0]

[[timing.port]]
name      = ["in_ready", "req_addr*", "req_strobe"]
modes     = ["func", "mbist"]
output_ns = [0.0, 8.0]           # clock to output within 12 ns of 20 ns

[[timing.port]]
name     = ["ring_sel", "ring_din"]
modes    = ["func", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name      = ["ring_dout", "irq"]
modes     = ["func", "mbist"]
output_ns = [0.0, 40.0]

[[timing.port]]
name    = ["in_ready", "req_addr*", "req_strobe", "ring_dout", "irq"]
load_ff = 10000                  # 10 pF board load in every mode

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_arcs_per_cycle"  # printed by the +test=workload run alone
min    = 1.0

# Outline at RTL freeze: 52% utilization at global placement gives a square
# core of 2,147.04 um and, with the pad ring, a die of 2,993.76 um square.
# The bounds hold that outline and exclude the next 30.24 um step either way.
[[goal]]
figure = "die_area_um2"
min    = 8900000.0
max    = 9000000.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=virus"          # the power virus drives the IR analysis
