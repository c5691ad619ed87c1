# ============================================================================
# fill_keepout.tcl - wires that the metal fill keeps clear of
# ============================================================================

# The clock trees and the reset distribution from rst_n have no margin for
# the fill's capacitance (runs/fill-timing-01.rst), so their routed wires are
# written out for the fill script, one box per line: layer and corners in um.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(KEEPOUT_DB)
read_spef $::env(KEEPOUT_SPEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A speed grade's settings can widen the held paths from those of rst_n to
# every setup path of a mode under a slack
set ::flow_settings [dict create]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
proc keepout_setting {name default} {
  if {[dict exists $::flow_settings $name]} {
    return [dict get $::flow_settings $name]
  }
  return $default
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set held [$net getName] $net
  }
}

# The reset net from the pad and every net behind the buffers, inverters and
# multiplexers that carry it, up to the registers
set start [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
if {$start eq "NULL"} {
  error "fill_keepout: no net on u_pad_rst_n/p2c"
}
set queue [list $start]
set reset_nets 0
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $held [$net getName]]} {
    continue
  }
  dict set held [$net getName] $net
  incr reset_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|mux2)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {$reset_nets < 2} {
  error "fill_keepout: the reset distribution has only $reset_nets net"
}

# Every net of the reset's timed paths in capture mode at the slow corner
# with less than 2 ns of slack, which pass logic gates behind the buffers, or
# of every setup path of the grade's mode under the grade's slack
set ::clock_tree_built 1
set path_slack [keepout_setting fill_keepout_slack_ns 2.0]
set path_mode  [keepout_setting fill_keepout_mode ""]
if {$path_mode eq ""} {
  read_sdc $::env(KEEPOUT_SDC)
  set path_source "reset"
  set timed [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 2000 \
               -endpoint_path_count 1]
} else {
  read_sdc [file join [file dirname [info script]] .. constraints $path_mode.sdc]
  set path_source "$path_mode setup"
  set timed [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max [expr {$path_slack + 1.0}]]
}
if {![llength $timed]} {
  error "fill_keepout: no timed $path_source path"
}
set path_nets 0
set paths {}
foreach path_end $timed {
  if {[get_property $path_end slack] < $path_slack} {
    lappend paths $path_end
  }
}
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    set sta_net [$pin net]
    if {$sta_net eq "NULL" && [$pin is_top_level_port]} {
      set sta_net [[$pin term] net]
    }
    if {$sta_net eq "NULL"} {
      continue
    }
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || $net eq ""} {
      error "fill_keepout: no net [get_full_name $sta_net] in the database"
    }
    if {![dict exists $held [$net getName]]} {
      dict set held [$net getName] $net
      incr path_nets
    }
  }
}
puts "fill_keepout: [llength $paths] $path_source paths under $path_slack ns of slack add $path_nets nets"

# ----------------------------------------------------------------------------
# Wire boxes
# ----------------------------------------------------------------------------
set out [open $::env(KEEPOUT_FILE) w]
set boxes 0
dict for {name net} $held {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      puts $out [format "%s %.3f %.3f %.3f %.3f" $layer [expr {double([$shape xMin]) / $dbu}] \
        [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      incr boxes
    }
  }
}
close $out
if {$boxes == 0} {
  error "fill_keepout: no wire shapes on the held nets"
}
puts "fill_keepout: [dict size $held] nets ($reset_nets in the reset distribution, $path_nets more on the held paths), $boxes boxes"
