# ============================================================================
# handoff.tcl - abstract, netlist and timing views of the final layout
# ============================================================================

# Run once for each corner, since a timing view written with several corners
# loaded takes the slow corner's delays.
set corner    $::env(HANDOFF_CORNER)
set build_dir $::env(FLOW_BUILD_DIR)
set out_dir   $::env(HANDOFF_DIR)
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set views [dict create \
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  typ  {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C} \
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
set view [dict get $views $corner]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view stdcell].lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $view sram].lib
}

read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The functional constraints set input transitions and no driving cell, so
# no arc of the view carries a cell of another corner.
set ::clock_tree_built 1
# A revision with constraints of its own names its functional mode's file
if {[info exists ::env(HANDOFF_FUNC_SDC)]} {
  read_sdc $::env(HANDOFF_FUNC_SDC)
} else {
  read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
}
read_spef $out_dir/cachalot_chip_$corner.spef

write_timing_model -library_name cachalot_chip_$corner $out_dir/cachalot_chip_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlists, written once, in the typical session
# ----------------------------------------------------------------------------
if {$corner eq "typ"} {
  write_abstract_lef $out_dir/cachalot_chip.lef

  # Fill, decap, tap, antenna, pad filler, corner and bond pad cells
  set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP* PAD_SPACER COVER*}
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach type $physical_types {
        if {[string match $type [$master getType]]} {
          lappend physical_masters [$master getName]
          break
        }
      }
    }
  }

  write_verilog -include_pwr_gnd $out_dir/cachalot_chip_physical.v
  write_verilog -remove_cells $physical_masters $out_dir/cachalot_chip.v
}
