#!/bin/bash
# ============================================================================
# fill_timing_bad.sh - whole-design fill report must reject bad run tables
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
dir=$(realpath "${FILL_TIMING_DIR:-build/flow/fill_timing}")
work=${WORK_DIR:-$dir/design/bad}
python=${PYTHON:-python3}
modes=${FILL_TIMING_MODES:-func shift mbist capture}
corners=${FILL_TIMING_CORNERS:-slow fast}
movers=${FILL_TIMING_MOVERS:-10}
first_run="${modes%% *}_${corners##* }"
runs=$(for mode in $modes; do for corner in $corners; do echo "${mode}_$corner"; done; done)

for run in $runs; do
  for name in endpoints.txt movers.txt; do
    if [ ! -f "$dir/design/$run/$name" ]; then
      echo "FAIL: no $name of $run in $dir"
      exit 1
    fi
  done
done
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

# Each case links the real tables and replaces one of them.
make_case() {
  local name=$1 run
  mkdir -p "$work/$name/design"
  ln -s "$dir/net_fill.txt" "$work/$name/net_fill.txt"
  for run in $runs; do
    mkdir -p "$work/$name/design/$run"
    ln -s "$dir/design/$run/endpoints.txt" "$dir/design/$run/movers.txt" "$work/$name/design/$run/"
  done
}

replace() {
  local name=$1 file=$2
  shift 2
  rm "$work/$name/design/$first_run/$file"
  "$@" "$dir/design/$first_run/$file" > "$work/$name/design/$first_run/$file"
}

report() {
  local name=$1
  "$python" "$root/flow/fill_timing.py" design-report --dir "$work/$name" --table "$work/$name/net_fill.txt" \
    --modes $modes --corners $corners --movers "$movers" --report "$work/$name.rpt" > "$work/$name.log" 2>&1
}

expect_failure() {
  local name=$1 pattern=$2
  if report "$name"; then
    echo "FAIL: $name passed the report"
    failed=$((failed + 1))
  elif ! grep -q "$pattern" "$work/$name.log" || [ -e "$work/$name.rpt" ]; then
    echo "FAIL: $name failed for another reason"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  else
    echo "ok: $name caught: $(grep -m1 '^fill_timing:' "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

# The untouched tables must pass, or the failures below prove nothing.
make_case intact
if report intact; then
  echo "ok: intact tables pass"
  passed=$((passed + 1))
else
  echo "FAIL: the intact tables fail the report"
  tail -3 "$work/intact.log"
  failed=$((failed + 1))
fi

# One mode and corner not timed
make_case missing
rm "$work/missing/design/$first_run/endpoints.txt"
expect_failure missing "missing, so mode"

# A slack that is not a number
make_case damaged
replace damaged endpoints.txt awk -F '\t' -v OFS='\t' 'NR == 3 { $3 = $3 "x" } { print }'
expect_failure damaged "malformed line"

# A run that stopped while writing
make_case cut
replace cut endpoints.txt head -n -1
expect_failure cut "cut short"

# A listed endpoint whose slack is not that of the endpoint table
make_case moved
replace moved movers.txt awk -F '\t' -v OFS='\t' 'NR == 3 { $6 = sprintf("%.4f", $6 - 0.5) } { print }'
expect_failure moved "differs from the endpoint table"

echo "fill_timing_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
