# ============================================================================
# fill_timing.tcl - timing with the metal fill's capacitance
# ============================================================================

# Steps: paths (the worst paths of one mode and corner with three figures),
# nets (the drawn fill on every net, once per layout) and design (every
# endpoint of one mode and corner with the drawn fill of every net).
set build_dir  $::env(FLOW_BUILD_DIR)
set step       [expr {[info exists ::env(FILL_TIMING_STEP)] ? $::env(FILL_TIMING_STEP) : "paths"}]
set flow_dir   [file dirname [file normalize [info script]]]
set python     [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

set database   $build_dir/6_final_db.odb
set spef       $build_dir/6_final.spef
set gds        [expr {[info exists ::env(FILL_TIMING_GDS)] ? $::env(FILL_TIMING_GDS) :
                      "$build_dir/[expr {[info exists ::env(GDS_TOP)] ? $::env(GDS_TOP) : "cachalot_chip"}].gds"}]
set table      $::env(FILL_TIMING_DIR)/net_fill.txt
set net_dir    $::env(FILL_TIMING_DIR)/design/nets
set inputs     [list $database $spef]
switch $step {
  paths - design {
    set mode       $::env(FILL_TIMING_MODE)
    set corner     $::env(FILL_TIMING_CORNER)
    set sdc_dir    [expr {[info exists ::env(FILL_TIMING_SDC_DIR)] ? $::env(FILL_TIMING_SDC_DIR) : "$flow_dir/../constraints"}]
    set path_count [expr {[info exists ::env(FILL_TIMING_PATHS)] ? $::env(FILL_TIMING_PATHS) : 20}]
    set sdc        [file normalize $sdc_dir/$mode.sdc]
    if {$step eq "paths"} {
      set work_dir $::env(FILL_TIMING_DIR)/${mode}_$corner
      lappend inputs $gds $sdc
    } else {
      set work_dir $::env(FILL_TIMING_DIR)/design/${mode}_$corner
      lappend inputs $sdc $table $net_dir/filled.spef $net_dir/lumped.txt
    }
  }
  nets {
    set work_dir $net_dir
    lappend inputs $gds
  }
  default {
    error "fill timing: no step $step"
  }
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "fill timing: $input is missing"
  }
}
file delete -force $work_dir
file mkdir $work_dir
if {$step eq "nets"} {
  file delete -force $table
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The nets step measures wires only and reads the layout alone.
if {$step ne "nets"} {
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
      error "fill timing: no corner $corner"
    }
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
  read_liberty $kit_dir/sg13g2_io/lib/$pad_view.lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                  RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and the mode's constraints
# ----------------------------------------------------------------------------
read_db $database
if {$step ne "nets"} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Fill capacitance per layer
# ----------------------------------------------------------------------------
# Three figures are taken, each with the fill grounded. The first two put
# the fill on both sides of every wire at its clearance over the whole
# length, and over the whole wire on the layers below and above.
#
# The bound adds up the kit's own terms at its maximum capacitance corner:
# the sidewall coupling a / (s + b) at the clearance s on both sides, the
# plates to the layers below and above (aF/um2) and the fringes from each
# wire edge to them (aF/um). Each term is taken as if the others were absent,
# so the sum overstates the shielded case.
# Columns: layer, clearance, a, b, plate below, plate above, fringe below,
# fringe above.
set bound_rules {
  Metal1      0.45   31.919  -0.056   85.931   82.0   54.206   34.474
  Metal2      0.45   45.307  -0.032   82.0     82.0   54.490   40.756
  Metal3      0.45   41.742  -0.044   82.0     82.0   54.480   44.115
  Metal4      0.45   54.727   0.005   82.0     82.0   54.475   46.350
  Metal5      0.45   58.661   0.021   82.0     49.0   54.450   40.065
  TopMetal1   3.05  179.867   0.386   49.0     16.0   72.158   36.433
  TopMetal2   3.05  203.404   0.885   16.0      0.0   46.744    0.0
}

# The field solution (flow/fill_field.py) solves the same case in two
# dimensions over the kit's typical stack, less the wire alone over the
# substrate, scaled by 82/68 to
# the maximum interlayer capacitance of the process specification. It is
# given at the layer's minimum width (aF/um) for fill on both sides and both
# layers, on both sides only and on both layers only, with a term for the
# width beyond the minimum (aF/um2).
# Columns: layer, minimum width, both, sides, layers, width.
set field_rules {
  Metal1      0.16   110.3    86.1    77.8   135.0
  Metal2      0.20   138.9   111.7    98.8   143.0
  Metal3      0.20   147.5   121.7   106.0   146.0
  Metal4      0.20   154.8   128.9   113.4   151.0
  Metal5      0.20   153.3   134.7   103.6   130.0
  TopMetal1   2.00   205.0   205.0   205.0     0.0
  TopMetal2   2.00   136.2   136.2   136.2     0.0
}

# The drawn fill takes the field solution's terms in the proportion in which
# the filled GDS has fill within 0.45 to 0.95 um beside each wire segment and
# over and under it, interpolated between the four cases solved.

set per_side   [dict create]
set per_length [dict create]
set per_area   [dict create]
foreach {layer clearance a b plate_below plate_above fringe_below fringe_above} $bound_rules {
  dict set per_side   $layer [expr {$a / ($clearance + $b)}]
  dict set per_length $layer [expr {2.0 * $a / ($clearance + $b) + 2.0 * ($fringe_below + $fringe_above)}]
  dict set per_area   $layer [expr {$plate_below + $plate_above}]
}
set field [dict create]
foreach {layer width both sides layers width_term} $field_rules {
  dict set field $layer [list $width $both $sides $layers $width_term]
}

set dbu [[ord::get_db_block] getDefUnits]

# ----------------------------------------------------------------------------
# Shapes of a net
# ----------------------------------------------------------------------------
# Routed segments and via pads as {layer x0 y0 x1 y1} in um, and pins as
# {layer width height}. Macros, pads and bond pads keep the fill of Metal1 to
# Metal4 out of their outlines and fill their pin stacks with their own
# metal, so their pins are kept apart and count only the sidewall coupling on
# Metal5 and above.
proc box_um {layer box} {
  global dbu
  return [list [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc net_shapes {db_net} {
  global dbu per_side
  set segments {}
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          foreach via_box [[$box getTechVia] getBoxes] {
            set layer [$via_box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
              set x [expr {[$box xMin] + [$box getDX] / 2}]
              set y [expr {[$box yMin] + [$box getDY] / 2}]
              set pad [odb::Rect]
              $pad init [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
              lappend segments [box_um $layer $pad]
            }
          }
        } else {
          lappend segments [box_um [$box getTechLayer] $box]
        }
      }
    }
  }

  set cell_pins {}
  set outline_pins {}
  foreach iterm [$db_net getITerms] {
    set cell [[[$iterm getInst] getMaster] isCore]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $per_side [$layer getName]]} {
          continue
        }
        set size [list [$layer getName] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
        if {$cell} {
          lappend cell_pins $size
        } elseif {[$layer getRoutingLevel] >= 5} {
          lappend outline_pins $size
        }
      }
    }
  }
  return [list $segments $cell_pins $outline_pins]
}

