# ============================================================================
# grade.mk - 125 MHz speed grade of release 1.1
# ============================================================================

GRADE_DIR       := $(BUILD)/grade
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW_DIR  := $(GRADE_DIR)/flow
GRADE_STAMPS    := $(GRADE_DIR)/stamps
GRADE_OWN_DIR   := $(GRADE_DIR)/own_checks
GRADE_NETLIST   := $(GRADE_SYNTH_DIR)/cachalot_chip.v
GRADE_GDS       := $(GRADE_FLOW_DIR)/$(GDS_TOP).gds
GRADE_CONFIG    := signoff/cachalot_125mhz.toml
GRADE_SETTINGS  := flow/settings_125mhz.tcl

GRADE_PERIOD_NS            := 8.0
GRADE_SETUP_UNCERTAINTY_NS := 0.24
GRADE_ENV = CORE_PERIOD_NS=$(GRADE_PERIOD_NS) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP_UNCERTAINTY_NS)

# The tree builder's options of the grade, from tools/tools.mk
GRADE_CTS_TOOL_ARGS ?= $(CTS_TOOL_ARGS)

.PHONY: grade-src grade-synth grade-place grade-flow-checks grade-equiv grade-early grade-check-floorplan \
        grade-layout grade-gds grade-bench grade-mutants grade-coverage grade-own-checks grade-fill-timing \
        grade-extra-drc

