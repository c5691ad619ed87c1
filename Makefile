# ============================================================================
# Makefile - build, test and sign-off of the Cachalot-WFST chip
# ============================================================================

include tools/tools.mk

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build
CONFIG := signoff/cachalot.toml
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

export TMPDIR ?= /tmp

# ----------------------------------------------------------------------------
# Sources, taken from design.json
# ----------------------------------------------------------------------------
RTL_FILES  := $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow

.PHONY: all help test bench mutants coverage model-test cases synth equiv early signoff handoff pinout clean FORCE

all: place

help:
	@echo "make test       the CI test, in four legs side by side: function checks of 1.0, the ECO, the spare-cell base, rev2 and revision B, flows to placement, equivalence, early sign-off, floorplan and spare checks"
	@echo "make bench      signoff's function checks (lock, design, bench)"
	@echo "make mutants    the function checks and the mutants"
	@echo "make synth      synthesis of cachalot_chip"
	@echo "make place      floorplan, scan, global and detailed placement"
	@echo "make flow-checks constraints, macros and supplies of the placed design"
	@echo "make equiv      equivalence of the placed netlist with the RTL"
	@echo "make early      signoff --early on the placed DEF"
	@echo "make signoff    the whole sign-off runs of release 1.0, the release 1.1 ECO, the 125 MHz grade, the spare-cell base, rev2 and revision B"
	@echo "make eco-layout the release 1.1 ECO on the release 1.0 layout"
	@echo "make eco-gds    the GDS of the ECO layout"
	@echo "make eco-mutants the ECO's function checks and mutants"
	@echo "make handoff    the hand-off views of the ECO layout in build/handoff, of the 125 MHz grade in build/handoff/125mhz of the spare-cell base in build/handoff/125mhz_spare, of rev2 in build/handoff/125mhz_rev2, of revision B in build/handoff/125mhz_revb and of revision C in build/handoff/125mhz_revc"
	@echo "make pinout     the pad table of doc/integration.rst, from the final DEF"
	@echo "make grade-bench        the 125 MHz grade's function checks, at 8.0 ns"
	@echo "make grade-mutants      the grade's function checks and mutants"
	@echo "make grade-coverage     the grade's coverage"
	@echo "make grade-synth        synthesis of the grade at 8.0 ns"
	@echo "make grade-place        the grade's floorplan, scan and placement"
	@echo "make grade-flow-checks  constraints, macros and supplies of the grade's placed design"
	@echo "make grade-equiv        equivalence of the grade's placed netlist with its RTL"
	@echo "make grade-early        signoff --early on the grade's placed DEF"
	@echo "make grade-check-floorplan the floorplan and scan targets on the grade's layout"
	@echo "make grade-layout       the grade's clock tree, routing and final layout"
	@echo "make grade-gds          the grade's filled GDS and sign-off database"
	@echo "make grade-own-checks   scan shift, reset X, clock and IR hot spots of the grade"
	@echo "make grade-fill-timing  the grade's worst paths with the metal fill's capacitance"
	@echo "make spare-bench        function checks of the 125 MHz spare-cell base, at 8.0 ns"
	@echo "make spare-mutants      the base's function checks and mutants"
	@echo "make spare-coverage     the base's coverage"
	@echo "make spare-place        the base's floorplan with spare groups, scan and placement"
	@echo "make spare-flow-checks  constraints, macros and supplies of the base's placed design"
	@echo "make spare-equiv        equivalence of the base's placed netlist with its RTL"
	@echo "make spare-early        signoff --early on the base's placed DEF"
	@echo "make spare-check-floorplan the floorplan, scan and spare-cell checks of the base"
	@echo "make spare-layout       the base's clock tree, routing and final layout"
	@echo "make spare-gds          the base's filled GDS and sign-off database"
	@echo "make spare-own-checks   scan shift, reset X, clock, IR hot spots, reset and spare checks of the base"
	@echo "make spare-map          the spare-cell map of the base's final layout"
	@echo "make spare-fill-timing  every endpoint of the base timed with its drawn fill"
	@echo "make spare-trial        a trial metal-only fix of the base: own checks and the sign-off's fix checks"
	@echo "make rev2-bench         function checks of revision 0x02 of the base, at 8.0 ns"
	@echo "make rev2-mutants       rev2's function checks and mutants"
	@echo "make rev2-coverage      rev2's coverage"
	@echo "make rev2-frame-count   the frame sequencer's saturation test, on rev2 and on the base"
	@echo "make rev2-base-cases    rev2's new bench cases on the base's sources, where they must fail"
	@echo "make rev2-layout        rev2's metal-only fix of the base's final layout"
	@echo "make rev2-gds           rev2's filled GDS and sign-off database"
	@echo "make rev2-own-checks    scan shift, reset X, clock, IR hot spots, reset, spare and GDS checks of rev2"
	@echo "make rev2-map           rev2's spare-cell map and layout picture with the used spares marked"
	@echo "make rev2-fill-timing   every endpoint of rev2 timed with its drawn fill"
	@echo "make revb-bench         revision B's function checks at 8.0 ns (revb-mutants, revb-coverage, revb-frame-count)"
	@echo "make revb-place         revision B's floorplan with spare groups and gates, scan and placement"
	@echo "make revb-flow-checks   constraints, macros and supplies of revision B's placed design"
	@echo "make revb-spare-clocks  a core_clk arrival on every spare flop in all four modes"
	@echo "make revb-equiv         equivalence of revision B's placed netlist (revb-early, revb-check-floorplan)"
	@echo "make revb-check         the spare check of revision B's placed layout, with its damaged inputs"
	@echo "make revb-gds           revision B's layout, filled GDS and sign-off database"
	@echo "make revb-own-checks    scan shift, reset X, clock, IR hot spots, reset and spare checks of revision B"
	@echo "make revb-map           revision B's spare-cell map and picture"
	@echo "make revb-fill-timing   every endpoint of revision B timed with its drawn fill (revb-extra-drc: the extra rules)"
	@echo "make revb-trial         trial metal fix of revision B that takes a spare flop into use"
	@echo "make revc-bench         revision C's function checks at 8.0 ns (revc-mutants, revc-coverage, revc-frame-count)"
	@echo "make revc-start-overruns  OVERRUNS of score words after START, on revision C and on revision B"
	@echo "make revc-port-reset-check  FIFO reset and flush at core_clk edges, on revision C and on revision B"
	@echo "make revc-place         revision C's floorplan, scan and placement (revc-flow-checks, revc-equiv, revc-early)"
	@echo "make revc-gds           revision C's layout, filled GDS and sign-off database"
	@echo "make revc-reset-removal rst_n removal in shift and capture at both corners of revision C's final layout"
	@echo "make revc-own-checks    scan shift, reset X, clock, IR hot spots, reset and spare checks of revision C"
	@echo "make revc-signoff       revision C's layout, sign-off and every own check"

