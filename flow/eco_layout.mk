# ============================================================================
# eco_layout.mk - release 1.1 patch of the routed release 1.0 layout
# ============================================================================

KIT_LIBRARIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
ECO_LIBERTY   := $(KIT_LIBRARIES)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_LIBRARIES)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach macro,$(ECO_MACROS),$(KIT_LIBRARIES)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The stage reads the release database in its own folder and writes only
# into the ECO folder.
ECO_RUN = FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) \
          FLOW_NETLIST=$(abspath $(ECO_SYNTH_DIR))/cachalot_chip.v \
          FLOW_SDC=$(abspath $(FLOW_SDC)) \
          ECO_BUILD_DIR=$(abspath $(ECO_FLOW_DIR)) \
          ECO_PATCH=$(abspath $(ECO_FLOW_DIR))/patch.tcl \
          PNR_THREADS=$(PNR_THREADS) \
          $(PNR_CMD) -no_splash

.PHONY: eco-patch

eco-patch:  $(ECO_FLOW_DIR)/patch.tcl
eco-layout: $(ECO_FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Content stamps of the ECO scripts
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/eco_cones.sha: flow/eco_cones.py FORCE
	$(content_stamp)

$(FLOW_STAMPS)/eco_patch.sha: flow/eco_patch.tcl $(FINISH_COMMON) FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Patch: changed cones of the two syntheses, mapped onto the release layout
# ----------------------------------------------------------------------------
$(ECO_FLOW_DIR)/patch.tcl: $(FLOW_STAMPS)/eco_cones.sha $(SYNTH_DIR)/cachalot_chip.v \
                           $(ECO_SYNTH_DIR)/cachalot_chip.v $(FLOW_DIR)/6_final.odb
	@mkdir -p $(ECO_FLOW_DIR)
	$(PYTHON) flow/eco_cones.py --old $(SYNTH_DIR)/cachalot_chip.v --new $(ECO_SYNTH_DIR)/cachalot_chip.v \
	  --layout $(FLOW_DIR)/6_final.v --liberty $(word 1,$(ECO_LIBERTY)) --signal u_core.u_reg_ring.bist_start_q \
	  --patch-tcl $@.new --report $(ECO_FLOW_DIR)/patch.rpt > $(ECO_FLOW_DIR)/patch.log 2>&1 || \
	  (tail -20 $(ECO_FLOW_DIR)/patch.log; exit 1)
	mv $@.new $@
	@head -20 $(ECO_FLOW_DIR)/patch.rpt

# ----------------------------------------------------------------------------
# Layout stage: patch, placement, incremental route, fill and final views
# ----------------------------------------------------------------------------
$(ECO_FLOW_DIR)/6_final.odb: $(FLOW_STAMPS)/eco_patch.sha $(FLOW_STAMPS)/flow_sdc.sha \
                             $(ECO_FLOW_DIR)/patch.tcl $(FLOW_DIR)/6_final.odb
	$(ECO_RUN) -log $(ECO_FLOW_DIR)/6_final.log flow/eco_patch.tcl > /dev/null || \
	  (tail -20 $(ECO_FLOW_DIR)/6_final.log; exit 1)
	@cat $(ECO_FLOW_DIR)/eco_change.rpt
