# ============================================================================
# rev2.mk - revision 0x02 of the spare-cell base, by metal alone
# ============================================================================
# Revision 0x02 fixes five register-interface defects on the base's final
# layout with spare cells and revision ties (eco/rev2.tcl). Its RTL is the
# base's with eco/rev2_rtl.patch, and its bench the base's with the new cases
# (eco/rev2_cases.patch) and the new ID (eco/rev2_id.patch).

REV2_DIR        := $(BUILD)/rev2
REV2_SRC        := $(REV2_DIR)/src
REV2_SYNTH_DIR  := $(REV2_DIR)/synth
REV2_FLOW_DIR   := $(REV2_DIR)/flow
REV2_STAMPS     := $(REV2_DIR)/stamps
REV2_OWN_DIR    := $(REV2_DIR)/own_checks
REV2_NETLIST    := $(REV2_SYNTH_DIR)/cachalot_chip.v
REV2_GDS        := $(REV2_FLOW_DIR)/$(GDS_TOP).gds
REV2_CASES      := eco/rev2_cases.patch
REV2_PATCHES    := $(SPARE_PATCHES) eco/rev2_rtl.patch $(REV2_CASES) eco/rev2_id.patch
REV2_EDITS      := eco/rev2.tcl
REV2_CONFIG     := signoff/cachalot_125mhz_rev2.toml

# The base's sources with the new cases alone, on which the cases must fail
REV2_BASE_DIR   := $(REV2_DIR)/base_cases
REV2_BASE_SRC   := $(REV2_BASE_DIR)/src

# Placement is the base's, so the stages that read it take the base's files.
REV2_PLACED     := 3_scan.log 3_global_place.def 3_detail_place.def 3_detail_place.odb

.PHONY: rev2-src rev2-synth rev2-layout rev2-gds rev2-bench rev2-mutants rev2-coverage rev2-frame-count \
        rev2-base-cases rev2-check rev2-own-checks rev2-check-floorplan rev2-map rev2-fill-timing \
        rev2-extra-drc

rev2-src:    $(REV2_SRC)/design.json
rev2-synth:  $(REV2_NETLIST)
rev2-layout: $(REV2_FLOW_DIR)/6_final.odb
rev2-gds:    $(REV2_GDS) $(REV2_FLOW_DIR)/6_final_db.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(REV2_STAMPS)/src.sha: $(SPARE_STAMPS)/clock.sha $(REV2_PATCHES) $(RTL_FILES) $(ECO_BENCH_SRC) design.json \
                        flow/eco_sources.py FORCE
	$(content_stamp)

$(REV2_STAMPS)/base_src.sha: $(SPARE_STAMPS)/clock.sha $(SPARE_PATCHES) $(REV2_CASES) $(RTL_FILES) \
                             $(ECO_BENCH_SRC) design.json flow/eco_sources.py FORCE
	$(content_stamp)

$(REV2_STAMPS)/eco.sha: flow/spare_eco.tcl $(REV2_EDITS) flow/setup.tcl flow/scan.tcl flow/corners.tcl \
                        flow/reports.tcl $(SPARE_SETTINGS) FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Sources and their synthesis, the reference of the fixed netlist
# ----------------------------------------------------------------------------
$(REV2_SRC)/design.json: $(REV2_STAMPS)/src.sha
	$(call patched_sources,$(REV2_SRC),--clock core_clk=$(GRADE_PERIOD_NS),$(REV2_PATCHES))

$(REV2_BASE_SRC)/design.json: $(REV2_STAMPS)/base_src.sha
	$(call patched_sources,$(REV2_BASE_SRC),--clock core_clk=$(GRADE_PERIOD_NS),$(SPARE_PATCHES) $(REV2_CASES))

REV2_RTL_FILES = $(shell test -f $(REV2_SRC)/design.json && $(PYTHON) -c 'import json;print(" ".join(json.load(open("$(REV2_SRC)/design.json"))["files"]))')

