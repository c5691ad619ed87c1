# ============================================================================
# reset_tree.tcl - planned buffer trees of the domain resets
# ============================================================================

# Each reset synchronizer's bypass multiplexer drives a tree of buffers, built
# level by level from groups of at most 8 pins cut by location, up to one
# root buffer at the centre of its loads.
# The synchronizer and the gates between the rst_n pad and its bypass input
# are moved next to that root, so that in the test modes rst_n crosses the
# core once, from the west pad to the root, and the functional reset leaves
# the synchronizer where the tree starts.
set reset_fanout 8

# Buffer by the wire that it drives, summed from the buffer to each pin
set reset_buffer_sizes {
  700  sg13g2_buf_4
  2000 sg13g2_buf_8
  inf  sg13g2_buf_16
}

# Cells inside a macro's placement blockage would be pushed out of it by
# the legalizer, so points are moved to the blockage edge here.
set reset_keepout 22.0
set reset_core [$block getCoreArea]
set reset_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend reset_macro_boxes [list \
      [expr {[$box xMin] - $reset_keepout * $dbu}] [expr {[$box yMin] - $reset_keepout * $dbu}] \
      [expr {[$box xMax] + $reset_keepout * $dbu}] [expr {[$box yMax] + $reset_keepout * $dbu}]]
  }
}

proc reset_free_point {x y} {
  global reset_core reset_macro_boxes
  set x [expr {min(max($x, [$reset_core xMin]), [$reset_core xMax])}]
  set y [expr {min(max($y, [$reset_core yMin]), [$reset_core yMax])}]
  foreach box $reset_macro_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list \
      [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x >= [$reset_core xMin] && $new_x <= [$reset_core xMax] && $new_y >= [$reset_core yMin] && $new_y <= [$reset_core yMax]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Groups of at most the fanout, each cut across the longer side of its box
# at the widest gap between the middle quarters that adds no group, so that
# a group does not reach across two clusters of pins
proc reset_split {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set cut [expr {$count / 2}]
  set widest -1
  set groups [expr {($count + $fanout - 1) / $fanout}]
  for {set position [expr {max(1, $count / 4)}]} {$position <= $count - max(1, $count / 4)} {incr position} {
    set left  [expr {($position + $fanout - 1) / $fanout}]
    set right [expr {($count - $position + $fanout - 1) / $fanout}]
    if {$left + $right > $groups} {
      continue
    }
    set gap [expr {[lindex $sorted $position $index] - [lindex $sorted [expr {$position - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $position
    }
  }
  return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [reset_split [lrange $sorted $cut end] $fanout]]
}

proc reset_place {inst x y} {
  $inst setLocation {*}[reset_free_point $x $y]
  $inst setPlacementStatus PLACED
}

# Combinational cells between the pad's core net and a pin, which move with
# the synchronizer that they feed
proc reset_input_cells {iterm pad_net depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq $pad_net || $depth == 0} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return {}
  }
  set cells {}
  set from_pad 0
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    if {[$input getNet] eq $pad_net} {
      set from_pad 1
    }
    set upstream [reset_input_cells $input $pad_net [expr {$depth - 1}]]
    if {[llength $upstream]} {
      set from_pad 1
      set cells [concat $cells $upstream]
    }
  }
  if {!$from_pad} {
    return {}
  }
  return [concat [list $inst] $cells]
}

# Buffers that synthesis put on a reset are taken out, and their loads join
# the tree.
proc reset_unbuffer {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        if {[llength [$output getBTerms]]} {
          continue
        }
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

proc reset_tree {mux domain} {
  global block dbu reset_fanout reset_buffer_sizes
  set net [[$mux findITerm X] getNet]

  # Loads, then the root point at their centre
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set pin_count [llength $loads]
  if {$pin_count == 0} {
    error "reset tree: [$mux getName] drives nothing"
  }
  lassign [reset_free_point [expr {$sum_x / $pin_count}] [expr {$sum_y / $pin_count}]] root_x root_y

  # Synchronizer and its input gates beside the root
  set moved [list $mux]
  set stage [driver_of [[$mux findITerm A0] getNet]]
  while {$stage ne "" && [[$stage getInst] findITerm CLK] ne "NULL" && [llength $moved] < 3} {
    lappend moved [$stage getInst]
    set stage [driver_of [[[$stage getInst] findITerm D] getNet]]
  }
  set moved [concat $moved [reset_input_cells [$mux findITerm A1] [pad_core_net rst_n] 3]]
  set offset 0
  foreach inst $moved {
    reset_place $inst [expr {$root_x - (6 + $offset) * $dbu}] $root_y
    incr offset 6
  }

  # Levels from the pins up to the root
  set buffers {}
  set nets {}
  set level 0
  while 1 {
    set groups [reset_split $loads $reset_fanout]
    set next {}
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      if {[llength $groups] == 1} {
        lassign [list $root_x $root_y] x y
      } else {
        lassign [reset_free_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      }
      set wire 0.0
      foreach load $group {
        set wire [expr {$wire + (abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)) / double($dbu)}]
      }
      foreach {limit master} $reset_buffer_sizes {
        if {$wire < $limit} {
          break
        }
      }
      set name "reset_tree_${domain}_${level}_$index"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend nets $branch
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    incr level
    if {[llength $next] == 1} {
      break
    }
    set loads $next
  }
  lappend nets $net

  # Kept out of the later repair, which would rebuild it as a chain
  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
  }
  foreach branch $nets {
    set_dont_touch [get_nets [$branch getName]]
  }
  puts [format "reset tree: %-5s %5d pins, %4d buffers, depth %d, root at (%.0f, %.0f) um, %d cells moved" \
    $domain $pin_count [llength $buffers] $level [expr {$root_x / double($dbu)}] \
    [expr {$root_y / double($dbu)}] [llength $moved]]
}

# ----------------------------------------------------------------------------
# One tree for each reset synchronizer
# ----------------------------------------------------------------------------
# The largest domain comes last, so that gates shared between domains end
# beside its root.
set reset_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {u_(\w+)_rst_sync\.u_bypass$} [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    set removed [reset_unbuffer $net]
    set pins [expr {[llength [$net getITerms]] - 1}]
    lappend reset_muxes [list $inst $pins]
    puts "reset tree: [$inst getName] drives $pins pins, $removed buffers taken out"
  }
}
set reset_muxes [lmap entry [lsort -integer -index 1 $reset_muxes] {lindex $entry 0}]
if {[llength $reset_muxes] == 0} {
  error "reset tree: no reset synchronizer"
}
foreach mux $reset_muxes {
  regexp {u_(\w+)_rst_sync\.u_bypass$} [$mux getName] -> domain
  reset_tree $mux $domain
}
global_connect
