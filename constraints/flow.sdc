# ============================================================================
# flow.sdc - synthesis, placement and repair in all modes at once
# ============================================================================

set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_func.sdc

# test_mode and scan_en are left free, so that core_clk also reaches the port
# and ring registers through the test clock muxes and the scan paths are timed.
# The three clocks meet only at those muxes here: the crossings are timed as
# core_clk paths at its period, setup and hold, which is tighter than the bounds
# of the functional mode and closes the capture mode too.
set_clock_groups -logically_exclusive -group core_clk -group port_clk -group ring_clk

source $sdc_dir/common.sdc
source $sdc_dir/reset.sdc
source $sdc_dir/port_bus.sdc
source $sdc_dir/ring.sdc

# Scan enable
set_input_delay -clock core_clk -max 2.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 2.0 [get_ports scan_en]

# Scan inputs, for hold at the first register of each chain
set scan_inputs [get_ports {in_data[0] in_data[1] in_data[2] in_data[3] in_data[4] in_data[5] in_data[6] in_data[7]}]
set_input_delay -clock core_clk -max 2.0 -add_delay $scan_inputs
set_input_delay -clock core_clk -min 2.0 -add_delay $scan_inputs

# The test mode pin is static through a whole test session and only selects
# clocks, resets and the scan outputs.
set_false_path -from [get_ports test_mode]
