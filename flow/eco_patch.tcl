# ============================================================================
# eco_patch.tcl - functional patch of the routed release layout
# ============================================================================

set previous_stage 6_final
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The release database is read from its own folder, which stays as it is.
# Every output of this stage goes to the ECO folder.
set release_dir $build_dir
set build_dir   $::env(ECO_BUILD_DIR)
set stage_start [clock seconds]

source $::env(ECO_PATCH)
set prefix $eco_prefix
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

foreach corner {slow fast} {
  read_spef -corner $corner $release_dir/6_final.spef
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Database look-ups
# ----------------------------------------------------------------------------
proc find_iterm {name pin} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Nets whose pins change lose their wires and are routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
global_route -start_incremental

# Patch nets: new ones, and those of the release found by their driver pin
set patch_nets [dict create]
dict for {id record} $eco_nets {
  switch [dict get $record kind] {
    new {
      set net [odb::dbNet_create $block [dict get $record name]]
      if {$net eq "NULL"} {
        error "eco: net [dict get $record name] exists already"
      }
    }
    boundary -
    reuse {
      set net [[find_iterm [dict get $record inst] [dict get $record pin]] getNet]
      if {$net eq "NULL"} {
        error "eco: [dict get $record inst]/[dict get $record pin] drives no net"
      }
      if {[dict exists $record layout_net] && $net ne [$block findNet [dict get $record layout_net]]} {
        error "eco: [dict get $record inst]/[dict get $record pin] drives [$net getName], not [dict get $record layout_net]"
      }
    }
    const {
      set tie_master [expr {[dict get $record value] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${prefix}tie_$id]
      set net [odb::dbNet_create $block ${prefix}tie_${id}_net]
      [output_iterm $tie] connect $net
    }
    default {
      error "eco: patch net $id is of unknown kind [dict get $record kind]"
    }
  }
  dict set patch_nets $id $net
}

# New cells
set patch_cells {}
foreach cell $eco_cells {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "eco: instance [dict get $cell name] exists already"
  }
  dict for {pin id} [dict get $cell connections] {
    [$inst findITerm $pin] connect [dict get $patch_nets $id]
  }
  lappend patch_cells $inst
}

# Loads that a new cell takes over from the net it gates
set emptied {}
foreach cell $eco_cells {
  set output [[output_iterm [$block findInst [dict get $cell name]]] getNet]
  foreach move [dict get $cell moves] {
    set iterm [find_iterm [dict get $move inst] [dict get $move pin]]
    set from  [dict get $patch_nets [dict get $move from]]
    if {[$iterm getNet] ne $from} {
      error "eco: [dict get $move inst]/[dict get $move pin] is not on [$from getName]"
    }
    $iterm disconnect
    $iterm connect $output
    lappend emptied $from
    puts "eco: [dict get $move inst]/[dict get $move pin] moved from [$from getName] to [$output getName]"
  }
}

# Changed endpoints, each checked against the net that the patch expects
foreach endpoint $eco_endpoints {
  set iterm [find_iterm [dict get $endpoint inst] [dict get $endpoint pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || $old ne [$block findNet [dict get $endpoint layout_net]]} {
    error "eco: [dict get $endpoint inst]/[dict get $endpoint pin] is not on [dict get $endpoint layout_net]"
  }
  if {[dict get $endpoint net] eq "-"} {
    puts "eco: [dict get $endpoint inst]/[dict get $endpoint pin] follows the gated nets"
    continue
  }
  set new [dict get $patch_nets [dict get $endpoint net]]
  $iterm disconnect
  $iterm connect $new
  lappend emptied $old
  puts "eco: [dict get $endpoint inst]/[dict get $endpoint pin] moved from [$old getName] to [$new getName]"
}

foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net $emptied {
  touch $net
}

# ----------------------------------------------------------------------------
# Sweep of dead gates
# ----------------------------------------------------------------------------
# A logic cell whose outputs reach no pin is removed, repair and hold buffers
# too, and then the cells that drove only it. Registers, macros, pads, clock
# tree cells and physical cells stay, whatever they drive.
proc is_diode {iterm} {
  return [string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]
}

proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    return 0
  }
  if {[regexp {^sg13g2_(s?df|dl|s?lgcp|sighold|antenna|fill|decap)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![is_diode $load]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set pending {}
foreach net $emptied {
  if {[set driver [driver_of $net]] ne ""} {
    lappend pending [[$driver getInst] getName]
  }
}
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL" || ![is_dead $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName] [[$inst getMaster] getName]
  puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach load [$net getITerms] {
      set diode [$load getInst]
      lappend removed [$diode getName] [[$diode getMaster] getName]
      puts "eco: removed [$diode getName], a diode on a dead net"
      odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    touch $net
    if {[set driver [driver_of $net]] ne ""} {
      lappend pending [[$driver getInst] getName]
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Fanout of the release nets that the new cones read
# ----------------------------------------------------------------------------
# The library allows a fanout of 8. Where a release net exceeds it once the
# new cells load it too, the new cells' pins, and release pins after them if
# that is not enough, move behind buffers of their own.
set max_fanout 8
set fanout_index 0
foreach net [dict values $touched] {
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ${prefix}* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  set loads [expr {[llength $new_loads] + [llength $old_loads]}]
  if {$loads <= $max_fanout || ![llength $new_loads]} {
    continue
  }
  set order [concat $new_loads $old_loads]
  set moved [llength $new_loads]
  while {$loads - $moved + ($moved + $max_fanout - 1) / $max_fanout > $max_fanout} {
    incr moved
  }
  set buffers 0
  for {set first 0} {$first < $moved} {incr first $max_fanout} {
    set group  [lrange $order $first [expr {min($first + $max_fanout, $moved) - 1}]]
    set name   ${prefix}fanout_$fanout_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    touch $output
    incr fanout_index
    incr buffers
  }
  puts "eco: [$net getName] had a fanout of $loads, now [expr {$loads - $moved + $buffers}], with $buffers buffers"
}

# ----------------------------------------------------------------------------
# Room for new cells
# ----------------------------------------------------------------------------
# A new cell goes to the mean of the pins it connects to: the drivers of its
# inputs and the centre of its loads. It is put on the nearest run of filler
# cells that can hold it, and only the fillers under it are removed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}
set removed_fillers {}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Placed pins of a net that drive it (output false) or load it (output true)
proc net_pins {net skip loads} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE" || [$iterm isOutputSignal] == $loads} {
      continue
    }
    lappend points [centre [$inst getBBox]]
  }
  foreach bterm [$net getBTerms] {
    if {([$bterm getIoType] eq "INPUT") != $loads} {
      lappend points [centre [$bterm getBBox]]
    }
  }
  return $points
}

proc pin_centroid {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins [net_pins $net $inst [$iterm isOutputSignal]]
    if {[llength $pins]} {
      lappend points [mean $pins]
    }
  }
  if {![llength $points]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  return [mean $points]
}

# Runs of abutting fillers in one row, as {start end names}
proc filler_runs {y} {
  global fillers
  set runs {}
  if {![dict exists $fillers $y]} {
    return $runs
  }
  set start ""
  foreach filler [dict get $fillers $y] {
    lassign $filler x1 x2 name
    if {$start ne "" && $x1 == $end} {
      set end $x2
      lappend names $name
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end $names]
    }
    set start $x1
    set end   $x2
    set names [list $name]
  }
  if {$start ne ""} {
    lappend runs [list $start $end $names]
  }
  return $runs
}

proc make_room {inst} {
  global block fillers row_orient site_width removed_fillers
  lassign [pin_centroid $inst] target_x target_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left   [expr {$target_x - $width / 2}]
  set bottom [expr {$target_y - $height / 2}]
  set best ""
  foreach y [lsort -integer [dict keys $row_orient]] {
    set cost_y [expr {abs($y - $bottom)}]
    if {$best ne "" && $cost_y >= [lindex $best 0]} {
      continue
    }
    foreach run [filler_runs $y] {
      lassign $run start end
      if {$end - $start < $width} {
        continue
      }
      set x [expr {min(max($left, $start), $end - $width)}]
      set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
      set cost [expr {abs($x - $left) + $cost_y}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room for [$inst getName]"
  }
  lassign $best cost x y
  set kept {}
  foreach filler [dict get $fillers $y] {
    lassign $filler x1 x2 name
    if {$x1 < $x + $width && $x2 > $x} {
      odb::dbInst_destroy [$block findInst $name]
      lappend removed_fillers $name
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: placed %s at (%.2f, %.2f), %.2f um from its pins' centre" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}]]
}

# Cells that the release did not hold, or held elsewhere or in another size
proc changed_cells {} {
  global block cells_before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Every unchanged cell is locked, so that the routes to it stay valid
proc legalize_changed_cells {} {
  global block
  set changed [dict create]
  foreach inst [changed_cells] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Cells that repair adds or resizes get room the same way
set roomed [dict create]
proc place_new_cells {} {
  global block cells_before roomed

  # Rough positions first, ten rounds, so that the cells of one cone pull
  # on each other before each is put on a free site. A cell whose neighbours
  # are all new waits for a later round.
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isFiller] &&
        ![dict exists $roomed [$inst getName]]} {
      lappend unplaced $inst
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    foreach inst $unplaced {
      if {[catch {pin_centroid $inst} point]} {
        continue
      }
      lassign $point x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || [[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $roomed $name] || [dict get $roomed $name] ne [[$inst getMaster] getName]} {
      make_room $inst
      dict set roomed $name [[$inst getMaster] getName]
    }
  }
  global_connect
  legalize_changed_cells
}

place_new_cells

# ----------------------------------------------------------------------------
# Timing of the new cells
# ----------------------------------------------------------------------------
# The release wires keep their extracted parasitics, and the new nets are
# timed without wire until they are routed. Repair runs only where a path
# through a new cell misses, and only the new cells and their nets may change.
proc worst_slack {pins corner delay} {
  set worst ""
  foreach path_end [find_timing_paths -through $pins -corner $corner -path_delay $delay] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_margin 0.1
set hold_margin  0.05
set patch_pins [get_pins -quiet -of_objects [get_cells -quiet ${prefix}*]]
set repair {}
if {[llength $patch_pins]} {
  foreach corner {slow fast} {
    foreach {check delay margin} [list setup max $setup_margin hold min $hold_margin] {
      set slack [worst_slack $patch_pins $corner $delay]
      puts "eco: $corner $check slack through the new cells [expr {$slack eq "" ? "none" : $slack}]"
      if {$slack ne "" && $slack < $margin} {
        lappend repair $check
      }
    }
  }
}
if {[llength $repair]} {
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells -quiet ${prefix}*]
  # The release cells stay locked, so that repair moves none of them
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach check [lsort -unique $repair] {
    repair_timing -$check -setup_margin $setup_margin -hold_margin $hold_margin
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells *]
  place_new_cells
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
proc touch_changed_cells {} {
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# Each round routes again the nets touched since the last one
set rerouted [dict create]
proc reroute {} {
  global touched rerouted
  touch_changed_cells
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  set touched [dict create]
  global_route -end_incremental
}

proc drc_count {path} {
  if {![file exists $path]} {
    error "eco: the router wrote no report $path"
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

reroute
puts "eco: [dict size $rerouted] nets routed again: [lsort [dict keys $rerouted]]"

set router_seed 1
detailed_route -or_seed $router_seed -output_drc $build_dir/6_1_eco.drc -verbose 1

# Rerouted nets can break the antenna rules again
set antenna_margin 10
set antenna_count [check_antennas -report_file $build_dir/6_1_eco.antenna]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  place_new_cells
  reroute
  detailed_route -or_seed $router_seed -output_drc $build_dir/6_1_eco.drc -verbose 1
  set antenna_count [check_antennas -report_file $build_dir/6_1_eco.antenna]
}
set drc_count [drc_count $build_dir/6_1_eco.drc]
puts "eco: $drc_count routing violations, $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
filler_placement -prefix ${prefix}fill_ $filler_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_stage 6_final

# Physical cells are left out: those that the timer does not know, and the
# fillers, which the kit's Liberty lists too
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq "" || [$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_timing $build_dir/6_final.timing
report_core_clock    $build_dir/6_final.clock

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set new_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && ![dict exists $cells_before [$inst getName]]} {
    incr new_fillers
  }
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  return $lines
}

set report [open $build_dir/eco_change.rpt w]
puts $report "Functional ECO on $release_dir/6_final.odb"
puts $report ""
puts $report "Changed endpoints ([llength $eco_endpoints])"
foreach endpoint $eco_endpoints {
  set pin "[dict get $endpoint inst]/[dict get $endpoint pin]"
  if {[dict get $endpoint net] eq "-"} {
    puts $report [format "  %-52s %s" $pin "keeps its net, whose logic reads the new cells"]
  } else {
    puts $report [format "  %-52s %s" $pin "moved to [[dict get $patch_nets [dict get $endpoint net]] getName]"]
  }
}
puts $report ""
puts $report "Cells added ([llength $added])"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-24s %-22s (%9.2f, %9.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report ""
puts $report "Cells removed ([expr {[llength $removed] / 2}])"
foreach {name master} $removed {
  puts $report [format "  %-24s %s" $name $master]
}
puts $report ""
puts $report "Filler cells removed under new cells ([llength $removed_fillers]), $new_fillers filler cells added in the gaps"
foreach name $removed_fillers {
  puts $report "  $name"
}
puts $report ""
puts $report "Cells moved ([llength $moved])"
foreach name $moved {
  puts $report "  $name"
}
puts $report ""
puts $report "Nets routed again ([dict size $rerouted])"
foreach name [lsort [dict keys $rerouted]] {
  puts $report "  $name"
}
puts $report ""
puts $report "Routing violations $drc_count, antenna violations $antenna_count"
puts $report ""
puts $report "Timing before (release)"
foreach line [read_lines $release_dir/6_final.timing] {
  puts $report "  $line"
}
puts $report ""
puts $report "Timing after"
foreach line [read_lines $build_dir/6_final.timing] {
  puts $report "  $line"
}
puts $report ""
puts $report "Stage run time [expr {[clock seconds] - $stage_start}] s"
close $report
puts [exec cat $build_dir/eco_change.rpt]

# ----------------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------------
# A stage that leaves faults or negative slack must not stand as built.
set failures {}
if {$drc_count > 0} {
  lappend failures "$drc_count routing violations"
}
if {$antenna_count > 0} {
  lappend failures "$antenna_count antenna violations"
}
foreach line [lrange [read_lines $build_dir/6_final.timing] 1 end] {
  lassign $line corner check wns
  if {$wns < 0} {
    lappend failures "$corner $check slack $wns ns"
  }
}
if {[llength $failures]} {
  file delete $build_dir/6_final.odb
  error "eco: [join $failures {, }]"
}
