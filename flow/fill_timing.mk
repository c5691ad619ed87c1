# ============================================================================
# fill_timing.mk - worst paths re-timed with the metal fill's capacitance
# ============================================================================

FLOW_DIR            ?= build/flow
FILL_TIMING_DIR     ?= $(FLOW_DIR)/fill_timing
FILL_TIMING_REPORT  ?= $(FLOW_DIR)/fill_timing.rpt
FILL_TIMING_MODES   ?= func shift mbist capture
FILL_TIMING_CORNERS ?= slow fast
FILL_TIMING_PATHS   ?= 20
FILL_TIMING_SDC_DIR ?= constraints
FILL_TIMING_SETUP_ENDS ?=
OPENROAD            ?= openroad
PYTHON              ?= python3

FILL_TIMING_ROWS := $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
                      $(FILL_TIMING_DIR)/$(mode)_$(corner)/rows.txt))

.PHONY: fill-timing

fill-timing: $(FILL_TIMING_ROWS)
	$(PYTHON) flow/fill_timing.py report --dir $(FILL_TIMING_DIR) --modes $(FILL_TIMING_MODES) \
	  --corners $(FILL_TIMING_CORNERS) --report $(FILL_TIMING_REPORT)

# One run of the timer for each mode and corner, because corners loaded
# together can mix their clock latencies. The runs are repeated on every
# call, since the layout they read is not a prerequisite.
$(FILL_TIMING_DIR)/%/rows.txt: FORCE
	@mkdir -p $(FILL_TIMING_DIR)
	FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FILL_TIMING_DIR=$(abspath $(FILL_TIMING_DIR)) \
	FILL_TIMING_MODE=$(firstword $(subst _, ,$*)) FILL_TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	FILL_TIMING_PATHS=$(FILL_TIMING_PATHS) FILL_TIMING_SDC_DIR=$(abspath $(FILL_TIMING_SDC_DIR)) \
	FILL_TIMING_SETUP_ENDS="$(FILL_TIMING_SETUP_ENDS)" \
	GDS_TOP=$(or $(GDS_TOP),cachalot_chip) PYTHON=$(PYTHON) \
	  $(OPENROAD) -exit -no_splash -threads 4 flow/fill_timing.tcl > $(FILL_TIMING_DIR)/$*.log 2>&1 || \
	  { tail -5 $(FILL_TIMING_DIR)/$*.log; exit 1; }
