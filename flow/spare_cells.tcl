# ============================================================================
# spare_cells.tcl - spare-cell groups and revision tie pairs
# ============================================================================

# Cells of one group, in placement order, as kind, master and count. The
# group is two rows high and the kinds are split between the rows by width.
set spare_group_cells {
  inv    sg13g2_inv_1     2
  nand2  sg13g2_nand2_1   2
  nor2   sg13g2_nor2_1    1
  a21oi  sg13g2_a21oi_1   1
  o21ai  sg13g2_o21ai_1   1
  mux2   sg13g2_mux2_1    1
  xor2   sg13g2_xor2_1    1
  buf4   sg13g2_buf_4     1
  dff    sg13g2_dfrbpq_1  1
  tielo  sg13g2_tielo     2
  tiehi  sg13g2_tiehi     1
}

# Kit fanout limit of a tie cell
set spare_tie_fanout 8

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------
# Row segments as {y x_min x_max} in database units, and the spans taken by
# placed cells that are held (FIRM or LOCKED) in each row.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
  }
  return [lsort -integer -index 0 $rows]
}

proc spare_taken {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc spare_span_free {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Lower row of each pair of abutting rows that both hold [x0, x1)
proc spare_row_pairs {rows} {
  set by_y [dict create]
  foreach row $rows {
    dict lappend by_y [lindex $row 0] $row
  }
  set pairs {}
  set height [[[lindex $rows 0 3] getSite] getHeight]
  dict for {y segments} $by_y {
    set above [expr {$y + $height}]
    if {![dict exists $by_y $above]} {
      continue
    }
    foreach low $segments {
      foreach high [dict get $by_y $above] {
        set left  [expr {max([lindex $low 1], [lindex $high 1])}]
        set right [expr {min([lindex $low 2], [lindex $high 2])}]
        if {$right > $left} {
          lappend pairs [list $y $left $right [lindex $low 3] [lindex $high 3]]
        }
      }
    }
  }
  return $pairs
}

# Distance in um from a point to a polyline
proc spare_polyline_distance {x y points} {
  set best ""
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length2 [expr {$dx * $dx + $dy * $dy}]
    set share [expr {$length2 > 0 ? max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / $length2)) : 0.0}]
    set distance [expr {hypot($x - $x0 - $share * $dx, $y - $y0 - $share * $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Corridors that the groups keep clear of
# ----------------------------------------------------------------------------
proc spare_macro_box {name} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])$name\\\\?\[/.\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
      }]
    }
  }
  error "spare: no macro $name"
}

# The core clock trunk's route, as the clock tree stage lays it: from the
# south-west corner along channel C, then up the spine to channel B.
proc spare_trunk_route {} {
  global block dbu
  set core        [$block getCoreArea]
  set core_left   [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set score_top     [expr {max([lindex [spare_macro_box u_score0] 3], [lindex [spare_macro_box u_score1] 3])}]
  set fourth_bottom [expr {min([lindex [spare_macro_box u_hash1_lo] 1], [lindex [spare_macro_box u_hash1_hi] 1])}]
  set fourth_top    [expr {max([lindex [spare_macro_box u_hash1_lo] 3], [lindex [spare_macro_box u_hash1_hi] 3])}]
  set third_bottom  [expr {min([lindex [spare_macro_box u_hash0_lo] 1], [lindex [spare_macro_box u_state_cache] 1], \
                               [lindex [spare_macro_box u_hash0_hi] 1])}]
  set channel_c_y   [expr {($score_top + $fourth_bottom) / 2.0}]
  set channel_b_y   [expr {($fourth_top + $third_bottom) / 2.0}]
  set spine_x       [expr {([lindex [spare_macro_box u_hash1_lo] 2] + [lindex [spare_macro_box u_hash1_hi] 0]) / 2.0}]
  set inset 10.0
  return [list \
    [list [expr {$core_left + $inset}] [expr {$core_bottom + $inset}]] \
    [list [expr {$core_left + $inset}] $channel_c_y] \
    [list $spine_x $channel_c_y] \
    [list $spine_x $channel_b_y]]
}

# Bands of rows in front of each SRAM's read-data pins, which hold the read
# registers, as {x0 y0 x1 y1} in um
proc spare_read_bands {halo depth_rows} {
  global block dbu
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set depth [expr {$halo + ($depth_rows + 1) * $row_height}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_y ""
    foreach iterm [$inst getITerms] {
      if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x pin_y
        break
      }
    }
    if {$pin_y eq ""} {
      continue
    }
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set edge [expr {[$box yMin] / double($dbu)}]
      lappend bands [list $x0 [expr {$edge - $depth}] $x1 $edge]
    } else {
      set edge [expr {[$box yMax] / double($dbu)}]
      lappend bands [list $x0 $edge $x1 [expr {$edge + $depth}]]
    }
  }
  return $bands
}

