#!/bin/bash
# ============================================================================
# spare_check_bad.sh - spare-cell check must reject broken layouts
# ============================================================================
set -u

layout=${SPARE_DEF:?SPARE_DEF names the layout of the spare-cell base}
without=${PLAIN_DEF:-}
python=${PYTHON:-python3}
if [ ! -f "$layout" ]; then
  echo "FAIL: no layout $layout"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_miss() {
  local name=$1 check=$2 def=$3
  if $python flow/spare_check.py --def "$def" > "$work/$name.log" 2>&1; then
    echo "FAIL: $name passed the check"
    status=1
  elif ! grep -q "^$check .*FAIL" "$work/$name.log"; then
    echo "FAIL: $name was not caught by the $check check"
    tail -15 "$work/$name.log"
    status=1
  else
    echo "ok: $name caught by $check"
  fi
}

# A layout without spares
if [ -n "$without" ]; then
  expect_miss no_spares groups "$without"
fi

# One group loses its multiplexer
group=$(grep -o -m1 'spare_x[0-9]*_y[0-9]*_mux2_0' "$layout")
sed -e "/^ *- $group /,/;/d" "$layout" > "$work/missing.def"
expect_miss missing_cell groups "$work/missing.def"

# Every group of one half of the core removed
sed -E -e '/^ *- spare_x0[0-9]{3}_y[0-9]+_[a-z0-9]+_[0-9]+ /,/;/d' "$layout" > "$work/half.def"
expect_miss half_removed reach "$work/half.def"

# A spare inverter's output joined to a tie net, and a spare input left open
inverter=$(grep -o -m1 'spare_x[0-9]*_y[0-9]*_inv_0' "$layout")
tie_net=$(grep -o -m1 -E "^ *- spare_x[0-9]+_y[0-9]+_tielo_0_net" "$layout" | sed 's/^ *- //')
awk -v net="$tie_net" -v inv="$inverter" '
  $0 ~ "^ *- " net "( |$)" { print; print "    ( " inv " Y )"; next } { print }' "$layout" > "$work/fanout.def"
expect_miss output_used fanout "$work/fanout.def"
sed -E -e "s/\( $inverter A \)//" "$layout" > "$work/open.def"
expect_miss input_open ties "$work/open.def"

# A spare moved off its fixed place
sed -E -e "/^ *- $inverter /,/;/s/\+ FIXED/+ PLACED/" "$layout" > "$work/placed.def"
expect_miss not_fixed fixed "$work/placed.def"

# Revision bit 1 moved to its tie-high cell, as a metal change to 0x03 would
perl -pe 's/(u_revision\.g_bit\\\[1\\\]\.)u_low L_LO /${1}u_high L_HI /' "$layout" > "$work/revision.def"
if cmp -s "$layout" "$work/revision.def"; then
  echo "FAIL: no revision bit 1 in $layout"
  status=1
fi
expect_miss revision_changed revision "$work/revision.def"

exit $status
