# ============================================================================
# spare_eco.tcl - metal-only fix of the spare-cell base
# ============================================================================
# Reads the base's final database, applies the edits of the file that
# SPARE_ECO_EDITS names, using spare cells and revision ties only, and routes
# the nets that the edits touch. No cell is added, removed, moved or resized,
# which the stage checks before it writes anything, so that the change lies
# in Metal1 and the layers above alone.

set previous_stage 6_final
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The base's folder stays as it is; every output goes to the fix's folder.
set base_dir  $build_dir
set build_dir $::env(SPARE_ECO_DIR)
file mkdir $build_dir

proc eco_error {text} {
  error "spare eco: $text"
}

# Every cell as the base has it: master, place, orientation and status
proc cell_snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_snapshot]

# Routed wire length in um, of the given nets or of every net
proc wire_length {{nets {}}} {
  global block dbu
  if {$nets eq {}} {
    set nets [$block getNets]
  }
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {double($length) / $dbu}]
}
set length_before [wire_length]

# ----------------------------------------------------------------------------
# Look-ups
# ----------------------------------------------------------------------------
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Spares are found by their names alone: spare_x<X>_y<Y>_<kind>_<n>, with X
# and Y the group's lower-left corner in um.
set spare_pattern {^spare_x(\d+)_y(\d+)_([a-z0-9]+)_(\d+)$}
set spare_used [dict create]

proc nearest_spare {kind x y} {
  global block spare_pattern spare_used dbu
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $spare_pattern $name -> gx gy found_kind index] || $found_kind ne $kind ||
        [dict exists $spare_used $name]} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no free spare of kind $kind"
  }
  dict set spare_used [$best getName] [format "%.1f um from the logic it serves" [expr {$best_distance / $dbu}]]
  return $best
}