# Bound and field solution (aF) of one shape of the given length and area,
# flanked along that length
proc shape_capacitance {layer length area} {
  global per_length per_area field
  lassign [dict get $field $layer] width both sides layers width_term
  return [list [expr {$length * [dict get $per_length $layer] + $area * [dict get $per_area $layer]}] \
            [expr {$length * $both + max(0.0, $area - $length * $width) * $width_term}]]
}

proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  return $net
}

# Nets of a path, each with the pin by which the path leaves it
proc path_nets {pins} {
  set nets [dict create]
  foreach pin $pins {
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name [list $net ""]
    }
    if {[$pin is_load]} {
      dict set nets $name [list $net [get_full_name $pin]]
    }
  }
  return $nets
}

# Bound, field solution and pins (aF) of each net of a dict of names and
# database nets, the drawn fill beside its wires and its wire lengths
proc net_capacitance {nets} {
  global work_dir python flow_dir gds field per_side
  set segment_file [open $work_dir/segments.txt w]
  set capacitance [dict create]
  set lengths [dict create]
  dict for {name db_net} $nets {
    lassign [net_shapes $db_net] segments cell_pins outline_pins
    set bound 0.0
    set solved 0.0
    set pins 0.0
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      puts $segment_file "$name $segment"
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      lassign [shape_capacitance $layer $length [expr {($x1 - $x0) * ($y1 - $y0)}]] segment_bound segment_solved
      set bound  [expr {$bound + $segment_bound}]
      set solved [expr {$solved + $segment_solved}]
      dict set lengths $name $layer [expr {$length + ([dict exists $lengths $name $layer] ? [dict get $lengths $name $layer] : 0.0)}]
    }
    foreach pin $cell_pins {
      lassign $pin layer width height
      lassign [shape_capacitance $layer [expr {$width + $height}] [expr {$width * $height}]] pin_bound pin_solved
      set bound  [expr {$bound + $pin_bound}]
      set solved [expr {$solved + $pin_solved}]
      set pins   [expr {$pins + $pin_solved}]
    }
    foreach pin $outline_pins {
      lassign $pin layer width height
      set side [expr {2.0 * ($width + $height) * [dict get $per_side $layer]}]
      set bound  [expr {$bound + $side}]
      set solved [expr {$solved + $side}]
      set pins   [expr {$pins + $side}]
    }
    dict set capacitance $name [list $bound $solved $pins]
  }
  close $segment_file

  exec $python $flow_dir/fill_timing.py coverage --gds $gds --segments $work_dir/segments.txt \
    --out $work_dir/coverage.txt >@ stdout
  set stream [open $work_dir/coverage.txt]
  set drawn [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name layer length beside over beside_and_over over_area
    lassign [dict get $field $layer] width both sides layers width_term
    set value [expr {$sides * $beside + $layers * $over - ($sides + $layers - $both) * $beside_and_over \
                       + $width_term * max(0.0, $over_area - $width * $over)}]
    dict set drawn $name [expr {$value + ([dict exists $drawn $name] ? [dict get $drawn $name] : 0.0)}]
  }
  close $stream
  return [list $capacitance $drawn $lengths]
}

