# ============================================================================
# spare_clocks.tcl - core_clk arrival on every spare flop's clock pin
# ============================================================================

set previous_stage ""
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(PNR_THREADS)

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(SPARE_CLOCK_ODB)
read_sdc $::env(SPARE_CLOCK_SDC)

set report [open $::env(SPARE_CLOCK_REPORT) w]
set clocked 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_x\d+_y\d+_dff_\d+$} [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || [string match *INF* $arrival] || [lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} {
    lappend missing [$inst getName]
    puts $report [format "%-32s no core_clk arrival" [$inst getName]]
  } else {
    incr clocked
    puts $report [format "%-32s %8.3f ns" [$inst getName] $arrival]
  }
}
set total [expr {$clocked + [llength $missing]}]
set verdict [expr {$total > 0 && ![llength $missing] ? "pass" : "FAIL"}]
puts $report [format "spare clocks %s  %s: %d of %d spare flops have a core_clk arrival%s" $verdict \
  [file tail $::env(SPARE_CLOCK_SDC)] $clocked $total [expr {[llength $missing] ? ", none at [lindex $missing 0]" : ""}]]
close $report
if {$verdict ne "pass"} {
  exit 1
}
