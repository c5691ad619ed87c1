#!/bin/bash
# ============================================================================
# spare_check_revb_bad.sh - revision B's spare rules must reject broken layouts
# ============================================================================
set -u

layout=${SPARE_DEF:?SPARE_DEF names a layout of revision B}
rtl=${SPARE_RTL:?SPARE_RTL names the register ring RTL of revision B}
python=${PYTHON:-python3}
for file in "$layout" "$rtl"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no file $file"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

spare_check() {
  $python flow/spare_check.py --scheme revb --def "$1" --rtl "$rtl" ${2:+--used "$2"}
}

# A case proves something only if its check passes on the undamaged layout
spare_check "$layout" > "$work/layout.log" 2>&1

expect_miss() {
  local name=$1 check=$2 def=$3 used=${4:-} before=${5:-$2}
  if [ "$before" != "-" ] && ! grep -q "^$before  *pass" "$work/layout.log"; then
    echo "FAIL: $name proves nothing, since the $before check does not pass on $layout"
    status=1
  elif [ ! -s "$def" ] || { [ -z "$used" ] && cmp -s "$layout" "$def"; }; then
    echo "FAIL: $name left the layout as it was"
    status=1
  elif spare_check "$def" "$used" > "$work/$name.log" 2>&1; then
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

# Pins moved to a net, which is made if it is new, or left open for "-"
rewire() {
  local input=$1 output=$2 net=$3
  shift 3
  perl -e '
    my ($net, @pins) = @ARGV;
    @ARGV = ();
    local $/;
    my $text = <STDIN>;
    my ($head, $nets, $tail) = $text =~ /\A(.*^NETS \d+ ;\n)(.*?)(^END NETS.*)\z/ms or die "no NETS section\n";
    for my $pin (@pins) {
      my ($inst, $name) = split / /, $pin;
      $nets =~ s/ ?\( \Q$inst\E \Q$name\E \)//g;
      next if $net eq "-";
      if ($nets !~ s/^(\s*- \Q$net\E)(?=\s)/$1 ( $inst $name )/m) {
        $nets = "    - $net ( $inst $name ) + USE SIGNAL ;\n" . $nets;
        $head =~ s/^NETS (\d+) ;/"NETS " . ($1 + 1) . " ;"/me;
      }
    }
    print $head, $nets, $tail;' "$net" "$@" < "$input" > "$output"
}

# Components whose names match a pattern removed, with their pins
drop_cells() {
  local input=$1 output=$2 pattern=$3
  local dropped
  dropped=$(grep -c -P "^ *- (?:$pattern) " "$input")
  perl -ne '
    BEGIN { ($pattern, $dropped) = splice @ARGV, 0, 2 }
    next if /^ *- (?:$pattern) /;
    s/ ?\( (?:$pattern) \S+ \)//g;
    s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($1 - $dropped) . " ;"/e;
    print;' "$pattern" "$dropped" "$input" > "$output"
}

group=$(grep -o -m1 -E '^ *- spare_x[0-9]+_y[0-9]+_dff_0 ' "$layout" | sed -E 's/^ *- //; s/_dff_0 $//')
low_net=${group}_tielo_0_net
high_net=${group}_tiehi_0_net
unit=$(sed -n -E 's/^UNITS DISTANCE MICRONS ([0-9]+) ;/\1/p' "$layout")

# Facts of the layout: the core clock's pad net, the flops behind the first
# gate beyond three, the clock net of a flop behind the second, and the loads
# of the group's tie-high cell
mapfile -t facts < <($python - "$layout" "$high_net" <<'EOF'
import sys
sys.path.insert(0, "flow")
import spare_check as check

masters = check.read_lef(check.lef_paths())
components, nets, pin_net = check.read_def(sys.argv[1], masters, strict=True)
links = check.Links(components, nets, pin_net, masters)
behind = {}
for name in sorted(components):
    found = check.SPARE_NAME.match(name)
    if found and found.group(3) == "dff":
        driver, passed = links.back(links.net(name, "CLK"))
        if driver is not None:
            behind.setdefault(driver[0], []).append(name)
print(links.port_net("core_clk"))
print(" ".join(behind.get("spare_gate_0", [])[check.GATE_GROUPS - 1:]))
print(links.net(behind["spare_gate_1"][0], "CLK") if behind.get("spare_gate_1") else "")
print(" ".join(f"{inst}:{pin}" for inst, pin in links.loads(sys.argv[2])))
EOF
)
clock_net=${facts[0]:-}
gate_flops=${facts[1]:-}
gate_net=${facts[2]:-}
high_loads=${facts[3]:-}
if [ -z "$clock_net" ] || [ -z "$gate_flops" ] || [ -z "$gate_net" ] || [ -z "$high_loads" ]; then
  echo "FAIL: the core clock net, the flops behind spare_gate_0 and spare_gate_1 or the loads of $high_net not found"
  status=1
fi

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# One group loses its diode
drop_cells "$layout" "$work/no_diode.def" "${group}_diode_0"
expect_miss no_diode groups "$work/no_diode.def"

# Groups with an x ending in 0 to 6 removed, which leaves too little area
drop_cells "$layout" "$work/sparse.def" 'spare_x\d{3}[0-6]_y\d+_[a-z0-9]+_\d+'
expect_miss too_few area "$work/sparse.def"

# The diodes of the western groups removed
drop_cells "$layout" "$work/west.def" 'spare_x0\d{3}_y\d+_diode_\d+'
expect_miss west_diodes reach "$work/west.def"

# The multiplexers of the groups in every second 100 um column removed, so
# that some cells lose their second multiplexer within 200 um
drop_cells "$layout" "$work/columns.def" 'spare_x\d[13579]\d{2}_y\d+_mux2_\d+'
expect_miss mux2_columns "reach one out" "$work/columns.def"

# Every diode within 400 um of the group taken by a fix
group_x=$(echo "$group" | sed -E 's/^spare_x0*([0-9]+)_.*/\1/')
group_y=$(echo "$group" | sed -E 's/^spare_x[0-9]+_y0*([0-9]+)$/\1/')
grep -o -E 'spare_x[0-9]+_y[0-9]+_diode_[0-9]+' "$layout" | sort -u \
  | awk -F_ -v x="$group_x" -v y="$group_y" '
      { dx = substr($2, 2) - x; dy = substr($3, 2) - y
        if (dx <= 400 && dx >= -400 && dy <= 400 && dy >= -400) print }' > "$work/diodes_taken.txt"
expect_miss diodes_taken "reach after fix" "$layout" "$work/diodes_taken.txt" reach

# An inverter input left open
rewire "$layout" "$work/open.def" - "${group}_inv_0 A"
expect_miss input_open ties "$work/open.def"

# The loads of the tie-high cell moved to the tie-low cell
pins=()
for load in $high_loads; do
  pins+=("${load/:/ }")
done
rewire "$layout" "$work/overload.def" "$low_net" "${pins[@]}"
expect_miss tie_overload "tie fanout" "$work/overload.def"

# The inverter's output drives the buffer
rewire "$layout" "$work/driving.def" "${group}_damaged_net" "${group}_inv_0 Y" "${group}_buf4_0 A"
expect_miss output_used fanout "$work/driving.def"

# The diode on a tie net
rewire "$layout" "$work/diode.def" "$high_net" "${group}_diode_0 A"
expect_miss diode_tied diodes "$work/diode.def"

# The multiplexer no longer fixed
sed -E -e "/^ *- ${group}_mux2_0 /s/\+ FIXED/+ PLACED/" "$layout" > "$work/placed.def"
expect_miss not_fixed fixed "$work/placed.def"

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# Scan data input left open, which breaks its chain
rewire "$layout" "$work/unchained.def" - "${group}_dff_0 SCD"
expect_miss unchained chains "$work/unchained.def"

# Scan enable left open
rewire "$layout" "$work/flop_enable.def" - "${group}_dff_0 SCE"
expect_miss flop_enable "flop scan enable" "$work/flop_enable.def"

# Reset on the tie-high cell, as the base had it
rewire "$layout" "$work/flop_reset.def" "$high_net" "${group}_dff_0 RESET_B"
expect_miss flop_reset "flop reset" "$work/flop_reset.def"

# Clock straight from the core clock pad, past the gates
rewire "$layout" "$work/flop_clock.def" "$clock_net" "${group}_dff_0 CLK"
expect_miss flop_clock "flop clock" "$work/flop_clock.def"

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# The first gate turned on without a fix that uses it
rewire "$layout" "$work/gate_on.tmp" spare_gate_0_enable "spare_gate_0_on L_HI"
rewire "$work/gate_on.tmp" "$work/gate_on.def" spare_gate_0_off_net "spare_gate_0_off L_LO"
expect_miss gate_on "gate ties" "$work/gate_on.def"

# The same gate listed as used must pass its tie rule
echo spare_gate_0 > "$work/gate_used.txt"
spare_check "$work/gate_on.def" "$work/gate_used.txt" > "$work/gate_used.log" 2>&1
if grep -q "^gate ties  *pass" "$work/gate_used.log"; then
  echo "ok: gate_on with spare_gate_0 listed as used passes gate ties"
else
  echo "FAIL: gate_on with spare_gate_0 listed as used fails gate ties"
  grep "^gate ties\|^spare check" "$work/gate_used.log"
  status=1
fi

# Test enable left open
rewire "$layout" "$work/gate_enable.def" - "spare_gate_0 SCE"
expect_miss gate_enable "gate test enable" "$work/gate_enable.def"

# Clock pin on the gate's own tie-high cell
rewire "$layout" "$work/gate_clock.def" spare_gate_0_on_net "spare_gate_0 CLK"
expect_miss gate_clock "gate clock" "$work/gate_clock.def"

# Flops of the first gate beyond three moved to the second gate's tree
pins=()
for flop in $gate_flops; do
  pins+=("$flop CLK")
done
rewire "$layout" "$work/gate_groups.def" "$gate_net" "${pins[@]}"
expect_miss gate_groups "gate groups" "$work/gate_groups.def"

# ----------------------------------------------------------------------------
# Revision ties and trunk corridor
# ----------------------------------------------------------------------------
# The pair of bit 0 moved 100 um east of its reader
shift=$((100 * unit)) perl -pe '
  s/^(\s*- \S*u_revision\.g_bit\\\[0\\\]\.u_(?:high|low) \S+ \+ FIXED \( )(\d+)/$1 . ($2 + $ENV{shift})/e' \
  "$layout" > "$work/revision.def"
expect_miss revision_far "revision ties" "$work/revision.def"

# A group cell on the trunk, or trunk buffers on each side of the group in a
# placed layout, which has none yet
if grep -q -E '^ *- clock_trunk_1 ' "$layout"; then
  corridor_before=corridor
  place=$(sed -n -E 's/^ *- clock_trunk_1 \S+ \+ \S+ \( (-?[0-9]+ -?[0-9]+) \).*/\1/p' "$layout")
  sed -E -e "/^ *- ${group}_inv_0 /s/\( -?[0-9]+ -?[0-9]+ \)/( $place )/" "$layout" > "$work/corridor.def"
else
  corridor_before=-
  if ! grep -q "^corridor  *n/a: no trunk buffers in this layout" "$work/layout.log"; then
    echo "FAIL: the corridor check is not reported as not applicable on a layout without trunk buffers"
    status=1
  fi
  read -r x y < <(sed -n -E "s/^ *- ${group}_inv_0 \S+ \+ \S+ \( (-?[0-9]+) (-?[0-9]+) \).*/\1 \2/p" "$layout")
  trunk="    - clock_trunk_0 sg13g2_buf_16 + PLACED ( $((x - 50 * unit)) $y ) N ;
    - clock_trunk_1 sg13g2_buf_16 + PLACED ( $((x + 50 * unit)) $y ) N ;"
  trunk=$trunk perl -pe 's/^COMPONENTS (\d+) ;\n/"COMPONENTS " . ($1 + 2) . " ;\n$ENV{trunk}\n"/e' \
    "$layout" > "$work/corridor.def"
fi
expect_miss trunk_crossed corridor "$work/corridor.def" "" "$corridor_before"

# ----------------------------------------------------------------------------
# Unreadable layouts
# ----------------------------------------------------------------------------
head -c $(($(stat -c %s "$layout") / 2)) "$layout" > "$work/truncated.def"
expect_miss truncated "spare check:" "$work/truncated.def" "" -

exit $status
