#!/bin/bash
# ============================================================================
# scan_shift_bad.sh - scan shift check must reject damaged netlists
# ============================================================================
set -u

netlist=${NETLIST:-build/flow/6_final.v}
work=${WORK_DIR:-build/own_checks/scan_bad}
python=${PYTHON:-python3}
simulate=${NETLIST_SIM:-}
spare=()
if [ -n "${SCAN_SPARES:-}" ]; then
  spare=(--spare "$SCAN_SPARES")
fi
if [ -z "$simulate" ]; then
  echo "FAIL: NETLIST_SIM names no simulation command"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi
mkdir -p "$work"
status=0

# Chain lengths of the intact netlist, which the damaged copies are
# simulated against
if ! $python tests/scan_chains.py "$netlist" "${spare[@]}" --plusargs "$work/intact.args" > "$work/intact.rpt"; then
  echo "FAIL: the intact netlist does not trace"
  cat "$work/intact.rpt"
  exit 1
fi

expect_miss() {
  local name=$1
  shift
  if ! $python tests/netlist_damage.py "$netlist" "$work/$name.v" "$@" > "$work/$name.damage.log"; then
    echo "FAIL: $name could not be made"
    cat "$work/$name.damage.log"
    status=1
    return
  fi
  if $python tests/scan_chains.py "$work/$name.v" "${spare[@]}" > "$work/$name.trace.rpt"; then
    echo "FAIL: $name passed the chain trace"
    status=1
  else
    echo "ok: $name caught by the chain trace: $(grep -m1 '^error' "$work/$name.trace.rpt")"
  fi
  if env $simulate "$work/$name" "$work/$name.v" scan_shift_tb tests/scan_shift_tb.sv @"$work/intact.args" \
       > "$work/$name.sim.rpt"; then
    echo "FAIL: $name passed the shift simulation"
    status=1
  else
    echo "ok: $name caught by the shift simulation: $(grep -m1 'errors$' "$work/$name/sim.log")"
  fi
}

# Scan inputs of two flops on different chains swapped
expect_miss swapped --swap-scan 2 5 100

# One scan input left on an undriven net
expect_miss broken --break-scan 6 400

exit $status
