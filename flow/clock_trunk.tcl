# ============================================================================
# clock_trunk.tcl - route of the core clock trunk
# ============================================================================

# The core clock enters at the south-west corner and runs along channel C,
# then up the spine between the fourth-row macros to the centre of channel B,
# where the tree starts. The clock stage places the trunk's buffers on this
# route, and revision B's spare placement keeps its corridor clear.
proc clock_trunk_macro_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])$name\\\\?\[/.\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
      }]
    }
  }
  error "clock trunk: no macro $name"
}

# Bends of the route in um, from the entry to the tap
proc clock_trunk_points {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core        [$block getCoreArea]
  set core_left   [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]

  set score_top     [expr {max([lindex [clock_trunk_macro_box u_score0] 3], [lindex [clock_trunk_macro_box u_score1] 3])}]
  set fourth_bottom [expr {min([lindex [clock_trunk_macro_box u_hash1_lo] 1], [lindex [clock_trunk_macro_box u_hash1_hi] 1])}]
  set fourth_top    [expr {max([lindex [clock_trunk_macro_box u_hash1_lo] 3], [lindex [clock_trunk_macro_box u_hash1_hi] 3])}]
  set third_bottom  [expr {min([lindex [clock_trunk_macro_box u_hash0_lo] 1], [lindex [clock_trunk_macro_box u_state_cache] 1], \
                               [lindex [clock_trunk_macro_box u_hash0_hi] 1])}]
  set channel_c_y   [expr {($score_top + $fourth_bottom) / 2.0}]
  set channel_b_y   [expr {($fourth_top + $third_bottom) / 2.0}]
  set spine_x       [expr {([lindex [clock_trunk_macro_box u_hash1_lo] 2] + [lindex [clock_trunk_macro_box u_hash1_hi] 0]) / 2.0}]

  set corner_inset 10.0
  return [list \
    [list [expr {$core_left + $corner_inset}] [expr {$core_bottom + $corner_inset}]] \
    [list [expr {$core_left + $corner_inset}] $channel_c_y] \
    [list $spine_x $channel_c_y] \
    [list $spine_x $channel_b_y]]
}

# Half-width of the corridor along the route that spare cells keep clear of
proc clock_trunk_corridor_um {} {
  return [flow_setting clock_trunk_corridor_um 15.0]
}
