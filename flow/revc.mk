# ============================================================================
# revc.mk - revision C, an all-layer revision of the 125 MHz part
# ============================================================================
# Revision C is a new layout from the synthesis of revision B's RTL with its
# fixes. It keeps revision B's spare scheme. This is its second layout, the
# third all-layer revision (0x30), whose tree stage hangs the SRAM clock pins
# on the built tree; the first (0x20, release 1.6) builds at commit 9d7498b.

REVC_DIR        := $(BUILD)/revc
REVC_SRC        := $(REVC_DIR)/src
REVC_SYNTH_DIR  := $(REVC_DIR)/synth
REVC_FLOW_DIR   := $(REVC_DIR)/flow
REVC_STAMPS     := $(REVC_DIR)/stamps
REVC_OWN_DIR    := $(REVC_DIR)/own_checks
REVC_NETLIST    := $(REVC_SYNTH_DIR)/cachalot_chip.v
REVC_GDS        := $(REVC_FLOW_DIR)/$(GDS_TOP).gds
REVC_CONFIG     := signoff/cachalot_125mhz_revc.toml
REVC_SETTINGS   := flow/settings_125mhz_revc.tcl
REVC_SDC        := constraints/revc/flow.sdc
REVC_SCRIPTS    := flow/spare_groups.tcl flow/clock_trunk.tcl
REVC_PATCHES    := $(REVB_PATCHES) eco/revc_counters.patch eco/revc_port_reset.patch eco/revc_revision.patch \
                   eco/revc_layout2_revision.patch \
                   eco/revc_id.patch eco/revc_layout2_id.patch

.PHONY: revc-src revc-synth revc-place revc-flow-checks revc-equiv revc-early revc-check-floorplan \
        revc-check revc-spare-clocks revc-layout revc-gds revc-bench revc-mutants revc-coverage \
        revc-frame-count revc-own-checks revc-fill-timing revc-map revc-extra-drc revc-start-overruns \
        revc-port-reset-check revc-reset-removal revc-signoff