# ----------------------------------------------------------------------------
# Content stamps: a stage reruns when the content of its inputs changes
# ----------------------------------------------------------------------------
# Each stamp is rewritten only when the hash of its inputs differs, so make
# sees a new date on a change of content and never on a fresh checkout alone.
# Each writer hashes into a file of its own and renames it into place, so that
# two makes started together on one build folder do not clash.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; cat $(filter-out FORCE,$^) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/stamps/rtl.sha: $(RTL_FILES) design.json FORCE
	$(content_stamp)

$(BUILD)/stamps/sdc.sha: $(wildcard constraints/*.sdc) FORCE
	$(content_stamp)

$(BUILD)/stamps/synth.sha: tools/synth.tcl FORCE
	$(content_stamp)

FORCE:

# ----------------------------------------------------------------------------
# Function: model, cases, bench
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py tests/cases

bench:
	$(SIGNOFF_EXE) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/function

mutants:
	$(SIGNOFF_EXE) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF_EXE) run $(CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_DIR)/cachalot_chip.v

$(SYNTH_DIR)/cachalot_chip.v: $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -i "cells" $(SYNTH_DIR)/synth.log | tail -3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/finish.mk
include flow/own_checks.mk
include flow/eco.mk
include flow/eco_layout.mk
include flow/fill_timing.mk
include flow/grade.mk
include flow/spare.mk
include flow/spare_trial.mk
include flow/rev2.mk
include flow/revb.mk
include flow/revc.mk

# ----------------------------------------------------------------------------
# Equivalence and early sign-off of the placed design
# ----------------------------------------------------------------------------
EQUIV_WALL_S ?= 1200

equiv: $(FLOW_DIR)/3_detail_place.odb $(SYNTH_DIR)/cachalot_chip.v
	@test -n "$(EQUIV_FLOW_CMD)" || (echo "equiv: EQUIV_FLOW_CMD is not set in tools/tools.mk"; exit 1)
	$(EQUIV_FLOW_CMD) $(BUILD) flow/3_detail_place.v $(EQUIV_THREADS) $(EQUIV_WALL_S)

early: $(FLOW_DIR)/3_detail_place.odb
	$(SIGNOFF_EXE) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/3_detail_place.def --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Four legs run side by side, each a make of its own that runs its targets
# one after the other, after the sources and netlists that several legs read
# are made once. The base's spare check reads the grade's placed layout, so
# the two share a leg. Each leg's log and time go to build/ci/. The grade's bench
# is left out: its sources are the base's but for the revision ties, and
# spare-bench runs them.
TEST_LEG_FUNCTION := model-test mutants coverage eco-mutants eco-coverage
TEST_LEG_RELEASE  := place flow-checks equiv early check-floorplan
TEST_LEG_BASE     := grade-place grade-flow-checks grade-early grade-equiv grade-check-floorplan \
                     spare-bench spare-place spare-flow-checks spare-early spare-equiv spare-check-floorplan
TEST_LEG_REVB     := revb-mutants revb-frame-count revb-place revb-flow-checks revb-spare-clocks revb-equiv \
                     revb-early revb-check-floorplan revb-check rev2-mutants rev2-frame-count
TEST_LEG_REVC     := revc-mutants revc-frame-count revc-start-overruns revc-port-reset-check revc-clock-power-excerpts \
                     revc-place revc-flow-checks revc-spare-clocks revc-equiv revc-early revc-check-floorplan revc-check
TEST_LEGS         := function release base revb revc

.PHONY: test test-sources

test-sources:
	$(MAKE) $(ECO_SRC)/design.json $(GRADE_SRC)/design.json $(SPARE_SRC)/design.json $(REV2_SRC)/design.json \
	  $(REVB_SRC)/design.json $(REVC_SRC)/design.json
	$(MAKE) $(SYNTH_DIR)/cachalot_chip.v $(GRADE_NETLIST) $(SPARE_NETLIST) $(REVB_NETLIST) $(REVC_NETLIST)

test: test-sources
	@mkdir -p $(BUILD)/ci
	@status=0; started=$$(date +%s); pids=""; \
	for leg in $(TEST_LEGS); do \
	  case $$leg in \
	    function) targets="$(TEST_LEG_FUNCTION)";; release) targets="$(TEST_LEG_RELEASE)";; \
	    base) targets="$(TEST_LEG_BASE)";; revb) targets="$(TEST_LEG_REVB)";; revc) targets="$(TEST_LEG_REVC)";; \
	  esac; \
	  ( begin=$$(date +%s); $(MAKE) $$targets > $(BUILD)/ci/$$leg.log 2>&1; code=$$?; \
	    echo "$$leg: exit $$code, $$(( $$(date +%s) - begin )) s" > $(BUILD)/ci/$$leg.time; exit $$code ) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for leg in $(TEST_LEGS); do \
	  cat $(BUILD)/ci/$$leg.time; \
	  if ! grep -q "exit 0" $(BUILD)/ci/$$leg.time; then tail -40 $(BUILD)/ci/$$leg.log; fi; \
	done; \
	echo "test: $$(( $$(date +%s) - started )) s"; \
	exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off, from the layout to GDS
# ----------------------------------------------------------------------------
OPENROAD ?= openroad

$(FLOW_DIR)/6_final_db.odb: $(FLOW_DIR)/6_final.odb flow/export_db.tcl
	EXPORT_DEF=$(abspath $(FLOW_DIR))/6_final.def EXPORT_DB=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash flow/export_db.tcl > $(FLOW_DIR)/6_final_db.log 2>&1 || (tail -20 $(FLOW_DIR)/6_final_db.log; exit 1)

# ----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
# ----------------------------------------------------------------------------
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_FLOW      ?= $(ECO_FLOW_DIR)
HANDOFF_GRADE_DIR := $(HANDOFF_DIR)/125mhz
HANDOFF_SPARE_DIR := $(HANDOFF_DIR)/125mhz_spare
HANDOFF_REV2_DIR  := $(HANDOFF_DIR)/125mhz_rev2
HANDOFF_REVB_DIR  := $(HANDOFF_DIR)/125mhz_revb
HANDOFF_REVC_DIR  := $(HANDOFF_DIR)/125mhz_revc
HANDOFF_CORNERS   := slow typ fast
HANDOFF_SDC       := $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))
HANDOFF_FILES     := 6_final.odb 6_final.def 6_final_db.odb $(GDS_TOP).gds

# The views are read from a final layout as it stands, which this target
# never rebuilds, so it names no layout stage as a prerequisite. The database
# that the sign-off reads must be newer than the final DEF it is made from.
# $(1) is the layout's folder, $(2) the views' folder and $(3) the clock
# settings of the timing views.
define handoff_views
	@for file in $(addprefix $(1)/,$(HANDOFF_FILES)); do \
	  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@test $(1)/6_final_db.odb -nt $(1)/6_final.def || \
	  { echo "handoff: $(1)/6_final_db.odb is older than the final DEF"; exit 1; }
	@! grep -n set_driving_cell $(HANDOFF_SDC) || \
	  { echo "handoff: the timing views need constraints without set_driving_cell"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/sdc
	cp $(1)/$(GDS_TOP).gds $(2)/
	cp $(HANDOFF_SDC) $(2)/sdc/
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(2)) FLOW_BUILD_DIR=$(abspath $(1)) $(3) \
	    $(OPENROAD) -exit -no_splash -threads 1 flow/handoff_spef.tcl \
	    > $(2)/spef_$$corner.log 2>&1 || { tail -5 $(2)/spef_$$corner.log; exit 1; }; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(2)) FLOW_BUILD_DIR=$(abspath $(1)) $(3) \
	    $(PNR_CMD) -no_splash -log $(2)/views_$$corner.log \
	    flow/handoff.tcl > /dev/null || { tail -5 $(2)/views_$$corner.log; exit 1; }; \
	done
endef

# The views of the release 1.1 ECO layout, and HANDOFF_FLOW = build/flow
# gives release 1.0's. The 125 MHz grade's views follow in a folder of their
# own, those of the spare-cell base with its spare-cell map in a third, and
# those of its revision 0x02, with the map marking the used spares, in a
# fourth. Their copies of the core clock's constraints state the 125 MHz
# period and uncertainty, since a reader of the views sets no environment.
handoff:
	$(call handoff_views,$(HANDOFF_FLOW),$(HANDOFF_DIR),)
	$(call handoff_views,$(GRADE_FLOW_DIR),$(HANDOFF_GRADE_DIR),$(GRADE_ENV))
	sed -i -e 's/^set core_period_ns .*/set core_period_ns      $(GRADE_PERIOD_NS)/' \
	  -e 's/^set core_setup_unc_ns .*/set core_setup_unc_ns   $(GRADE_SETUP_UNCERTAINTY_NS)/' \
	  $(HANDOFF_GRADE_DIR)/sdc/clocks_func.sdc
	@grep -qx "set core_period_ns *$(GRADE_PERIOD_NS)" $(HANDOFF_GRADE_DIR)/sdc/clocks_func.sdc && \
	  grep -qx "set core_setup_unc_ns *$(GRADE_SETUP_UNCERTAINTY_NS)" $(HANDOFF_GRADE_DIR)/sdc/clocks_func.sdc || \
	  { echo "handoff: the grade's clocks_func.sdc does not set its core clock"; exit 1; }
	$(call handoff_views,$(SPARE_FLOW_DIR),$(HANDOFF_SPARE_DIR),$(GRADE_ENV))
	sed -i -e 's/^set core_period_ns .*/set core_period_ns      $(GRADE_PERIOD_NS)/' \
	  -e 's/^set core_setup_unc_ns .*/set core_setup_unc_ns   $(GRADE_SETUP_UNCERTAINTY_NS)/' \
	  $(HANDOFF_SPARE_DIR)/sdc/clocks_func.sdc
	@grep -qx "set core_period_ns *$(GRADE_PERIOD_NS)" $(HANDOFF_SPARE_DIR)/sdc/clocks_func.sdc || \
	  { echo "handoff: the base's clocks_func.sdc does not set its core clock"; exit 1; }
	$(PYTHON) flow/spare_map.py --def $(SPARE_FLOW_DIR)/6_final.def --map $(HANDOFF_SPARE_DIR)/spare_map.txt
	$(call handoff_views,$(REV2_FLOW_DIR),$(HANDOFF_REV2_DIR),$(GRADE_ENV))
	sed -i -e 's/^set core_period_ns .*/set core_period_ns      $(GRADE_PERIOD_NS)/' \
	  -e 's/^set core_setup_unc_ns .*/set core_setup_unc_ns   $(GRADE_SETUP_UNCERTAINTY_NS)/' \
	  $(HANDOFF_REV2_DIR)/sdc/clocks_func.sdc
	@grep -qx "set core_period_ns *$(GRADE_PERIOD_NS)" $(HANDOFF_REV2_DIR)/sdc/clocks_func.sdc || \
	  { echo "handoff: rev2's clocks_func.sdc does not set its core clock"; exit 1; }
	$(PYTHON) flow/spare_map.py --def $(REV2_FLOW_DIR)/6_final.def --map $(HANDOFF_REV2_DIR)/spare_map.txt \
	  --used $(REV2_FLOW_DIR)/spare_used.txt
	$(call handoff_views,$(REVB_FLOW_DIR),$(HANDOFF_REVB_DIR),$(GRADE_ENV) HANDOFF_FUNC_SDC=$(abspath constraints/revb/func.sdc))
	mkdir -p $(HANDOFF_REVB_DIR)/sdc/revb
	cp constraints/revb/*.sdc $(HANDOFF_REVB_DIR)/sdc/revb/
	sed -i -e 's/^set core_period_ns .*/set core_period_ns      $(GRADE_PERIOD_NS)/' \
	  -e 's/^set core_setup_unc_ns .*/set core_setup_unc_ns   $(GRADE_SETUP_UNCERTAINTY_NS)/' \
	  $(HANDOFF_REVB_DIR)/sdc/clocks_func.sdc
	@grep -qx "set core_period_ns *$(GRADE_PERIOD_NS)" $(HANDOFF_REVB_DIR)/sdc/clocks_func.sdc || \
	  { echo "handoff: revision B's clocks_func.sdc does not set its core clock"; exit 1; }
	$(PYTHON) flow/spare_map.py --def $(REVB_FLOW_DIR)/6_final.def --map $(HANDOFF_REVB_DIR)/spare_map.txt
	$(call handoff_views,$(REVC_FLOW_DIR),$(HANDOFF_REVC_DIR),$(GRADE_ENV) HANDOFF_FUNC_SDC=$(abspath constraints/revc/func.sdc))
	mkdir -p $(HANDOFF_REVC_DIR)/sdc/revb $(HANDOFF_REVC_DIR)/sdc/revc
	cp constraints/revb/*.sdc $(HANDOFF_REVC_DIR)/sdc/revb/
	cp constraints/revc/*.sdc $(HANDOFF_REVC_DIR)/sdc/revc/
	sed -i -e 's/^set core_period_ns .*/set core_period_ns      $(GRADE_PERIOD_NS)/' \
	  -e 's/^set core_setup_unc_ns .*/set core_setup_unc_ns   $(GRADE_SETUP_UNCERTAINTY_NS)/' \
	  $(HANDOFF_REVC_DIR)/sdc/clocks_func.sdc
	@grep -qx "set core_period_ns *$(GRADE_PERIOD_NS)" $(HANDOFF_REVC_DIR)/sdc/clocks_func.sdc || \
	  { echo "handoff: revision C's clocks_func.sdc does not set its core clock"; exit 1; }
	$(PYTHON) flow/spare_map.py --def $(REVC_FLOW_DIR)/6_final.def --map $(HANDOFF_REVC_DIR)/spare_map.txt
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc $(HANDOFF_GRADE_DIR) $(HANDOFF_GRADE_DIR)/sdc \
	  $(HANDOFF_SPARE_DIR) $(HANDOFF_SPARE_DIR)/sdc $(HANDOFF_REV2_DIR) $(HANDOFF_REV2_DIR)/sdc \
	  $(HANDOFF_REVB_DIR) $(HANDOFF_REVB_DIR)/sdc $(HANDOFF_REVC_DIR) $(HANDOFF_REVC_DIR)/sdc

# Pad table of the integration notes, from the final DEF
pinout:
	@test -f $(FLOW_DIR)/6_final.def || { echo "pinout: $(FLOW_DIR)/6_final.def is missing"; exit 1; }
	$(PYTHON) flow/pinout.py --def $(FLOW_DIR)/6_final.def --doc $(PINOUT_DOC)

# ----------------------------------------------------------------------------
# Whole sign-off of the seven layouts
# ----------------------------------------------------------------------------
# No more than two sign-off runs share the memory (each takes 10 to 21 GB,
# and four at once were killed): release 1.0 and the release 1.1 ECO start
# side by side, and the 125 MHz grade, the spare-cell base, its revision
# 0x02, revision B and revision C each start as soon as a run ends. Each run has its own
# folder, and its log is kept beside it. The project's own checks all run, even where the sign-off or one of
# them fails, and any failure fails the target.
# The memory in use is logged every 5 s from the first layout stage on.
SIGNOFF_LAYOUTS := gds $(FLOW_DIR)/6_final_db.odb eco-gds grade-gds spare-gds rev2-gds $(REV2_NETLIST) revb-gds \
                   revc-gds
SIGNOFF_RUN      = $(SIGNOFF_EXE) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(2) \
                   > $(BUILD)/signoff/$(2).log 2>&1
SIGNOFF_NAMES   := cachalot cachalot_eco1 cachalot_125mhz cachalot_125mhz_spare cachalot_125mhz_rev2 \
                   cachalot_125mhz_revb cachalot_125mhz_revc

signoff:
	@mkdir -p $(BUILD)/signoff
	flow/memory_log.sh $(BUILD)/signoff/memory.log $$$$ & sampler=$$!; \
	trap "kill $$sampler; flow/memory_log.sh --peak $(BUILD)/signoff/memory.log" EXIT; \
	$(MAKE) $(SIGNOFF_LAYOUTS) || exit 1; \
	status=0; \
	$(call SIGNOFF_RUN,$(CONFIG),cachalot) & running="$$!"; \
	$(call SIGNOFF_RUN,$(ECO_CONFIG),cachalot_eco1) & running="$$running $$!"; \
	wait -n -p ended $$running || status=1; running=$$(printf "%s " $$running | tr " " "\n" | grep -vx "$$ended"); \
	$(call SIGNOFF_RUN,$(GRADE_CONFIG),cachalot_125mhz) & running="$$running $$!"; \
	wait -n -p ended $$running || status=1; running=$$(printf "%s " $$running | tr " " "\n" | grep -vx "$$ended"); \
	$(call SIGNOFF_RUN,$(SPARE_CONFIG),cachalot_125mhz_spare) & running="$$running $$!"; \
	wait -n -p ended $$running || status=1; running=$$(printf "%s " $$running | tr " " "\n" | grep -vx "$$ended"); \
	$(call SIGNOFF_RUN,$(REV2_CONFIG),cachalot_125mhz_rev2) & running="$$running $$!"; \
	wait -n -p ended $$running || status=1; running=$$(printf "%s " $$running | tr " " "\n" | grep -vx "$$ended"); \
	$(call SIGNOFF_RUN,$(REVB_CONFIG),cachalot_125mhz_revb) & running="$$running $$!"; \
	wait -n -p ended $$running || status=1; running=$$(printf "%s " $$running | tr " " "\n" | grep -vx "$$ended"); \
	$(call SIGNOFF_RUN,$(REVC_CONFIG),cachalot_125mhz_revc) & running="$$running $$!"; \
	for run in $$running; do \
	  wait $$run || status=1; \
	done; \
	for name in $(SIGNOFF_NAMES); do \
	  grep -E "^(FAIL|OPEN)|SIGNOFF" $(BUILD)/signoff/$$name.log | sed "s/^/$$name: /"; \
	done; \
	$(MAKE) -k own-checks check-floorplan || status=1; \
	$(MAKE) -k eco-own-checks eco-check-floorplan || status=1; \
	$(MAKE) -k grade-own-checks grade-check-floorplan || status=1; \
	$(MAKE) -k spare-own-checks spare-check-floorplan || status=1; \
	$(MAKE) -k rev2-own-checks rev2-check-floorplan rev2-frame-count || status=1; \
	$(MAKE) -k revb-own-checks revb-check-floorplan revb-spare-clocks revb-frame-count || status=1; \
	$(MAKE) -k revc-own-checks revc-check-floorplan revc-spare-clocks revc-frame-count revc-start-overruns \
	  revc-port-reset-check revc-reset-removal || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
