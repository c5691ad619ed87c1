# ============================================================================
# flow.sdc - revision C, synthesis and layout in all modes
# ============================================================================

set sdc_dir [file join [file dirname [info script]] ..]

source $sdc_dir/clocks_func.sdc

# Clocks meet only at the test clock muxes, as in the base flow constraints
set_clock_groups -logically_exclusive -group core_clk -group port_clk -group ring_clk

source $sdc_dir/common.sdc
source [file join [file dirname [info script]] reset_test.sdc]
source $sdc_dir/port_bus.sdc
source $sdc_dir/ring.sdc

# Reset removal at every register, as the scan modes time it
set_input_delay -clock core_clk -min 2.0 [get_ports rst_n]

# Scan enable
set_input_delay -clock core_clk -max 2.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 2.0 [get_ports scan_en]

# Scan inputs, for hold at the first register of each chain
set scan_inputs [get_ports {in_data[0] in_data[1] in_data[2] in_data[3] in_data[4] in_data[5] in_data[6] in_data[7]}]
set_input_delay -clock core_clk -max 2.0 -add_delay $scan_inputs
set_input_delay -clock core_clk -min 2.0 -add_delay $scan_inputs

set_false_path -from [get_ports test_mode]

source $sdc_dir/revb/spare_gates.sdc
