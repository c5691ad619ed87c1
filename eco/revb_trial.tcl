# ============================================================================
# revb_trial.tcl - trial metal fix of revision B with a spare flop
# ============================================================================
# Edits that flow/spare_eco.tcl applies to revision B's final database. A
# spare flop near the frame sequencer takes a core register's output as its
# data and drives a spare inverter, and its clock gate's enable moves from
# the gate's tie-low cell to its tie-high cell. The flop is then clocked and
# timed as any register on core_clk, while no output depends on it, so the
# fixed netlist must stay equivalent to revision B's RTL.

set register {u_core.u_frame_seq.frame_count[0]$_DFFE_PN0P_}
eco_anchor [list $register]

# Data from the nearest frame sequencer register with room on its output net
set data [eco_nearest_pin_net $register {u_core.u_frame_seq.*} Q]
set flop [eco_cell dff [list D $data]]
set flop_inst [find_inst $flop]
eco_cell inv [list A [[[find_iterm $flop_inst Q] getNet] getName]]

# The gate that clocks the flop, past the tree's buffers
set driver [[[find_iterm $flop_inst CLK] getNet] getFirstOutput]
while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
  set driver [[[find_iterm [$driver getInst] A] getNet] getFirstOutput]
}
if {$driver eq "NULL" || ![string match spare_gate_* [[$driver getInst] getName]]} {
  eco_error "$flop is not clocked through a spare gate"
}
set gate [[$driver getInst] getName]
eco_connect $gate GATE ${gate}_on_net
dict set spare_used $gate "enabled for $flop, by its tie-high cell"