# The group's tie cell of a kind (tielo or tiehi) that a spare belongs to
proc group_tie_net {spare level} {
  global spare_pattern
  regexp $spare_pattern [$spare getName] -> gx gy kind index
  set tie [find_inst [format "spare_x%s_y%s_%s_0" $gx $gy $level]]
  set net [[find_iterm $tie [dict get {tielo L_LO tiehi L_HI} $level]] getNet]
  if {$net eq "NULL"} {
    eco_error "[$tie getName] drives no net"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Connection changes
# ----------------------------------------------------------------------------
# Nets whose pins change lose their wires and are routed again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# A spare, its tie nets and the revision ties are kept from repair, which
# also bars connection changes: the mark is lifted for the change and set
# again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach n [list $old $net] {
    if {$n ne "NULL" && [$n isDoNotTouch]} {
      $n setDoNotTouch 0
      lappend ::dont_touch_nets $n
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $kept_inst
}
set ::dont_touch_nets {}

set eco_net_index 0
proc new_net {} {
  global block eco_net_index
  set net [odb::dbNet_create $block "spare_eco_${eco_net_index}_net"]
  incr eco_net_index
  return $net
}

set eco_log {}
proc eco_note {text} {
  global eco_log
  lappend eco_log $text
  puts "spare eco: $text"
}

# ----------------------------------------------------------------------------
# Edits, called from the edits file
# ----------------------------------------------------------------------------
# Revision: each bit's net moves to the tie cell of its new value.
proc eco_revision {value} {
  global block
  set changed 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [find_inst "u_core.u_reg_ring.u_revision.g_bit\\\[$bit\\\].u_high"]
    set low  [find_inst "u_core.u_reg_ring.u_revision.g_bit\\\[$bit\\\].u_low"]
    set high_pin [find_iterm $high L_HI]
    set low_pin  [find_iterm $low L_LO]
    set high_net [$high_pin getNet]
    set low_net  [$low_pin getNet]
    set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
    set low_loads  [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} {
      eco_error "revision bit $bit is read from $high_loads high and $low_loads low loads"
    }
    set want_high [expr {($value >> $bit) & 1}]
    if {$want_high == ($high_loads > 0)} {
      continue
    }
    # The two cells trade nets: the read net goes to the other cell, and the
    # cell that gave the old value keeps the other's open net.
    reconnect $high_pin NULL
    reconnect $low_pin NULL
    if {$want_high} {
      reconnect $high_pin $low_net
      if {$high_net ne "NULL"} { reconnect $low_pin $high_net }
    } else {
      reconnect $low_pin $high_net
      if {$low_net ne "NULL"} { reconnect $high_pin $low_net }
    }
    eco_note [format "revision bit %d now from its tie-%s cell" $bit [expr {$want_high ? "high" : "low"}]]
    incr changed
  }
  eco_note [format "revision 0x%02X, %d bits changed" $value $changed]
}

# A spare's input leaves its tie net for a logic net
proc spare_input {spare pin net} {
  reconnect [find_iterm $spare $pin] $net
}

# Two inverters in front of an input pin: a spare inverter and a spare NAND
# whose other input is held high. The pin keeps its function and gains a
# gate of either kind near it, as a fix that adds an inversion would.
proc eco_inverter_pair {inst_name pin} {
  set inst [find_inst $inst_name]
  set sink [find_iterm $inst $pin]
  set net  [$sink getNet]
  if {$net eq "NULL"} {
    eco_error "$inst_name/$pin has no net"
  }
  lassign [inst_centre $inst] x y
  set inverter [nearest_spare inv $x $y]
  set nand     [nearest_spare nand2 $x $y]
  set middle [new_net]
  set out    [new_net]
  spare_input $inverter A $net
  reconnect [find_iterm $inverter Y] $middle
  spare_input $nand A $middle
  set high [group_tie_net $nand tiehi]
  if {[[find_iterm $nand B] getNet] ne $high} {
    reconnect [find_iterm $nand B] $high
  }
  reconnect [find_iterm $nand Y] $out
  reconnect $sink $out
  eco_note "[$inverter getName] and [$nand getName] in front of $inst_name/$pin"
}

# A spare buffer of drive 4 takes every load of a driver's net except the
# scan-chain input, as a fix of a long or heavily loaded net would.
proc eco_buffer_loads {inst_name pin} {
  set inst [find_inst $inst_name]
  set net  [[find_iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    eco_error "$inst_name/$pin has no net"
  }
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
      lassign [inst_centre [$iterm getInst]] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
  }
  if {[llength $loads] == 0} {
    eco_error "$inst_name/$pin has no load to buffer"
  }
  set buffer [nearest_spare buf4 [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
  set out [new_net]
  spare_input $buffer A $net
  reconnect [find_iterm $buffer X] $out
  foreach iterm $loads {
    reconnect $iterm $out
  }
  eco_note "[$buffer getName] drives [llength $loads] loads of $inst_name/$pin"
}

# ----------------------------------------------------------------------------
# Gate-level edits
# ----------------------------------------------------------------------------
# A net by name; a name that the design lacks makes a new net.
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      eco_error "cannot make net $name"
    }
  }
  return $net
}

# Spares are taken near the centre of the logic that a fix changes.
set eco_anchor {0 0}
proc eco_anchor {names} {
  global eco_anchor
  set sx 0.0
  set sy 0.0
  foreach name $names {
    lassign [inst_centre [find_inst $name]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set eco_anchor [list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]]
}

# A spare of a kind takes the connections given as pin and net pairs;
# tiehi and tielo name its group's tie nets.
proc eco_cell {kind connections} {
  global eco_anchor
  lassign $eco_anchor x y
  set spare [nearest_spare $kind $x $y]
  foreach {pin name} $connections {
    set iterm [find_iterm $spare $pin]
    if {$name in {tiehi tielo}} {
      set net [group_tie_net $spare $name]
    } else {
      set net [eco_net $name]
    }
    if {[$iterm getNet] ne $net} {
      reconnect $iterm $net
    }
  }
  eco_note "[$spare getName]: [string trim [regsub -all {\s+} $connections " "]]"
  return [$spare getName]
}

# A logic pin moves to another net
proc eco_connect {inst_name pin name} {
  reconnect [find_iterm [find_inst $inst_name] $pin] [eco_net $name]
  eco_note "$inst_name/$pin to $name"
}

# The net on a pin of the instance nearest to another, among those whose
# names match a pattern, on a net with room for one more load within the
# kit's fanout limit of eight
proc eco_nearest_pin_net {near_name pattern pin} {
  global block
  lassign [inst_centre [find_inst $near_name]] x y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] - 1 >= 8} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best [[$iterm getNet] getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no $pattern with a net on $pin"
  }
  return $best
}

