# ============================================================================
# floorplan.tcl - die, pad ring, macro rows and scan flop swap
# ============================================================================

set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core is square and sized so that cells and macros fill the target at
# global placement, with every flop already counted as its scan twin.
set target_utilization 0.52

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc common_step {a b} {
  global dbu
  set x [expr {round($a * $dbu)}]
  set y [expr {round($b * $dbu)}]
  set product [expr {$x * $y}]
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$product / $x / double($dbu)}]
}

set site         [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width   [expr {[$site getWidth]  / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]
set track_x      0.48
set track_y      0.42

# A side that holds whole sites and whole rows
set side_step    [common_step $site_width $row_height]
set core_needed  [expr {sqrt(($macro_area + $cell_area) / $target_utilization)}]
set core_side    [expr {round($core_needed / $side_step) * $side_step}]

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------
# Seal ring and bond pad, pad row, then room for the core ring that the power
# grid fills. The margin is rounded to whole rows and sites, which also puts
# the core origin on the routing tracks.
set seal_offset  70.0
set bond_pad     70.0
set io_offset    [expr {$seal_offset + $bond_pad}]
set io_row       180.0
set ring_band    90.0     ;# two ring wires of up to 30 um, spaced from core and pads
set core_margin  [expr {ceil(($io_offset + $io_row + $ring_band) / $side_step) * $side_step}]
set die_side     [expr {$core_side + 2 * $core_margin}]

puts [format "floorplan: macros %.0f um2, cells with scan %.0f um2, core needs %.1f um" \
  $macro_area $cell_area $core_needed]
puts [format "floorplan: core side %.2f um, margin %.2f um, die side %.2f um" \
  $core_side $core_margin $die_side]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# Metal1 serves the rails and cell pins, the top metals the power grid
set_routing_layers -signal Metal2-Metal5

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Each edge in the pinout's own direction
set south_edge [concat core_clk port_clk VSS VDD [bits in_data 0 7] VDD VSS [bits in_data 8 16]]
set east_edge  [concat [bits in_data 17 27] VSS VDD IOVSS IOVDD [bits in_data 28 31] \
                       [bits in_tag 0 1] in_valid in_ready]
set north_edge [concat req_strobe [bits req_addr 0 7] IOVDD IOVSS VDD VSS [bits req_addr 8 15]]
set west_edge  [concat [bits req_addr 16 19] IOVDD IOVSS ring_clk ring_sel ring_din ring_dout \
                       irq VDD VSS rst_n scan_en test_mode]

set supply_master {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# Supply pads are taken in ring order by the number in their name
foreach {supply master} $supply_master {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)$} [$inst getName] -> number
      lappend found [list [$inst getName] $number]
    }
  }
  set supply_pads($supply) {}
  foreach pad [lsort -integer -index 1 $found] {
    lappend supply_pads($supply) [lindex $pad 0]
  }
}

proc pad_of {token} {
  global supply_pads block
  if {[info exists supply_pads($token)]} {
    set pad [lindex $supply_pads($token) 0]
    set supply_pads($token) [lrange $supply_pads($token) 1 end]
    if {$pad eq ""} {
      error "floorplan: too few $token pads"
    }
    return $pad
  }
  set bterm [$block findBTerm $token]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $token"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "floorplan: no pad on port $token"
}

set edge_pads {}
foreach edge {south east north west} {
  set pads($edge) {}
  foreach token [set ${edge}_edge] {
    lappend pads($edge) [pad_of $token]
  }
  lappend edge_pads {*}$pads($edge)
}
foreach {supply master} $supply_master {
  if {[llength $supply_pads($supply)] > 0} {
    error "floorplan: $supply pads left over: $supply_pads($supply)"
  }
}
puts "floorplan: [llength $edge_pads] pads in the ring"

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# Rows run west to east and south to north
place_pads -row IO_SOUTH $pads(south)
place_pads -row IO_EAST  $pads(east)
place_pads -row IO_NORTH [lreverse $pads(north)]
place_pads -row IO_WEST  [lreverse $pads(west)]

place_corners sg13g2_Corner

# Fillers close every gap, also between neighbouring supply pads, whose
# shapes break the spacing rules where two of them touch.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
                sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Pad supplies are named before abutment joins the ring's segments
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $edge_pads
remove_io_rows

# Signal ports keep to Metal5 like their nets, so each pin takes the bond
# pad's Metal5 shape in place of the TopMetal2 one.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Flattening may keep the hierarchy as / or . and may escape it
proc macro_named {name} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])$name\\\\?\[/.\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro $name"
}

