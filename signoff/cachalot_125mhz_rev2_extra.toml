# ============================================================================
# cachalot_125mhz_rev2_extra.toml - the kit's extra DRC rules on rev2
# ============================================================================

include = "signoff/cachalot_125mhz.limits.toml"
design  = "build/rev2/src/design.json"

# Run with --only drc. The whole sign-off of revision 0x02 leaves these
# rules out, as at a release of over 10,000 cells, since they take about an
# hour on one core at this die size.
[files]
synth = "build/rev2/synth/cachalot_chip.v"
odb   = "build/rev2/flow/6_final_db.odb"
gds   = "build/rev2/flow/cachalot_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
