# ============================================================================
# rev2.tcl - revision 0x02 of the spare-cell base, by metal alone
# ============================================================================
# Edits that flow/spare_eco.tcl applies to the base's final database. Each
# fix is the gate-level form of a change in eco/rev2_rtl.patch, written the
# same way, so that the netlist proves equal to the patched RTL. Gate and net
# names are those of the base's final netlist.

eco_revision 0x02

# ----------------------------------------------------------------------------
# Lattice release of a bank that is not ready
# ----------------------------------------------------------------------------
# The release register takes the write's decode (net106370) only while the
# written bank's LAT_READY bit is set: decode and ready[cmd_data_q[0]].
eco_anchor {
  {u_core.u_frame_seq.lat_ready\[0\]$_DFF_PN0_}
  {u_core.u_frame_seq.lat_ready\[1\]$_DFF_PN0_}
  {u_core.u_reg_ring.cmd_data_q\[0\]$_DFFE_PN0P_}
  u_core.u_reg_ring.lat_release_q$_DFF_PN0_
  rebuffer106370
}
eco_cell mux2 {
  A0 {u_core.u_frame_seq.lat_ready\[0\]}
  A1 {u_core.u_frame_seq.lat_ready\[1\]}
  S  {u_core.u_reg_ring.cmd_data_q\[0\]}
  X  rev2_release_ready
}
eco_cell nand2 {A rev2_release_ready B net106370 Y rev2_release_n}
eco_cell inv   {A rev2_release_n Y rev2_release}
eco_connect {u_core.u_reg_ring.lat_release_q$_DFF_PN0_} D rev2_release

# ----------------------------------------------------------------------------
# START clears ARCS
# ----------------------------------------------------------------------------
# A spare flop is set by START and cleared when an emitting pass ends
# (_05136_ is low then), and while it is set the ARCS read select
# (_16643_, active low) stays off.
eco_anchor {
  _43844_
  _32341_
  u_core.u_reg_ring.in_pass_q$_DFFE_PN0P_
  rebuffer106378
  rebuffer106379
  rebuffer106380
  _43845_
}
set arcs_flop [eco_cell dff {D rev2_arcs_cleared_d Q rev2_arcs_cleared}]
eco_connect $arcs_flop RESET_B [eco_nearest_pin_net $arcs_flop {u_core.u_reg_ring.*} RESET_B]
eco_cell a21oi {A1 rev2_arcs_cleared A2 _05136_ B1 net104055 Y rev2_arcs_cleared_dn}
eco_cell inv   {A rev2_arcs_cleared_dn Y rev2_arcs_cleared_d}
eco_cell mux2  {A0 _16643_ A1 tiehi S rev2_arcs_cleared X rev2_arcs_select_n}
foreach load {rebuffer106378 rebuffer106379 rebuffer106380 _43845_} {
  eco_connect $load A rev2_arcs_select_n
}

# ----------------------------------------------------------------------------
# FRAME_COUNT saturates
# ----------------------------------------------------------------------------
# The frame counter's step enable (_05206_) is held off at all ones (bit 15
# and the carry _18814_), and its hold select, shared with OFFSET in the
# base, gets a copy of its own made from the held-off step. Its eight loads
# take two drivers, within the kit's fanout limit.
eco_anchor {
  {u_core.u_frame_seq.frame_count\[15\]$_DFFE_PN0P_}
  _46007_
  _32407_
  _33059_
  _33063_
  _45958_
  _45973_
}
eco_cell inv   {A {u_core.u_frame_seq.frame_count\[15\]} Y rev2_count_top_n}
eco_cell o21ai {A1 rev2_count_top_n A2 _18814_ B1 _05206_ Y rev2_count_step_n}
eco_cell inv   {A rev2_count_step_n Y rev2_count_step}
eco_cell o21ai {A1 net104128 A2 rev2_count_step B1 net101962 Y rev2_count_hold}
eco_cell inv   {A rev2_count_hold Y rev2_count_hold_n}
eco_cell inv   {A rev2_count_hold_n Y rev2_count_hold_copy}
eco_connect _33059_ A  rev2_count_step
eco_connect _33063_ A  rev2_count_step
eco_connect _45973_ A2 rev2_count_step
eco_connect _45958_ A  rev2_count_hold_n
foreach {load pin} {_45961_ A _45964_ B _45968_ A2 _45973_ B2} {
  eco_connect $load $pin rev2_count_hold
}
foreach {load pin} {_33060_ A1 _45976_ A _46000_ B1 _46012_ A2} {
  eco_connect $load $pin rev2_count_hold_copy
}

# ----------------------------------------------------------------------------
# BUSY and BIST_BUSY
# ----------------------------------------------------------------------------
# BIST_BUSY is ~bist_idle (_16668_) or bist_done, and BUSY is busy
# (~(_10356_ & _10357_)) without it.
eco_anchor {_43869_ _44260_ _43932_ _37558_ _37559_}
eco_cell mux2  {A0 _16668_ A1 tiehi S u_core.u_mbist.done_q X rev2_bist_busy}
eco_connect _44260_ A2 rev2_bist_busy
eco_cell a21oi {A1 _10356_ A2 _10357_ B1 rev2_bist_busy Y rev2_busy}
eco_connect _43932_ B1 rev2_busy

# ----------------------------------------------------------------------------
# BIST_CTRL reads 0
# ----------------------------------------------------------------------------
# The BIST_CTRL term of read bit 0 loses ~bist_idle.
eco_tie _43871_ A2 tielo
