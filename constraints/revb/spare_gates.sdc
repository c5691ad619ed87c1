# ============================================================================
# spare_gates.sdc - spare clock gates timed as enabled
# ============================================================================

# Each spare clock gate takes its enable from a tie-low cell until a metal
# fix moves it to the tie-high cell beside it. The timer would carry the
# tie's constant through the gate and leave every spare flop without a
# clock, in shift and capture too, so the enables are held at 1 for timing.
# The spare flops are then clocked, timed and built into the tree as
# registers on core_clk in every mode, as a fix will use them. An unknown
# value (set_logic_dc) would leave the enable pins as unconstrained
# endpoints. The layout reads this file from its floorplan on, before the
# gates exist.
set spare_gate_enables [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_gate_enables]} {
  set_case_analysis 1 $spare_gate_enables
}
