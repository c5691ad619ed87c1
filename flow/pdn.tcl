# ============================================================================
# pdn.tcl - core ring, top-metal mesh, macro straps and rails
# ============================================================================

set previous_stage 2_floorplan
source [file join [file dirname [info script]] setup.tcl]

set tech [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Sizing from the IR budget
# ----------------------------------------------------------------------------
# 2% of 1.2 V at 1.25 times the virus power, shared out between the pad feed
# and ring, the top-metal mesh, the via stacks and the rails. Each rail
# carries the whole 104 mA, and the densest spot draws twice the mean.
set rail_current   0.104
set drop_budget    0.024
set ring_share     0.25
set mesh_share     0.35
set via_share      0.20
set rail_share     0.20
set hot_spot       2.0

proc sheet {layer} {
  global tech
  return [[$tech findLayer $layer] getResistance]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_side  [expr {[$die dx] / double($dbu)}]
set core_side [expr {[$core dx] / double($dbu)}]
set core_area [expr {$core_side * $core_side}]

# Ring: fed at the core supply pads and drawn on evenly along its length, so
# a stretch of length s between two pads of one net drops j * R * s^2 / 8.
# Pad spans are measured along the pad row and scaled to the ring.
proc perimeter_position {x y side} {
  set distances [list $y [expr {$side - $x}] [expr {$side - $y}] $x]
  set nearest [lindex [lsort -real $distances] 0]
  switch [lsearch -exact -real $distances $nearest] {
    0 { return $x }
    1 { return [expr {$side + $y}] }
    2 { return [expr {3 * $side - $x}] }
    3 { return [expr {4 * $side - $y}] }
  }
}

set feed_span 0.0
foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set positions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend positions [perimeter_position \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $die_side]
    }
  }
  set positions [lsort -real $positions]
  lappend positions [expr {[lindex $positions 0] + 4 * $die_side}]
  foreach from [lrange $positions 0 end-1] to [lrange $positions 1 end] {
    set feed_span [expr {max($feed_span, $to - $from)}]
  }
}
set feed_span    [expr {$feed_span * $core_side / $die_side}]
set ring_load    [expr {$rail_current / (4 * $core_side)}]
set ring_sheet   [expr {max([sheet TopMetal1], [sheet TopMetal2])}]
set ring_needed  [round_up [expr {$ring_load * $ring_sheet * $feed_span ** 2 \
                   / (8 * $ring_share * $drop_budget)}] 1.0]

