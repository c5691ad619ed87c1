# ============================================================================
# sram_clock_taps.tcl - SRAM clock pins hung on the tree ahead of the leaves
# ============================================================================
# A speed grade clocks its SRAMs ahead of the registers. Built as skew by the
# tree builder, that advance delays the rest of the tree instead: every
# register must then come later than the soonest that the builder can reach
# the latest SRAM pin, plus the advance, and the builder adds chains of
# buffers on every branch to get there, the more the farther the SRAMs' pins
# lie from the root.
#
# Here the tree is built with the SRAM clock pins as plain sinks, and each
# pin then moves to the net of the tree, within reach of the pin, whose
# arrival at the slow corner lies closest to the registers' median arrival
# less the advance. The nets are those of the buffers' inputs in the ungated
# part of the tree, so each pin becomes one load more on a net that the tree
# already routes nearby, and no cell is added. Leaf buffers that drove SRAM
# pins alone are removed. The advance that each pin gets is reported.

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
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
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

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Moves each SRAM clock pin under root_net to the tree net whose arrival at
# the slow corner lies nearest the registers' median less advance, among
# the buffer inputs within reach um of the pin. Writes a report and returns
# the largest distance of an SRAM pin's arrival from its aim, in ns.
proc sram_clock_taps {root_net advance reach report_path} {
  set block [[[ord::get_db] getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]

  set sram_pins {}
  set register_pins {}
  foreach pin [core_clock_sinks] {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  if {![llength $sram_pins]} {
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

  set report [open $report_path w]
  puts $report [format "registers: %d, median arrival %.3f ns (slow); aim for the SRAM clock pins %.3f ns, %.2f ns ahead" \
    [llength $register_pins] $register_median $aim $advance]
  puts $report [format "%-40s %-44s %8s %10s %10s" sram_pin tap_at distance_um before_ns tap_ns]

  set moves {}
  foreach pin $sram_pins {
    set inst  [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    lassign [$iterm getAvgXY] ok px py
    set px [expr {$px / double($dbu)}]
    set py [expr {$py / double($dbu)}]
    set before [clock_arrival $pin slow]
    set best ""
    set best_cost ""
    foreach candidate $candidates {
      lassign $candidate citerm cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$distance > $reach} {
        continue
      }
      set name [iterm_name $citerm]
      if {![dict exists $arrival_of $name]} {
        dict set arrival_of $name [clock_arrival $name slow]
      }
      # 1 ps of aim is worth 1 um of wire
      set cost [expr {abs([dict get $arrival_of $name] - $aim) * 1000.0 + $distance * 0.001}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $citerm $name $distance]
      }
    }
    if {$best eq ""} {
      error "sram_clock_taps: no tree buffer within $reach um of $pin"
    }
    lassign $best citerm name distance
    lappend moves [list $pin $iterm [$citerm getNet] $name $distance $before]
  }

  set left_nets {}
  foreach move $moves {
    lassign $move pin iterm net name distance before
    lappend left_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }

  # A leaf buffer that drove SRAM pins alone now drives nothing: it goes,
  # and so does a buffer above it that is left with no load in turn.
  set removed 0
  while {[llength $left_nets]} {
    set net [$block findNet [lindex $left_nets 0]]
    set left_nets [lrange $left_nets 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^clkbuf_} [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set above [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend left_nets [$above getName]
    }
  }
  estimate_parasitics -placement

  set worst 0.0
  foreach move $moves {
    lassign $move pin iterm net name distance before
    set after [clock_arrival $pin slow]
    set miss [expr {abs($after - $aim)}]
    if {$miss > $worst} {
      set worst $miss
    }
    puts $report [format "%-40s %-44s %8.1f %10.3f %10.3f" $pin $name $distance $before $after]
  }
  puts $report [format "SRAM clock pins: %d moved, %d tree buffers left without load removed, worst distance from the aim %.3f ns" \
    [llength $moves] $removed $worst]
  close $report
  puts [exec cat $report_path]
  return $worst
}