proc spare_box_clear {x0 y0 x1 y1 bands trunk clearance} {
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  if {$trunk ne ""} {
    foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {
      if {[spare_polyline_distance $x $y $trunk] < $clearance} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# A free place for a block of two rows
# ----------------------------------------------------------------------------
# Nearest place to (x, y) um for a block of width dbu whose two rows are
# free of held cells and whose outline is clear of the corridors. Returns
# {cost y x lower_row upper_row} or "".
proc spare_find_place {x y width pairs taken bands trunk clearance reach} {
  global dbu
  set site_width [[[lindex $pairs 0 3] getSite] getWidth]
  set height     [[[lindex $pairs 0 3] getSite] getHeight]
  set best ""
  foreach pair $pairs {
    lassign $pair row_y left right lower upper
    set dy [expr {($row_y + $height) / double($dbu) - $y}]
    if {abs($dy) > $reach || $right - $left < $width} {
      continue
    }
    set wanted [expr {round($x * $dbu - $width / 2.0)}]
    set wanted [expr {$left + round(($wanted - $left) / double($site_width)) * $site_width}]
    set wanted [expr {max($left, min($right - $width, $wanted))}]
    for {set step 0} {$step < 200} {incr step} {
      set offset [expr {(($step % 2) ? 1 : -1) * (($step + 1) / 2) * 4 * $site_width}]
      set x0 [expr {$wanted + $offset}]
      if {$x0 < $left || $x0 + $width > $right} {
        continue
      }
      set cost [expr {hypot(($x0 + $width / 2.0) / $dbu - $x, $dy)}]
      if {$cost > $reach || ($best ne "" && $cost >= [lindex $best 0])} {
        continue
      }
      if {![spare_span_free $taken $row_y $x0 [expr {$x0 + $width}]] ||
          ![spare_span_free $taken [expr {$row_y + $height}] $x0 [expr {$x0 + $width}]]} {
        continue
      }
      if {![spare_box_clear [expr {$x0 / double($dbu)}] [expr {$row_y / double($dbu)}] \
              [expr {($x0 + $width) / double($dbu)}] [expr {($row_y + 2 * $height) / double($dbu)}] \
              $bands $trunk $clearance]} {
        continue
      }
      set best [list $cost $row_y $x0 $lower $upper]
    }
  }
  return $best
}

proc spare_mark_taken {taken_name row_y height x0 x1} {
  upvar $taken_name taken
  dict lappend taken $row_y [list $x0 $x1]
  dict lappend taken [expr {$row_y + $height}] [list $x0 $x1]
}

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------
# Cells of a group as {kind index master}, split into a lower and an upper
# row of about equal width, the widest first.
proc spare_group_layout {} {
  global spare_group_cells
  set cells {}
  foreach {kind master_name count} $spare_group_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $master [$master getWidth]]
    }
  }
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  foreach cell [lsort -integer -decreasing -index 3 $cells] {
    if {$lower_width <= $upper_width} {
      lappend lower $cell
      incr lower_width [lindex $cell 3]
    } else {
      lappend upper $cell
      incr upper_width [lindex $cell 3]
    }
  }
  return [list $lower $upper [expr {max($lower_width, $upper_width)}]]
}

proc spare_group_name {x y kind index} {
  return [format "spare_x%04d_y%04d_%s_%d" [expr {int(round($x))}] [expr {int(round($y))}] $kind $index]
}