# Wider top metal needs slots, so the ring stops at 30 um. The pad ring's own
# supply bus, joined to the core ring at every pad, carries the rest.
set ring_width   [expr {min($ring_needed, 30.0)}]
set ring_spacing 5.0
set pad_row_edge $die_side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
    set pad_row_edge [expr {min($pad_row_edge, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set ring_band    [expr {[$core xMin] / double($dbu) - $pad_row_edge}]
set ring_offset  [expr {($ring_band - 2 * $ring_width - $ring_spacing) / 2.0}]
if {$ring_offset < $ring_spacing} {
  error "pdn: a ring of 2 x $ring_width um does not fit the $ring_band um band"
}

# Mesh: a square sheet fed along its edges peaks at 0.0737 * I * R_sheet in
# its centre. Straps alternate VDD and VSS, so one net has one strap a pitch.
# The pitch puts at least four pairs over the narrowest macro.
set mesh_sheet   [expr {$mesh_share * $drop_budget / (0.0737 * $rail_current * $hot_spot)}]
set narrowest    $core_side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set narrowest [expr {min($narrowest, [[$inst getMaster] getWidth] / double($dbu))}]
  }
}
set mesh_pitch   [expr {floor($narrowest / 4.0)}]
set tm1_width    [round_up [expr {max(2.0, [sheet TopMetal1] * $mesh_pitch / $mesh_sheet)}] 0.5]
set tm2_width    [round_up [expr {max(2.0, [sheet TopMetal2] * $mesh_pitch / $mesh_sheet)}] 0.5]

# Rails and via stacks: a rail between two straps of its net is fed at both
# ends, and each stack carries one pitch of one rail.
set rail_width   0.44
set row_height   3.78
set peak_density [expr {$hot_spot * $rail_current / $core_area}]
set rail_drop    [expr {$peak_density * $row_height * [sheet Metal1] / $rail_width \
                   * $mesh_pitch ** 2 / 8.0}]
set stack_current [expr {$peak_density * $row_height * $mesh_pitch}]
set stack_limit  [expr {$via_share * $drop_budget / $stack_current}]
if {$rail_drop > $rail_share * $drop_budget} {
  error "pdn: rails drop [expr {$rail_drop * 1e3}] mV at a $mesh_pitch um pitch"
}

# Macro straps: Metal5 across each macro, close enough that both supply bands
# of the macro (periphery VDD! and array VDDARRAY!) get a strap of each net.
set macro_pitch  30.0
set macro_width  2.0

puts [format "pdn: ring %.0f um on each net (%.0f um for the ring alone), widest feed span %.0f um" \
  $ring_width $ring_needed $feed_span]
puts [format "pdn: mesh pitch %.1f um, TopMetal1 %.1f um, TopMetal2 %.1f um (sheet %.3f ohm)" \
  $mesh_pitch $tm1_width $tm2_width $mesh_sheet]
puts [format "pdn: rail drop %.2f mV, via stack may have %.0f ohm" [expr {$rail_drop * 1e3}] $stack_limit]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer Metal5 -width $macro_width -pitch $macro_pitch \
  -offset [expr {$macro_pitch / 4.0}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Stripe ends beside wide pad connections
# ----------------------------------------------------------------------------
# A stripe extended to the outer ring crosses the inner ring, whose joints to
# the pad ring's supply bus are up to 20 um wide. Where the stripe runs beside
# such a joint of the other net for over 50 um closer than 5 um (the top
# metals' wide-line spacing), it is cut back 2 um short of the joint and its
# vias on the cut part are removed. The mesh still feeds it at its other end.
set wide_width [expr {round(5.0 * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]
set wide_run   [expr {round(50.0 * $dbu)}]
set end_space  [expr {round(2.0 * $dbu)}]

set stripes {}
set wide_joints {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {min([$sbox getDX], [$sbox getDY]) > $wide_width} {
        lappend wide_joints [list $net_name $layer $box]
      } elseif {[$sbox getWireShapeType] eq "STRIPE"} {
        lappend stripes [list $net_name $layer $sbox $box]
      }
    }
  }
}

# Along and across coordinates of a box, for a stripe of either direction
proc along_across {box horizontal} {
  lassign $box x1 y1 x2 y2
  if {$horizontal} {
    return [list $x1 $x2 $y1 $y2]
  }
  return [list $y1 $y2 $x1 $x2]
}

set cut_count 0
foreach stripe $stripes {
  lassign $stripe net_name layer sbox box
  set horizontal [expr {[$sbox getDX] > [$sbox getDY]}]
  lassign [along_across $box $horizontal] low high side_low side_high
  set new_low $low
  set new_high $high
  foreach joint $wide_joints {
    lassign $joint joint_net joint_layer joint_box
    if {$joint_net eq $net_name || $joint_layer ne $layer} continue
    lassign [along_across $joint_box $horizontal] j_low j_high j_side_low j_side_high
    set gap [expr {max($j_side_low - $side_high, $side_low - $j_side_high)}]
    set run [expr {min($high, $j_high) - max($low, $j_low)}]
    if {$gap <= 0 || $gap >= $wide_space || $run <= $wide_run} continue
    if {$j_low > ($low + $high) / 2} {
      set new_high [expr {min($new_high, $j_low - $end_space)}]
    } else {
      set new_low [expr {max($new_low, $j_high + $end_space)}]
    }
  }
  if {$new_low == $low && $new_high == $high} continue
  if {$new_high - $new_low < ($high - $low) / 2} {
    error "pdn: $net_name $layer stripe at $box would lose over half its length"
  }

  # Vias of this net to this layer on the cut part
  set swire [$sbox getSWire]
  foreach via [$swire getWires] {
    if {![$via isVia]} continue
    set via_def [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
    if {$layer ni [list [[$via_def getTopLayer] getName] [[$via_def getBottomLayer] getName]]} continue
    lassign [along_across [list [$via xCenter] [$via yCenter] [$via xCenter] [$via yCenter]] $horizontal] along along_end across
    if {$across < $side_low || $across > $side_high || $along < $low || $along > $high} continue
    if {$along > $new_high || $along < $new_low} {
      odb::dbSBox_destroy $via
    }
  }

  if {$horizontal} {
    set new_box [list $new_low $side_low $new_high $side_high]
  } else {
    set new_box [list $side_low $new_low $side_high $new_high]
  }
  puts [format "pdn: %s %s stripe cut from %.2f-%.2f to %.2f-%.2f um beside a wide joint" $net_name $layer \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [expr {$new_low / double($dbu)}] [expr {$new_high / double($dbu)}]]
  odb::dbSBox_create $swire [$sbox getTechLayer] {*}$new_box STRIPE
  odb::dbSBox_destroy $sbox
  incr cut_count
}
puts "pdn: $cut_count stripes cut back from wide pad joints"

# ----------------------------------------------------------------------------
# Straps at rail ends beside macros
# ----------------------------------------------------------------------------
# The macros' keep-outs cut the rails, and the uniform mesh can leave a cut
# end most of a pitch from the nearest stack of its net, so that the rail is
# fed from one side only. Where an end lies over a quarter pitch from a stack,
# a TopMetal1 strap of its net is added just inside it, clear of the mesh,
# with a copy of the mesh's own stack on every such rail that it crosses. The
# strap runs on to the next TopMetal2 strap of its net beyond the rails at
# either end and is joined to it there.
set end_reach       [expr {round($mesh_pitch / 4.0 * $dbu)}]
set end_margin      [expr {round(1.0 * $dbu)}]
set strap_space     [expr {round(5.0 * $dbu)}]
set strap_width     [expr {round($tm1_width * $dbu)}]
set tm2_strap_width [expr {round($tm2_width * $dbu)}]
set tm1_layer       [$tech findLayer TopMetal1]

proc via_definition {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return $via
}

proc via_layers {sbox} {
  set via [via_definition $sbox]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc centre {sbox} {
  return [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
}

# Vias and fill of a stack centred on a point, on the given lower layers,
# relative to the point
proc stack_template {swire point layers} {
  lassign $point x y
  set shapes {}
  foreach sbox [$swire getWires] {
    if {[centre $sbox] ne $point} continue
    if {[$sbox isVia]} {
      set via [via_definition $sbox]
      if {[[$via getBottomLayer] getName] ni $layers} continue
      set origin_x [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
      lappend shapes [list via $via [expr {$origin_x - $x}] [expr {$origin_y - $y}]]
    } elseif {[$sbox getWireShapeType] eq "DRCFILL" && [[$sbox getTechLayer] getName] in $layers} {
      lappend shapes [list fill [$sbox getTechLayer] [expr {[$sbox xMin] - $x}] [expr {[$sbox yMin] - $y}] \
        [expr {[$sbox xMax] - $x}] [expr {[$sbox yMax] - $y}]]
    }
  }
  return $shapes
}

proc place_template {swire shapes x y} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via dx dy
      odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}] DRCFILL
    }
  }
}

# Rails, their stacks, the TopMetal1 shapes and the TopMetal2 straps
set tm1_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set net_swire($net_name) [lindex [$net getSWires] 0]
  set rails($net_name)      {}
  set tm2_straps($net_name) {}
  set tm1_vias($net_name)   {}
  set stacks($net_name)     [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lassign [centre $sbox] x y
      if {[$sbox isVia]} {
        switch [via_layers $sbox] {
          {Metal1 Metal2} {
            dict lappend stacks($net_name) $y $x
          }
          {Metal5 TopMetal1} {
            lappend tm1_vias($net_name) $sbox
          }
          {TopMetal1 TopMetal2} {
            if {[$sbox getDX] == $strap_width && [$sbox getDY] == $tm2_strap_width} {
              set tm2_via($net_name) $sbox
            }
          }
        }
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      switch [[$sbox getTechLayer] getName] {
        Metal1 {
          if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
            lappend rails($net_name) [list $y [$sbox xMin] [$sbox xMax]]
          }
        }
        TopMetal1 {
          lappend tm1_shapes $box
        }
        TopMetal2 {
          if {[$sbox getWireShapeType] eq "STRIPE" && [$sbox getDX] > [$sbox getDY]} {
            lappend tm2_straps($net_name) $box
          }
        }
      }
    }
  }
}

