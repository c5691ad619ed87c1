# ============================================================================
# finish.mk - clock tree, routing and final layout stages
# ============================================================================

LAYOUT_EDITOR ?= klayout
GDS_TOP       ?= cachalot_chip
KIT_SCRIPTS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT   := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

FINISH_COMMON := flow/setup.tcl flow/scan.tcl flow/corners.tcl flow/reports.tcl $(FLOW_SETTINGS) $(FLOW_EXTRA_SCRIPTS)

.PHONY: cts route eco final gds

cts:   $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco:   $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds:   $(FLOW_DIR)/$(GDS_TOP).gds

# ----------------------------------------------------------------------------
# Content stamps of the stages' scripts
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/cts.sha: flow/cts.tcl flow/clock_trunk.tcl flow/sram_clock_taps.tcl $(FINISH_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/route.sha: flow/route.tcl $(FINISH_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/eco.sha: flow/eco.tcl $(FINISH_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/finish.sha: flow/finish.tcl $(FINISH_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/gds.sha: flow/gds_merge.py flow/metal_fill.py flow/fill_density.py FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Stages, each from the database of the one before
# ----------------------------------------------------------------------------
$(FLOW_DIR)/4_cts.odb: $(FLOW_STAMPS)/cts.sha $(FLOW_DIR)/3_detail_place.odb
	$(call run_stage,4_cts,flow/cts.tcl)
	@cat $(FLOW_DIR)/4_cts.clock $(FLOW_DIR)/4_cts.timing

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_STAMPS)/route.sha $(FLOW_DIR)/4_cts.odb
	ROUTE_STEP=global_route $(call run_stage,5_1_global_route,flow/route.tcl)
	@cat $(FLOW_DIR)/5_1_global_route_repaired.timing

$(FLOW_DIR)/5_route.odb: $(FLOW_STAMPS)/route.sha $(FLOW_DIR)/5_1_global_route.odb
	ROUTE_STEP=detailed_route $(call run_stage,5_route,flow/route.tcl)
	@cat $(FLOW_DIR)/5_route.clock $(FLOW_DIR)/5_route.timing

# Hold repair on the extracted routes, which the router's layer choice can
# make faster than the global routes that the earlier repair timed
$(FLOW_DIR)/5_2_eco.odb: $(FLOW_STAMPS)/eco.sha $(FLOW_DIR)/5_route.odb
	$(call run_stage,5_2_eco,flow/eco.tcl)
	@cat $(FLOW_DIR)/5_2_eco.timing

$(FLOW_DIR)/6_final.odb: $(FLOW_STAMPS)/finish.sha $(FLOW_DIR)/5_2_eco.odb
	$(call run_stage,6_final,flow/finish.tcl)
	@cat $(FLOW_DIR)/6_final.clock $(FLOW_DIR)/6_final.timing

# ----------------------------------------------------------------------------
# GDS: the cells' layouts, then the seal ring around the die, then fill
# ----------------------------------------------------------------------------
# The seal ring spans the die, whose size is read from the final DEF.
$(FLOW_DIR)/$(GDS_TOP).gds: $(FLOW_STAMPS)/gds.sha $(FLOW_DIR)/6_final.odb
	$(LAYOUT_EDITOR) -zz -r flow/gds_merge.py -rd layout_def=$(abspath $(FLOW_DIR))/6_final.def \
	  -rd top=$(GDS_TOP) -rd output=$(abspath $(FLOW_DIR))/6_merged.gds > $(FLOW_DIR)/6_gds.log 2>&1
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' \
	  $(FLOW_DIR)/6_final.def) && set -- $$die && \
	$(KIT_KLAYOUT) $(LAYOUT_EDITOR) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$1 -rd height=$$2 \
	  -rd input=$(abspath $(FLOW_DIR))/6_merged.gds -rd output=$(abspath $(FLOW_DIR))/6_sealed.gds \
	  >> $(FLOW_DIR)/6_gds.log 2>&1
	$(LAYOUT_EDITOR) -zz -r flow/metal_fill.py -rd input=$(abspath $(FLOW_DIR))/6_sealed.gds \
	  -rd output=$(abspath $@) >> $(FLOW_DIR)/6_gds.log 2>&1
	@grep metal_fill $(FLOW_DIR)/6_gds.log
	$(LAYOUT_EDITOR) -zz -r flow/fill_density.py -rd input=$(abspath $@) \
	  -rd output=$(abspath $(FLOW_DIR))/6_fill_density.rpt >> $(FLOW_DIR)/6_gds.log 2>&1
	@grep -v "^(" $(FLOW_DIR)/6_fill_density.rpt