# ----------------------------------------------------------------------------
# Drawn fill of every signal net
# ----------------------------------------------------------------------------
# The table gives each net the drawn-fill figure of the paths step (the fill
# beside and over its wires and the pins) in fF. One figure serves both
# corners, since the field solution is scaled to the process maximum.
# Database names keep the escapes of the DEF, which the timer drops.
if {$step eq "nets"} {
  set started [clock seconds]
  set nets [dict create]
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$db_net getName]]
    if {[dict exists $nets $name]} {
      error "fill timing: two nets are named $name"
    }
    dict set nets $name $db_net
  }
  lassign [net_capacitance $nets] capacitance drawn
  puts "fill timing: drawn fill of [dict size $nets] nets in [expr {[clock seconds] - $started}] s"

  set stream [open $table.new w]
  puts $stream "net\tfill_fF"
  dict for {name figures} $capacitance {
    set on_wires [expr {[dict exists $drawn $name] ? [dict get $drawn $name] : 0.0}]
    puts $stream "$name\t[format %.4f [expr {1e-3 * ($on_wires + [lindex $figures 2])}]]"
  }
  close $stream
  exec $python $flow_dir/fill_timing.py fill --spef $spef --table $table.new --out $net_dir >@ stdout
  file rename -force $table.new $table
  puts "fill timing: $table and the filled SPEF written in [expr {[clock seconds] - $started}] s"
  exit
}

# ----------------------------------------------------------------------------
# Every endpoint without and with the drawn fill
# ----------------------------------------------------------------------------
# The design is timed with the flow's parasitics and then with the copy that
# carries every net's drawn fill, so a clock net common to both edges moves
# both alike. The fill is added as ground capacitance spread over the net's
# nodes, not by set_load, because a net's set_load replaces the wire
# capacitance of its parasitics instead of adding to it, and puts it all at
# the driver. Only nets without parasitics take it as a load.
proc endpoint_slacks {delay} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $pin]
    }
  }
  if {![dict size $slacks]} {
    error "fill timing: no endpoint of $delay delay"
  }
  return $slacks
}

