# ============================================================================
# flow.mk - floorplan, power grid and placement stages
# ============================================================================

FLOW_DIR      ?= build/flow
FLOW_NETLIST  ?= $(or $(SYNTH_DIR),build/synth)/cachalot_chip.v
FLOW_SDC      ?= constraints/flow.sdc
FLOW_STAMPS   ?= $(or $(BUILD),build)/stamps
LAYOUT_VIEWER ?= openroad
PYTHON        ?= python3
FLOW_SETTINGS ?=
FLOW_EXTRA_SCRIPTS ?=

FLOW_COMMON := flow/setup.tcl flow/scan.tcl $(FLOW_SETTINGS) $(FLOW_EXTRA_SCRIPTS)
FLOW_RUN     = FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) \
               FLOW_SETTINGS=$(if $(FLOW_SETTINGS),$(abspath $(FLOW_SETTINGS))) \
               FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
               FLOW_SDC=$(abspath $(FLOW_SDC)) \
               PNR_THREADS=$(PNR_THREADS) \
               $(PNR_CMD) -no_splash

# A stage's log is shown only when it fails
define run_stage
	$(FLOW_RUN) -log $(FLOW_DIR)/$(1).log $(2) > /dev/null || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef

.PHONY: floorplan pdn place layout-image check-floorplan flow-checks

floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/2_pdn.odb
place:        $(FLOW_DIR)/3_detail_place.odb
layout-image: $(FLOW_DIR)/layout.png

# ----------------------------------------------------------------------------
# Content stamps of the stages' inputs
# ----------------------------------------------------------------------------
# Stages follow these stamps, not the dates of their scripts, netlist and
# constraints, so a checkout or a rewrite with the same content reruns nothing.
$(FLOW_STAMPS)/netlist.sha: $(FLOW_NETLIST) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/flow_sdc.sha: $(FLOW_SDC) $(wildcard constraints/*.sdc) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/floorplan.sha: flow/floorplan.tcl flow/spare_cells.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/pdn.sha: flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/place.sha: flow/place.tcl flow/reset_tree.tcl flow/spare_cells.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_STAMPS)/layout_image.sha: flow/layout_image.tcl FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha $(FLOW_STAMPS)/netlist.sha $(FLOW_STAMPS)/flow_sdc.sha
	@mkdir -p $(FLOW_DIR)
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_STAMPS)/pdn.sha $(FLOW_DIR)/2_floorplan.odb
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(FLOW_DIR)/3_global_place.odb: $(FLOW_STAMPS)/place.sha $(FLOW_DIR)/2_pdn.odb
	PLACE_STEP=global_place $(call run_stage,3_global_place,flow/place.tcl)

$(FLOW_DIR)/3_scan.odb: $(FLOW_STAMPS)/place.sha $(FLOW_DIR)/3_global_place.odb
	PLACE_STEP=scan $(call run_stage,3_scan,flow/place.tcl)

$(FLOW_DIR)/3_detail_place.odb: $(FLOW_STAMPS)/place.sha $(FLOW_DIR)/3_scan.odb
	PLACE_STEP=detail_place $(call run_stage,3_detail_place,flow/place.tcl)
	@cat $(FLOW_DIR)/3_detail_place.util $(FLOW_DIR)/3_detail_place.timing

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------
# Unconstrained endpoints and unmatched constraints in the flow's and the
# sign-off modes, legal macros and joined supplies. The checks must also be
# seen to reject damaged copies of the design and the constraints.
flow-checks: $(FLOW_DIR)/3_detail_place.odb
	$(FLOW_RUN) -log $(FLOW_DIR)/checks.log flow/checks.tcl > /dev/null || \
	  (grep -E '^\S+ +\S+ +FAIL' $(FLOW_DIR)/checks.rpt; tail -5 $(FLOW_DIR)/checks.log; exit 1)
	@grep -cE '^\S+ +\S+ +pass' $(FLOW_DIR)/checks.rpt | sed 's/$$/ checks passed/'
	FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FLOW_SDC=$(abspath $(FLOW_SDC)) PNR_THREADS=$(PNR_THREADS) \
	  FLOW_PNR="$(PNR_CMD) -no_splash" tests/flow_checks_bad.sh

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------
$(FLOW_DIR)/layout.png: $(FLOW_STAMPS)/layout_image.sha $(FLOW_DIR)/3_detail_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(FLOW_DIR))/3_detail_place.def \
	  IMAGE_FILE=$(abspath $@) $(LAYOUT_VIEWER) -exit -no_splash flow/layout_image.tcl > $(FLOW_DIR)/layout.log

# The check must also be seen to reject broken copies of the layout and of
# the pinout table. The pinout table is held to the final DEF too, once one
# exists.
PINOUT_DOC ?= doc/integration.rst

check-floorplan: $(FLOW_DIR)/3_detail_place.odb
	$(PYTHON) flow/check_floorplan.py \
	  --global-place $(FLOW_DIR)/3_global_place.def \
	  --placed $(FLOW_DIR)/3_detail_place.def \
	  --pinout $(PINOUT_DOC) $(if $(wildcard $(FLOW_DIR)/6_final.def),--final $(FLOW_DIR)/6_final.def)
	FLOW_BUILD_DIR=$(FLOW_DIR) PYTHON=$(PYTHON) PINOUT_DOC=$(PINOUT_DOC) tests/check_floorplan_bad.sh
