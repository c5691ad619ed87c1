# ============================================================================
# handoff_spef.tcl - parasitics of the final layout at one corner
# ============================================================================

# The database is the one that the sign-off reads, extracted with the flow's
# rules and the cut resistances of the technology LEF, as the sign-off does.
# The slow and fast corners take the sign-off's RC corners, whose coupling
# and ground capacitances lie 12% above and below the nominal ones.
set corner       $::env(HANDOFF_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

read_db $::env(FLOW_BUILD_DIR)/6_final_db.odb

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $::env(HANDOFF_DIR)/cachalot_chip_$corner.spef