proc table_lines {path} {
  set stream [open $path]
  set lines [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  return $lines
}

proc write_table {path title columns lines} {
  set stream [open $path.new w]
  puts $stream $title
  puts $stream [join $columns \t]
  foreach line $lines {
    puts $stream [join $line \t]
  }
  puts $stream "# end [llength $lines]"
  close $stream
  file rename -force $path.new $path
}

if {$step eq "design"} {
  set started [clock seconds]
  set mover_count [expr {[info exists ::env(FILL_TIMING_MOVERS)] ? $::env(FILL_TIMING_MOVERS) : 10}]
  set scene [sta::cmd_scene]

  set timer_nets [dict create]
  foreach net [get_nets -hierarchical *] {
    dict set timer_nets [get_full_name $net] $net
  }
  set fill [dict create]
  foreach line [table_lines $table] {
    lassign [split $line \t] name value
    if {![dict exists $timer_nets $name]} {
      error "fill timing: net $name of $table is not in the design"
    }
    dict set fill $name $value
  }
  set lumped [dict create]
  foreach line [table_lines $net_dir/lumped.txt] {
    lassign $line name value
    dict set lumped $name $value
  }

  # Without fill
  set before [dict create]
  foreach {check delay} {setup max hold min} {
    dict set before $check [endpoint_slacks $delay]
  }
  puts "fill timing: every endpoint timed without fill after [expr {[clock seconds] - $started}] s"

  # With the drawn fill. The net with the most fill among those in the copy
  # must gain exactly its figure, or the copy was not read.
  set probe ""
  dict for {name value} $fill {
    if {![dict exists $lumped $name] && ($probe eq "" || $value > [dict get $fill $probe])} {
      set probe $name
    }
  }
  set probe_net [dict get $timer_nets $probe]
  set probe_before [$probe_net wire_capacitance $scene max]
  read_spef $net_dir/filled.spef
  set gained [expr {1e15 * ([$probe_net wire_capacitance $scene max] - $probe_before)}]
  if {abs($gained - [dict get $fill $probe]) > 0.01 * [dict get $fill $probe] + 0.001} {
    error "fill timing: $probe gained $gained fF from the filled SPEF, not [dict get $fill $probe] fF"
  }
  dict for {name value} $lumped {
    set net [dict get $timer_nets $name]
    if {[$net wire_capacitance $scene max] > 0.0} {
      error "fill timing: $name has parasitics but no entry in the filled SPEF"
    }
    set_load [expr {1e-3 * $value}] $net
  }
  set after [dict create]
  foreach {check delay} {setup max hold min} {
    dict set after $check [endpoint_slacks $delay]
  }
  puts "fill timing: every endpoint timed with the fill after [expr {[clock seconds] - $started}] s"

  set rows {}
  set movers {}
  foreach {check delay} {setup max hold min} {
    set losses {}
    if {[dict size [dict get $before $check]] != [dict size [dict get $after $check]]} {
      error "fill timing: [dict size [dict get $before $check]] $check endpoints without fill,\
             [dict size [dict get $after $check]] with it"
    }
    foreach name [lsort [dict keys [dict get $before $check]]] {
      if {![dict exists $after $check $name]} {
        error "fill timing: $check endpoint $name is timed without fill only"
      }
      set without [format %.4f [lindex [dict get $before $check $name] 0]]
      set with [format %.4f [lindex [dict get $after $check $name] 0]]
      lappend rows [list $check $name $without $with]
      lappend losses [list [expr {$without - $with}] $name $without $with]
    }

    # Endpoints moved most, each with the fill on its worst path: the data
    # nets, and the clock nets that only one of the two clock paths takes
    set rank 0
    foreach loss [lrange [lsort -real -decreasing -index 0 $losses] 0 [expr {$mover_count - 1}]] {
      lassign $loss change name without with
      set pin [lindex [dict get $after $check $name] 1]
      set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 \
                              -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path_end eq "" || abs([get_property $path_end slack] - $with) > 1e-4} {
        error "fill timing: no $check path to $name at its slack of $with ns"
      }
      set start [get_property $path_end startpoint]
      set launch_pins [lreverse [[$path_end path] pins]]
      set capture_path [$path_end target_clk_path]
      set capture_pins [expr {$capture_path eq "NULL" ? {} : [lreverse [$capture_path pins]]}]
      set split [lsearch -exact $launch_pins $start]
      set launch_nets  [dict keys [path_nets [lrange $launch_pins 0 [expr {$split - 1}]]]]
      set data_nets    [dict keys [path_nets [lrange $launch_pins $split end]]]
      set capture_nets [dict keys [path_nets $capture_pins]]
      set data_fill 0.0
      foreach net $data_nets {
        if {$net ni $launch_nets && [dict exists $fill $net]} {
          set data_fill [expr {$data_fill + [dict get $fill $net]}]
        }
      }
      set clock_fill 0.0
      foreach net [lsort -unique [concat $launch_nets $capture_nets]] {
        if {($net ni $launch_nets || $net ni $capture_nets) && [dict exists $fill $net]} {
          set clock_fill [expr {$clock_fill + [dict get $fill $net]}]
        }
      }
      lappend movers [list $check [incr rank] $name [get_full_name $start] $without $with \
                        [format %.2f $data_fill] [format %.2f $clock_fill]]
    }
  }
  set title "# mode $mode corner $corner"
  write_table $work_dir/endpoints.txt $title {check endpoint slack_ns fill_slack_ns} $rows
  write_table $work_dir/movers.txt $title {check rank endpoint startpoint slack_ns fill_slack_ns data_fill_fF
                                           clock_fill_fF} $movers
  puts "fill timing: [llength $rows] endpoints of mode $mode at the $corner corner in $work_dir\
        after [expr {[clock seconds] - $started}] s"
  exit
}

