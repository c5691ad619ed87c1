# ============================================================================
# revb.mk - revision B, an all-layer revision of the 125 MHz part
# ============================================================================
# Revision B is a new layout from the synthesis of rev2's RTL, with the
# revision value 0x10, and spares on the scan chains behind clock gates.

REVB_DIR        := $(BUILD)/revb
REVB_SRC        := $(REVB_DIR)/src
REVB_SYNTH_DIR  := $(REVB_DIR)/synth
REVB_FLOW_DIR   := $(REVB_DIR)/flow
REVB_STAMPS     := $(REVB_DIR)/stamps
REVB_OWN_DIR    := $(REVB_DIR)/own_checks
REVB_NETLIST    := $(REVB_SYNTH_DIR)/cachalot_chip.v
REVB_GDS        := $(REVB_FLOW_DIR)/$(GDS_TOP).gds
REVB_CONFIG     := signoff/cachalot_125mhz_revb.toml
REVB_SETTINGS   := flow/settings_125mhz_revb.tcl
REVB_SDC        := constraints/revb/flow.sdc
REVB_SCRIPTS    := flow/spare_groups.tcl flow/clock_trunk.tcl
REVB_PATCHES    := $(SPARE_PATCHES) eco/rev2_rtl.patch eco/rev2_cases.patch eco/revb_revision.patch eco/revb_id.patch

.PHONY: revb-src revb-synth revb-place revb-flow-checks revb-equiv revb-early revb-check-floorplan \
        revb-check revb-spare-clocks revb-layout revb-gds revb-bench revb-mutants revb-coverage \
        revb-frame-count revb-own-checks revb-fill-timing revb-map revb-extra-drc

