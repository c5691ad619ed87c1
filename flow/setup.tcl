# ============================================================================
# setup.tcl - libraries, design and wire models for each stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir    $::env(FLOW_BUILD_DIR)
set flow_dir     [file dirname [file normalize [info script]]]

set_thread_count $::env(PNR_THREADS)

# A speed grade's own settings file fills this dictionary, and each stage
# reads its settings through flow_setting with release 1.0's value as default.
set ::flow_settings [dict create]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc flow_setting {name default} {
  if {[dict exists $::flow_settings $name]} {
    return [dict get $::flow_settings $name]
  }
  return $default
}

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The technology LEF is the platform's, which the sign-off reads with the
# DEF. The kit's own copy names its top via rules differently, and a DEF
# that uses those names can't be read against the platform's.
if {$previous_stage eq ""} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design cachalot_chip
} else {
  read_db $build_dir/$previous_stage.odb
}

read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Wire models and cell choice
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# A speed grade can size its cells for the metal fill still to come, by
# timing its repairs on signal wires of more capacitance per length.
set wire_cap_scale [flow_setting repair_wire_cap_scale 1.0]
if {$wire_cap_scale != 1.0} {
  set rc_file [open $platform_dir/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
    }
  }
  close $rc_file
}

set_dont_use {
  sg13g2_IOPad*
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc write_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
