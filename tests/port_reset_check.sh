#!/usr/bin/env bash
# ============================================================================
# port_reset_check.sh - port soft reset timing check around the chip testbench
# ============================================================================
# tests/port_reset_check.sh WORK_DIR SRC_DIR, with SIM naming the simulator
# command
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "port_reset_check: usage: WORK_DIR SRC_DIR"
  exit 2
fi
work=$1
source_dir=$2
simulate=${SIM:-}
define=${SIM_DEFINE:-}
library=${SIM_LIBRARY:-}
limit=${SIM_TIMEOUT_S:-120}
root=$(realpath "$(dirname "$0")/..")

if [ -z "$simulate" ]; then
  echo "port_reset_check: FAIL: SIM names no simulation command"
  exit 1
fi
if [ -z "$define" ] || [ -z "$library" ]; then
  echo "port_reset_check: FAIL: SIM_DEFINE and SIM_LIBRARY name no simulator options"
  exit 1
fi

# Sources
# The revision's RTL list, its bench data and the core clock period are in
# its design.json, with paths relative to the project root.
design=$source_dir/design.json
if [ ! -f "$design" ]; then
  echo "port_reset_check: FAIL: missing $design"
  exit 1
fi
read_design() {
  python3 -c "import json,sys;d=json.load(open(sys.argv[1]));$1" "$design"
}
mapfile -t listed < <(read_design 'print("\n".join(d["files"]))')
mapfile -t data < <(read_design 'print("\n".join(d["bench"]["data"]))')
period=$(read_design 'print([c["period_ns"] for c in d["clocks"] if c["port"]=="core_clk"][0])')
if [ ${#listed[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "port_reset_check: FAIL: $design lists no files or no core_clk period"
  exit 1
fi
sources=("$root/tests/port_reset_check_tb.sv" "$source_dir/tb/cachalot_tb.sv")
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
    echo "port_reset_check: FAIL: missing $input"
    exit 1
  fi
  files+=("$(realpath "$input")")
done
for input in "${models[@]}"; do
  if [ ! -f "$input" ]; then
    echo "port_reset_check: FAIL: missing $input"
    exit 1
  fi
  files+=("$library" "$(realpath "$input")")
done

# The bench reads its cases relative to the folder that it runs in, so the
# work folder links them from the project.
mkdir -p "$work"
work=$(realpath "$work")
for folder in "${data[@]}"; do
  if [ ! -d "$root/$folder" ]; then
    echo "port_reset_check: FAIL: missing $root/$folder"
    exit 1
  fi
  mkdir -p "$work/$(dirname "$folder")"
  ln -sfn "$root/$folder" "$work/$folder"
done
log=$work/sim.log
rm -f "$log"

# Run
# The wrapper goes first so that its time unit covers the bench and the RTL.
start=$(date +%s)
(cd "$work" && timeout "$limit" env $simulate "${define}FUNCTIONAL" "${files[@]}" +test=resets +period_ns="$period") \
  > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Verdict
# The bench's own verdict counts as well as the wrapper's.
if [ $status -eq 124 ]; then
  echo "port_reset_check: FAIL: time-out after ${limit} s ($log)"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'FAIL' "$log" || ! grep -q '^BENCH PASS' "$log" \
   || ! grep -q '^PORT RESET CHECK PASS' "$log"; then
  grep -E 'rror|FAIL' "$log" | head -20
  grep -E '^port_reset_check:|^BENCH' "$log"
  echo "port_reset_check: FAIL: exit $status after ${seconds} s ($log)"
  exit 1
fi
grep '^port_reset_check:' "$log"
echo "PORT RESET CHECK PASS"
echo "port_reset_check: pass in ${seconds} s ($log)"
