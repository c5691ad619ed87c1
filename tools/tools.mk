# ============================================================================
# tools.mk - the team's tools, their versions and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= laypnr
SIM_EXE     ?= poppy
EQUIV_EXE   ?= eqcheck
SIGNOFF_EXE ?= signoff

# ----------------------------------------------------------------------------
# Threads (pinned so that runs repeat)
# ----------------------------------------------------------------------------
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 6
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route (OpenROAD command language)
# ----------------------------------------------------------------------------
PNR_CMD = $(PNR_EXE) -exit -threads $(PNR_THREADS)

# The tree builder spends skew on timing unless this bound holds it (0.3 ns
# of the 0.6 ns skew budget, leaving the rest to repair and extraction).
export CTS_TOOL_ARGS = -max_skew 0.3

# The 125 MHz grade schedules its SRAM clock pins early by a latency on the
# pins, which the tree builder builds as skew only when asked.
GRADE_CTS_TOOL_ARGS = -max_skew 0.4 -latency_as_skew

# ----------------------------------------------------------------------------
# Simulation (four-state)
# ----------------------------------------------------------------------------
SIM_CMD = $(SIM_EXE) sim --threads $(SIM_THREADS)

# Options of the simulator for a define and for a library of cell models
SIM_DEFINE  = -D
SIM_LIBRARY = -v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_FLOW_CMD = EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh

# Netlist simulation with the kit's cell models (four-state, zero delay)
NETLIST_SIM_CMD = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) tools/netlist_sim.sh
