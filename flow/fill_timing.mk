# ============================================================================
# fill_timing.mk - timing with the metal fill's capacitance
# ============================================================================

FLOW_DIR            ?= build/flow
FILL_TIMING_DIR     ?= $(FLOW_DIR)/fill_timing
FILL_TIMING_REPORT  ?= $(FLOW_DIR)/fill_timing.rpt
FILL_TIMING_SCOPE   ?= paths
FILL_TIMING_MODES   ?= func shift mbist capture
FILL_TIMING_CORNERS ?= slow fast
FILL_TIMING_PATHS   ?= 20
FILL_TIMING_SDC_DIR ?= constraints
FILL_TIMING_SETUP_ENDS ?=
OPENROAD            ?= openroad
PYTHON              ?= python3

FILL_TIMING_ROWS := $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
                      $(FILL_TIMING_DIR)/$(mode)_$(corner)/rows.txt))

.PHONY: fill-timing fill-timing-design

ifeq ($(FILL_TIMING_SCOPE),design)
fill-timing: fill-timing-design
else ifeq ($(FILL_TIMING_SCOPE),paths)
fill-timing: $(FILL_TIMING_ROWS)
	$(PYTHON) flow/fill_timing.py report --dir $(FILL_TIMING_DIR) --modes $(FILL_TIMING_MODES) \
	  --corners $(FILL_TIMING_CORNERS) --report $(FILL_TIMING_REPORT)
else
fill-timing:
	@echo "fill timing: FILL_TIMING_SCOPE is $(FILL_TIMING_SCOPE), not paths or design"; exit 1
endif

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

# ----------------------------------------------------------------------------
# Whole design with the drawn fill
# ----------------------------------------------------------------------------
# The drawn fill of every net is measured once from the filled GDS, and
# each mode and corner is then timed in full without and with it. Each run
# takes 4 threads, so make -j2 keeps to 8.
FILL_TIMING_GDS     ?= $(FLOW_DIR)/$(or $(GDS_TOP),cachalot_chip).gds
FILL_TIMING_MOVERS  ?= 10

FILL_DESIGN_TABLE := $(FILL_TIMING_DIR)/net_fill.txt
FILL_DESIGN_ENDS  := $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
                       $(FILL_TIMING_DIR)/design/$(mode)_$(corner)/endpoints.txt))
FILL_DESIGN_ENV    = FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FILL_TIMING_DIR=$(abspath $(FILL_TIMING_DIR)) \
                     FILL_TIMING_GDS=$(abspath $(FILL_TIMING_GDS)) PYTHON=$(PYTHON)

fill-timing-design: $(FILL_DESIGN_ENDS)
	$(PYTHON) flow/fill_timing.py design-report --dir $(FILL_TIMING_DIR) --table $(FILL_DESIGN_TABLE) \
	  --modes $(FILL_TIMING_MODES) --corners $(FILL_TIMING_CORNERS) --movers $(FILL_TIMING_MOVERS) \
	  --report $(FILL_TIMING_REPORT)
	FILL_TIMING_DIR=$(FILL_TIMING_DIR) WORK_DIR=$(FILL_TIMING_DIR)/design/bad PYTHON=$(PYTHON) \
	FILL_TIMING_MODES="$(FILL_TIMING_MODES)" FILL_TIMING_CORNERS="$(FILL_TIMING_CORNERS)" \
	FILL_TIMING_MOVERS=$(FILL_TIMING_MOVERS) tests/fill_timing_bad.sh

$(FILL_DESIGN_TABLE): FORCE
	@mkdir -p $(FILL_TIMING_DIR)
	$(FILL_DESIGN_ENV) FILL_TIMING_STEP=nets \
	  $(OPENROAD) -exit -no_splash -threads 1 flow/fill_timing.tcl > $(FILL_TIMING_DIR)/nets.log 2>&1 || \
	  { tail -5 $(FILL_TIMING_DIR)/nets.log; exit 1; }

$(FILL_TIMING_DIR)/design/%/endpoints.txt: $(FILL_DESIGN_TABLE)
	$(FILL_DESIGN_ENV) FILL_TIMING_STEP=design FILL_TIMING_MOVERS=$(FILL_TIMING_MOVERS) \
	FILL_TIMING_MODE=$(firstword $(subst _, ,$*)) FILL_TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	FILL_TIMING_SDC_DIR=$(abspath $(FILL_TIMING_SDC_DIR)) \
	  $(OPENROAD) -exit -no_splash -threads 4 flow/fill_timing.tcl > $(FILL_TIMING_DIR)/design_$*.log 2>&1 || \
	  { tail -5 $(FILL_TIMING_DIR)/design_$*.log; exit 1; }
