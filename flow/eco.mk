# ============================================================================
# eco.mk - release 1.1 functional ECO on the release 1.0 layout
# ============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_CONFIG     := signoff/cachalot_eco1.toml
ECO_PATCHES    := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_BENCH_SRC  := $(BENCH_FILES)

.PHONY: eco-src eco-synth eco-gds eco-bench eco-mutants eco-coverage eco-own-checks eco-check-floorplan eco-extra-drc

eco-src:    $(ECO_SRC)/design.json
eco-synth:  $(ECO_SYNTH_DIR)/cachalot_chip.v

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release 1.0 sources stay as they are. The patches under eco/ are
# applied to a copy, and the copy's design.json names the copied files.
$(BUILD)/stamps/eco_src.sha: $(ECO_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json flow/eco_sources.py FORCE
	$(content_stamp)

# $(1) is the copy's folder, $(2) options of eco_sources.py, $(3) the
# patches if not those of release 1.1
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(or $(3),$(ECO_PATCHES)); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	$(PYTHON) flow/eco_sources.py $(1) $(2)
endef

$(ECO_SRC)/design.json: $(BUILD)/stamps/eco_src.sha
	$(call patched_sources,$(ECO_SRC))

ECO_RTL_FILES = $(shell test -f $(ECO_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
$(ECO_SYNTH_DIR)/cachalot_chip.v: $(ECO_SRC)/design.json $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(ECO_SYNTH_DIR) constraints/func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@grep -i "cells" $(ECO_SYNTH_DIR)/synth.log | tail -3

# ----------------------------------------------------------------------------
# Function checks of the patched copy
# ----------------------------------------------------------------------------
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF_EXE) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco_function

eco-mutants: $(ECO_SRC)/design.json
	$(SIGNOFF_EXE) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/eco_mutants

eco-coverage: $(ECO_SRC)/design.json
	$(SIGNOFF_EXE) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/eco_coverage

# ----------------------------------------------------------------------------
# GDS and sign-off database of the ECO layout, as for release 1.0
# ----------------------------------------------------------------------------
ECO_GDS := $(ECO_FLOW_DIR)/$(GDS_TOP).gds

eco-gds: $(ECO_GDS) $(ECO_FLOW_DIR)/6_final_db.odb

# The fill keeps clear of the clock trees and the reset distribution, whose
# margins its capacitance used up on release 1.0 (runs/fill-timing-01.rst).
# $(1) is the layout's folder
# $(2) is an optional settings file of a speed grade
define fill_keepout
	FLOW_SETTINGS=$(if $(2),$(abspath $(2))) $(if $(2),$(GRADE_ENV)) KEEPOUT_DB=$(abspath $(1))/6_final_db.odb KEEPOUT_SPEF=$(abspath $(1))/6_final.spef \
	KEEPOUT_SDC=$(abspath $(or $(3),constraints/capture.sdc)) KEEPOUT_FILE=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash -threads 4 flow/fill_keepout.tcl > $(1)/fill_keepout.log 2>&1 || \
	  (tail -5 $(1)/fill_keepout.log; exit 1)
	@tail -1 $(1)/fill_keepout.log
endef

# $(2) holds further options of the fill script
define gds_with_keepout
	$(LAYOUT_EDITOR) -zz -r flow/gds_merge.py -rd layout_def=$(abspath $(1))/6_final.def \
	  -rd top=$(GDS_TOP) -rd output=$(abspath $(1))/6_merged.gds > $(1)/6_gds.log 2>&1
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' \
	  $(1)/6_final.def) && set -- $$die && \
	$(KIT_KLAYOUT) $(LAYOUT_EDITOR) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$1 -rd height=$$2 \
	  -rd input=$(abspath $(1))/6_merged.gds -rd output=$(abspath $(1))/6_sealed.gds \
	  >> $(1)/6_gds.log 2>&1
	$(LAYOUT_EDITOR) -zz -r flow/metal_fill.py -rd input=$(abspath $(1))/6_sealed.gds \
	  -rd keepout=$(abspath $(1))/fill_keepout.txt $(2) -rd output=$(abspath $@) >> $(1)/6_gds.log 2>&1
	@grep metal_fill $(1)/6_gds.log
	$(LAYOUT_EDITOR) -zz -r flow/fill_density.py -rd input=$(abspath $@) \
	  -rd output=$(abspath $(1))/6_fill_density.rpt >> $(1)/6_gds.log 2>&1
	@grep -v "^(" $(1)/6_fill_density.rpt
endef

$(ECO_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(ECO_FLOW_DIR)/6_final_db.odb $(BUILD)/stamps/sdc.sha
	$(call fill_keepout,$(ECO_FLOW_DIR))

$(ECO_GDS): $(FLOW_STAMPS)/gds.sha $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(ECO_FLOW_DIR))

$(ECO_FLOW_DIR)/6_final_db.odb: $(ECO_FLOW_DIR)/6_final.odb flow/export_db.tcl
	EXPORT_DEF=$(abspath $(ECO_FLOW_DIR))/6_final.def EXPORT_DB=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash flow/export_db.tcl > $(ECO_FLOW_DIR)/6_final_db.log 2>&1 || \
	  (tail -20 $(ECO_FLOW_DIR)/6_final_db.log; exit 1)

# ----------------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------------
# The scan chains are those of release 1.0, so the chain check reads the 1.0
# stitching log beside the ECO netlist. The layout files are given as old to
# the inner make, which must never rebuild them through the 1.0 stages.
ECO_OWN_FLAGS = FLOW_DIR=$(ECO_FLOW_DIR) OWN_DIR=$(ECO_DIR)/own_checks \
                IR_DIR=$(BUILD)/signoff/cachalot_eco1/ir \
                -o $(ECO_FLOW_DIR)/6_final.odb -o $(ECO_FLOW_DIR)/3_detail_place.odb

eco-own-checks: $(ECO_FLOW_DIR)/6_final.odb
	cp $(FLOW_DIR)/3_scan.log $(ECO_FLOW_DIR)/3_scan.log
	$(MAKE) $(ECO_OWN_FLAGS) own-checks

eco-check-floorplan: $(ECO_FLOW_DIR)/6_final.odb
	$(PYTHON) flow/check_floorplan.py \
	  --global-place $(FLOW_DIR)/3_global_place.def \
	  --placed $(FLOW_DIR)/3_detail_place.def \
	  --pinout $(PINOUT_DOC) --final $(ECO_FLOW_DIR)/6_final.def

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the ECO's GDS, in a run of their own
# ----------------------------------------------------------------------------
eco-extra-drc: $(ECO_GDS) $(ECO_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run signoff/cachalot_eco1_extra.toml -j $(SIGNOFF_JOBS) --only drc --out $(BUILD)/signoff/cachalot_eco1_extra
