#!/bin/bash
# ============================================================================
# reset_report_bad.sh - reset report must reject a cut tree and missing files
# ============================================================================
set -u

build=$(realpath "${FLOW_BUILD_DIR:-build/flow}")
work=${WORK_DIR:-build/own_checks/reset_bad}
pnr=${FLOW_PNR:-}
if [ -z "$pnr" ]; then
  echo "FAIL: FLOW_PNR names no router command"
  exit 1
fi
for input in 6_final.odb 6_final.spef; do
  if [ ! -f "$build/$input" ]; then
    echo "FAIL: no $input in $build"
    exit 1
  fi
done
mkdir -p "$work/cut" "$work/no_spef"
work=$(realpath "$work")
status=0

expect_miss() {
  local name=$1 build_dir=$2 pattern=$3
  if FLOW_BUILD_DIR="$build_dir" RESET_REPORT="$work/$name.rpt" \
       $pnr -log "$work/$name.log" flow/reset_report.tcl > /dev/null 2>&1; then
    echo "FAIL: $name passed the reset report"
    status=1
  elif ! grep -q "$pattern" "$work/$name.rpt" 2>/dev/null; then
    echo "FAIL: $name failed for another reason"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "ok: $name caught: $(grep -m1 '^error' "$work/$name.rpt")"
  fi
}

# Buffers under the core reset's bypass multiplexer taken out
cat > "$work/cut/cut.tcl" <<TCL
read_db $build/6_final.odb
set block [ord::get_db_block]
set mux [\$block findInst u_core.u_core_rst_sync.u_bypass]
foreach iterm [[[\$mux findITerm X] getNet] getITerms] {
  set inst [\$iterm getInst]
  if {[\$iterm isInputSignal] && [string match sg13g2_buf_* [[\$inst getMaster] getName]]} {
    puts "cut: [\$inst getName]"
    foreach pin [\$inst getITerms] {
      if {[\$pin getNet] ne "NULL"} {
        [\$pin getNet] setDoNotTouch 0
      }
    }
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
  }
}
write_db $work/cut/6_final.odb
TCL
if ! $pnr "$work/cut/cut.tcl" > "$work/cut/cut.log" 2>&1 || ! grep -q "^cut:" "$work/cut/cut.log"; then
  echo "FAIL: the cut database could not be made"
  tail -5 "$work/cut/cut.log"
  status=1
else
  ln -sf "$build/6_final.spef" "$work/cut/6_final.spef"
  expect_miss cut_core_tree "$work/cut" "reset pins on no tree"
fi

# Database without its parasitics
ln -sf "$build/6_final.odb" "$work/no_spef/6_final.odb"
rm -f "$work/no_spef/6_final.spef"
expect_miss no_spef "$work/no_spef" "no 6_final.spef"

exit $status