$(REV2_NETLIST): $(REV2_SRC)/design.json $(SPARE_STAMPS)/clock.sha $(BUILD)/stamps/sdc.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(REV2_SYNTH_DIR)
	$(GRADE_ENV) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) $(REV2_SYNTH_DIR) constraints/func.sdc $(REV2_RTL_FILES) \
	  > $(REV2_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(REV2_SYNTH_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# The fix on the base's final database, by metal alone
# ----------------------------------------------------------------------------
$(REV2_FLOW_DIR)/6_final.odb: $(REV2_STAMPS)/eco.sha $(SPARE_FLOW_DIR)/6_final.odb
	@mkdir -p $(REV2_FLOW_DIR)
	$(GRADE_ENV) FLOW_BUILD_DIR=$(abspath $(SPARE_FLOW_DIR)) FLOW_SETTINGS=$(abspath $(SPARE_SETTINGS)) \
	  FLOW_NETLIST=$(abspath $(SPARE_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  SPARE_ECO_DIR=$(abspath $(REV2_FLOW_DIR)) SPARE_ECO_EDITS=$(abspath $(REV2_EDITS)) \
	  PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) -no_splash -log $(REV2_FLOW_DIR)/6_final.log flow/spare_eco.tcl \
	  > /dev/null || (tail -20 $(REV2_FLOW_DIR)/6_final.log; exit 1)
	for file in $(REV2_PLACED); do cp $(SPARE_FLOW_DIR)/$$file $(REV2_FLOW_DIR)/; done
	@cat $(REV2_FLOW_DIR)/spare_eco.rpt $(REV2_FLOW_DIR)/6_final.timing

$(REV2_FLOW_DIR)/6_final_db.odb: $(REV2_FLOW_DIR)/6_final.odb flow/export_db.tcl
	EXPORT_DEF=$(abspath $(REV2_FLOW_DIR))/6_final.def EXPORT_DB=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash flow/export_db.tcl > $(REV2_FLOW_DIR)/6_final_db.log 2>&1 || \
	  (tail -20 $(REV2_FLOW_DIR)/6_final_db.log; exit 1)

$(REV2_FLOW_DIR)/fill_keepout.txt: flow/fill_keepout.tcl $(SPARE_SETTINGS) $(REV2_FLOW_DIR)/6_final_db.odb \
                                   $(BUILD)/stamps/sdc.sha
	$(call fill_keepout,$(REV2_FLOW_DIR),$(SPARE_SETTINGS))

$(REV2_GDS): $(FLOW_STAMPS)/gds.sha $(REV2_FLOW_DIR)/6_final.odb $(REV2_FLOW_DIR)/fill_keepout.txt
	$(call gds_with_keepout,$(REV2_FLOW_DIR),-rd keepout_top=1)

# ----------------------------------------------------------------------------
# Function checks of rev2's sources at the grade's period
# ----------------------------------------------------------------------------
rev2-bench: $(REV2_SRC)/design.json
	$(SIGNOFF_EXE) run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/rev2_function

rev2-mutants: $(REV2_SRC)/design.json
	$(SIGNOFF_EXE) run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/rev2_mutants

rev2-coverage: $(REV2_SRC)/design.json
	$(SIGNOFF_EXE) run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/rev2_coverage

# FRAME_COUNT's saturation, out of the chip bench's reach, in a test of the
# frame sequencer alone: it must pass on rev2's sources and fail on the
# base's.
rev2-frame-count: $(REV2_SRC)/design.json $(SPARE_SRC)/design.json
	SIM="$(SIM_CMD)" tests/frame_count.sh $(REV2_DIR)/frame_count $(REV2_SRC)
	@if SIM="$(SIM_CMD)" tests/frame_count.sh $(REV2_DIR)/frame_count_base $(SPARE_SRC) > /dev/null; then \
	  echo "rev2-frame-count: the test passed on the base, whose counter wraps"; exit 1; \
	else \
	  echo "ok: the base's wrapping counter fails the test: $$(grep -m1 'FRAME COUNT FAIL' $(REV2_DIR)/frame_count_base/sim.log)"; \
	fi

# The new cases on the base's sources: every case of a real defect fails
# there. The run's report is kept for the record.
rev2-base-cases: $(REV2_BASE_SRC)/design.json
	-$(SIGNOFF_EXE) run $(REV2_CONFIG) -D rev2_src=$(REV2_BASE_SRC) -j $(SIGNOFF_JOBS) --only design,bench \
	  --out $(BUILD)/signoff/rev2_base_cases > $(REV2_BASE_DIR)/bench.log 2>&1
	@grep -E "^(FAIL|OPEN)|SIGNOFF" $(REV2_BASE_DIR)/bench.log || true
	@if grep -q "SIGNOFF FAIL" $(REV2_BASE_DIR)/bench.log; then \
	  echo "ok: the new cases fail on the base"; \
	else \
	  echo "rev2-base-cases: the new cases did not fail on the base"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own checks of the fixed layout
# ----------------------------------------------------------------------------
# The spare check with the used spares listed and the revision of rev2's RTL,
# and every layer below Metal1 of rev2's GDS against the base's.
rev2-check: $(REV2_GDS) $(REV2_SRC)/design.json $(SPARE_GDS)
	@status=0; \
	$(PYTHON) flow/spare_check.py --def $(REV2_FLOW_DIR)/6_final.def --rtl $(REV2_SRC)/rtl/reg_ring.sv \
	  --used $(REV2_FLOW_DIR)/spare_used.txt || status=1; \
	$(LAYOUT_EDITOR) -zz -r flow/gds_compare.py -rd base=$(abspath $(SPARE_GDS)) -rd changed=$(abspath $(REV2_GDS)) \
	  -rd report=$(abspath $(REV2_FLOW_DIR))/gds_compare.rpt || status=1; \
	LAYOUT_EDITOR="$(LAYOUT_EDITOR)" BASE_GDS=$(abspath $(SPARE_GDS)) CHANGED_GDS=$(abspath $(REV2_GDS)) \
	  UNFILLED_GDS=$(abspath $(SPARE_FLOW_DIR))/6_merged.gds tests/gds_compare_bad.sh || status=1; \
	exit $$status

REV2_MAKE = $(GRADE_ENV) $(MAKE) FLOW_DIR=$(REV2_FLOW_DIR) FLOW_NETLIST=$(SPARE_NETLIST) \
            FLOW_STAMPS=$(SPARE_STAMPS) FLOW_SETTINGS=$(SPARE_SETTINGS) \
            CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)" -o $(SPARE_NETLIST) \
            -o $(REV2_FLOW_DIR)/6_final.odb -o $(REV2_FLOW_DIR)/3_detail_place.odb

rev2-own-checks: $(REV2_FLOW_DIR)/6_final.odb
	$(REV2_MAKE) OWN_DIR=$(REV2_OWN_DIR) IR_DIR=$(BUILD)/signoff/cachalot_125mhz_rev2/ir \
	  SCAN_SPARES="spare_*" own-checks reset-report
	$(MAKE) rev2-check

rev2-check-floorplan: $(REV2_FLOW_DIR)/6_final.odb
	$(REV2_MAKE) check-floorplan

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on rev2's GDS, in a run of their own
# ----------------------------------------------------------------------------
rev2-extra-drc: $(REV2_GDS) $(REV2_FLOW_DIR)/6_final_db.odb
	$(SIGNOFF_EXE) run signoff/cachalot_125mhz_rev2_extra.toml -j $(SIGNOFF_JOBS) --only drc \
	  --out $(BUILD)/signoff/cachalot_125mhz_rev2_extra

# ----------------------------------------------------------------------------
# Spare-cell map with the used spares, and the layout picture
# ----------------------------------------------------------------------------
# The detail shows the register ring and frame sequencer, where the fixes are.
REV2_WINDOW := 1350,1750,2000,2400

rev2-map: $(REV2_GDS)
	$(PYTHON) flow/spare_map.py --def $(REV2_FLOW_DIR)/6_final.def --map $(REV2_FLOW_DIR)/spare_map.txt \
	  --used $(REV2_FLOW_DIR)/spare_used.txt --boxes $(REV2_FLOW_DIR)/spare_used_boxes.txt
	$(LAYOUT_EDITOR) -zz -r flow/gds_image.py -rd input=$(abspath $(REV2_GDS)) \
	  -rd markers=$(abspath $(REV2_FLOW_DIR))/spare_used_boxes.txt -rd output=$(abspath $(REV2_FLOW_DIR))/layout_rev2.png
	$(LAYOUT_EDITOR) -zz -r flow/gds_image.py -rd input=$(abspath $(REV2_GDS)) -rd window=$(REV2_WINDOW) \
	  -rd markers=$(abspath $(REV2_FLOW_DIR))/spare_used_boxes.txt \
	  -rd output=$(abspath $(REV2_FLOW_DIR))/layout_rev2_detail.png

# ----------------------------------------------------------------------------
# Every endpoint timed with the drawn fill of rev2's GDS
# ----------------------------------------------------------------------------
rev2-fill-timing: $(REV2_GDS) $(REV2_FLOW_DIR)/6_final_db.odb
	$(REV2_MAKE) -j2 FILL_TIMING_SCOPE=design FILL_TIMING_DIR=$(REV2_DIR)/fill_timing \
	  FILL_TIMING_REPORT=$(REV2_DIR)/fill_timing.rpt FILL_TIMING_GDS=$(REV2_GDS) fill-timing