# ----------------------------------------------------------------------------
# Worst paths of each check
# ----------------------------------------------------------------------------
# Extra capacitance on the data path and the launch clock path delays the
# data, and on the capture clock path it delays the capture edge. Setup
# loads the data nets and the launch clock nets, hold the capture clock nets.
# A clock net that both clock paths leave by the same pin moves both edges
# alike and is left out. One that they leave by different pins is loaded only
# along its branch to the loaded path's pin, because its driver's delay is
# common to both. The path objects are read out at once, since the next
# search frees them.
proc record_path {path_end check delay index} {
  global records
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set launch_pins [lreverse [[$path_end path] pins]]
  set capture_path [$path_end target_clk_path]
  set capture_pins [expr {$capture_path eq "NULL" ? {} : [lreverse [$capture_path pins]]}]

  set split [lsearch -exact $launch_pins $start]
  set launch_nets  [path_nets [lrange $launch_pins 0 [expr {$split - 1}]]]
  set data_nets    [dict remove [path_nets [lrange $launch_pins $split end]] {*}[dict keys $launch_nets]]
  set capture_nets [path_nets $capture_pins]

  set loaded [dict create]
  if {$check eq "setup"} {
    dict for {name entry} $data_nets {
      dict set loaded $name [list [lindex $entry 0] -]
    }
    set own $launch_nets
    set other $capture_nets
  } else {
    set own $capture_nets
    set other $launch_nets
  }
  dict for {name entry} $own {
    lassign $entry net sink
    if {![dict exists $other $name]} {
      dict set loaded $name [list $net -]
    } elseif {[lindex [dict get $other $name] 1] ne $sink} {
      dict set loaded $name [list $net $sink]
    }
  }

  lappend records [dict create check $check delay $delay case ${check}_$index \
                     slack [get_property $path_end slack] start $start end $end loaded $loaded]
  return [get_full_name $end]
}

set started [clock seconds]
set records {}
foreach {check delay} {setup max hold min} {
  set index 0
  set timed_ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {$index == $path_count} {
      break
    }
    dict set timed_ends [record_path $path_end $check $delay $index] 1
    incr index
  }
  if {$index == 0} {
    error "fill timing: no $check path in mode $mode at the $corner corner"
  }

  # Endpoints named for setup (FILL_TIMING_SETUP_ENDS, pin patterns) are
  # timed too, each by its worst path, where the worst paths left them out.
  if {$check eq "setup" && [info exists ::env(FILL_TIMING_SETUP_ENDS)] && $::env(FILL_TIMING_SETUP_ENDS) ne ""} {
    set named [get_pins -hierarchical $::env(FILL_TIMING_SETUP_ENDS)]
    if {![llength $named]} {
      error "fill timing: no pin matches $::env(FILL_TIMING_SETUP_ENDS)"
    }
    foreach path_end [find_timing_paths -path_delay max -to $named -group_path_count [llength $named] \
                        -endpoint_path_count 1 -sort_by_slack] {
      if {![dict exists $timed_ends [get_full_name [get_property $path_end endpoint]]]} {
        record_path $path_end $check $delay $index
        incr index
      }
    }
  }
}
puts "fill timing: [llength $records] paths found in [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Extra capacitance of each net
# ----------------------------------------------------------------------------
set nets [dict create]
foreach record $records {
  dict for {name entry} [dict get $record loaded] {
    dict set nets $name [sta::sta_to_db_net [lindex $entry 0]]
  }
}
lassign [net_capacitance $nets] capacitance drawn lengths
puts "fill timing: net capacitance in [expr {[clock seconds] - $started}] s"

