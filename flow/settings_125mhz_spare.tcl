# ============================================================================
# settings_125mhz_spare.tcl - layout settings of the 125 MHz spare-cell base
# ============================================================================

# The 125 MHz grade's settings, then the base's own. Each entry replaces
# release 1.0's default in the stage that reads it.

# All stages: repairs timed on signal wires of 1.6 times the capacitance
dict set ::flow_settings repair_wire_cap_scale    1.6

# Floorplan: SRAM read-data registers in the rows in front of their pins
dict set ::flow_settings read_registers_at_pins   1
dict set ::flow_settings read_register_rows       4

# Floorplan: spare-cell groups within reach of every row
dict set ::flow_settings spare_cells              1
dict set ::flow_settings spare_step_um            30.0
dict set ::flow_settings spare_reach_um           95.0
dict set ::flow_settings spare_trunk_clearance_um 15.0

# Placement: planned buffer trees for the domain resets
dict set ::flow_settings reset_tree               1

# Placement: revision tie pairs side by side near their readers
dict set ::flow_settings revision_pairs           1

# Clock tree: SRAM clock pins ahead of the registers
dict set ::flow_settings sram_clock_advance_ns    0.20

# GDS: fill kept clear of the functional setup paths under 1.0 ns
dict set ::flow_settings fill_keepout_mode        func
dict set ::flow_settings fill_keepout_slack_ns    1.0
