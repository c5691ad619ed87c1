# ============================================================================
# cts.tcl - core clock trunk, clock trees and timing repair
# ============================================================================

set previous_stage 3_detail_place
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl

set tech [[ord::get_db] getTech]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------------
# The route is defined once, for this stage and for revision B's spare
# placement, which keeps its corridor clear.
source $flow_dir/clock_trunk.tcl

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set trunk_points [clock_trunk_points]
lassign [lindex $trunk_points end] spine_x channel_b_y

# Buffers at each bend and at most this far apart along the straight runs
set trunk_step   400.0
set trunk_master sg13g2_buf_16

set buffer_points [list [lindex $trunk_points 0]]
foreach from [lrange $trunk_points 0 end-1] to [lrange $trunk_points 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    lappend buffer_points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
# Every load of the pad's core-side net moves to the tap at the trunk's end,
# the test clock multiplexers too, so that in the test modes the port and
# ring registers are clocked about as late as the core's.
set pad_net   [pad_core_net core_clk]
set pad_loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pad_loads $iterm
  }
}

set buffer_master [[ord::get_db] findMaster $trunk_master]
set trunk_buffers {}
set trunk_nets    [list $pad_net]
set driven_net    $pad_net
set index 0
foreach point $buffer_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $buffer_master "clock_trunk_$index"]
  set output [odb::dbNet_create $block "clock_trunk_${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $driven_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
  lappend trunk_nets $output
  set driven_net $output
  incr index
}
set tap_net $driven_net

foreach iterm $pad_loads {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect
detailed_placement
puts [format "cts: trunk of %d buffers over %.0f um, tap at (%.0f, %.0f) um" \
  [llength $trunk_buffers] [expr {abs($spine_x - $core_left) + abs($channel_b_y - $core_bottom)}] \
  $spine_x $channel_b_y]

# Double width and double spacing on the upper layers, which the trunk's nets
# keep to since they reach no clock pin
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach net [lrange $trunk_nets 1 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach buffer $trunk_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
foreach net [lrange $trunk_nets 1 end-1] {
  set_dont_touch [get_nets [$net getName]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the leaves. Skew is bounded, or the
# builder spends it on data paths.
set leaf_size    8
# The tree builder's own skew bound, if the tool has one, comes from the
# tool settings in the environment (CTS_TOOL_ARGS).
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A speed grade clocks the SRAMs earlier than the registers. Their read paths
# bind, and their address and data inputs have the time to give. The tree
# builder realizes the pins' latency as skew when the tool settings ask it to.
# With the setting sram_clock_taps the pins get a tap buffer for each macro
# on the built tree instead (flow/sram_clock_taps.tcl), which costs the rest
# of the tree nothing.
set sram_clock_advance [flow_setting sram_clock_advance_ns 0.0]
set sram_clock_taps    [flow_setting sram_clock_taps 0]
if {$sram_clock_advance > 0 && !$sram_clock_taps} {
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set sram_clock_pins [get_pins -of_objects $sram_cells -filter "direction == input && name =~ *_CLK"]
  set_clock_latency [expr {-$sram_clock_advance}] $sram_clock_pins
  puts [format "cts: %d SRAM clock pins scheduled %.2f ns early" [llength $sram_clock_pins] $sram_clock_advance]
}

# A layout can name the cell that drives each leaf cluster of eight sinks.
# The builder's own choice swings with small changes of placement, and on
# one of revision B's placements it took drive 8 cells for 1,350 leaves.
set leaf_args {}
if {[flow_setting cts_leaf_buffer ""] ne ""} {
  set leaf_args [list -sink_clustering_buffer [flow_setting cts_leaf_buffer ""]]
}

clock_tree_synthesis -sink_clustering_size $leaf_size {*}$tool_args {*}$leaf_args \
  -buf_list $tree_buffers -root_buf $trunk_master

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
if {$sram_clock_advance > 0 && $sram_clock_taps} {
  source $flow_dir/sram_clock_taps.tcl
  sram_clock_taps $tap_net $sram_clock_advance [flow_setting sram_clock_tap_reach_um 300.0] $leaf_size \
    [flow_setting sram_clock_tap_buffer sg13g2_buf_4] $build_dir/4_cts_sram_taps.rpt
}
report_core_clock $build_dir/4_cts_tree.clock
report_corner_timing $build_dir/4_cts_tree.timing

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# The scan enable tree was built in the database and would be taken apart as
# plain buffering.
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Hold into the SRAMs' inputs needs the wider margin at sign-off
set setup_margin 0.0
set hold_margin  0.1

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_core_clock    $build_dir/4_cts.clock
report_corner_timing $build_dir/4_cts.timing
write_stage 4_cts
