# ============================================================================
# settings_125mhz.tcl - layout settings of the 125 MHz speed grade
# ============================================================================

# Each entry replaces release 1.0's default in the stage that reads it.

# All stages: repairs timed on signal wires of 1.6 times the capacitance
dict set ::flow_settings repair_wire_cap_scale  1.6

# Floorplan: SRAM read-data registers in the rows in front of their pins
dict set ::flow_settings read_registers_at_pins 1
dict set ::flow_settings read_register_rows     4

# Placement: planned buffer trees for the domain resets
dict set ::flow_settings reset_tree             1

# Clock tree: SRAM clock pins ahead of the registers
dict set ::flow_settings sram_clock_advance_ns  0.20

# GDS: fill kept clear of the functional setup paths under 1.0 ns
dict set ::flow_settings fill_keepout_mode      func
dict set ::flow_settings fill_keepout_slack_ns  1.0