# A logic pin held at a constant goes to the nearest spare group's tie net
# of that level with fewer than eight loads, and its tie cell counts as used.
proc eco_tie {inst_name pin level} {
  global block spare_pattern spare_used
  set inst [find_inst $inst_name]
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach tie [$block getInsts] {
    if {![regexp $spare_pattern [$tie getName]] || [[$tie getMaster] getName] ne "sg13g2_$level"} {
      continue
    }
    set net [[find_iterm $tie [dict get {tielo L_LO tiehi L_HI} $level]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    lassign [inst_centre $tie] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no $level net with room"
  }
  reconnect [find_iterm $inst $pin] $best
  set tie [[$best getFirstOutput] getInst]
  dict set spare_used [$tie getName] [format "%.1f um from the logic it serves" [expr {$best_distance / $::dbu}]]
  eco_note [format "%s/%s to %s, %.1f um away" $inst_name $pin [$best getName] [expr {$best_distance / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Edits and their check
# ----------------------------------------------------------------------------
global_route -start_incremental
source $::env(SPARE_ECO_EDITS)

foreach net $::dont_touch_nets {
  if {[llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
  }
}
foreach name [dict keys $spare_used] {
  [find_inst $name] setDoNotTouch 1
}

set cells_after [cell_snapshot]
if {$cells_after ne $cells_before} {
  set differ {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend differ $name
    }
  }
  eco_error "cells changed, which a metal-only fix may not do: [lrange $differ 0 9]"
}

# Tie cells keep the kit's fanout limit of eight
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] - 1 > 8} {
        eco_error "[$inst getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
set touched_before [wire_length [dict values $touched]]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
eco_note "[dict size $touched] nets routed again"

proc drc_count {path} {
  if {![file exists $path]} {
    eco_error "the router wrote no report $path"
  }
  set count 0
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp -nocase {violation type} $line]} {
      incr count
    }
  }
  close $stream
  if {$count == 0 && [file size $path] > 0} {
    set count 1
  }
  return $count
}

set router_seed 1
detailed_route -or_seed $router_seed -output_drc $build_dir/6_1_spare_eco.drc -verbose 1

# Antennas may be cured by metal alone: layer jumpers, no diodes.
set antenna_count [check_antennas -report_file $build_dir/6_1_spare_eco.antenna]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -jumper_only
  global_route -end_incremental
  detailed_route -or_seed $router_seed -output_drc $build_dir/6_1_spare_eco.drc -verbose 1
  set antenna_count [check_antennas -report_file $build_dir/6_1_spare_eco.antenna]
}
set drc_count [drc_count $build_dir/6_1_spare_eco.drc]
eco_note "$drc_count routing violations, $antenna_count antenna violations"

if {[cell_snapshot] ne $cells_before} {
  eco_error "the route changed cells"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_stage 6_final

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq "" || [$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

set stream [open $build_dir/spare_used.txt w]
foreach name [lsort [dict keys $spare_used]] {
  puts $stream $name
}
close $stream

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_timing $build_dir/6_final.timing
report_core_clock    $build_dir/6_final.clock

set report [open $build_dir/spare_eco.rpt w]
puts $report "Metal-only fix on $base_dir/6_final.odb with [file tail $::env(SPARE_ECO_EDITS)]"
puts $report ""
foreach line $eco_log {
  puts $report "  $line"
}
puts $report ""
puts $report "Spare cells used ([dict size $spare_used])"
dict for {name where} $spare_used {
  puts $report [format "  %-32s %s" $name $where]
}
puts $report ""
puts $report "Nets routed again ([dict size $touched])"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
puts $report ""
puts $report [format "Wire of the nets routed again: %.1f um before, %.1f um after" $touched_before \
                [wire_length [dict values $touched]]]
puts $report [format "Wire of the design: %.1f um before, %.1f um after, %+.1f um" $length_before [wire_length] \
                [expr {[wire_length] - $length_before}]]
puts $report "Cells added, removed, moved or resized: none ([dict size $cells_before] cells as in the base)"
puts $report "Routing violations $drc_count, antenna violations $antenna_count"
close $report

if {$drc_count > 0 || $antenna_count > 0} {
  eco_error "$drc_count routing and $antenna_count antenna violations remain"
}
