# ============================================================================
# settings_125mhz.tcl - layout settings of the 125 MHz speed grade
# ============================================================================

# Each entry replaces release 1.0's default in the stage that reads it.

# Clock tree
dict set ::flow_settings sram_clock_advance_ns 0.30
