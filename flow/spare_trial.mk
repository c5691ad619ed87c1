# ============================================================================
# spare_trial.mk - trial metal-only fix of the spare-cell base
# ============================================================================
# The trial changes the base's final layout by metal alone: the revision
# goes to 0x02 and two function-keeping logic edits use spare gates and a
# spare buffer (eco/spare_trial.tcl). Its RTL is the base's with
# eco/spare_trial_revision.patch. It is no release: it shows whether the
# base serves the metal-only fix it was built for.

TRIAL_DIR       := $(BUILD)/spare_trial
TRIAL_SRC       := $(TRIAL_DIR)/src
TRIAL_SYNTH_DIR := $(TRIAL_DIR)/synth
TRIAL_FLOW_DIR  := $(TRIAL_DIR)/flow
TRIAL_STAMPS    := $(TRIAL_DIR)/stamps
TRIAL_NETLIST   := $(TRIAL_SYNTH_DIR)/cachalot_chip.v
TRIAL_GDS       := $(TRIAL_FLOW_DIR)/$(GDS_TOP).gds
TRIAL_PATCHES   := $(SPARE_PATCHES) eco/spare_trial_revision.patch
TRIAL_EDITS     := eco/spare_trial.tcl
TRIAL_CONFIG    := signoff/cachalot_125mhz_spare_trial.toml

# Checks of the sign-off that judge a fix: the start layout kept below
# Metal1, the netlist against the new RTL and its synthesis, and the layout,
# decks and timing of the changed design
TRIAL_SIGNOFF_CHECKS := frozen,equiv,rtl,structure,placement,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks

.PHONY: spare-trial-src spare-trial-synth spare-trial-layout spare-trial-gds spare-trial-check spare-trial-signoff \
        spare-trial

spare-trial-src:    $(TRIAL_SRC)/design.json
spare-trial-synth:  $(TRIAL_NETLIST)
spare-trial-layout: $(TRIAL_FLOW_DIR)/6_final.odb
spare-trial-gds:    $(TRIAL_GDS) $(TRIAL_FLOW_DIR)/6_final_db.odb
spare-trial:        spare-trial-check spare-trial-signoff

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(TRIAL_STAMPS)/src.sha: $(SPARE_STAMPS)/clock.sha $(TRIAL_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json \
                         flow/eco_sources.py FORCE
	$(content_stamp)

$(TRIAL_STAMPS)/eco.sha: flow/spare_eco.tcl $(TRIAL_EDITS) flow/setup.tcl flow/scan.tcl flow/corners.tcl \
                         flow/reports.tcl $(SPARE_SETTINGS) FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Sources and their synthesis, the reference of the fixed netlist
# ----------------------------------------------------------------------------
$(TRIAL_SRC)/design.json: $(TRIAL_STAMPS)/src.sha
	$(call patched_sources,$(TRIAL_SRC),--clock core_clk=$(GRADE_PERIOD_NS),$(TRIAL_PATCHES))

TRIAL_RTL_FILES = $(shell test -f $(TRIAL_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(TRIAL_SRC)/design.json"))["files"]))')

$(TRIAL_NETLIST): $(TRIAL_SRC)/design.json $(SPARE_STAMPS)/clock.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(TRIAL_SYNTH_DIR)
	$(GRADE_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(TRIAL_SYNTH_DIR) constraints/func.sdc $(TRIAL_RTL_FILES) \
	  > $(TRIAL_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(TRIAL_SYNTH_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# The fix on the base's final database, by metal alone
# ----------------------------------------------------------------------------
$(TRIAL_FLOW_DIR)/6_final.odb: $(TRIAL_STAMPS)/eco.sha $(SPARE_FLOW_DIR)/6_final.odb
	@mkdir -p $(TRIAL_FLOW_DIR)
	$(GRADE_ENV) FLOW_BUILD_DIR=$(abspath $(SPARE_FLOW_DIR)) FLOW_SETTINGS=$(abspath $(SPARE_SETTINGS)) \
	  FLOW_NETLIST=$(abspath $(SPARE_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  SPARE_ECO_DIR=$(abspath $(TRIAL_FLOW_DIR)) SPARE_ECO_EDITS=$(abspath $(TRIAL_EDITS)) \
	  PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) -no_splash -log $(TRIAL_FLOW_DIR)/6_final.log flow/spare_eco.tcl \
	  > /dev/null || (tail -20 $(TRIAL_FLOW_DIR)/6_final.log; exit 1)
	@cat $(TRIAL_FLOW_DIR)/spare_eco.rpt $(TRIAL_FLOW_DIR)/6_final.timing

$(TRIAL_FLOW_DIR)/6_final_db.odb: $(TRIAL_FLOW_DIR)/6_final.odb flow/export_db.tcl
	EXPORT_DEF=$(abspath $(TRIAL_FLOW_DIR))/6_final.def EXPORT_DB=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash flow/export_db.tcl > $(TRIAL_FLOW_DIR)/6_final_db.log 2>&1 || \
	  (tail -20 $(TRIAL_FLOW_DIR)/6_final_db.log; exit 1)

$(TRIAL_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(SPARE_SETTINGS) $(TRIAL_FLOW_DIR)/6_final_db.odb \
                                    $(BUILD)/stamps/sdc.sha
	$(call fill_keepout,$(TRIAL_FLOW_DIR),$(SPARE_SETTINGS))

$(TRIAL_GDS): $(FLOW_STAMPS)/gds.sha $(TRIAL_FLOW_DIR)/6_final.odb $(TRIAL_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(TRIAL_FLOW_DIR),-rd keepout_top=1)

# ----------------------------------------------------------------------------
# Own checks of the fix
# ----------------------------------------------------------------------------
# The spare check with the used cells listed and the new revision from the
# trial's RTL; every layer below Metal1 of the trial's GDS against the
# base's; and the comparison seen to fail on a damaged copy and on the base's
# GDS before its seal ring and fill.
spare-trial-check: $(TRIAL_GDS) $(TRIAL_SRC)/design.json $(SPARE_GDS)
	@status=0; \
	$(PYTHON) flow/spare_check.py --def $(TRIAL_FLOW_DIR)/6_final.def --rtl $(TRIAL_SRC)/rtl/reg_ring.sv \
	  --used $(TRIAL_FLOW_DIR)/spare_used.txt || status=1; \
	$(LAYOUT_EDITOR) -zz -r flow/gds_compare.py -rd base=$(abspath $(SPARE_GDS)) -rd changed=$(abspath $(TRIAL_GDS)) \
	  -rd report=$(abspath $(TRIAL_FLOW_DIR))/gds_compare.rpt || status=1; \
	LAYOUT_EDITOR="$(LAYOUT_EDITOR)" BASE_GDS=$(abspath $(SPARE_GDS)) CHANGED_GDS=$(abspath $(TRIAL_GDS)) \
	  UNFILLED_GDS=$(abspath $(SPARE_FLOW_DIR))/6_merged.gds tests/gds_compare_bad.sh || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off's judgement of the fix
# ----------------------------------------------------------------------------
spare-trial-signoff: $(TRIAL_GDS) $(TRIAL_FLOW_DIR)/6_final_db.odb $(TRIAL_NETLIST) $(SPARE_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run $(TRIAL_CONFIG) -j $(SIGNOFF_JOBS) --only $(TRIAL_SIGNOFF_CHECKS) \
	  --out $(BUILD)/signoff/cachalot_125mhz_spare_trial
