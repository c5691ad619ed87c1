# ============================================================================
# clocks_func.sdc - core, port and ring clocks at speed
# ============================================================================

# The core clock runs at 115 MHz with 3% of its period as setup uncertainty,
# as in releases 1.0 and 1.1. A speed grade gives its own period and
# uncertainty in the environment (CORE_PERIOD_NS, CORE_SETUP_UNCERTAINTY_NS).
set core_period_ns      8.695
set core_setup_unc_ns   0.261
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period_ns    $::env(CORE_PERIOD_NS)
    set core_setup_unc_ns $::env(CORE_SETUP_UNCERTAINTY_NS)
}

# Clocks
create_clock -name core_clk -period $core_period_ns [get_ports core_clk]
create_clock -name port_clk -period 20.0  [get_ports port_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup $core_setup_unc_ns [get_clocks core_clk]
set_clock_uncertainty -hold  0.05  [get_clocks core_clk]
set_clock_uncertainty -setup 0.6   [get_clocks port_clk]
set_clock_uncertainty -hold  0.05  [get_clocks port_clk]
set_clock_uncertainty -setup 3.0   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [get_clocks ring_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
