#!/bin/bash
# ============================================================================
# check_floorplan_bad.sh - floorplan check must reject broken layouts
# ============================================================================
set -u

build=${FLOW_BUILD_DIR:-build/flow}
python=${PYTHON:-python3}
pinout=${PINOUT_DOC:-doc/integration.rst}
placed=$build/3_detail_place.def
global=$build/3_global_place.def
final=$build/6_final.def
if [ ! -f "$placed" ] || [ ! -f "$global" ]; then
  echo "FAIL: no placed design in $build"
  exit 1
fi
if [ ! -f "$pinout" ]; then
  echo "FAIL: no pinout table in $pinout"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_miss() {
  local name=$1 check=$2 def=$3
  shift 3
  if $python flow/check_floorplan.py --global-place "$global" --placed "$def" "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL: $name passed the check"
    status=1
  elif ! grep -q "^$check .*FAIL" "$work/$name.log"; then
    echo "FAIL: $name was not caught by the $check check"
    cat "$work/$name.log"
    status=1
  else
    echo "ok: $name caught by $check"
  fi
}

# Mirrored macro, pins turned to the core edge
sed -E '/^ *- u_core[./]u_lattice0[./]u_macro /s/\) N ;/) FS ;/' "$placed" > "$work/mirrored.def"
expect_miss mirrored_macro macros "$work/mirrored.def"

# Two inbound pads swapped on the south edge
sed -E 's/^( *- )u_pad_in_data_0 /\1SWAP /; s/^( *- )u_pad_in_data_1 /\1u_pad_in_data_0 /; s/^( *- )SWAP /\1u_pad_in_data_1 /' \
  "$placed" > "$work/swapped.def"
expect_miss swapped_pads pads "$work/swapped.def"

# One scan link cut, so a chain stops short
awk '!done && /^ *- .*SCD \)/ { sub(/\( [^ ]+ SCD \)/, ""); done = 1 } { print }' "$placed" > "$work/cut.def"
expect_miss cut_chain chains "$work/cut.def"

# Two rows of the pinout table swapped on the south side
sed -E '/^south /{s/``in_data\[0\]``/SWAP/; s/``in_data\[1\]``/``in_data[0]``/; s/SWAP/``in_data[1]``/}' \
  "$pinout" > "$work/reordered.rst"
expect_miss reordered_table pinout "$placed" --pinout "$work/reordered.rst"

# A bond pad centre of the table off by 10 um
awk '/^west .*``test_mode``/ { $NF = $NF + 10 } { print }' "$pinout" > "$work/offset.rst"
expect_miss offset_table pinout "$placed" --pinout "$work/offset.rst"

# A bond pad of the layout moved by 10 um along its side
awk '/^ *- IO_BOND_u_pad_test_mode / { $8 = $8 + 10000 } { print }' "$placed" > "$work/bond.def"
expect_miss moved_bond_pad pinout "$work/bond.def" --pinout "$pinout"

# The same bond pad moved in the final layout, where one exists
if [ -f "$final" ]; then
  awk '/^ *- IO_BOND_u_pad_test_mode / { $8 = $8 + 10000 } { print }' "$final" > "$work/final.def"
  expect_miss moved_final_bond_pad pinout "$placed" --pinout "$pinout" --final "$work/final.def"
fi

exit $status
