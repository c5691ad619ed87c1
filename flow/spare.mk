# ============================================================================
# spare.mk - 125 MHz base with spare cells and revision ties
# ============================================================================

SPARE_DIR       := $(BUILD)/spare
SPARE_SRC       := $(SPARE_DIR)/src
SPARE_SYNTH_DIR := $(SPARE_DIR)/synth
SPARE_FLOW_DIR  := $(SPARE_DIR)/flow
SPARE_STAMPS    := $(SPARE_DIR)/stamps
SPARE_OWN_DIR   := $(SPARE_DIR)/own_checks
SPARE_NETLIST   := $(SPARE_SYNTH_DIR)/cachalot_chip.v
SPARE_GDS       := $(SPARE_FLOW_DIR)/$(GDS_TOP).gds
SPARE_CONFIG    := signoff/cachalot_125mhz_spare.toml
SPARE_SETTINGS  := flow/settings_125mhz_spare.tcl
SPARE_PATCHES   := $(ECO_PATCHES) eco/revision.patch

.PHONY: spare-src spare-synth spare-place spare-flow-checks spare-equiv spare-early spare-check-floorplan \
        spare-check spare-layout spare-gds spare-bench spare-mutants spare-coverage spare-own-checks \
        spare-fill-timing spare-map spare-extra-drc