set figures {bound field drawn}
set requests [open $work_dir/requests.txt w]
foreach record $records {
  set case [dict get $record case]
  dict for {name entry} [dict get $record loaded] {
    lassign [dict get $capacitance $name] bound solved pins
    set on_wires [expr {[dict exists $drawn $name] ? [dict get $drawn $name] : 0.0}]
    foreach figure $figures value [list $bound $solved [expr {$on_wires + $pins}]] {
      puts $requests "$case.$figure $name [format %.6g [expr {$value * 1e-6}]] [lindex $entry 1]"
    }
  }
}
close $requests

exec $python $flow_dir/fill_timing.py spef --spef $spef --requests $work_dir/requests.txt \
  --out $work_dir/spef >@ stdout

# ----------------------------------------------------------------------------
# Each path re-timed with its nets loaded
# ----------------------------------------------------------------------------
proc path_slack {delay start end} {
  set ends [find_timing_paths -from $start -to $end -path_delay $delay]
  if {![llength $ends]} {
    error "fill timing: no path from [get_full_name $start] to [get_full_name $end]"
  }
  return [get_property [lindex $ends 0] slack]
}

proc read_lines {path} {
  set stream [open $path]
  set text [string trim [read $stream]]
  close $stream
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

# Nets without parasitics in the SPEF take the capacitance as a lumped load.
proc loaded_slack {case delay start end} {
  global work_dir
  read_spef $work_dir/spef/$case.spef
  set lumped {}
  foreach line [read_lines $work_dir/spef/$case.lumped] {
    lassign $line name extra
    set_load $extra [get_nets $name]
    lappend lumped $name
  }
  set slack [path_slack $delay $start $end]
  read_spef $work_dir/spef/restore.spef
  foreach name $lumped {
    set_load 0 [get_nets $name]
  }
  set added [expr {1e3 * [lindex [read_lines $work_dir/spef/$case.added] 0]}]
  return [list $slack $added [llength $lumped]]
}

set rows [open $work_dir/rows.txt w]
foreach record $records {
  dict with record {
    set results {}
    foreach figure $figures {
      lassign [loaded_slack $case.$figure $delay $start $end] figure_slack added lumped
      lappend results [format %.2f $added] [format %.4f $figure_slack]
    }
    set wire_lengths [dict create]
    foreach name [dict keys $loaded] {
      if {[dict exists $lengths $name]} {
        dict for {layer length} [dict get $lengths $name] {
          dict set wire_lengths $layer [expr {$length + ([dict exists $wire_lengths $layer] ? [dict get $wire_lengths $layer] : 0.0)}]
        }
      }
    }
    set length_text {}
    foreach layer [lsort [dict keys $wire_lengths]] {
      lappend length_text "$layer=[format %.1f [dict get $wire_lengths $layer]]"
    }
    puts $rows [join [list $mode $corner $check [get_full_name $end] [get_full_name $start] \
                        [format %.4f $slack] {*}$results [dict size $loaded] $lumped \
                        [join $length_text ,]] "\t"]
  }
}
close $rows
puts "fill timing: paths re-timed in [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Parasitics restored
# ----------------------------------------------------------------------------
# The worst path of each check must come back to its slack without fill.
foreach record $records {
  if {[string match *_0 [dict get $record case]]} {
    dict with record {
      set again [path_slack $delay $start $end]
      if {abs($again - $slack) > 1e-4} {
        error "fill timing: $check slack at [get_full_name $end] is $again ns after the parasitics\
               were restored, $slack ns before"
      }
    }
  }
}
puts "fill timing: [llength $records] paths of mode $mode at the $corner corner in $work_dir/rows.txt"
