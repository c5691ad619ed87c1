# ============================================================================
# place.tcl - global placement, scan stitch, repair, detailed placement
# ============================================================================

set step $::env(PLACE_STEP)
set previous_stage [dict get {
  global_place 2_pdn
  scan         3_global_place
  detail_place 3_scan
} $step]
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Local density cap, which leaves room for the clock tree, repair buffers and
# wires around clusters of logic
set place_density 0.55

proc report_timing_by_clock {path} {
  set report [open $path w]
  puts $report [format "%-10s %10s %10s %10s" clock wns_ns tns_ns failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $clock -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $report [format "%-10s %10s %10s %10d" $clock none none 0]
      continue
    }
    puts $report [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $failing]
  }
  close $report
  puts [exec cat $path]
}

proc report_utilization {path} {
  global block dbu
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set report [open $path w]
  puts $report [format "core_um2        %.0f" $core_area]
  puts $report [format "macro_um2       %.0f" $macro_area]
  puts $report [format "cell_um2        %.0f" $cell_area]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
  close $report
  puts [exec cat $path]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The netlist stays as synthesized here, so that utilization is judged on
# the cells and macros alone; repair comes after the scan stitch.
if {$step eq "global_place"} {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
  report_utilization $build_dir/3_global_place.util
  write_stage 3_global_place
}

# ----------------------------------------------------------------------------
# Scan chains by location, then placement again from there
# ----------------------------------------------------------------------------
if {$step eq "scan"} {
  set scan_in  {}
  set scan_out {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_in  "in_data\[$chain\]"
    lappend scan_out "req_addr\[$chain\]"
  }
  scan_stitch_chains $scan_in $scan_out
  scan_enable_tree [pad_core_net scan_en] sg13g2_buf_4 8

  # Revision tie pairs beside each other, near the logic that reads them
  if {[flow_setting revision_pairs 0]} {
    source $flow_dir/spare_cells.tcl
    revision_place_pairs
  }

  # Revision B: each pair at the cell that reads its bit
  if {[flow_setting revision_pairs_at_readers 0]} {
    source $flow_dir/spare_cells.tcl
    source $flow_dir/clock_trunk.tcl
    source $flow_dir/spare_groups.tcl
    revision_place_at_readers
  }

  # The enable buffers are made in the database, outside the resizer, so
  # their supply pins are joined here.
  global_connect
  global_placement -incremental -timing_driven -density $place_density \
    -keep_resize_below_overflow 0
  write_stage 3_scan
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
if {$step eq "detail_place"} {
  if {[flow_setting read_registers_at_pins 0]} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  if {[flow_setting reset_tree 0]} {
    source $flow_dir/reset_tree.tcl
  }
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_utilization     $build_dir/3_detail_place.util
  report_timing_by_clock $build_dir/3_detail_place.timing
  write_stage 3_detail_place

  # Netlist for the equivalence check, without the pad ring's bond pads,
  # corners and fillers, which have no function
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/3_detail_place.v
}
