#!/bin/bash
# ============================================================================
# gds_compare_bad.sh - the base-layer comparison must reject changed bases
# ============================================================================
# A copy of the changed GDS with one more GatPoly box in its top cell, and
# the base's GDS before its seal ring and fill, must each fail the
# comparison with the base's GDS, on a layer below Metal1.
set -u

editor=${LAYOUT_EDITOR:-klayout}
base=${BASE_GDS:?BASE_GDS names the base GDS}
changed=${CHANGED_GDS:?CHANGED_GDS names the changed GDS}
unfilled=${UNFILLED_GDS:?UNFILLED_GDS names the base GDS before seal ring and fill}
for file in "$base" "$changed" "$unfilled"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no file $file"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# One GatPoly box (5/0) of 0.5 x 2 um at the die's lower-left core corner
cat > "$work/damage.py" <<'PY'
import pya
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(5, 0)
top.shapes(index).insert(pya.DBox(400.0, 400.0, 400.5, 402.0))
layout.write(target)
PY
if ! "$editor" -zz -r "$work/damage.py" -rd source="$changed" -rd target="$work/damaged.gds" > "$work/damage.log" 2>&1; then
  echo "FAIL: the damaged copy could not be written"
  tail -5 "$work/damage.log"
  exit 1
fi

expect_miss() {
  local name=$1 layer=$2 gds=$3
  if "$editor" -zz -r flow/gds_compare.py -rd base="$base" -rd changed="$gds" \
       -rd report="$work/$name.rpt" > "$work/$name.log" 2>&1; then
    echo "FAIL: $name passed the comparison"
    status=1
  elif ! grep -Eq "^ *$layer +FAIL" "$work/$name.rpt" 2>/dev/null; then
    echo "FAIL: $name was not caught on layer $layer"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "ok: $name caught on layer $layer ($(grep -c "FAIL" "$work/$name.rpt") lines)"
  fi
}

expect_miss extra_gatpoly "5/0" "$work/damaged.gds"
expect_miss unfilled "1/22" "$unfilled"
exit $status
