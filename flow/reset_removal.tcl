# ============================================================================
# reset_removal.tcl - rst_n removal and hold in one mode and corner
# ============================================================================

# Every asynchronous reset pin that rst_n reaches must have a timed removal
# check, with no check below zero. A mode whose constraints cut the hold
# paths from rst_n leaves the pins without a check and fails.
set build_dir $::env(FLOW_BUILD_DIR)
set mode      $::env(RESET_REMOVAL_MODE)
set corner    $::env(RESET_REMOVAL_CORNER)
set sdc       [file normalize $::env(RESET_REMOVAL_SDC)]
set report    $::env(RESET_REMOVAL_REPORT)
set database  $build_dir/6_final_db.odb
set spef      $build_dir/6_final.spef

foreach input [list $database $spef $sdc] {
  if {![file isfile $input]} {
    error "reset removal: $input is missing"
  }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set pad_view  sg13g2_io_slow_1p08V_3p0V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set pad_view  sg13g2_io_fast_1p32V_3p6V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    error "reset removal: no corner $corner"
  }
}
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
read_liberty $kit_dir/sg13g2_io/lib/$pad_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
}

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Reset pins in the fanout of rst_n
# ----------------------------------------------------------------------------
set reset_pins {}
foreach pin [get_fanout -from [get_ports rst_n] -flat -endpoints_only -trace_arcs enabled] {
  if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
    lappend reset_pins [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Removal and hold paths from rst_n
# ----------------------------------------------------------------------------
set paths [find_timing_paths -from [get_ports rst_n] -path_delay min -group_path_count 100000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
set worst ""
set worst_pin ""
set below 0
set data_paths 0
foreach path $paths {
  set pin   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[regexp {/(RESET_B|SET_B)$} $pin]} {
    dict set timed $pin $slack
  } else {
    incr data_paths
  }
  if {$slack < 0} {
    incr below
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
set untimed {}
foreach pin $reset_pins {
  if {![dict exists $timed $pin]} {
    lappend untimed $pin
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "rst_n removal and hold, mode $mode, corner $corner, [file tail $sdc]"
puts $out [format "reset pins reached by rst_n   %6d" [llength $reset_pins]]
puts $out [format "reset pins with a removal check %4d" [dict size $timed]]
puts $out [format "other endpoints with a hold check %2d" $data_paths]
puts $out [format "checks below zero             %6d" $below]
if {$worst ne ""} {
  puts $out [format "worst slack                   %9.3f ns at %s" $worst $worst_pin]
  puts $out ""
  puts $out "Worst path:"
  close $out
  sta::redirect_file_append_begin $report
  report_checks -from [get_ports rst_n] -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3
  sta::redirect_file_end
  set out [open $report a]
}
foreach pin [lrange $untimed 0 9] {
  puts $out "no removal check: $pin"
}

set verdict pass
if {![llength $reset_pins] || [llength $untimed] || $below || $worst eq ""} {
  set verdict FAIL
}
puts $out [format "reset removal %s  %s %s: %d of %d reset pins timed, worst %s ns" $verdict $mode $corner \
  [dict size $timed] [llength $reset_pins] [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
close $out
if {$verdict ne "pass"} {
  exit 1
}