spare-src:   $(SPARE_SRC)/design.json
spare-synth: $(SPARE_NETLIST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(SPARE_STAMPS)/clock.sha: FORCE
	$(call value_stamp,$(GRADE_ENV))

$(SPARE_STAMPS)/tree.sha: FORCE
	$(call value_stamp,$(GRADE_CTS_TOOL_ARGS))

$(SPARE_STAMPS)/flow_sdc.sha: $(SPARE_STAMPS)/clock.sha
$(SPARE_STAMPS)/cts.sha: $(SPARE_STAMPS)/tree.sha

$(SPARE_STAMPS)/src.sha: $(SPARE_STAMPS)/clock.sha $(SPARE_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json \
                         flow/eco_sources.py FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Sources: release 1.1's with the revision ties and the grade's core clock
# ----------------------------------------------------------------------------
$(SPARE_SRC)/design.json: $(SPARE_STAMPS)/src.sha
	$(call patched_sources,$(SPARE_SRC),--clock core_clk=$(GRADE_PERIOD_NS),$(SPARE_PATCHES))

SPARE_RTL_FILES = $(shell test -f $(SPARE_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(SPARE_SRC)/design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------
$(SPARE_NETLIST): $(SPARE_SRC)/design.json $(SPARE_STAMPS)/clock.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(SPARE_SYNTH_DIR)
	$(GRADE_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(SPARE_SYNTH_DIR) constraints/func.sdc $(SPARE_RTL_FILES) \
	  > $(SPARE_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SPARE_SYNTH_DIR)/synth.log; exit 1)
	@grep -i "cells" $(SPARE_SYNTH_DIR)/synth.log | tail -3

# ----------------------------------------------------------------------------
# Layout stages, by the stages of flow.mk and finish.mk in an inner make
# ----------------------------------------------------------------------------
SPARE_MAKE = $(GRADE_ENV) $(MAKE) FLOW_DIR=$(SPARE_FLOW_DIR) FLOW_NETLIST=$(SPARE_NETLIST) \
             FLOW_STAMPS=$(SPARE_STAMPS) FLOW_SETTINGS=$(SPARE_SETTINGS) \
             CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)" -o $(SPARE_NETLIST)

spare-place: $(SPARE_NETLIST)
	$(SPARE_MAKE) place

spare-flow-checks: $(SPARE_NETLIST)
	$(SPARE_MAKE) flow-checks

spare-check-floorplan: $(SPARE_NETLIST)
	$(SPARE_MAKE) check-floorplan
	$(MAKE) spare-check

# Spare groups and revision ties of the placed layout, or of the final one,
# against the revision that the base's RTL states. The check must also be
# seen to reject the grade's placed layout, which has no spares, and damaged
# copies.
SPARE_CHECK_DEF ?= $(SPARE_FLOW_DIR)/3_detail_place.def

spare-check: $(SPARE_SRC)/design.json
	$(PYTHON) flow/spare_check.py --def $(SPARE_CHECK_DEF) --rtl $(SPARE_SRC)/rtl/reg_ring.sv
	SPARE_DEF=$(SPARE_CHECK_DEF) SPARE_RTL=$(SPARE_SRC)/rtl/reg_ring.sv PYTHON=$(PYTHON) \
	  PLAIN_DEF=$(GRADE_FLOW_DIR)/3_detail_place.def tests/spare_check_bad.sh

ifneq ($(FLOW_DIR),$(SPARE_FLOW_DIR))

spare-layout: $(SPARE_FLOW_DIR)/6_final.odb
spare-gds:    $(SPARE_GDS) $(SPARE_FLOW_DIR)/6_final_db.odb

$(SPARE_FLOW_DIR)/6_final.odb: $(SPARE_NETLIST) FORCE
	$(SPARE_MAKE) $@

$(SPARE_FLOW_DIR)/6_final_db.odb: $(SPARE_FLOW_DIR)/6_final.odb FORCE
	$(SPARE_MAKE) $@

$(SPARE_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(SPARE_SETTINGS) $(SPARE_FLOW_DIR)/6_final_db.odb \
                                    $(BUILD)/stamps/sdc.sha
	$(call fill_keepout,$(SPARE_FLOW_DIR),$(SPARE_SETTINGS))

$(SPARE_GDS): $(FLOW_STAMPS)/gds.sha $(SPARE_FLOW_DIR)/6_final.odb $(SPARE_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(SPARE_FLOW_DIR),-rd keepout_top=1)

endif

# ----------------------------------------------------------------------------
# Equivalence and early sign-off of the placed design
# ----------------------------------------------------------------------------
spare-equiv: spare-place
	@test -n "$(EQUIV_FLOW_CMD)" || (echo "$@: EQUIV_FLOW_CMD is not set in tools/tools.mk"; exit 1)
	$(EQUIV_FLOW_CMD) $(SPARE_DIR) flow/3_detail_place.v $(EQUIV_THREADS) $(EQUIV_WALL_S)

spare-early: spare-place
	$(SIGNOFF_EXE) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --early $(SPARE_FLOW_DIR)/3_detail_place.def \
	  --out $(BUILD)/signoff/spare_early

# ----------------------------------------------------------------------------
# Function checks of the patched copy at the grade's period
# ----------------------------------------------------------------------------
spare-bench: $(SPARE_SRC)/design.json
	$(SIGNOFF_EXE) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/spare_function

spare-mutants: $(SPARE_SRC)/design.json
	$(SIGNOFF_EXE) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/spare_mutants

spare-coverage: $(SPARE_SRC)/design.json
	$(SIGNOFF_EXE) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/spare_coverage

# ----------------------------------------------------------------------------
# Own checks of the base's layout
# ----------------------------------------------------------------------------
spare-own-checks: $(SPARE_FLOW_DIR)/6_final.odb
	$(SPARE_MAKE) OWN_DIR=$(SPARE_OWN_DIR) IR_DIR=$(BUILD)/signoff/cachalot_125mhz_spare/ir \
	  SCAN_SPARES="spare_*" own-checks reset-report
	$(MAKE) SPARE_CHECK_DEF=$(SPARE_FLOW_DIR)/6_final.def spare-check

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the base's GDS, in a run of their own
# ----------------------------------------------------------------------------
spare-extra-drc: $(SPARE_GDS) $(SPARE_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run signoff/cachalot_125mhz_spare_extra.toml -j $(SIGNOFF_JOBS) --only drc \
	  --out $(BUILD)/signoff/cachalot_125mhz_spare_extra

# ----------------------------------------------------------------------------
# Spare-cell map and the layout picture with the groups marked
# ----------------------------------------------------------------------------
spare-map: $(SPARE_GDS)
	$(PYTHON) flow/spare_map.py --def $(SPARE_FLOW_DIR)/6_final.def --map $(SPARE_FLOW_DIR)/spare_map.txt \
	  --boxes $(SPARE_FLOW_DIR)/spare_groups.txt
	$(LAYOUT_EDITOR) -zz -r flow/gds_image.py -rd input=$(abspath $(SPARE_GDS)) \
	  -rd markers=$(abspath $(SPARE_FLOW_DIR))/spare_groups.txt -rd output=$(abspath $(SPARE_FLOW_DIR))/layout_spare.png

# ----------------------------------------------------------------------------
# Every endpoint timed with the drawn fill of the base's GDS
# ----------------------------------------------------------------------------
spare-fill-timing: $(SPARE_GDS) $(SPARE_FLOW_DIR)/6_final_db.odb
	$(SPARE_MAKE) -j2 FILL_TIMING_SCOPE=design FILL_TIMING_DIR=$(SPARE_DIR)/fill_timing \
	  FILL_TIMING_REPORT=$(SPARE_DIR)/fill_timing.rpt FILL_TIMING_GDS=$(SPARE_GDS) fill-timing
