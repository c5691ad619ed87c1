#!/usr/bin/env bash
# ============================================================================
# frame_count.sh - FRAME_COUNT saturation test of the frame sequencer
# ============================================================================
# tests/frame_count.sh WORK_DIR SRC_DIR, with SIM naming the simulator command
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "frame_count: usage: WORK_DIR SRC_DIR"
  exit 2
fi
work=$1
source_dir=$2
simulate=${SIM:-}
limit=${SIM_TIMEOUT_S:-120}

if [ -z "$simulate" ]; then
  echo "frame_count: FAIL: SIM names no simulation command"
  exit 1
fi

# Sources
bench=$(dirname "$0")/frame_count_tb.sv
sources=("$bench" "$source_dir/rtl/frame_seq.sv" "$source_dir/rtl/clock_gate.sv")
files=()
for input in "${sources[@]}"; do
  if [ ! -f "$input" ]; then
    echo "frame_count: FAIL: missing $input"
    exit 1
  fi
  files+=("$(realpath "$input")")
done

mkdir -p "$work"
work=$(realpath "$work")
log=$work/sim.log
rm -f "$log"

# Run
# The bench goes first so that its time unit covers the sequencer too.
start=$(date +%s)
(cd "$work" && timeout "$limit" env $simulate "${files[@]}") > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Verdict
if [ $status -eq 124 ]; then
  echo "frame_count: FAIL: time-out after ${limit} s ($log)"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'FAIL' "$log" || ! grep -q '^FRAME COUNT PASS' "$log"; then
  grep -E 'rror|FAIL' "$log" | head -20
  echo "frame_count: FAIL: exit $status after ${seconds} s ($log)"
  exit 1
fi
echo "FRAME COUNT PASS"
echo "frame_count: pass in ${seconds} s ($log)"
