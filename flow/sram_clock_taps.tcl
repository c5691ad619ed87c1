# ============================================================================
# sram_clock_taps.tcl - a tap buffer for each SRAM macro on the built clock tree
# ============================================================================
# A speed grade clocks its SRAMs ahead of the registers. Built as skew by the
# tree builder, that advance delays the rest of the tree instead: every
# register must then come later than the soonest that the builder can reach
# the latest SRAM pin, plus the advance, and the builder adds chains of
# buffers on every branch to get there, the more the farther the SRAMs' pins
# lie from the root.
#
# Here the tree is built with the SRAM clock pins as plain sinks. The pins
# of each macro then get a buffer of their own, one for each macro, whose
# input joins a net of the ungated tree within reach of the pins and under
# the kit's fanout limit, and which stands beside that net's buffer input,
# so that the net carries one short branch more and the buffer drives the
# wire to the macro. The net is the one whose arrival, with the tap's own
# delay, brings the pins nearest the registers' median arrival less the
# advance at the slow corner; the tap's delay is estimated first and then
# measured, and a tap that misses its aim moves to a better net, for a few
# rounds. Leaf buffers that drove SRAM pins alone are removed. The arrival
# of each pin before and after is reported.

# Clock tree buffer inputs reached from a net through buffers alone, with
# their locations: {iterm x y}
proc sram_tap_candidates {root_net} {
  set dbu [[[ord::get_db] getChip] getBlock]
  set dbu [$dbu getDbUnitsPerMicron]
  set candidates {}
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clkbuf_sram_tap_* [$inst getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [$inst getLocation] x y
      }
      lappend candidates [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $candidates
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Removes the clock tree buffers, other than the SRAM taps, that drive no
# load, starting from the named nets, or from every clock tree buffer if
# none are named, and those above them that are left with no load in turn.
# Returns how many went.
proc remove_unloaded_tree_buffers {net_names} {
  set block [[[ord::get_db] getChip] getBlock]
  if {![llength $net_names]} {
    foreach inst [$block getInsts] {
      if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_sram_tap_* [$inst getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend net_names [[$output getNet] getName]
        }
      }
    }
  }
  set removed 0
  while {[llength $net_names]} {
    set net [$block findNet [lindex $net_names 0]]
    set net_names [lrange $net_names 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match clkbuf_* [$inst getName]] ||
        [string match clkbuf_sram_tap_* [$inst getName]]} {
      continue
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend net_names [$above getName]
    }
  }
  return $removed
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Loads of a net: its input pins
proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Gives the SRAM clock pins under root_net their advance, with one buffer of
# buffer_master for each macro's pins, its input on a buffer-input net of
# the tree within reach um of the pins that has fewer than max_fanout loads.
# Writes a report and returns the largest distance of an SRAM pin's arrival
# from its aim, in ns.
proc sram_clock_taps {root_net advance reach max_fanout buffer_master report_path} {
  set block [[[ord::get_db] getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "sram_clock_taps: no cell $buffer_master"
  }

  # SRAM clock pins by macro, and the registers' arrivals
  set macro_pins [dict create]
  set register_pins {}
  foreach pin [core_clock_sinks] {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macro_pins [$inst getName] $pin
    } else {
      lappend register_pins $pin
    }
  }
  if {![dict size $macro_pins]} {
    error "sram_clock_taps: no SRAM clock pin on the core clock tree"
  }
  set arrivals {}
  foreach pin $register_pins {
    lappend arrivals [clock_arrival $pin slow]
  }
  set register_median [median $arrivals]
  set aim [expr {$register_median - $advance}]

  set candidates [sram_tap_candidates $root_net]
  set arrival_of [dict create]
  set loads_of   [dict create]

  # A tap's delay, from the net to the SRAM pins, estimated from its wire
  # until it is measured
  proc tap_delay_estimate {distance} {
    return [expr {0.08 + 0.0004 * $distance}]
  }

  # The candidate whose arrival plus the tap's delay comes nearest the aim,
  # 1 ps of aim weighed against 10 um of wire
  proc best_tap_net {px py skip} {
    upvar 1 candidates candidates arrival_of arrival_of loads_of loads_of reach reach \
      max_fanout max_fanout aim aim delay_fix delay_fix
    set best ""
    set best_cost ""
    foreach candidate $candidates {
      lassign $candidate citerm cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$distance > $reach} {
        continue
      }
      set net_name [[$citerm getNet] getName]
      if {$net_name eq $skip} {
        continue
      }
      if {![dict exists $loads_of $net_name]} {
        dict set loads_of $net_name [net_load_count [$citerm getNet]]
      }
      if {[dict get $loads_of $net_name] >= $max_fanout} {
        continue
      }
      set name [iterm_name $citerm]
      if {![dict exists $arrival_of $name]} {
        dict set arrival_of $name [clock_arrival $name slow]
      }
      set arrival [expr {[dict get $arrival_of $name] + [tap_delay_estimate $distance] + $delay_fix}]
      set cost [expr {abs($arrival - $aim) * 1000.0 + $distance * 0.1}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $citerm $name $distance $cx $cy]
      }
    }
    return $best
  }

  set report [open $report_path w]
  puts $report [format "registers: %d, median arrival %.3f ns (slow); aim for the SRAM clock pins %.3f ns, %.2f ns ahead" \
    [llength $register_pins] $register_median $aim $advance]

  # taps: macro -> {buffer pins arrivals_before candidate_pin distance px py delay_fix}
  set taps [dict create]
  set left_nets {}
  set index 0
  foreach macro [lsort [dict keys $macro_pins]] {
    set pins [dict get $macro_pins $macro]
    set inst [$block findInst $macro]
    set sx 0.0
    set sy 0.0
    set before {}
    set iterms {}
    foreach pin $pins {
      set iterm [$inst findITerm [file tail $pin]]
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x / double($dbu)}]
      set sy [expr {$sy + $y / double($dbu)}]
      lappend before [clock_arrival $pin slow]
      lappend iterms $iterm
    }
    set px [expr {$sx / [llength $pins]}]
    set py [expr {$sy / [llength $pins]}]
    set delay_fix 0.0
    set best [best_tap_net $px $py ""]
    if {$best eq ""} {
      error "sram_clock_taps: no tree buffer within $reach um of $macro's clock pins on a net under the fanout limit of $max_fanout"
    }
    lassign $best citerm name distance cx cy
    set tap_net [$citerm getNet]
    dict incr loads_of [$tap_net getName]

    set buffer [odb::dbInst_create $block $master "clkbuf_sram_tap_$index"]
    set output [odb::dbNet_create $block "clknet_sram_tap_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      lappend left_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $output
    }
    dict set taps $macro [list "clkbuf_sram_tap_$index" $pins $before $name $distance $px $py 0.0]
    incr index
  }

  set removed [remove_unloaded_tree_buffers $left_nets]
  estimate_parasitics -placement
  set candidates [sram_tap_candidates $root_net]

  # Rounds: each tap is measured; one that misses its aim by more than 30 ps
  # moves to the net that its measured delay says is better. Each tap keeps
  # the net where it was measured nearest its aim.
  set moved 0
  set kept [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach macro [dict keys $taps] {
      lassign [dict get $taps $macro] buffer pins before name distance px py delay_fix
      set latest 0.0
      foreach pin $pins {
        set latest [expr {max($latest, [clock_arrival $pin slow])}]
      }
      set miss [expr {abs($latest - $aim)}]
      set input [[$block findInst $buffer] findITerm A]
      set current [$input getNet]
      if {![dict exists $kept $macro] || $miss < [lindex [dict get $kept $macro] 0]} {
        lassign [[$block findInst $buffer] getLocation] bx by
        dict set kept $macro [list $miss [$current getName] $name $distance $bx $by]
      }
      if {$miss <= 0.03 || $round == 4} {
        continue
      }
      # What the estimate left out of this tap's delay on its present net
      set delay_fix [expr {$latest - [dict get $arrival_of $name] - [tap_delay_estimate $distance]}]
      dict incr loads_of [$current getName] -1
      set best [best_tap_net $px $py ""]
      if {$best eq "" || [[lindex $best 0] getNet] eq $current} {
        dict incr loads_of [$current getName]
        dict set taps $macro [list $buffer $pins $before $name $distance $px $py $delay_fix]
        continue
      }
      lassign $best citerm name distance cx cy
      $input disconnect
      $input connect [$citerm getNet]
      dict incr loads_of [[$citerm getNet] getName]
      [$block findInst $buffer] setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      dict set taps $macro [list $buffer $pins $before $name $distance $px $py $delay_fix]
      incr changed
      incr moved
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }

  # Each tap back on its best net
  set restored 0
  foreach macro [dict keys $taps] {
    lassign [dict get $taps $macro] buffer pins before name distance px py delay_fix
    lassign [dict get $kept $macro] miss net_name best_name best_distance bx by
    set input [[$block findInst $buffer] findITerm A]
    if {[[$input getNet] getName] ne $net_name && [net_load_count [$block findNet $net_name]] < $max_fanout} {
      $input disconnect
      $input connect [$block findNet $net_name]
      [$block findInst $buffer] setLocation $bx $by
      incr restored
    }
    dict set taps $macro [list $buffer $pins $before $best_name $best_distance $px $py $delay_fix]
  }
  set removed [expr {$removed + [remove_unloaded_tree_buffers {}]}]
  estimate_parasitics -placement

  # The taps are legalized with the stage's repairs, which leave them as
  # they are
  foreach macro [dict keys $taps] {
    set_dont_touch [get_cells [lindex [dict get $taps $macro] 0]]
  }

  puts $report [format "%-40s %-20s %-44s %8s %10s %10s" sram_pin tap tap_net_at distance_um before_ns after_ns]
  set worst 0.0
  foreach macro [lsort [dict keys $taps]] {
    lassign [dict get $taps $macro] buffer pins before name distance
    foreach pin $pins arrival $before {
      set after [clock_arrival $pin slow]
      set miss [expr {abs($after - $aim)}]
      if {$miss > $worst} {
        set worst $miss
      }
      puts $report [format "%-40s %-20s %-44s %8.1f %10.3f %10.3f" $pin $buffer $name $distance $arrival $after]
    }
  }
  puts $report [format "SRAM clock pins: %d on %d tap buffers, %d tap moves after measuring, %d taps back on their best net, %d tree buffers left without load removed, worst distance from the aim %.3f ns" \
    [llength [concat {*}[dict values $macro_pins]]] [dict size $taps] $moved $restored $removed $worst]
  close $report
  puts [exec cat $report_path]
  return $worst
}