# Inputs on the group's tie cells, at most the kit's fanout on each. The
# flop's reset goes high, the other inputs low until the low cells are full,
# then high. The flop's clock pin joins the core clock, so that it is a
# timed endpoint like any register.
proc spare_tie_group {insts clock_net} {
  global block spare_tie_fanout
  set low_ties {}
  set high_ties {}
  foreach inst $insts {
    switch [[$inst getMaster] getName] {
      sg13g2_tielo { lappend low_ties $inst }
      sg13g2_tiehi { lappend high_ties $inst }
    }
  }
  set low_nets [lmap tie $low_ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L_LO] connect $net
    set net
  }]
  set high_nets [lmap tie $high_ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L_HI] connect $net
    set net
  }]
  set low_loads 0
  set high_loads 0
  foreach inst $insts {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin ne "RESET_B" && $low_loads < $spare_tie_fanout * [llength $low_nets]} {
        $iterm connect [lindex $low_nets [expr {$low_loads / $spare_tie_fanout}]]
        incr low_loads
      } else {
        $iterm connect [lindex $high_nets [expr {$high_loads / $spare_tie_fanout}]]
        incr high_loads
      }
    }
  }
  if {$low_loads > $spare_tie_fanout * [llength $low_nets] || $high_loads > $spare_tie_fanout * [llength $high_nets]} {
    error "spare: $low_loads low and $high_loads high inputs exceed the group's tie cells"
  }
  foreach net [concat $low_nets $high_nets] {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Groups over the standard-cell area
# ----------------------------------------------------------------------------
# Row points, every 8 um along every row, must each lie within the
# reach of a group's centre. Candidate places step along the row pairs.
# Groups take the places nearest to a triangular lattice first, then the
# places that bring most uncovered points within reach, until every point
# is covered.
proc spare_place_groups {} {
  global block dbu
  set reach     [flow_setting spare_reach_um 90.0]
  set step      [flow_setting spare_step_um 30.0]
  set clearance [flow_setting spare_trunk_clearance_um 15.0]
  set halo      [flow_setting spare_macro_halo_um 20.0]
  set rows      [spare_rows]
  set pairs     [spare_row_pairs $rows]
  set taken     [spare_taken]
  set bands     [spare_read_bands $halo [flow_setting read_register_rows 4]]
  set trunk     [spare_trunk_route]
  lassign [spare_group_layout] lower_cells upper_cells width
  set height     [[[lindex $rows 0 3] getSite] getHeight]
  set site_width [[[lindex $rows 0 3] getSite] getWidth]

  # Row points, binned by the reach
  set points {}
  set bins [dict create]
  foreach row $rows {
    lassign $row row_y left right
    set y [expr {($row_y + $height / 2.0) / $dbu}]
    for {set x [expr {$left / double($dbu) + 4.0}]} {$x < $right / double($dbu)} {set x [expr {$x + 8.0}]} {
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

  # A triangular lattice whose spacing covers the plane within the reach,
  # each point served by the nearest candidate place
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

  # Then a greedy cover of the points left, gains taken lazily from the
  # largest down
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

  # Cells
  set clock_net [pad_core_net core_clk]
  set created 0
  set area 0.0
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
    spare_tie_group $insts $clock_net

    # The flop stays free, since the clock tree builder must reach its pin
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
        $inst setDoNotTouch 1
      }
    }
  }
  global_connect
  puts [format "spare: %d groups (%d on the lattice) from %d candidate places, %d cells, %.0f um2, %d row points within %.0f um" \
    [llength $groups] $from_lattice $candidate_count $created $area [llength $points] $reach]
}

# ----------------------------------------------------------------------------
# Revision tie pairs
# ----------------------------------------------------------------------------
# Each revision bit has a tie-high and a tie-low cell. The pairs are placed
# side by side in two rows of a block near the logic that reads them and
# fixed there, so that a new revision is a Metal1 change between neighbours.
proc revision_place_pairs {} {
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

  # Centre of the pins that the revision nets reach
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {bit sides} $pairs_of {
    if {![dict exists $sides high] || ![dict exists $sides low]} {
      error "revision: bit $bit lacks a tie cell"
    }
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
            lassign [$load getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
    }
  }
  if {!$count} {
    error "revision: no pin reads the revision nets"
  }
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]

  set rows  [spare_rows]
  set pairs [spare_row_pairs $rows]
  set pair_width 0
  foreach side {high low} {
    incr pair_width [[[dict get $pairs_of 0 $side] getMaster] getWidth]
  }
  set width [expr {4 * $pair_width}]
  set place [spare_find_place $x $y $width $pairs [spare_taken] {} "" 0 200.0]
  if {$place eq ""} {
    error [format "revision: no free place near (%.1f, %.1f)" $x $y]
  }
  lassign $place cost row_y x0 lower upper
  dict for {bit sides} $pairs_of {
    set row [expr {$bit < 4 ? $lower : $upper}]
    set cell_x [expr {$x0 + ($bit % 4) * $pair_width}]
    foreach side {high low} {
      set inst [dict get $sides $side]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  puts [format "revision: 8 tie pairs at (%.2f, %.2f) um, %.0f um from the pins that read them" \
    [expr {$x0 / double($dbu)}] [expr {$row_y / double($dbu)}] $cost]
}
