#!/bin/bash
# ============================================================================
# clock_power_check_bad.sh - the clock power check must reject bad reports
# ============================================================================
# Each case is a copy of a real power report, damaged in one way: the clock
# power just over the target, the power check not passed, the figure gone or
# not a number, the virus window's note gone, and no report at all.
set -u

report=${CLOCK_POWER_REPORT:?CLOCK_POWER_REPORT names a report.json with a power check}
limit=${CLOCK_POWER_LIMIT_MW:?CLOCK_POWER_LIMIT_MW gives the target in mW}
python=${PYTHON:-python3}
if [ ! -f "$report" ]; then
  echo "FAIL: no report $report"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

check() {
  $python flow/clock_power_check.py --report "$1" --limit-mw "$limit"
}

# A case proves something only if the check passes on the report itself
if ! check "$report" > "$work/report.log" 2>&1; then
  echo "FAIL: the check does not pass on $report, so its cases prove nothing"
  cat "$work/report.log"
  exit 1
fi

damage() {
  local name=$1 code=$2
  $python - "$report" "$work/$name.json" "$limit" <<PY
import json, sys
report = json.load(open(sys.argv[1]))
limit = float(sys.argv[3])
power = report["checks"]["power"]
$code
json.dump(report, open(sys.argv[2], "w"))
PY
}

expect_fail() {
  local name=$1 says=$2
  if check "$work/$name.json" > "$work/$name.log" 2>&1; then
    echo "FAIL: $name passed the check"
    status=1
  elif ! grep -q "clock_power: FAIL.*$says" "$work/$name.log"; then
    echo "FAIL: $name failed for another reason: $(head -1 "$work/$name.log")"
    status=1
  else
    # The check's own verdict stays out of these lines, so that a caller
    # can tell a failing check from a damaged copy that was caught
    echo "ok: $name caught: $(head -1 "$work/$name.log" | sed 's/^clock_power: FAIL: //')"
  fi
}

damage over_target 'power["figures"]["clock_power_mw"]["value"] = limit + 0.01'
expect_fail over_target "target at most"
damage not_passed 'power["status"] = "fail"'
expect_fail not_passed "not pass"
damage no_figure 'del power["figures"]["clock_power_mw"]'
expect_fail no_figure "no clock power figure"
damage not_a_number 'power["figures"]["clock_power_mw"]["value"] = "n/a"'
expect_fail not_a_number "no clock power figure"
damage no_window 'power["notes"] = [n for n in power.get("notes", []) if not n.startswith("activity is counted from")]'
expect_fail no_window "over which window"
damage no_power_check 'del report["checks"]["power"]'
expect_fail no_power_check "no power check"

if check "$work/missing.json" > "$work/missing.log" 2>&1; then
  echo "FAIL: a missing report passed the check"
  status=1
else
  echo "ok: missing report caught: $(head -1 "$work/missing.log" | sed 's/^clock_power: FAIL: //')"
fi

exit $status
