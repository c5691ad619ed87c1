#!/bin/bash
# ============================================================================
# spare_check_bad.sh - spare-cell check must reject broken layouts
# ============================================================================
set -u

layout=${SPARE_DEF:?SPARE_DEF names the layout of the spare-cell base}
rtl=${SPARE_RTL:?SPARE_RTL names the register ring RTL of the base}
without=${PLAIN_DEF:?PLAIN_DEF names a layout without spares}
python=${PYTHON:-python3}
for file in "$layout" "$rtl" "$without"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no file $file"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_miss() {
  local name=$1 check=$2 def=$3 used=${4:-}
  if $python flow/spare_check.py --def "$def" --rtl "$rtl" ${used:+--used "$used"} > "$work/$name.log" 2>&1; then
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
expect_miss no_spares groups "$without"

# One group loses its multiplexer
group=$(grep -o -m1 'spare_x[0-9]*_y[0-9]*_mux2_0' "$layout")
sed -e "/^ *- $group /,/;/d" "$layout" > "$work/missing.def"
expect_miss missing_cell groups "$work/missing.def"

# Every multiplexer within 400 um of that group taken by a fix
group_x=$(echo "$group" | sed -E 's/^spare_x0*([0-9]+)_.*/\1/')
group_y=$(echo "$group" | sed -E 's/^spare_x[0-9]+_y0*([0-9]+)_.*/\1/')
grep -o -E 'spare_x[0-9]+_y[0-9]+_mux2_[0-9]+' "$layout" | sort -u \
  | awk -F_ -v x="$group_x" -v y="$group_y" '
      { dx = substr($2, 2) - x; dy = substr($3, 2) - y
        if (dx <= 400 && dx >= -400 && dy <= 400 && dy >= -400) print }' > "$work/mux2_taken.txt"
if [ ! -s "$work/mux2_taken.txt" ]; then
  echo "FAIL: no multiplexers near $group"
  status=1
fi
expect_miss mux2_taken "reach after fix" "$layout" "$work/mux2_taken.txt"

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

# Two groups of every three removed, which leaves too little spare area
sed -E -e '/^ *- spare_x[0-9]+_y[0-9]*[0-9]_[a-z0-9]+_[0-9]+ /{/_y[0-9]{3}[0-5]_/!d}' "$layout" > "$work/sparse.def"
expect_miss too_few area "$work/sparse.def"

# A spare flop's clock pin left open
flop=$(grep -o -m1 'spare_x[0-9]*_y[0-9]*_dff_0' "$layout")
sed -E -e "s/\( $flop CLK \)//" "$layout" > "$work/unclocked.def"
expect_miss unclocked clocked "$work/unclocked.def"

# A spare flop's output joined to a scan flop, as if stitched into a chain
scan_flop=$(awk '/^COMPONENTS/ {on = 1} on && /sg13g2_sdfrbpq_1/ {print $2; exit}' "$layout")
awk -v flop="$flop" -v scan="$scan_flop" '
  /^NETS/ {print; print "    - spare_chain_net ( " flop " Q ) ( " scan " SCD ) ;"; next} {print}' "$layout" \
  | sed -E -e "/^NETS/s/[0-9]+/&0/" -e "s/\( $scan_flop SCD \)//" > "$work/chained.def"
expect_miss chained chains "$work/chained.def"

# A spare flop swapped for a scan flop with its scan pins on a tie net
tie_low=$(grep -o -m1 -E "^ *- ${flop%_dff_0}_tielo_1_net" "$layout" | sed 's/^ *- //')
sed -E -e "/^ *- $flop /s/sg13g2_dfrbpq_1/sg13g2_sdfrbpq_1/" \
  -e "s/^( *- $tie_low .*)\( $flop D \)/\1( $flop D ) ( $flop SCD ) ( $flop SCE )/" "$layout" > "$work/scan.def"
expect_miss scan_pins scan "$work/scan.def"

# A tie cell loaded beyond the kit's fanout limit
awk -v net="$tie_net" -v inv="$inverter" '
  $0 ~ "^ *- " net "( |$)" { print; print "    ( " inv " A )"; next } { print }' "$layout" \
  | sed -E -e "0,/\( $inverter A \)/{/^ *- spare_x[0-9]+_y[0-9]+_tie(lo|hi)_[0-9]_net/!s/\( $inverter A \)//}" > "$work/fanout9.def"
expect_miss tie_overload "tie fanout" "$work/fanout9.def"

# Revision bit 1 moved to its tie-high cell, as a metal change to 0x03 would
perl -pe 's/(u_revision\.g_bit\\\[1\\\]\.)u_low L_LO /${1}u_high L_HI /' "$layout" > "$work/revision.def"
if cmp -s "$layout" "$work/revision.def"; then
  echo "FAIL: no revision bit 1 in $layout"
  status=1
fi
expect_miss revision_changed revision "$work/revision.def"

exit $status
