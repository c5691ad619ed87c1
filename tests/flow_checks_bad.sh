#!/bin/bash
# ============================================================================
# flow_checks_bad.sh - placed-design checks must reject damaged copies
# ============================================================================
set -u

build=$(realpath "${FLOW_BUILD_DIR:-build/flow}")
sdc=$(realpath "${FLOW_SDC:-constraints/flow.sdc}")
# A revision's constraints may sit in a folder of their own and read the
# shared files from the folder above, so the copies take that folder too.
sdc_root=$(dirname "$sdc")
[ -f "$sdc_root/clocks_func.sdc" ] || sdc_root=$(dirname "$sdc_root")
sdc_path=${sdc#"$sdc_root"/}
pnr=${FLOW_PNR:-}
export PNR_THREADS=${PNR_THREADS:-4}
placed=$build/3_detail_place.odb
if [ -z "$pnr" ]; then
  echo "FAIL: FLOW_PNR names no router command"
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "FAIL: no placed design in $build"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# A damaged copy of the database, made by a short script on the placed one
damage_db() {
  local name=$1 edit=$2
  mkdir -p "$work/$name"
  cat > "$work/$name/damage.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock] && [string match "*\$name*" [\$inst getName]]} {
      return \$inst
    }
  }
  error "no macro \$name"
}
# A fixed instance is freed for the edit and fixed again
proc unfixed {inst body} {
  \$inst setPlacementStatus PLACED
  uplevel 1 \$body
  \$inst setPlacementStatus FIRM
}
$edit
write_db $work/$name/3_detail_place.odb
EOF
  if ! $pnr "$work/$name/damage.tcl" > "$work/$name/damage.log" 2>&1; then
    echo "FAIL: $name could not be made"
    tail -5 "$work/$name/damage.log"
    status=1
    return 1
  fi
}

# A damaged copy of the constraints, with the placed database as it is
damage_sdc() {
  local name=$1 file=$2 edit=$3
  mkdir -p "$work/$name"
  cp -r "$sdc_root" "$work/$name/constraints"
  ln -s "$placed" "$work/$name/3_detail_place.odb"
  sed -i -e "$edit" "$work/$name/constraints/$file"
}

# The checks run once on each copy; a pass on a damaged copy is a miss
expect_miss() {
  local name=$1 check=$2 mode=$3
  [ -d "$work/$name" ] || return
  if [ ! -f "$work/$name/status" ]; then
    local sdc_file=$sdc
    if [ -d "$work/$name/constraints" ]; then
      sdc_file=$work/$name/constraints/$sdc_path
    fi
    FLOW_BUILD_DIR=$work/$name FLOW_SDC=$sdc_file \
      $pnr -log "$work/$name/checks.log" flow/checks.tcl > /dev/null 2>&1
    echo $? > "$work/$name/status"
  fi
  local line
  line=$(grep -E "^$check +$mode +FAIL" "$work/$name/checks.rpt" 2>/dev/null)
  if [ "$(cat "$work/$name/status")" = 0 ]; then
    echo "FAIL: $name passed the checks"
    status=1
  elif [ -z "$line" ]; then
    echo "FAIL: $name was not caught by the $check check in mode $mode"
    grep -E " FAIL " "$work/$name/checks.rpt" 2>/dev/null || tail -5 "$work/$name/checks.log"
    status=1
  else
    echo "ok: $name caught by $check ($mode): $(echo "$line" | cut -c41-160)"
  fi
}

# Macro one database unit off the manufacturing grid
damage_db off_grid 'set inst [macro u_score0]
lassign [$inst getLocation] x y
unfixed $inst {$inst setLocation [expr {$x + 1}] $y}'
expect_miss off_grid macros flow

# Macro moved onto its neighbour
damage_db overlap 'lassign [[macro u_score0] getLocation] x y
set inst [macro u_score1]
unfixed $inst {$inst setLocation [expr {$x + 50000}] $y}'
expect_miss overlap macros flow

# Macro left movable
damage_db unfixed '[macro u_lattice0] setPlacementStatus PLACED'
expect_miss unfixed macros flow

# Macro turned by a quarter
damage_db rotated 'set inst [macro u_state_cache]
unfixed $inst {$inst setOrient R90}'
expect_miss rotated macros flow

# Macro in the pad ring, outside the core
damage_db outside 'set inst [macro u_lattice1]
unfixed $inst {$inst setLocation 0 0}'
expect_miss outside macros flow

# Standard cell one database unit off its site
damage_db off_site 'foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
    break
  }
}'
expect_miss off_site placement flow

# Array supply pin of one SRAM left open
damage_db open_supply '[[macro u_hash0_lo] findITerm VDDARRAY!] disconnect'
expect_miss open_supply supply_pins flow

# Supply pin of one cell on a net that no grid reaches
damage_db stray_supply 'set net [odb::dbNet_create $block VDD_STRAY]
$net setSigType POWER
$net setSpecial
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set pin [$inst findITerm VDD]
    $pin disconnect
    $pin connect $net
    break
  }
}'
expect_miss stray_supply supply_pins flow

# Input delay on a port that does not exist
damage_sdc unknown_port func.sdc '$a set_input_delay -clock port_clk -max 1.0 [get_ports in_datum]'
expect_miss unknown_port sdc_objects func

# Output delays of the ring pins removed, so those ports are untimed
damage_sdc no_ring_outputs ring.sdc '/set_output_delay/d'
expect_miss no_ring_outputs unconstrained_endpoints func

# Ring clock removed, so its registers are untimed
damage_sdc no_ring_clock clocks_func.sdc '/create_clock -name ring_clk/d'
expect_miss no_ring_clock unconstrained_endpoints func
expect_miss no_ring_clock no_clock func

# Spare clock gates left tied off for the timer, where a revision has them:
# their flops lose their clock and their scan inputs are unconstrained
if [ -f "$(dirname "$sdc")/spare_gates.sdc" ]; then
  damage_sdc spare_gates_off "$(dirname "$sdc_path")/spare_gates.sdc" '/set_case_analysis/d'
  expect_miss spare_gates_off unconstrained_endpoints func
fi

exit $status
