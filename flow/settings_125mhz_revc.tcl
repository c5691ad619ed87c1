# ============================================================================
# settings_125mhz_revc.tcl - layout settings of revision C
# ============================================================================

# Revision B's settings, with the readers of the revision ties held beside
# their pairs until the detailed placement, and the SRAM clock pins hung on
# the built tree. Each entry replaces release 1.0's default in the stage that
# reads it.

# All stages: repairs timed on signal wires of 1.6 times the capacitance
dict set ::flow_settings repair_wire_cap_scale     1.6

# Floorplan: SRAM read-data registers in the rows in front of their pins
dict set ::flow_settings read_registers_at_pins    1
dict set ::flow_settings read_register_rows        4

# Floorplan: spare groups on a lattice of 93 um reach, 2 um under the base's,
# so that every cell lies within 107 um of each kind. The corridor along the
# clock trunk comes from the clock stage's own route.
dict set ::flow_settings spare_cells               1
dict set ::flow_settings spare_scheme              revb
dict set ::flow_settings spare_step_um             30.0
dict set ::flow_settings spare_reach_um            93.0
dict set ::flow_settings clock_trunk_corridor_um   15.0

# Placement: planned buffer trees for the domain resets
dict set ::flow_settings reset_tree                1

# Placement: each revision tie pair at the cell that reads its bit
dict set ::flow_settings revision_pairs_at_readers 1
dict set ::flow_settings revision_readers_held     1

# Clock tree: SRAM clock pins ahead of the registers, by a drive 4 tap
# buffer for each macro on a net of the built tree within 300 um rather than
# as skew, and leaf clusters driven by drive 2 buffers, for clock power
dict set ::flow_settings sram_clock_advance_ns     0.20
dict set ::flow_settings sram_clock_taps           1
dict set ::flow_settings sram_clock_tap_reach_um   300.0
dict set ::flow_settings sram_clock_tap_buffer     sg13g2_buf_4
dict set ::flow_settings cts_leaf_buffer           sg13g2_buf_2

# GDS: fill kept clear of the functional setup paths under 1.0 ns
dict set ::flow_settings fill_keepout_mode         func
dict set ::flow_settings fill_keepout_slack_ns     1.0
