#!/usr/bin/env bash
# ============================================================================
# start_overruns.sh - OVERRUNS test of score words after START
# ============================================================================
# tests/start_overruns.sh WORK_DIR SRC_DIR [HIST_BINS [+PLUSARG ...]], with SIM
# naming the simulator command
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "start_overruns: usage: WORK_DIR SRC_DIR [HIST_BINS [+PLUSARG ...]]"
  exit 2
fi
work=$1
source_dir=$2
bins=${3:-32}
shift $(( $# < 3 ? $# : 3 ))
simulate=${SIM:-}
define=${SIM_DEFINE:-}
library=${SIM_LIBRARY:-}
limit=${SIM_TIMEOUT_S:-120}
root=$(realpath "$(dirname "$0")/..")

if [ -z "$simulate" ]; then
  echo "start_overruns: FAIL: SIM names no simulation command"
  exit 1
fi
if [ -z "$define" ] || [ -z "$library" ]; then
  echo "start_overruns: FAIL: SIM_DEFINE and SIM_LIBRARY name no simulator options"
  exit 1
fi
if [[ ! $bins =~ ^[0-9]+$ ]]; then
  echo "start_overruns: FAIL: HIST_BINS $bins is not a number"
  exit 1
fi
for plusarg in "$@"; do
  if [[ $plusarg != +* ]]; then
    echo "start_overruns: FAIL: $plusarg is not a plusarg"
    exit 1
  fi
done

# Sources
# The revision's RTL list is in its design.json, relative to the project root.
design=$source_dir/design.json
if [ ! -f "$design" ]; then
  echo "start_overruns: FAIL: missing $design"
  exit 1
fi
mapfile -t listed < <(python3 -c 'import json,sys;print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#listed[@]} -eq 0 ]; then
  echo "start_overruns: FAIL: $design lists no files"
  exit 1
fi
sources=("$root/tests/start_overruns_tb.sv")
for input in "${listed[@]}"; do
  [[ $input == /* ]] || input=$root/$input
  sources+=("$input")
done

# The pads, clock gates, multiplexers, ties and SRAMs run as the kit's
# functional models.
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_io/verilog/sg13g2_io.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v")

files=()
for input in "${sources[@]}"; do
  if [ ! -f "$input" ]; then
    echo "start_overruns: FAIL: missing $input"
    exit 1
  fi
  files+=("$(realpath "$input")")
done
for input in "${models[@]}"; do
  if [ ! -f "$input" ]; then
    echo "start_overruns: FAIL: missing $input"
    exit 1
  fi
  files+=("$library" "$(realpath "$input")")
done

mkdir -p "$work"
work=$(realpath "$work")
log=$work/sim.log
rm -f "$log"

# Run
# The bench goes first so that its time unit covers the RTL too.
start=$(date +%s)
(cd "$work" && timeout "$limit" env $simulate "${define}FUNCTIONAL" "${define}HIST_BINS=$bins" "${files[@]}" "$@") > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Verdict
if [ $status -eq 124 ]; then
  echo "start_overruns: FAIL: time-out after ${limit} s ($log)"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'FAIL' "$log" || ! grep -q '^START OVERRUNS PASS' "$log"; then
  grep -E 'rror|FAIL' "$log" | head -20
  grep '^start_overruns:' "$log"
  echo "start_overruns: FAIL: HIST_BINS $bins, exit $status after ${seconds} s ($log)"
  exit 1
fi
grep '^start_overruns:' "$log"
echo "START OVERRUNS PASS"
echo "start_overruns: pass with HIST_BINS $bins in ${seconds} s ($log)"