revb-src:   $(REVB_SRC)/design.json
revb-synth: $(REVB_NETLIST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(REVB_STAMPS)/clock.sha: FORCE
	$(call value_stamp,$(GRADE_ENV))

$(REVB_STAMPS)/tree.sha: FORCE
	$(call value_stamp,$(GRADE_CTS_TOOL_ARGS))

$(REVB_STAMPS)/flow_sdc.sha: $(REVB_STAMPS)/clock.sha $(wildcard constraints/revb/*.sdc)
$(REVB_STAMPS)/cts.sha: $(REVB_STAMPS)/tree.sha

$(REVB_STAMPS)/src.sha: $(REVB_STAMPS)/clock.sha $(REVB_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json \
                        flow/eco_sources.py FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Sources: rev2's with the revision of revision B, at the grade's clock
# ----------------------------------------------------------------------------
$(REVB_SRC)/design.json: $(REVB_STAMPS)/src.sha
	$(call patched_sources,$(REVB_SRC),--clock core_clk=$(GRADE_PERIOD_NS),$(REVB_PATCHES))

REVB_RTL_FILES = $(shell test -f $(REVB_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(REVB_SRC)/design.json"))["files"]))')

$(REVB_NETLIST): $(REVB_SRC)/design.json $(REVB_STAMPS)/clock.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(REVB_SYNTH_DIR)
	$(GRADE_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(REVB_SYNTH_DIR) constraints/func.sdc $(REVB_RTL_FILES) \
	  > $(REVB_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(REVB_SYNTH_DIR)/synth.log; exit 1)
	@grep -i "cells" $(REVB_SYNTH_DIR)/synth.log | tail -3

# ----------------------------------------------------------------------------
# Layout stages, by the stages of flow.mk and finish.mk in an inner make
# ----------------------------------------------------------------------------
REVB_MAKE = $(GRADE_ENV) $(MAKE) FLOW_DIR=$(REVB_FLOW_DIR) FLOW_NETLIST=$(REVB_NETLIST) \
            FLOW_STAMPS=$(REVB_STAMPS) FLOW_SETTINGS=$(REVB_SETTINGS) FLOW_SDC=$(REVB_SDC) \
            FLOW_EXTRA_SCRIPTS="$(REVB_SCRIPTS)" CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)" -o $(REVB_NETLIST)

revb-place: $(REVB_NETLIST)
	$(REVB_MAKE) place

revb-flow-checks: $(REVB_NETLIST)
	$(REVB_MAKE) flow-checks

revb-check-floorplan: $(REVB_NETLIST)
	$(REVB_MAKE) check-floorplan

ifneq ($(FLOW_DIR),$(REVB_FLOW_DIR))

revb-layout: $(REVB_FLOW_DIR)/6_final.odb
revb-gds:    $(REVB_GDS) $(REVB_FLOW_DIR)/6_final_db.odb

$(REVB_FLOW_DIR)/6_final.odb: $(REVB_NETLIST) FORCE
	$(REVB_MAKE) $@

$(REVB_FLOW_DIR)/6_final_db.odb: $(REVB_FLOW_DIR)/6_final.odb FORCE
	$(REVB_MAKE) $@

$(REVB_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(REVB_SETTINGS) $(REVB_FLOW_DIR)/6_final_db.odb \
                                   $(BUILD)/stamps/sdc.sha $(wildcard constraints/revb/*.sdc)
	$(call fill_keepout,$(REVB_FLOW_DIR),$(REVB_SETTINGS),constraints/revb/capture.sdc)

$(REVB_GDS): $(FLOW_STAMPS)/gds.sha $(REVB_FLOW_DIR)/6_final.odb $(REVB_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(REVB_FLOW_DIR),-rd keepout_top=1)

endif

# ----------------------------------------------------------------------------
# Equivalence and early sign-off of the placed design
# ----------------------------------------------------------------------------
revb-equiv: revb-place
	@test -n "$(EQUIV_FLOW_CMD)" || (echo "$@: EQUIV_FLOW_CMD is not set in tools/tools.mk"; exit 1)
	$(EQUIV_FLOW_CMD) $(REVB_DIR) flow/3_detail_place.v $(EQUIV_THREADS) $(EQUIV_WALL_S)

revb-early: revb-place
	$(SIGNOFF_EXE) run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) --early $(REVB_FLOW_DIR)/3_detail_place.def \
	  --out $(BUILD)/signoff/revb_early

# ----------------------------------------------------------------------------
# Spare groups, gates, chains and revision ties
# ----------------------------------------------------------------------------
# The spare check of the placed layout, or of the final one, with the rules
# of revision B's scheme, seen to fail on damaged copies.
REVB_CHECK_DEF ?= $(REVB_FLOW_DIR)/3_detail_place.def

revb-check: $(REVB_SRC)/design.json
	$(PYTHON) flow/spare_check.py --scheme revb --def $(REVB_CHECK_DEF) --rtl $(REVB_SRC)/rtl/reg_ring.sv
	SPARE_DEF=$(REVB_CHECK_DEF) SPARE_RTL=$(REVB_SRC)/rtl/reg_ring.sv PYTHON=$(PYTHON) \
	  tests/spare_check_revb_bad.sh

# A core_clk arrival on every spare flop's clock pin in all four modes, and
# none in a mode read without the spare gates' constraint
REVB_CLOCK_ODB ?= $(REVB_FLOW_DIR)/3_detail_place.odb

revb-spare-clocks: revb-place
	@mkdir -p $(REVB_DIR)/spare_clocks
	@status=0; \
	for mode in func shift mbist capture; do \
	  $(GRADE_ENV) SPARE_CLOCK_ODB=$(abspath $(REVB_CLOCK_ODB)) SPARE_CLOCK_SDC=$(abspath constraints/revb/$$mode.sdc) \
	    SPARE_CLOCK_REPORT=$(abspath $(REVB_DIR))/spare_clocks/$$mode.rpt FLOW_BUILD_DIR=$(abspath $(REVB_FLOW_DIR)) \
	    FLOW_SETTINGS=$(abspath $(REVB_SETTINGS)) PNR_THREADS=$(PNR_THREADS) \
	    $(PNR_CMD) -no_splash -log $(REVB_DIR)/spare_clocks/$$mode.log flow/spare_clocks.tcl > /dev/null || status=1; \
	  tail -1 $(REVB_DIR)/spare_clocks/$$mode.rpt; \
	done; \
	$(GRADE_ENV) SPARE_CLOCK_ODB=$(abspath $(REVB_CLOCK_ODB)) SPARE_CLOCK_SDC=$(abspath constraints/func.sdc) \
	  SPARE_CLOCK_REPORT=$(abspath $(REVB_DIR))/spare_clocks/func_without.rpt FLOW_BUILD_DIR=$(abspath $(REVB_FLOW_DIR)) \
	  FLOW_SETTINGS=$(abspath $(REVB_SETTINGS)) PNR_THREADS=$(PNR_THREADS) \
	  $(PNR_CMD) -no_splash -log $(REVB_DIR)/spare_clocks/func_without.log flow/spare_clocks.tcl > /dev/null \
	  && { echo "revb-spare-clocks: the spare flops were clocked without the spare gates' constraint"; status=1; } \
	  || echo "ok: without the spare gates' constraint: $$(tail -1 $(REVB_DIR)/spare_clocks/func_without.rpt)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Function checks of revision B's sources at the grade's period
# ----------------------------------------------------------------------------
revb-bench: $(REVB_SRC)/design.json
	$(SIGNOFF_EXE) run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/revb_function

revb-mutants: $(REVB_SRC)/design.json
	$(SIGNOFF_EXE) run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/revb_mutants

revb-coverage: $(REVB_SRC)/design.json
	$(SIGNOFF_EXE) run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/revb_coverage

# FRAME_COUNT's saturation in the frame sequencer's own test, which must
# pass on revision B's sources and fail on the base's
revb-frame-count: $(REVB_SRC)/design.json $(SPARE_SRC)/design.json
	SIM="$(SIM_CMD)" tests/frame_count.sh $(REVB_DIR)/frame_count $(REVB_SRC)
	@if SIM="$(SIM_CMD)" tests/frame_count.sh $(REVB_DIR)/frame_count_base $(SPARE_SRC) > /dev/null; then \
	  echo "revb-frame-count: the test passed on the base, whose counter wraps"; exit 1; \
	else \
	  echo "ok: the base's wrapping counter fails the test: $$(grep -m1 'FRAME COUNT FAIL' $(REVB_DIR)/frame_count_base/sim.log)"; \
	fi

# ----------------------------------------------------------------------------
# Own checks of revision B's final layout
# ----------------------------------------------------------------------------
revb-own-checks: $(REVB_FLOW_DIR)/6_final.odb
	$(REVB_MAKE) OWN_DIR=$(REVB_OWN_DIR) IR_DIR=$(BUILD)/signoff/cachalot_125mhz_revb/ir \
	  own-checks reset-report
	$(MAKE) REVB_CHECK_DEF=$(REVB_FLOW_DIR)/6_final.def revb-check

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on revision B's GDS, in a run of their own
# ----------------------------------------------------------------------------
revb-extra-drc: $(REVB_GDS) $(REVB_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run signoff/cachalot_125mhz_revb_extra.toml -j $(SIGNOFF_JOBS) --only drc \
	  --out $(BUILD)/signoff/cachalot_125mhz_revb_extra

# ----------------------------------------------------------------------------
# Spare-cell map and the layout picture with the groups marked
# ----------------------------------------------------------------------------
revb-map: $(REVB_GDS)
	$(PYTHON) flow/spare_map.py --def $(REVB_FLOW_DIR)/6_final.def --map $(REVB_FLOW_DIR)/spare_map.txt \
	  --boxes $(REVB_FLOW_DIR)/spare_groups.txt
	$(LAYOUT_EDITOR) -zz -r flow/gds_image.py -rd input=$(abspath $(REVB_GDS)) \
	  -rd markers=$(abspath $(REVB_FLOW_DIR))/spare_groups.txt -rd output=$(abspath $(REVB_FLOW_DIR))/layout_revb.png

# ----------------------------------------------------------------------------
# Every endpoint timed with the drawn fill of revision B's GDS
# ----------------------------------------------------------------------------
revb-fill-timing: $(REVB_GDS) $(REVB_FLOW_DIR)/6_final_db.odb
	$(REVB_MAKE) -j2 FILL_TIMING_SCOPE=design FILL_TIMING_DIR=$(REVB_DIR)/fill_timing FILL_TIMING_SDC_DIR=constraints/revb \
	  FILL_TIMING_REPORT=$(REVB_DIR)/fill_timing.rpt FILL_TIMING_GDS=$(REVB_GDS) fill-timing

# ----------------------------------------------------------------------------
# Trial metal fix that takes a spare flop into use
# ----------------------------------------------------------------------------
# The trial changes revision B's final layout by metal alone (eco/revb_trial.tcl):
# a spare flop takes a register's output as data, and its gate's enable moves
# to the gate's tie-high cell. It is no release: it shows that a used spare
# flop is clocked, timed and checked as any register.
REVB_TRIAL_DIR      := $(BUILD)/revb_trial
REVB_TRIAL_FLOW_DIR := $(REVB_TRIAL_DIR)/flow
REVB_TRIAL_STAMPS   := $(REVB_TRIAL_DIR)/stamps
REVB_TRIAL_GDS      := $(REVB_TRIAL_FLOW_DIR)/$(GDS_TOP).gds
REVB_TRIAL_EDITS    := eco/revb_trial.tcl
REVB_TRIAL_CONFIG   := signoff/cachalot_125mhz_revb_trial.toml

.PHONY: revb-trial-layout revb-trial-gds revb-trial-check revb-trial-signoff revb-trial

revb-trial-layout: $(REVB_TRIAL_FLOW_DIR)/6_final.odb
revb-trial-gds:    $(REVB_TRIAL_GDS) $(REVB_TRIAL_FLOW_DIR)/6_final_db.odb
revb-trial:        revb-trial-check revb-trial-signoff

$(REVB_TRIAL_STAMPS)/eco.sha: flow/spare_eco.tcl $(REVB_TRIAL_EDITS) flow/setup.tcl flow/scan.tcl flow/corners.tcl \
                              flow/reports.tcl $(REVB_SETTINGS) $(wildcard constraints/revb/*.sdc) FORCE
	$(content_stamp)

$(REVB_TRIAL_FLOW_DIR)/6_final.odb: $(REVB_TRIAL_STAMPS)/eco.sha $(REVB_FLOW_DIR)/6_final.odb
	@mkdir -p $(REVB_TRIAL_FLOW_DIR)
	$(GRADE_ENV) FLOW_BUILD_DIR=$(abspath $(REVB_FLOW_DIR)) FLOW_SETTINGS=$(abspath $(REVB_SETTINGS)) \
	  FLOW_NETLIST=$(abspath $(REVB_NETLIST)) FLOW_SDC=$(abspath $(REVB_SDC)) \
	  SPARE_ECO_DIR=$(abspath $(REVB_TRIAL_FLOW_DIR)) SPARE_ECO_EDITS=$(abspath $(REVB_TRIAL_EDITS)) \
	  PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) -no_splash -log $(REVB_TRIAL_FLOW_DIR)/6_final.log flow/spare_eco.tcl \
	  > /dev/null || (tail -20 $(REVB_TRIAL_FLOW_DIR)/6_final.log; exit 1)
	for file in 3_scan.log 3_global_place.def 3_detail_place.def 3_detail_place.odb; do \
	  cp $(REVB_FLOW_DIR)/$$file $(REVB_TRIAL_FLOW_DIR)/; \
	done
	@cat $(REVB_TRIAL_FLOW_DIR)/spare_eco.rpt $(REVB_TRIAL_FLOW_DIR)/6_final.timing

$(REVB_TRIAL_FLOW_DIR)/6_final_db.odb: $(REVB_TRIAL_FLOW_DIR)/6_final.odb flow/export_db.tcl
	EXPORT_DEF=$(abspath $(REVB_TRIAL_FLOW_DIR))/6_final.def EXPORT_DB=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash flow/export_db.tcl > $(REVB_TRIAL_FLOW_DIR)/6_final_db.log 2>&1 || \
	  (tail -20 $(REVB_TRIAL_FLOW_DIR)/6_final_db.log; exit 1)

$(REVB_TRIAL_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(REVB_SETTINGS) $(REVB_TRIAL_FLOW_DIR)/6_final_db.odb \
                                         $(BUILD)/stamps/sdc.sha $(wildcard constraints/revb/*.sdc)
	$(call fill_keepout,$(REVB_TRIAL_FLOW_DIR),$(REVB_SETTINGS),constraints/revb/capture.sdc)

$(REVB_TRIAL_GDS): $(FLOW_STAMPS)/gds.sha $(REVB_TRIAL_FLOW_DIR)/6_final.odb $(REVB_TRIAL_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(REVB_TRIAL_FLOW_DIR),-rd keepout_top=1)

# The spare check with the used cells listed, and every layer below Metal1
# of the trial's GDS against revision B's
revb-trial-check: $(REVB_TRIAL_GDS) $(REVB_SRC)/design.json $(REVB_GDS)
	@status=0; \
	$(PYTHON) flow/spare_check.py --scheme revb --def $(REVB_TRIAL_FLOW_DIR)/6_final.def \
	  --rtl $(REVB_SRC)/rtl/reg_ring.sv --used $(REVB_TRIAL_FLOW_DIR)/spare_used.txt || status=1; \
	$(LAYOUT_EDITOR) -zz -r flow/gds_compare.py -rd base=$(abspath $(REVB_GDS)) -rd changed=$(abspath $(REVB_TRIAL_GDS)) \
	  -rd report=$(abspath $(REVB_TRIAL_FLOW_DIR))/gds_compare.rpt || status=1; \
	exit $$status

# The sign-off's checks of a fix, and the used flop's timing in every mode
revb-trial-signoff: $(REVB_TRIAL_GDS) $(REVB_TRIAL_FLOW_DIR)/6_final_db.odb $(REVB_NETLIST) $(REVB_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run $(REVB_TRIAL_CONFIG) -j $(SIGNOFF_JOBS) --only $(TRIAL_SIGNOFF_CHECKS) \
	  --out $(BUILD)/signoff/cachalot_125mhz_revb_trial