proc macro_size {name} {
  global dbu
  set master [[macro_named $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_side}]
set core_top    [expr {$core_margin + $core_side}]
set halo        20.0
set min_channel 250.0

# Rows north to south: macros west to east, orientation, and the side that
# their pins face (the LEF puts every signal pin on the south edge at R0).
set macro_rows {
  north  {u_lattice0 u_lattice1}                 R0 edges
  second {u_arc_bank0 u_arc_bank1}               MX edges
  third  {u_hash0_lo u_state_cache u_hash0_hi}   R0 spread
  fourth {u_hash1_lo u_hash1_hi}                 MX edges
  south  {u_score0 u_score1}                     MX east
}

set row_height_of {}
foreach {row names orient layout} $macro_rows {
  set tallest 0.0
  foreach name $names {
    set tallest [expr {max($tallest, [lindex [macro_size $name] 1])}]
  }
  dict set row_height_of $row $tallest
}

# Channels A (north-second), B (third-fourth) and C (fourth-south) face
# macro pins. The second and third rows stand back to back with a gap that
# holds both halos and some routing.
set back_gap 60.0
set macro_height 0.0
dict for {row height} $row_height_of {
  set macro_height [expr {$macro_height + $height}]
}
set channel [expr {($core_side - $macro_height - $back_gap) / 3.0}]
if {$channel < $min_channel} {
  error "floorplan: channels of $channel um are below $min_channel um"
}
puts [format "floorplan: channels A, B and C %.1f um deep" $channel]

set row_bottom [dict create]
set y [expr {$core_top - [dict get $row_height_of north]}]
dict set row_bottom north  $y
set y [expr {$y - $channel - [dict get $row_height_of second]}]
dict set row_bottom second $y
set y [expr {$y - $back_gap - [dict get $row_height_of third]}]
dict set row_bottom third  $y
set y [expr {$y - $channel - [dict get $row_height_of fourth]}]
dict set row_bottom fourth $y
dict set row_bottom south  $core_bottom

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set placed_macros {}
foreach {row names orient layout} $macro_rows {
  set widths {}
  set total 0.0
  foreach name $names {
    set width [lindex [macro_size $name] 0]
    lappend widths $width
    set total [expr {$total + $width}]
  }
  set count [llength $names]
  switch $layout {
    edges  { set gap [expr {$core_side - $total}] }
    spread { set gap [expr {($core_side - $total) / ($count - 1)}] }
    east   { set gap [expr {2 * $halo}] }
  }
  set x [expr {$layout eq "east" ? $core_right - $total - $gap * ($count - 1) : $core_left}]
  set row_y [dict get $row_bottom $row]
  set row_top [expr {$row_y + [dict get $row_height_of $row]}]
  foreach name $names width $widths {
    set inst [macro_named $name]
    set height [lindex [macro_size $name] 1]
    # Macros of a row line their pin edges up along the channel
    set macro_y [expr {$orient eq "R0" ? $row_y : $row_top - $height}]
    set macro_x [snap $x $core_left $site_width]
    set macro_y [snap $macro_y $core_bottom $row_height]
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    set x [expr {$x + $width + $gap}]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------
foreach inst $placed_macros {
  set box [$inst getBBox]
  set left   [expr {max($core_left,   [$box xMin] / double($dbu) - $halo)}]
  set bottom [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}]
  set right  [expr {min($core_right,  [$box xMax] / double($dbu) + $halo)}]
  set top    [expr {min($core_top,    [$box yMax] / double($dbu) + $halo)}]
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap_flops

# ----------------------------------------------------------------------------
# Read-data registers
# ----------------------------------------------------------------------------
# A speed grade can put each register that takes an SRAM's read data into the
# rows just outside the macro's keep-out, in front of its data pin, and hold
# it there through global placement (FIRM until the detailed placement).
if {[flow_setting read_registers_at_pins 0]} {
  set register_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend register_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_depth [flow_setting read_register_rows 4]
  set site_dbu  [$site getWidth]
  set placed_registers 0
  set occupied [dict create]

  foreach macro $placed_macros {
    set box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    if {![llength $pins]} {
      continue
    }
    set pin_y [lindex $pins 0 2]
    set faces_down [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]

    # Rows beyond the keep-out on the pin side, nearest first
    set edge [expr {round($faces_down ? [$box yMin] - $halo * $dbu : [$box yMax] + $halo * $dbu)}]
    set candidates {}
    foreach entry $register_rows {
      lassign $entry row left bottom right top
      if {$right <= [$box xMin] || $left >= [$box xMax]} {
        continue
      }
      if {$faces_down && $top <= $edge} {
        lappend candidates [list [expr {$edge - $top}] $entry]
      } elseif {!$faces_down && $bottom >= $edge} {
        lappend candidates [list [expr {$bottom - $edge}] $entry]
      }
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$row_depth - 1}]]

    foreach pin [lsort -integer -index 1 $pins] {
      lassign $pin iterm pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq [$iterm getInst] || [[$load getMTerm] getName] ne "D" ||
            ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach candidate $candidates {
          lassign $candidate distance entry
          lassign $entry row left bottom right top
          set wanted [expr {$left + round(($pin_x - $width / 2 - $left) / double($site_dbu)) * $site_dbu}]
          for {set step 0} {$step < 400} {incr step} {
            set x [expr {$wanted + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_dbu}]
            if {$x < $left || $x + $width > $right} {
              continue
            }
            set free 1
            foreach span [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
                break
              }
            }
            if {$free} {
              set cost [expr {abs($x - $wanted) + $distance}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x $bottom]
              }
              break
            }
          }
        }
        if {$best eq ""} {
          continue
        }
        lassign $best cost row x bottom
        dict lappend occupied $row [list $x [expr {$x + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        incr placed_registers
      }
    }
  }
  puts "floorplan: $placed_registers read-data registers placed at their SRAM pins"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
if {[flow_setting spare_cells 0]} {
  source $flow_dir/spare_cells.tcl
  if {[flow_setting spare_scheme base] eq "revb"} {
    source $flow_dir/clock_trunk.tcl
    source $flow_dir/spare_groups.tcl
    spare_place_revb
  } else {
    spare_place_groups
  }
}

write_stage 2_floorplan