revc-src:   $(REVC_SRC)/design.json
revc-synth: $(REVC_NETLIST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(REVC_STAMPS)/clock.sha: FORCE
	$(call value_stamp,$(GRADE_ENV))

$(REVC_STAMPS)/tree.sha: FORCE
	$(call value_stamp,$(GRADE_CTS_TOOL_ARGS))

$(REVC_STAMPS)/flow_sdc.sha: $(REVC_STAMPS)/clock.sha $(wildcard constraints/revc/*.sdc)
$(REVC_STAMPS)/cts.sha: $(REVC_STAMPS)/tree.sha

$(REVC_STAMPS)/src.sha: $(REVC_STAMPS)/clock.sha $(REVC_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json \
                        flow/eco_sources.py FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Sources: revision B's with the fixes and revision of revision C, at the
# grade's clock
# ----------------------------------------------------------------------------
$(REVC_SRC)/design.json: $(REVC_STAMPS)/src.sha
	$(call patched_sources,$(REVC_SRC),--clock core_clk=$(GRADE_PERIOD_NS),$(REVC_PATCHES))

REVC_RTL_FILES = $(shell test -f $(REVC_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(REVC_SRC)/design.json"))["files"]))')

# Synthesis drives the core reset of revision C through an inverter pair,
# which the reset tree would leave in front of most of its pins, so the pair
# is taken out of the netlist before layout.
$(REVC_STAMPS)/netlist_edit.sha: flow/reset_inverter_pairs.py FORCE
	$(content_stamp)

$(REVC_NETLIST): $(REVC_SRC)/design.json $(REVC_STAMPS)/clock.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha \
                 $(REVC_STAMPS)/netlist_edit.sha
	@mkdir -p $(REVC_SYNTH_DIR)
	$(GRADE_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(REVC_SYNTH_DIR) constraints/func.sdc $(REVC_RTL_FILES) \
	  > $(REVC_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(REVC_SYNTH_DIR)/synth.log; exit 1)
	@grep -i "cells" $(REVC_SYNTH_DIR)/synth.log | tail -3
	$(PYTHON) flow/reset_inverter_pairs.py $@

# ----------------------------------------------------------------------------
# Layout stages, by the stages of flow.mk and finish.mk in an inner make
# ----------------------------------------------------------------------------
REVC_MAKE = $(GRADE_ENV) $(MAKE) FLOW_DIR=$(REVC_FLOW_DIR) FLOW_NETLIST=$(REVC_NETLIST) \
            FLOW_STAMPS=$(REVC_STAMPS) FLOW_SETTINGS=$(REVC_SETTINGS) FLOW_SDC=$(REVC_SDC) \
            FLOW_EXTRA_SCRIPTS="$(REVC_SCRIPTS)" CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)" -o $(REVC_NETLIST)

revc-place: $(REVC_NETLIST)
	$(REVC_MAKE) place

revc-flow-checks: $(REVC_NETLIST)
	$(REVC_MAKE) flow-checks

revc-check-floorplan: $(REVC_NETLIST)
	$(REVC_MAKE) check-floorplan

ifneq ($(FLOW_DIR),$(REVC_FLOW_DIR))

revc-layout: $(REVC_FLOW_DIR)/6_final.odb
revc-gds:    $(REVC_GDS) $(REVC_FLOW_DIR)/6_final_db.odb

$(REVC_FLOW_DIR)/6_final.odb: $(REVC_NETLIST) FORCE
	$(REVC_MAKE) $@

$(REVC_FLOW_DIR)/6_final_db.odb: $(REVC_FLOW_DIR)/6_final.odb FORCE
	$(REVC_MAKE) $@

$(REVC_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(REVC_SETTINGS) $(REVC_FLOW_DIR)/6_final_db.odb \
                                   $(BUILD)/stamps/sdc.sha $(wildcard constraints/revc/*.sdc)
	$(call fill_keepout,$(REVC_FLOW_DIR),$(REVC_SETTINGS),constraints/revc/capture.sdc)

$(REVC_GDS): $(FLOW_STAMPS)/gds.sha $(REVC_FLOW_DIR)/6_final.odb $(REVC_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(REVC_FLOW_DIR),-rd keepout_top=1)

endif

# ----------------------------------------------------------------------------
# Equivalence and early sign-off of the placed design
# ----------------------------------------------------------------------------
revc-equiv: revc-place
	@test -n "$(EQUIV_FLOW_CMD)" || (echo "$@: EQUIV_FLOW_CMD is not set in tools/tools.mk"; exit 1)
	$(EQUIV_FLOW_CMD) $(REVC_DIR) flow/3_detail_place.v $(EQUIV_THREADS) $(EQUIV_WALL_S)

revc-early: revc-place
	$(SIGNOFF_EXE) run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) --early $(REVC_FLOW_DIR)/3_detail_place.def \
	  --out $(BUILD)/signoff/revc_early

# ----------------------------------------------------------------------------
# Spare groups, gates, chains and revision ties
# ----------------------------------------------------------------------------
# The spare check of the placed layout, or of the final one, with the rules
# of revision B's scheme, seen to fail on damaged copies.
REVC_CHECK_DEF ?= $(REVC_FLOW_DIR)/3_detail_place.def

revc-check: $(REVC_SRC)/design.json
	$(PYTHON) flow/spare_check.py --scheme revb --def $(REVC_CHECK_DEF) --rtl $(REVC_SRC)/rtl/reg_ring.sv
	SPARE_DEF=$(REVC_CHECK_DEF) SPARE_RTL=$(REVC_SRC)/rtl/reg_ring.sv PYTHON=$(PYTHON) \
	  tests/spare_check_revb_bad.sh

# A core_clk arrival on every spare flop's clock pin in all four modes, and
# none in a mode read without the spare gates' constraint
REVC_CLOCK_ODB ?= $(REVC_FLOW_DIR)/3_detail_place.odb

revc-spare-clocks: revc-place
	@mkdir -p $(REVC_DIR)/spare_clocks
	@status=0; \
	for mode in func shift mbist capture; do \
	  $(GRADE_ENV) SPARE_CLOCK_ODB=$(abspath $(REVC_CLOCK_ODB)) SPARE_CLOCK_SDC=$(abspath constraints/revc/$$mode.sdc) \
	    SPARE_CLOCK_REPORT=$(abspath $(REVC_DIR))/spare_clocks/$$mode.rpt FLOW_BUILD_DIR=$(abspath $(REVC_FLOW_DIR)) \
	    FLOW_SETTINGS=$(abspath $(REVC_SETTINGS)) PNR_THREADS=$(PNR_THREADS) \
	    $(PNR_CMD) -no_splash -log $(REVC_DIR)/spare_clocks/$$mode.log flow/spare_clocks.tcl > /dev/null || status=1; \
	  tail -1 $(REVC_DIR)/spare_clocks/$$mode.rpt; \
	done; \
	$(GRADE_ENV) SPARE_CLOCK_ODB=$(abspath $(REVC_CLOCK_ODB)) SPARE_CLOCK_SDC=$(abspath constraints/func.sdc) \
	  SPARE_CLOCK_REPORT=$(abspath $(REVC_DIR))/spare_clocks/func_without.rpt FLOW_BUILD_DIR=$(abspath $(REVC_FLOW_DIR)) \
	  FLOW_SETTINGS=$(abspath $(REVC_SETTINGS)) PNR_THREADS=$(PNR_THREADS) \
	  $(PNR_CMD) -no_splash -log $(REVC_DIR)/spare_clocks/func_without.log flow/spare_clocks.tcl > /dev/null \
	  && { echo "revc-spare-clocks: the spare flops were clocked without the spare gates' constraint"; status=1; } \
	  || echo "ok: without the spare gates' constraint: $$(tail -1 $(REVC_DIR)/spare_clocks/func_without.rpt)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Function checks of revision C's sources at the grade's period
# ----------------------------------------------------------------------------
revc-bench: $(REVC_SRC)/design.json
	$(SIGNOFF_EXE) run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/revc_function

revc-mutants: $(REVC_SRC)/design.json
	$(SIGNOFF_EXE) run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/revc_mutants

revc-coverage: $(REVC_SRC)/design.json
	$(SIGNOFF_EXE) run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/revc_coverage

# FRAME_COUNT's saturation in the frame sequencer's own test, which must
# pass on revision C's sources and fail on the base's
revc-frame-count: $(REVC_SRC)/design.json $(SPARE_SRC)/design.json
	SIM="$(SIM_CMD)" tests/frame_count.sh $(REVC_DIR)/frame_count $(REVC_SRC)
	@if SIM="$(SIM_CMD)" tests/frame_count.sh $(REVC_DIR)/frame_count_base $(SPARE_SRC) > /dev/null; then \
	  echo "revc-frame-count: the test passed on the base, whose counter wraps"; exit 1; \
	else \
	  echo "ok: the base's wrapping counter fails the test: $$(grep -m1 'FRAME COUNT FAIL' $(REVC_DIR)/frame_count_base/sim.log)"; \
	fi

# ----------------------------------------------------------------------------
# Own checks of revision C's final layout
# ----------------------------------------------------------------------------
revc-own-checks: $(REVC_FLOW_DIR)/6_final.odb
	$(REVC_MAKE) OWN_DIR=$(REVC_OWN_DIR) IR_DIR=$(BUILD)/signoff/cachalot_125mhz_revc/ir \
	  own-checks reset-report
	$(MAKE) REVC_CHECK_DEF=$(REVC_FLOW_DIR)/6_final.def revc-check

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on revision C's GDS, in a run of their own
# ----------------------------------------------------------------------------
revc-extra-drc: $(REVC_GDS) $(REVC_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run signoff/cachalot_125mhz_revc_extra.toml -j $(SIGNOFF_JOBS) --only drc \
	  --out $(BUILD)/signoff/cachalot_125mhz_revc_extra

# ----------------------------------------------------------------------------
# Spare-cell map and the layout picture with the groups marked
# ----------------------------------------------------------------------------
revc-map: $(REVC_GDS)
	$(PYTHON) flow/spare_map.py --def $(REVC_FLOW_DIR)/6_final.def --map $(REVC_FLOW_DIR)/spare_map.txt \
	  --boxes $(REVC_FLOW_DIR)/spare_groups.txt
	$(LAYOUT_EDITOR) -zz -r flow/gds_image.py -rd input=$(abspath $(REVC_GDS)) \
	  -rd markers=$(abspath $(REVC_FLOW_DIR))/spare_groups.txt -rd output=$(abspath $(REVC_FLOW_DIR))/layout_revc.png

# ----------------------------------------------------------------------------
# Every endpoint timed with the drawn fill of revision C's GDS
# ----------------------------------------------------------------------------
revc-fill-timing: $(REVC_GDS) $(REVC_FLOW_DIR)/6_final_db.odb
	$(REVC_MAKE) -j2 FILL_TIMING_SCOPE=design FILL_TIMING_DIR=$(REVC_DIR)/fill_timing FILL_TIMING_SDC_DIR=constraints/revc \
	  FILL_TIMING_REPORT=$(REVC_DIR)/fill_timing.rpt FILL_TIMING_GDS=$(REVC_GDS) fill-timing


# ----------------------------------------------------------------------------
# Tests of revision C's fixes, each seen to fail on revision B
# ----------------------------------------------------------------------------
REVC_SIM_ENV = SIM="$(SIM_CMD)" SIM_DEFINE="$(SIM_DEFINE)" SIM_LIBRARY="$(SIM_LIBRARY)"

# Every score word sent after START counts in OVERRUNS, with HIST_BINS 32
# and 128. The +port_reset run holds the Interface's rules for the words
# around a port soft reset and for the fall and rise of in_ready.
revc-start-overruns: $(REVC_SRC)/design.json $(REVB_SRC)/design.json
	@status=0; \
	for bins in 32 128; do \
	  $(REVC_SIM_ENV) tests/start_overruns.sh $(REVC_DIR)/start_overruns_$$bins $(REVC_SRC) $$bins || status=1; \
	done; \
	$(REVC_SIM_ENV) tests/start_overruns.sh $(REVC_DIR)/port_reset_words $(REVC_SRC) 32 +port_reset || status=1; \
	if $(REVC_SIM_ENV) tests/start_overruns.sh $(REVC_DIR)/start_overruns_revb $(REVB_SRC) 32 > /dev/null; then \
	  echo "revc-start-overruns: the test passed on revision B, which loses words after START"; status=1; \
	else \
	  echo "ok: revision B fails the test: $$(grep -m1 '^start_overruns: [0-9]* trials' $(REVC_DIR)/start_overruns_revb/sim.log)"; \
	fi; \
	exit $$status

# The core-side FIFO reset and the fill flush change only at core_clk edges
# through the bench's soft and chip resets in traffic
revc-port-reset-check: $(REVC_SRC)/design.json $(REVB_SRC)/design.json
	@status=0; \
	$(REVC_SIM_ENV) tests/port_reset_check.sh $(REVC_DIR)/port_reset_check $(REVC_SRC) || status=1; \
	if $(REVC_SIM_ENV) tests/port_reset_check.sh $(REVC_DIR)/port_reset_check_revb $(REVB_SRC) > /dev/null; then \
	  echo "revc-port-reset-check: the check passed on revision B, whose FIFO resets follow port_clk"; status=1; \
	else \
	  echo "ok: revision B fails the check: $$(grep -m1 'violation\|FAIL' $(REVC_DIR)/port_reset_check_revb/sim.log)"; \
	fi; \
	exit $$status

# rst_n removal at every reset pin in shift and capture at both corners, and
# no removal check with revision B's scan-mode constraints. The check reads
# the final layout as it stands and never rebuilds it.
REVC_REMOVAL_DIR := $(REVC_DIR)/reset_removal

revc-reset-removal:
	@test -f $(REVC_FLOW_DIR)/6_final_db.odb -a -f $(REVC_FLOW_DIR)/6_final.spef || \
	  { echo "reset_removal: FAIL: revision C's final layout is missing"; exit 1; }
	@mkdir -p $(REVC_REMOVAL_DIR)
	@status=0; \
	for mode in shift capture; do \
	  for corner in slow fast; do \
	    $(GRADE_ENV) FLOW_BUILD_DIR=$(abspath $(REVC_FLOW_DIR)) RESET_REMOVAL_MODE=$$mode RESET_REMOVAL_CORNER=$$corner \
	      RESET_REMOVAL_SDC=$(abspath constraints/revc/$$mode.sdc) RESET_REMOVAL_REPORT=$(abspath $(REVC_REMOVAL_DIR))/$${mode}_$$corner.rpt \
	      $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) flow/reset_removal.tcl \
	      > $(REVC_REMOVAL_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -1 $(REVC_REMOVAL_DIR)/$${mode}_$$corner.rpt 2>/dev/null || { echo "reset_removal: no report of $$mode $$corner"; status=1; }; \
	  done; \
	done; \
	$(GRADE_ENV) FLOW_BUILD_DIR=$(abspath $(REVC_FLOW_DIR)) RESET_REMOVAL_MODE=shift RESET_REMOVAL_CORNER=slow \
	  RESET_REMOVAL_SDC=$(abspath constraints/revb/shift.sdc) RESET_REMOVAL_REPORT=$(abspath $(REVC_REMOVAL_DIR))/shift_slow_revb.rpt \
	  $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) flow/reset_removal.tcl \
	  > $(REVC_REMOVAL_DIR)/shift_slow_revb.log 2>&1 \
	  && { echo "reset_removal: revision B's constraints timed the removal"; status=1; } \
	  || echo "ok: with revision B's constraints: $$(tail -1 $(REVC_REMOVAL_DIR)/shift_slow_revb.rpt)"; \
	if [ $$status -ne 0 ]; then echo "reset_removal: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock power over the virus window against the Specification's target
# ----------------------------------------------------------------------------
# Specification, section Spare clock gates: at most 12.75 mW with every spare
# gate off. The check reads the sign-off's power analysis of the final layout
# as it stands: that of REVC_POWER_REPORT where a sign-off run has made one,
# else that of a power-only run of its own. It never rebuilds the layout.
REVC_CLOCK_POWER_LIMIT_MW := 12.75
REVC_POWER_DIR            := $(BUILD)/signoff/revc_power
REVC_POWER_REPORT         ?=

revc-clock-power:
	@report="$(REVC_POWER_REPORT)"; \
	if [ -z "$$report" ]; then \
	  test -f $(REVC_FLOW_DIR)/6_final_db.odb || { echo "clock_power: FAIL: revision C's final layout is missing"; exit 1; }; \
	  mkdir -p $(BUILD)/signoff; \
	  $(SIGNOFF_EXE) run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(REVC_POWER_DIR) \
	    > $(REVC_POWER_DIR).log 2>&1; \
	  grep -E "^(PASS|FAIL)  *power" $(REVC_POWER_DIR).log; \
	  report=$(REVC_POWER_DIR)/report.json; \
	fi; \
	status=0; \
	$(PYTHON) flow/clock_power_check.py --report $$report --limit-mw $(REVC_CLOCK_POWER_LIMIT_MW) || status=1; \
	if [ $$status -eq 0 ]; then \
	  CLOCK_POWER_REPORT=$$report CLOCK_POWER_LIMIT_MW=$(REVC_CLOCK_POWER_LIMIT_MW) PYTHON=$(PYTHON) \
	    tests/clock_power_check_bad.sh || status=1; \
	fi; \
	exit $$status

# The same check on the committed excerpts of two sign-off power checks, for
# a test that needs no layout: revision C's second layout must pass, release
# 1.6's layout must fail, and the damaged copies must fail.
REVC_POWER_EXCERPT    := runs/release-1.7-power.json
REVC_POWER_EXCERPT_16 := runs/release-1.6-power.json

revc-clock-power-excerpts:
	@status=0; \
	$(PYTHON) flow/clock_power_check.py --report $(REVC_POWER_EXCERPT) --limit-mw $(REVC_CLOCK_POWER_LIMIT_MW) || status=1; \
	if $(PYTHON) flow/clock_power_check.py --report $(REVC_POWER_EXCERPT_16) --limit-mw $(REVC_CLOCK_POWER_LIMIT_MW) \
	     > $(BUILD)/revc_power_16.log 2>&1; then \
	  echo "revc-clock-power-excerpts: release 1.6's layout passed the check"; status=1; \
	else \
	  echo "ok: release 1.6's layout fails: $$(head -1 $(BUILD)/revc_power_16.log)"; \
	fi; \
	CLOCK_POWER_REPORT=$(REVC_POWER_EXCERPT) CLOCK_POWER_LIMIT_MW=$(REVC_CLOCK_POWER_LIMIT_MW) PYTHON=$(PYTHON) \
	  tests/clock_power_check_bad.sh || status=1; \
	exit $$status

.PHONY: revc-clock-power revc-clock-power-excerpts

# ----------------------------------------------------------------------------
# Tree trials: the tree stage on placed layouts, with the SRAM clock advance
# built as skew by the tree builder and hung on the built tree
# ----------------------------------------------------------------------------
# Each placement is NAME=PLACED_ODB:SETTINGS. The trials read the placed
# databases and write only into their own folders. TREE_TRIAL_EXTRA adds
# placements, such as that of release 1.6 built at its commit.
REVC_TREE_TRIAL_DIR := $(REVC_DIR)/tree_trials
TREE_TRIAL_PLACEMENTS = revb=$(REVB_FLOW_DIR)/3_detail_place.odb:$(REVB_SETTINGS) \
                        revc=$(REVC_FLOW_DIR)/3_detail_place.odb:$(REVC_SETTINGS) $(TREE_TRIAL_EXTRA)
TREE_TRIAL_EXTRA    ?=

revc-tree-trials:
	@status=0; folders=""; \
	for placement in $(TREE_TRIAL_PLACEMENTS); do \
	  name=$${placement%%=*}; rest=$${placement#*=}; odb=$${rest%%:*}; settings=$${rest#*:}; \
	  for trial in skew taps; do \
	    case $$trial in skew) taps=0;; taps) taps=1;; esac; \
	    out=$(REVC_TREE_TRIAL_DIR)/$${name}_$$trial; folders="$$folders $$out"; \
	    $(PYTHON) flow/tree_trial.py --odb $$odb --settings $$settings --set sram_clock_taps=$$taps \
	      --set sram_clock_advance_ns=0.20 --out $$out > /dev/null || { status=1; continue; }; \
	    dir=$$(cd $$out && pwd); \
	    $(GRADE_ENV) FLOW_BUILD_DIR=$$dir FLOW_SETTINGS=$$dir/settings.tcl \
	      FLOW_NETLIST=unused FLOW_SDC=$(abspath $(REVC_SDC)) PNR_THREADS=$(PNR_THREADS) \
	      CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)" \
	      $(PNR_CMD) -no_splash -log $$out/trial.log $$out/trial.tcl > /dev/null || { echo "$$out: the trial failed"; status=1; continue; }; \
	    $(PYTHON) flow/clock_tree_report.py $$out/tree.def > $$out/tree.levels || status=1; \
	  done; \
	done; \
	$(PYTHON) flow/tree_trial.py --summary $$folders | tee $(REVC_TREE_TRIAL_DIR)/summary.txt || status=1; \
	exit $$status

.PHONY: revc-tree-trials

# ----------------------------------------------------------------------------
# Sign-off of revision C and its own checks
# ----------------------------------------------------------------------------
# As make signoff does for each layout, the project's own checks all run even
# where the sign-off or one of them fails, and any failure fails the target.
revc-signoff:
	@mkdir -p $(BUILD)/signoff
	flow/memory_log.sh $(BUILD)/signoff/memory_revc.log $$$$ & sampler=$$!; \
	trap "kill $$sampler; flow/memory_log.sh --peak $(BUILD)/signoff/memory_revc.log" EXIT; \
	$(MAKE) revc-gds || exit 1; \
	status=0; \
	$(call SIGNOFF_RUN,$(REVC_CONFIG),cachalot_125mhz_revc) || status=1; \
	grep -E "^(FAIL|OPEN)|SIGNOFF" $(BUILD)/signoff/cachalot_125mhz_revc.log | sed "s/^/cachalot_125mhz_revc: /"; \
	$(MAKE) -k revc-own-checks revc-check-floorplan revc-spare-clocks revc-frame-count revc-start-overruns \
	  revc-port-reset-check revc-reset-removal revc-clock-power \
	  REVC_POWER_REPORT=$(BUILD)/signoff/cachalot_125mhz_revc/report.json || status=1; \
	exit $$status
