# ============================================================================
# spare_groups.tcl - revision B's spare groups, gates and revision ties
# ============================================================================

# Kinds of a group as kind, master and count, read by spare_group_layout
set spare_revb_cells {
  inv    sg13g2_inv_1       1
  nand2  sg13g2_nand2_1     1
  a21oi  sg13g2_a21oi_1     1
  o21ai  sg13g2_o21ai_1     1
  mux2   sg13g2_mux2_1      1
  buf4   sg13g2_buf_4       1
  dff    sg13g2_sdfrbpq_1   1
  diode  sg13g2_antennanp   1
  tielo  sg13g2_tielo       1
  tiehi  sg13g2_tiehi       1
}

set spare_gate_master   sg13g2_slgcp_1
set spare_groups_a_gate 4

# ----------------------------------------------------------------------------
# Nets that spare flops and gates join
# ----------------------------------------------------------------------------
proc spare_core_reset_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_core_rst_sync\.u_bypass$} [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "spare: no core reset synchronizer"
}

# Inputs of a group on its tie cells: low until the tie-low cell is full,
# then high. Scan, reset and clock pins and the diode stay off the ties.
proc spare_revb_tie_group {insts scan_enable reset_net} {
  global block spare_tie_fanout
  set low_net  ""
  set high_net ""
  foreach inst $insts {
    switch [[$inst getMaster] getName] {
      sg13g2_tielo {
        set low_net [odb::dbNet_create $block "[$inst getName]_net"]
        [$inst findITerm L_LO] connect $low_net
      }
      sg13g2_tiehi {
        set high_net [odb::dbNet_create $block "[$inst getName]_net"]
        [$inst findITerm L_HI] connect $high_net
      }
    }
  }
  if {$low_net eq "" || $high_net eq ""} {
    error "spare: a group lacks a tie cell"
  }
  set low_loads  0
  set high_loads 0
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master_name] || $master_name eq "sg13g2_antennanp"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK     { }
        SCD     { }
        SCE     { $iterm connect $scan_enable }
        RESET_B { $iterm connect $reset_net }
        default {
          if {$low_loads < $spare_tie_fanout} {
            $iterm connect $low_net
            incr low_loads
          } else {
            $iterm connect $high_net
            incr high_loads
          }
        }
      }
    }
  }
  if {$high_loads > $spare_tie_fanout} {
    error "spare: $low_loads low and $high_loads high inputs exceed the group's tie cells"
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Corridor along the clock trunk
# ----------------------------------------------------------------------------
# Replaces the base's test of a few points of the box: the whole box keeps
# the clearance from the route, plus a row height, by which the clock stage's
# legalization can move a trunk buffer off its point.
proc spare_box_clear {x0 y0 x1 y1 bands trunk clearance} {
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  if {$trunk eq ""} {
    return 1
  }
  set margin [expr {$clearance + 3.78}]
  foreach from [lrange $trunk 0 end-1] to [lrange $trunk 1 end] {
    lassign $from ax ay
    lassign $to bx by
    # Route segments are upright or level: the gap between two boxes
    set sx0 [expr {min($ax, $bx)}]
    set sx1 [expr {max($ax, $bx)}]
    set sy0 [expr {min($ay, $by)}]
    set sy1 [expr {max($ay, $by)}]
    set dx [expr {max(0.0, max($sx0 - $x1, $x0 - $sx1))}]
    set dy [expr {max(0.0, max($sy0 - $y1, $y0 - $sy1))}]
    if {hypot($dx, $dy) < $margin} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Hilbert order of a point in a square of 2^order cells a side
# ----------------------------------------------------------------------------
proc spare_hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set scale [expr {$side / 2}]} {$scale > 0} {set scale [expr {$scale / 2}]} {
    set rx [expr {($x & $scale) > 0}]
    set ry [expr {($y & $scale) > 0}]
    incr index [expr {$scale * $scale * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# ----------------------------------------------------------------------------
# Groups over the standard-cell area
# ----------------------------------------------------------------------------
# As the base's placement (spare_place_groups), with revision B's content,
# the trunk corridor from the clock stage's own route, and spare flops on
# the scan enable, the core reset and a spare clock gate.
proc spare_place_revb {} {
  global block dbu spare_group_cells spare_revb_cells spare_gate_master spare_groups_a_gate
  set spare_group_cells $spare_revb_cells
  set reach     [flow_setting spare_reach_um 93.0]
  set step      [flow_setting spare_step_um 30.0]
  set halo      [flow_setting spare_macro_halo_um 20.0]
  set clearance [clock_trunk_corridor_um]
  set trunk     [clock_trunk_points]
  set rows      [spare_rows]
  set pairs     [spare_row_pairs $rows]
  set taken     [spare_taken]
  set bands     [spare_read_bands $halo [flow_setting read_register_rows 4]]
  lassign [spare_group_layout] lower_cells upper_cells width
  set height     [[[lindex $rows 0 3] getSite] getHeight]
  set site_width [[[lindex $rows 0 3] getSite] getWidth]

  # Row points every 8 um, and one at each row's end, so that every cell
  # lies within 4 um of a point, binned by the reach
  set points {}
  set bins [dict create]
  foreach row $rows {
    lassign $row row_y left right
    set y [expr {($row_y + $height / 2.0) / $dbu}]
    set row_points {}
    for {set x [expr {$left / double($dbu) + 4.0}]} {$x < $right / double($dbu)} {set x [expr {$x + 8.0}]} {
      lappend row_points $x
    }
    set end [expr {$right / double($dbu) - 0.72}]
    if {![llength $row_points] || $end - [lindex $row_points end] > 4.0} {
      lappend row_points $end
    }
    foreach x $row_points {
      dict lappend bins [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [llength $points]
      lappend points [list $x $y]
    }
  }
  set uncovered [lrepeat [llength $points] 1]

  # Candidate places and the points within reach of each
  set candidates {}
  set step_dbu [expr {int(round($step * $dbu / $site_width)) * $site_width}]
  foreach pair $pairs {
    lassign $pair row_y left right lower upper
    if {($row_y / $height) % 3} {
      continue
    }
    for {set x0 $left} {$x0 + $width <= $right} {incr x0 $step_dbu} {
      set x1 [expr {$x0 + $width}]
      if {![spare_span_free $taken $row_y $x0 $x1] || ![spare_span_free $taken [expr {$row_y + $height}] $x0 $x1]} {
        continue
      }
      if {![spare_box_clear [expr {$x0 / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {$x1 / double($dbu)}] \
              [expr {($row_y + 2 * $height) / double($dbu)}] $bands $trunk $clearance]} {
        continue
      }
      set center_x [expr {($x0 + $width / 2.0) / $dbu}]
      set center_y [expr {($row_y + $height) / double($dbu)}]
      set near {}
      set bin_x [expr {int($center_x / $reach)}]
      set bin_y [expr {int($center_y / $reach)}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
          if {![dict exists $bins $key]} {
            continue
          }
          foreach point [dict get $bins $key] {
            lassign [lindex $points $point] x y
            if {hypot($x - $center_x, $y - $center_y) <= $reach} {
              lappend near $point
            }
          }
        }
      }
      if {[llength $near]} {
        lappend candidates [list [llength $near] $center_x $center_y $row_y $x0 $lower $upper $near]
      }
    }
  }
  set candidate_count [llength $candidates]

  # Lattice places first, each served by the nearest candidate place
  set groups {}
  set left_points [llength $points]
  set core      [$block getCoreArea]
  set spacing   [expr {$reach * sqrt(3.0)}]
  set line_step [expr {$spacing * sqrt(3.0) / 2.0}]
  set snap      [expr {$spacing / 4.0}]
  for {set y [expr {[$core yMin] / double($dbu) + $line_step / 2.0}]} {$y < [$core yMax] / double($dbu)} \
      {set y [expr {$y + $line_step}]} {
    set line [expr {int(round(($y - [$core yMin] / double($dbu)) / $line_step - 0.5))}]
    for {set x [expr {[$core xMin] / double($dbu) + ($line % 2 ? $spacing : $spacing / 2.0)}]} \
        {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spacing}]} {
      set best ""
      foreach candidate $candidates {
        set distance [expr {hypot([lindex $candidate 1] - $x, [lindex $candidate 2] - $y)}]
        if {$distance <= $snap && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $candidate]
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign [lindex $best 1] gain center_x center_y row_y x0 lower upper near
      set x1 [expr {$x0 + $width}]
      if {![spare_span_free $taken $row_y $x0 $x1] || ![spare_span_free $taken [expr {$row_y + $height}] $x0 $x1]} {
        continue
      }
      spare_mark_taken taken $row_y $height $x0 $x1
      foreach point $near {
        if {[lindex $uncovered $point]} {
          lset uncovered $point 0
          incr left_points -1
        }
      }
      lappend groups [list $center_x $center_y $row_y $x0 $lower $upper]
    }
  }
  set from_lattice [llength $groups]

  # Then a greedy cover of the points left
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  while {$left_points > 0 && [llength $candidates]} {
    set best [lindex $candidates 0]
    set near [lindex $best 7]
    set gain 0
    foreach point $near {
      incr gain [lindex $uncovered $point]
    }
    lassign $best old_gain center_x center_y row_y x0 lower upper
    set x1 [expr {$x0 + $width}]
    if {!$gain || ![spare_span_free $taken $row_y $x0 $x1] || ![spare_span_free $taken [expr {$row_y + $height}] $x0 $x1]} {
      set candidates [lrange $candidates 1 end]
      continue
    }
    if {$gain < $old_gain && [llength $candidates] > 1 && $gain < [lindex $candidates 1 0]} {
      set candidates [lsort -integer -decreasing -index 0 [lreplace $candidates 0 0 [lreplace $best 0 0 $gain]]]
      continue
    }
    spare_mark_taken taken $row_y $height $x0 $x1
    foreach point $near {
      if {[lindex $uncovered $point]} {
        lset uncovered $point 0
        incr left_points -1
      }
    }
    lappend groups [list $center_x $center_y $row_y $x0 $lower $upper]
    set candidates [lrange $candidates 1 end]
  }
  if {$left_points > 0} {
    set point [lindex $points [lsearch $uncovered 1]]
    error [format "spare: %d row points out of reach of any place, such as (%.1f, %.1f)" $left_points {*}$point]
  }

  # Cells, each group's flop on the scan enable and the core reset
  set scan_enable [pad_core_net scan_en]
  set reset_net   [spare_core_reset_net]
  set created 0
  set area 0.0
  set flops {}
  foreach group $groups {
    lassign $group center_x center_y row_y x0 lower upper
    set group_x [expr {$x0 / double($dbu)}]
    set group_y [expr {$row_y / double($dbu)}]
    set insts {}
    foreach cells [list $lower_cells $upper_cells] row [list $lower $upper] {
      set x $x0
      foreach cell $cells {
        lassign $cell kind index master cell_width
        set inst [odb::dbInst_create $block $master [spare_group_name $group_x $group_y $kind $index]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        lappend insts $inst
        incr x $cell_width
        incr created
        set area [expr {$area + $cell_width * double([$master getHeight]) / $dbu / $dbu}]
      }
    }
    spare_revb_tie_group $insts $scan_enable $reset_net

    # The flop stays free for the tree builder and the scan stitch
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend flops [list $inst $center_x $center_y]
      } else {
        $inst setDoNotTouch 1
      }
    }
  }

  # Clock gates, one for each run of neighbouring groups along a Hilbert
  # curve over the core, at a free place nearest the run's centre
  set order 6
  set cell_um [expr {max([$core dx], [$core dy]) / double($dbu) / (1 << $order)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {min((1 << $order) - 1, int(($x - [$core xMin] / double($dbu)) / $cell_um))}]
    set line   [expr {min((1 << $order) - 1, int(($y - [$core yMin] / double($dbu)) / $cell_um))}]
    lappend keyed [list [spare_hilbert_index $column $line $order] $inst $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set gate_count [expr {max(1, [llength $keyed] / $spare_groups_a_gate)}]
  set extra [expr {[llength $keyed] - $gate_count * $spare_groups_a_gate}]
  set clock_net [pad_core_net core_clk]
  set gate_master [[ord::get_db] findMaster $spare_gate_master]
  set low_master  [[ord::get_db] findMaster sg13g2_tielo]
  set high_master [[ord::get_db] findMaster sg13g2_tiehi]
  set gate_width  [$gate_master getWidth]
  set tie_width   [expr {[$low_master getWidth] + [$high_master getWidth]}]
  set block_width [expr {max($gate_width, $tie_width)}]
  set start 0
  set gate_area 0.0
  set gate_spread 0.0
  for {set gate 0} {$gate < $gate_count} {incr gate} {
    set size [expr {$spare_groups_a_gate + ($gate >= $gate_count - $extra ? 1 : 0)}]
    set members [lrange $keyed $start [expr {$start + $size - 1}]]
    incr start $size
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 2]}]
      set sum_y [expr {$sum_y + [lindex $member 3]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set place [spare_find_place $x $y $block_width $pairs $taken $bands $trunk $clearance 300.0]
    if {$place eq ""} {
      error [format "spare: no free place for a clock gate near (%.1f, %.1f)" $x $y]
    }
    lassign $place cost row_y x0 lower upper
    spare_mark_taken taken $row_y $height $x0 [expr {$x0 + $block_width}]

    set name "spare_gate_$gate"
    set gate_inst [odb::dbInst_create $block $gate_master $name]
    set low_inst  [odb::dbInst_create $block $low_master  "${name}_off"]
    set high_inst [odb::dbInst_create $block $high_master "${name}_on"]
    $gate_inst setOrient [$lower getOrient]
    $gate_inst setLocation $x0 [[$lower getBBox] yMin]
    $low_inst setOrient [$upper getOrient]
    $low_inst setLocation $x0 [[$upper getBBox] yMin]
    $high_inst setOrient [$upper getOrient]
    $high_inst setLocation [expr {$x0 + [$low_master getWidth]}] [[$upper getBBox] yMin]
    foreach inst [list $gate_inst $low_inst $high_inst] {
      $inst setPlacementStatus LOCKED
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
      set gate_area [expr {$gate_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
    }

    set enable [odb::dbNet_create $block "${name}_enable"]
    [$low_inst findITerm L_LO] connect $enable
    [$gate_inst findITerm GATE] connect $enable
    set on_net [odb::dbNet_create $block "${name}_on_net"]
    [$high_inst findITerm L_HI] connect $on_net
    [$gate_inst findITerm SCE] connect $scan_enable
    [$gate_inst findITerm CLK] connect $clock_net
    set gated [odb::dbNet_create $block "${name}_clock"]
    $gated setSigType CLOCK
    [$gate_inst findITerm GCLK] connect $gated
    set gate_x [expr {($x0 + $gate_width / 2.0) / $dbu}]
    set gate_y [expr {($row_y + $height / 2.0) / $dbu}]
    foreach member $members {
      [[lindex $member 1] findITerm CLK] connect $gated
      set gate_spread [expr {max($gate_spread, hypot([lindex $member 2] - $gate_x, [lindex $member 3] - $gate_y))}]
    }
    $enable setDoNotTouch 1
    $on_net setDoNotTouch 1
    $low_inst setDoNotTouch 1
    $high_inst setDoNotTouch 1
  }
  global_connect
  puts [format "spare: %d groups (%d on the lattice) from %d candidate places, %d cells, %.0f um2 with the gates, %d row points within %.0f um" \
    [llength $groups] $from_lattice $candidate_count $created $area [llength $points] $reach]
  puts [format "spare: %d clock gates of %d or %d groups, %.0f um2 with their ties, flops up to %.0f um from their gate" \
    $gate_count $spare_groups_a_gate [expr {$spare_groups_a_gate + ($extra ? 1 : 0)}] $gate_area $gate_spread]
}

# ----------------------------------------------------------------------------
# Revision tie pairs at their readers
# ----------------------------------------------------------------------------
# After global placement each bit's pair goes to the free place in one row
# nearest the cell that reads the bit, and is fixed there.
proc revision_place_at_readers {} {
  global block dbu
  set pairs_of [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {u_revision\W+g_bit\W+(\d+)\W+u_(high|low)$} [$inst getName] -> bit side]} {
      dict set pairs_of $bit $side $inst
    }
  }
  if {[dict size $pairs_of] != 8} {
    error "revision: [dict size $pairs_of] tie pairs found, 8 expected"
  }
  set rows [spare_rows]
  set taken [spare_taken]
  set site_width [[[lindex $rows 0 3] getSite] getWidth]
  set row_height [expr {[[[lindex $rows 0 3] getSite] getHeight] / double($dbu)}]
  set trunk [clock_trunk_points]
  set clearance [clock_trunk_corridor_um]
  set report {}
  foreach bit [lsort -integer [dict keys $pairs_of]] {
    set sides [dict get $pairs_of $bit]
    if {![dict exists $sides high] || ![dict exists $sides low]} {
      error "revision: bit $bit lacks a tie cell"
    }
    set readers {}
    foreach side {high low} {
      set inst [dict get $sides $side]
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend readers [$load getInst]
          }
        }
      }
    }
    if {![llength $readers]} {
      error "revision: no cell reads bit $bit"
    }
    set box [[lindex $readers 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set width [expr {[[[dict get $sides high] getMaster] getWidth] + [[[dict get $sides low] getMaster] getWidth]}]

    set best ""
    foreach row $rows {
      lassign $row row_y left right
      set dy [expr {abs($row_y + [[[lindex $row 3] getSite] getHeight] / 2.0 - $y)}]
      if {$dy > 60 * $dbu || $right - $left < $width} {
        continue
      }
      set wanted [expr {$left + round(($x - $width / 2.0 - $left) / double($site_width)) * $site_width}]
      for {set step 0} {$step < 400} {incr step} {
        set x0 [expr {$wanted + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        if {$x0 < $left || $x0 + $width > $right} {
          continue
        }
        set cost [expr {hypot($x0 + $width / 2.0 - $x, $dy)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        if {[spare_span_free $taken $row_y $x0 [expr {$x0 + $width}]] &&
            [spare_box_clear [expr {$x0 / double($dbu)}] [expr {$row_y / double($dbu)}] \
               [expr {($x0 + $width) / double($dbu)}] [expr {$row_y / double($dbu) + $row_height}] \
               {} $trunk $clearance]} {
          set best [list $cost $row_y $x0 [lindex $row 3]]
          break
        }
      }
    }
    if {$best eq ""} {
      error "revision: no free place near the reader of bit $bit"
    }
    lassign $best cost row_y x0 row
    dict lappend taken $row_y [list $x0 [expr {$x0 + $width}]]
    set cell_x $x0
    foreach side {high low} {
      set inst [dict get $sides $side]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      incr cell_x [[$inst getMaster] getWidth]
    }
    lappend report [format "%d: %.1f um from %s" $bit [expr {$cost / $dbu}] [[lindex $readers 0] getName]]

    # The incremental placement that follows can pull a reader away from its
    # fixed pair, so the readers are held where they stand until the
    # detailed placement frees every FIRM cell.
    if {[flow_setting revision_readers_held 0]} {
      foreach reader $readers {
        if {[$reader getPlacementStatus] eq "PLACED"} {
          $reader setPlacementStatus FIRM
        }
      }
    }
  }
  puts "revision: tie pairs at their readers, bit [join $report {, bit }]"
}
