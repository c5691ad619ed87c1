# ============================================================================
# own_checks.mk - scan shift, reset X, clock and IR hot-spot checks
# ============================================================================

FLOW_DIR      ?= build/flow
FLOW_SDC      ?= constraints/flow.sdc
PYTHON        ?= python3
OWN_DIR       ?= $(or $(BUILD),build)/own_checks
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
IR_DIR        ?= $(or $(BUILD),build)/signoff/cachalot/ir
SCAN_SPARES   ?=

.PHONY: own-checks scan-shift xprop clock-check ir-hotspots reset-report

# The IR hot spots read the sign-off run's voltage files, so that target
# comes after a whole sign-off run.
own-checks: scan-shift xprop clock-check ir-hotspots

define need_netlist_sim
	@test -n "$(NETLIST_SIM_CMD)" || (echo "$@: NETLIST_SIM_CMD is not set in tools/tools.mk"; exit 1)
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain of the final netlist
# ----------------------------------------------------------------------------
scan-shift: $(FLOW_DIR)/6_final.odb
	$(need_netlist_sim)
	@mkdir -p $(OWN_DIR)/scan
	$(PYTHON) tests/scan_chains.py $(FINAL_NETLIST) --flow-log $(FLOW_DIR)/3_scan.log $(if $(SCAN_SPARES),--spare '$(SCAN_SPARES)') \
	  --report $(OWN_DIR)/scan/chains.rpt --plusargs $(OWN_DIR)/scan/chains.args
	$(NETLIST_SIM_CMD) $(OWN_DIR)/scan $(FINAL_NETLIST) scan_shift_tb tests/scan_shift_tb.sv \
	  @$(OWN_DIR)/scan/chains.args
	NETLIST=$(FINAL_NETLIST) WORK_DIR=$(OWN_DIR)/scan_bad PYTHON=$(PYTHON) SCAN_SPARES="$(SCAN_SPARES)" \
	  NETLIST_SIM="$(NETLIST_SIM_CMD)" tests/scan_shift_bad.sh

# ----------------------------------------------------------------------------
# No unknown control output after reset, from an all-X start
# ----------------------------------------------------------------------------
xprop: $(FLOW_DIR)/6_final.odb
	$(need_netlist_sim)
	$(NETLIST_SIM_CMD) $(OWN_DIR)/xprop $(FINAL_NETLIST) reset_xprop_tb tests/reset_xprop_tb.sv
	NETLIST=$(FINAL_NETLIST) WORK_DIR=$(OWN_DIR)/xprop_bad PYTHON=$(PYTHON) \
	  NETLIST_SIM="$(NETLIST_SIM_CMD)" tests/reset_xprop_bad.sh

# ----------------------------------------------------------------------------
# Core clock insertion delay and skew on the routed, extracted database
# ----------------------------------------------------------------------------
CLOCK_CHECK_RUN = FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
                  PNR_THREADS=$(PNR_THREADS)

clock-check: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(OWN_DIR)/clock
	$(CLOCK_CHECK_RUN) CLOCK_CHECK_REPORT=$(abspath $(OWN_DIR))/clock/clock_check.rpt \
	  $(PNR_CMD) -no_splash -log $(OWN_DIR)/clock/clock_check.log flow/clock_check.tcl > /dev/null || \
	  (cat $(OWN_DIR)/clock/clock_check.rpt; tail -5 $(OWN_DIR)/clock/clock_check.log; exit 1)
	@cat $(OWN_DIR)/clock/clock_check.rpt
	$(CLOCK_CHECK_RUN) WORK_DIR=$(OWN_DIR)/clock_bad FLOW_PNR="$(PNR_CMD) -no_splash" tests/clock_check_bad.sh

# ----------------------------------------------------------------------------
# Five worst IR drop locations of each rail, after a whole sign-off run
# ----------------------------------------------------------------------------
ir-hotspots:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) tests/ir_hotspots_test.py
	$(PYTHON) flow/ir_hotspots.py --dir $(IR_DIR) --report $(OWN_DIR)/ir_hotspots.rpt

# ----------------------------------------------------------------------------
# Depth, slew, delay and slack of each domain's reset tree in every mode
# ----------------------------------------------------------------------------
reset-report: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(OWN_DIR)/reset
	FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) PNR_THREADS=$(PNR_THREADS) RESET_REPORT=$(abspath $(OWN_DIR))/reset/reset.rpt \
	  $(PNR_CMD) -no_splash -log $(OWN_DIR)/reset/reset.log flow/reset_report.tcl > /dev/null || \
	  (cat $(OWN_DIR)/reset/reset.rpt; tail -5 $(OWN_DIR)/reset/reset.log; exit 1)
	@cat $(OWN_DIR)/reset/reset.rpt
	FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) PNR_THREADS=$(PNR_THREADS) WORK_DIR=$(OWN_DIR)/reset_bad \
	  FLOW_PNR="$(PNR_CMD) -no_splash" tests/reset_report_bad.sh
