# ============================================================================
# settings_125mhz.tcl - layout settings of the 125 MHz speed grade
# ============================================================================

# Each entry replaces release 1.0's default in the stage that reads it.
