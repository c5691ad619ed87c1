# ============================================================================
# cachalot_125mhz_revc_extra.toml - the kit's extra DRC rules on revision C
# ============================================================================

include = "signoff/cachalot_125mhz.limits.toml"
design  = "build/revc/src/design.json"

# Run with --only drc. The whole sign-off of revision C leaves these
# rules out, as at a release of over 10,000 cells, since they take about an
# hour on one core at this die size.
[files]
synth = "build/revc/synth/cachalot_chip.v"
odb   = "build/revc/flow/6_final_db.odb"
gds   = "build/revc/flow/cachalot_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
