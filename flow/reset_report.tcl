# ============================================================================
# reset_report.tcl - reset trees, slews and recovery in every mode
# ============================================================================

# Reads FLOW_BUILD_DIR/6_final.odb and 6_final.spef and times them with
# constraints/<mode>.sdc for func, mbist, shift and capture. Each mode is
# timed in a run of its own, because constraints of one mode can't be taken
# back before the next is read. The first run starts one run for each mode
# and joins their rows into RESET_REPORT.
set report_path $::env(RESET_REPORT)
if {![info exists ::env(PNR_THREADS)]} {
  set ::env(PNR_THREADS) 4
}
set modes {func mbist shift capture}
set script [file normalize [info script]]
set repository [file dirname [file dirname $script]]

if {![info exists ::env(RESET_REPORT_MODE)]} {
  set failures {}
  foreach input {6_final.odb 6_final.spef} {
    if {![file exists $::env(FLOW_BUILD_DIR)/$input]} {
      lappend failures "no $input in $::env(FLOW_BUILD_DIR)"
    }
  }
  set rows {}
  foreach mode $modes {
    if {[llength $failures]} {
      break
    }
    set part "$report_path.$mode"
    file delete $part
    set ::env(RESET_REPORT_MODE) $mode
    set ::env(FLOW_SDC) $repository/constraints/$mode.sdc
    if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(PNR_THREADS) \
                  -log $part.log $script > /dev/null 2>@1} message] || ![file exists $part]} {
      lappend failures "$mode: the timing run failed, see $part.log"
      continue
    }
    set channel [open $part]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[string match "error:*" $line]} {
        lappend failures "$mode: [string range $line 7 end]"
      } else {
        lappend rows $line
      }
    }
    close $channel
  }
  unset -nocomplain ::env(RESET_REPORT_MODE)

  set report [open $report_path w]
  puts $report "Reset trees of [file normalize $::env(FLOW_BUILD_DIR)]/6_final.odb with 6_final.spef"
  puts $report "depth: buffers from the bypass multiplexer to the deepest reset pin"
  puts $report "arrival: latest at a reset pin, from the launching clock edge at its pad or from rst_n"
  puts $report "tree: latest delay from the multiplexer output to a reset pin"
  puts $report "max and min slack: recovery and removal, or the rst_n bound in the test modes"
  puts $report [format "%-8s %-5s %-5s %5s %7s %5s %7s %8s %8s %8s %8s %8s  %s" \
    mode corner reset pins buffers depth fanout slew_ns arrival tree_ns max_slack min_slack worst_start]
  foreach row $rows {
    puts $report $row
  }
  foreach failure $failures {
    puts $report "error: $failure"
  }
  puts $report "reset report: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
  close $report
  puts [exec cat $report_path]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# One mode
# ----------------------------------------------------------------------------
set mode $::env(RESET_REPORT_MODE)
set part [open "$report_path.$mode" w]
set previous_stage 6_final
source [file join [file dirname $script] corners.tcl]
source $flow_dir/scan.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set failures {}

# Reset pins behind each bypass multiplexer, past buffers of any name
proc reset_fanout {net depth} {
  upvar pins pins buffers buffers deepest deepest widest widest
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      incr buffers
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        reset_fanout $output [expr {$depth + 1}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins "[$inst getName]/RESET_B"
      set deepest [expr {max($deepest, $depth)}]
    }
  }
  set widest [expr {max($widest, $count)}]
}

set reached [dict create]
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {u_(\w+)_rst_sync\.u_bypass$} [$inst getName] -> domain]} {
    continue
  }
  set pins {}
  set buffers 0
  set deepest 0
  set widest 0
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL"} {
    reset_fanout $output 0
  }
  foreach pin $pins {
    dict set reached $pin 1
  }
  lappend domains [list $domain [$inst getName] $pins $buffers $deepest $widest]
}
if {[llength $domains] == 0} {
  lappend failures "no reset synchronizer"
}

# Every other reset pin is tied off or belongs to a synchronizer's own stages
set stray {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [string match *_rst_sync.stage* [$inst getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  }
  if {![dict exists $reached "[$inst getName]/RESET_B"]} {
    lappend stray "[$inst getName]/RESET_B"
  }
}
if {[llength $stray]} {
  lappend failures "[llength $stray] reset pins on no tree, first [lindex $stray 0]"
}

# Worst slew, arrival, tree delay and slack of each domain at each corner
proc worst_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    sta::with_output_to_variable text [list report_slews -corner $corner -digits 4 [get_pins $pin]]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

proc slack_text {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}

foreach entry [lsort -index 0 $domains] {
  lassign $entry domain mux pins buffers deepest widest
  if {[llength $pins] == 0} {
    lappend failures "$domain: no reset pin behind $mux"
    continue
  }
  set reset_pins [get_pins $pins]
  foreach corner {slow fast} {
    set arrival ""
    set tree ""
    set worst_max ""
    set start ""
    foreach path_end [find_timing_paths -corner $corner -path_delay max -to $reset_pins \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      set end_arrival [get_property $path_end arrival]
      if {$worst_max eq "" || $slack < $worst_max} {
        set worst_max $slack
        set start [get_full_name [get_property $path_end startpoint]]
      }
      if {$arrival eq "" || $end_arrival > $arrival} {
        set arrival $end_arrival
      }
      foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq "$mux/X"} {
          set delay [expr {$end_arrival - [get_property $point arrival]}]
          if {$tree eq "" || $delay > $tree} {
            set tree $delay
          }
        }
      }
    }
    set worst_min ""
    foreach path_end [find_timing_paths -corner $corner -path_delay min -to $reset_pins \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst_min eq "" || $slack < $worst_min} {
        set worst_min $slack
      }
    }
    foreach {check value} [list max $worst_max min $worst_min] {
      if {$value ne "" && $value < 0} {
        lappend failures [format "%s %s: %s slack %.3f ns" $domain $corner $check $value]
      }
    }
    if {$arrival eq ""} {
      lappend failures "$domain $corner: no timed path to its reset pins"
      continue
    }
    puts $part [format "%-8s %-5s %-5s %5d %7d %5d %7d %8.3f %8.3f %8s %8s %8s  %s" \
      $mode $corner $domain [llength $pins] $buffers $deepest $widest [worst_slew $pins $corner] \
      $arrival [slack_text $tree] \
      [slack_text $worst_max] [slack_text $worst_min] $start]
  }
}

foreach failure $failures {
  puts $part "error: $failure"
}
close $part