# Stacks to copy: a mesh strap over a rail, and a mesh crossing
foreach net_name {VDD VSS} {
  set rail_spans [dict create]
  foreach rail $rails($net_name) {
    lassign $rail y x1 x2
    dict lappend rail_spans $y [list $x1 $x2]
  }
  set rail_stack($net_name) {}
  foreach sbox $tm1_vias($net_name) {
    lassign [centre $sbox] x y
    if {[$sbox getDX] != $strap_width || ![dict exists $rail_spans $y]} continue
    foreach span [dict get $rail_spans $y] {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set rail_stack($net_name) [stack_template [$sbox getSWire] [list $x $y] \
          {Metal1 Metal2 Metal3 Metal4 Metal5}]
      }
    }
    if {$rail_stack($net_name) ne ""} break
  }
  if {$rail_stack($net_name) eq "" || ![info exists tm2_via($net_name)]} {
    error "pdn: no mesh stack of $net_name to copy"
  }
  set tm2_stack($net_name) [stack_template [$tm2_via($net_name) getSWire] [centre $tm2_via($net_name)] TopMetal1]
}

# Rail ends inside the core far from a stack, by net, side and position
set core_low  [$core xMin]
set core_high [$core xMax]
set open_ends [dict create]
foreach net_name {VDD VSS} {
  foreach rail $rails($net_name) {
    lassign $rail y x1 x2
    set on_rail {}
    if {[dict exists $stacks($net_name) $y]} {
      foreach x [dict get $stacks($net_name) $y] {
        if {$x >= $x1 && $x <= $x2} {
          lappend on_rail $x
        }
      }
    }
    set on_rail [lsort -integer $on_rail]
    set first [expr {[llength $on_rail] ? [lindex $on_rail 0] : $x2}]
    set last  [expr {[llength $on_rail] ? [lindex $on_rail end] : $x1}]
    if {$x1 >= $core_low && $first - $x1 > $end_reach} {
      dict lappend open_ends [list $net_name left $x1] $rail
    }
    if {$x2 <= $core_high && $x2 - $last > $end_reach} {
      dict lappend open_ends [list $net_name right $x2] $rail
    }
  }
}