grade-src:   $(GRADE_SRC)/design.json
grade-synth: $(GRADE_NETLIST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# The clock settings and the tree builder's options are stamped like files,
# so a new period reruns the sources, the synthesis and the grade's layout
# from its floorplan on, and new options rerun it from the clock tree on.
define value_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; echo "$(1)" | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(GRADE_STAMPS)/clock.sha: FORCE
	$(call value_stamp,$(GRADE_ENV))

$(GRADE_STAMPS)/tree.sha: FORCE
	$(call value_stamp,$(GRADE_CTS_TOOL_ARGS))

$(GRADE_STAMPS)/flow_sdc.sha: $(GRADE_STAMPS)/clock.sha
$(GRADE_STAMPS)/cts.sha: $(GRADE_STAMPS)/tree.sha

$(GRADE_STAMPS)/src.sha: $(GRADE_STAMPS)/clock.sha $(ECO_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json \
                         flow/eco_sources.py FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Sources: those of release 1.1 with the grade's core clock
# ----------------------------------------------------------------------------
$(GRADE_SRC)/design.json: $(GRADE_STAMPS)/src.sha
	$(call patched_sources,$(GRADE_SRC),--clock core_clk=$(GRADE_PERIOD_NS))

GRADE_RTL_FILES = $(shell test -f $(GRADE_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------
$(GRADE_NETLIST): $(GRADE_SRC)/design.json $(GRADE_STAMPS)/clock.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(GRADE_SYNTH_DIR)
	$(GRADE_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(GRADE_SYNTH_DIR) constraints/func.sdc $(GRADE_RTL_FILES) \
	  > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(GRADE_SYNTH_DIR)/synth.log; exit 1)
	@grep -i "cells" $(GRADE_SYNTH_DIR)/synth.log | tail -3

# ----------------------------------------------------------------------------
# Layout stages, by the stages of flow.mk and finish.mk in an inner make
# ----------------------------------------------------------------------------
# The netlist is given as old, so the inner make never rebuilds it, least of
# all by the release 1.0 synthesis rule.
GRADE_MAKE = $(GRADE_ENV) $(MAKE) FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_NETLIST=$(GRADE_NETLIST) \
             FLOW_STAMPS=$(GRADE_STAMPS) FLOW_SETTINGS=$(GRADE_SETTINGS) \
             CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)" -o $(GRADE_NETLIST)

grade-place: $(GRADE_NETLIST)
	$(GRADE_MAKE) place

grade-flow-checks: $(GRADE_NETLIST)
	$(GRADE_MAKE) flow-checks

grade-check-floorplan: $(GRADE_NETLIST)
	$(GRADE_MAKE) check-floorplan

# In the inner make these file names are the stages' own, so only the outer
# make defines them.
ifneq ($(FLOW_DIR),$(GRADE_FLOW_DIR))

grade-layout: $(GRADE_FLOW_DIR)/6_final.odb
grade-gds:    $(GRADE_GDS) $(GRADE_FLOW_DIR)/6_final_db.odb

# The inner make rewrites a file only when its stage reruns, so the dates
# seen here change only then. The database waits for the final layout, so
# that two inner makes never share the stamps under make -j.
$(GRADE_FLOW_DIR)/6_final.odb: $(GRADE_NETLIST) FORCE
	$(GRADE_MAKE) $@

$(GRADE_FLOW_DIR)/6_final_db.odb: $(GRADE_FLOW_DIR)/6_final.odb FORCE
	$(GRADE_MAKE) $@

# The fill keeps clear of the clock trees and the reset distribution, as on
# the release 1.1 layout.
$(GRADE_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(GRADE_SETTINGS) $(GRADE_FLOW_DIR)/6_final_db.odb \
                                    $(BUILD)/stamps/sdc.sha
	$(call fill_keepout,$(GRADE_FLOW_DIR),$(GRADE_SETTINGS))

$(GRADE_GDS): $(FLOW_STAMPS)/gds.sha $(GRADE_FLOW_DIR)/6_final.odb $(GRADE_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(GRADE_FLOW_DIR),-rd keepout_top=1)

endif

# ----------------------------------------------------------------------------
# Equivalence and early sign-off of the placed design
# ----------------------------------------------------------------------------
# The grade's build folder holds synth/ and flow/ as the main one does.
grade-equiv: grade-place
	@test -n "$(EQUIV_FLOW_CMD)" || (echo "$@: EQUIV_FLOW_CMD is not set in tools/tools.mk"; exit 1)
	$(EQUIV_FLOW_CMD) $(GRADE_DIR) flow/3_detail_place.v $(EQUIV_THREADS) $(EQUIV_WALL_S)

grade-early: grade-place
	$(SIGNOFF_EXE) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --early $(GRADE_FLOW_DIR)/3_detail_place.def \
	  --out $(BUILD)/signoff/grade_early

# ----------------------------------------------------------------------------
# Function checks at the grade's period
# ----------------------------------------------------------------------------
grade-bench: $(GRADE_SRC)/design.json
	$(SIGNOFF_EXE) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/grade_function

grade-mutants: $(GRADE_SRC)/design.json
	$(SIGNOFF_EXE) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/grade_mutants

grade-coverage: $(GRADE_SRC)/design.json
	$(SIGNOFF_EXE) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/grade_coverage

# ----------------------------------------------------------------------------
# Own checks and fill timing of the grade's layout
# ----------------------------------------------------------------------------
# The scan chains are the grade's own, stitched in its placement, and the IR
# hot spots read its whole sign-off run. The grade's reset trees are reported
# too.
grade-own-checks: $(GRADE_FLOW_DIR)/6_final.odb
	$(GRADE_MAKE) OWN_DIR=$(GRADE_OWN_DIR) IR_DIR=$(BUILD)/signoff/cachalot_125mhz/ir own-checks reset-report

# The token hash's loop is the path that the fill slows most, so its ends are
# timed with the fill even where the worst paths leave them out.
GRADE_FILL_TIMING_ENDS := u_core.u_token_hash.pf_mask*/D

grade-fill-timing: $(GRADE_GDS) $(GRADE_FLOW_DIR)/6_final_db.odb
	$(GRADE_MAKE) FILL_TIMING_DIR=$(GRADE_DIR)/fill_timing FILL_TIMING_REPORT=$(GRADE_DIR)/fill_timing.rpt \
	  FILL_TIMING_SETUP_ENDS="$(GRADE_FILL_TIMING_ENDS)" fill-timing

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the grade's GDS, in a run of their own
# ----------------------------------------------------------------------------
grade-extra-drc: $(GRADE_GDS) $(GRADE_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run signoff/cachalot_125mhz_extra.toml -j $(SIGNOFF_JOBS) --only drc \
	  --out $(BUILD)/signoff/cachalot_125mhz_extra