# Rails of one net lie two rows apart, so a wider gap starts a new run
set run_gap [expr {round(4 * $row_height * $dbu)}]
set runs {}
foreach key [lsort [dict keys $open_ends]] {
  set run {}
  foreach rail [lsort -integer -index 0 [dict get $open_ends $key]] {
    if {[llength $run] && [lindex $rail 0] - [lindex $run end 0] > $run_gap} {
      lappend runs [list {*}$key $run]
      set run {}
    }
    lappend run $rail
  }
  lappend runs [list {*}$key $run]
}

set strap_count 0
set stack_count 0
foreach run $runs {
  lassign $run net_name side end group
  set low  [lindex $group 0 0]
  set high [lindex $group end 0]

  # On to the next TopMetal2 strap of the net below and above the rails
  set below ""
  set above ""
  foreach strap $tm2_straps($net_name) {
    lassign $strap s_x1 s_y1 s_x2 s_y2
    if {$s_x1 > $end || $s_x2 < $end} continue
    if {$s_y2 < $low && ($below eq "" || $s_y1 > $below)} {
      set below $s_y1
    }
    if {$s_y1 > $high && ($above eq "" || $s_y2 < $above)} {
      set above $s_y2
    }
  }
  set y1 [expr {$below eq "" ? $low - $end_margin : $below}]
  set y2 [expr {$above eq "" ? $high + $end_margin : $above}]

  # Just inside the end, then inwards past any TopMetal1 shape too near
  if {$side eq "left"} {
    set x1 [expr {($end + $end_margin + 9) / 10 * 10}]
  } else {
    set x1 [expr {($end - $end_margin - $strap_width) / 10 * 10}]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach shape $tm1_shapes {
      lassign $shape s_x1 s_y1 s_x2 s_y2
      if {$s_y2 < $y1 || $s_y1 > $y2} continue
      if {$s_x1 < $x1 + $strap_width + $strap_space && $s_x2 > $x1 - $strap_space} {
        if {$side eq "left"} {
          set x1 [expr {$s_x2 + $strap_space}]
        } else {
          set x1 [expr {$s_x1 - $strap_space - $strap_width}]
        }
        set moved 1
      }
    }
  }
  set x2 [expr {$x1 + $strap_width}]
  set x  [expr {($x1 + $x2) / 2}]

  set swire $net_swire($net_name)
  odb::dbSBox_create $swire $tm1_layer $x1 $y1 $x2 $y2 STRIPE
  lappend tm1_shapes [list $x1 $y1 $x2 $y2]
  incr strap_count

  foreach rail $group {
    lassign $rail y rail_x1 rail_x2
    if {$rail_x1 > $x1 - $end_margin || $rail_x2 < $x2 + $end_margin} {
      error "pdn: $net_name strap at [expr {$x / double($dbu)}] um runs off the rail at [expr {$y / double($dbu)}] um"
    }
    place_template $swire $rail_stack($net_name) $x $y
    incr stack_count
  }
  foreach strap $tm2_straps($net_name) {
    lassign $strap s_x1 s_y1 s_x2 s_y2
    if {$s_y1 < $y1 || $s_y2 > $y2 || $s_x1 > $x1 || $s_x2 < $x2} continue
    place_template $swire $tm2_stack($net_name) $x [expr {($s_y1 + $s_y2) / 2}]
  }
  puts [format "pdn: %s strap at x %.2f um for the %s ends at %.2f um of %d rails, y %.2f-%.2f um" \
    $net_name [expr {$x / double($dbu)}] $side [expr {$end / double($dbu)}] [llength $group] \
    [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
puts "pdn: $strap_count straps with $stack_count rail stacks at rail ends beside macros"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 2_pdn
