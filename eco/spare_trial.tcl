# ============================================================================
# spare_trial.tcl - trial metal-only fix of the spare-cell base
# ============================================================================
# Edits that flow/spare_eco.tcl applies to the base's final database. The
# trial shows that a fix of the kinds that the specification's section Spare
# cells plans can be made by metal alone: a revision change, a spare gate
# pair taken off its tie nets into a register input, and a spare buffer
# taking over a control register's loads. The two logic edits keep the
# function, so that the fixed netlist must be equivalent to the base's RTL
# with eco/spare_trial_revision.patch, which sets the revision to 0x02.

# Revision 0x01 -> 0x02: bit 0 to its tie-low cell, bit 1 to its tie-high cell
eco_revision 0x02

# An inverter and a NAND (other input to the group's tie-high cell) in front
# of an interrupt enable register's data input
eco_inverter_pair {u_core.u_reg_ring.irq_enable_q\[0\]$_DFFE_PN1P_} D

# A buffer of drive 4 for the six loads of the register ring's state bit 0
eco_buffer_loads {u_core.u_reg_ring.ring_state_q\[0\]$_DFFE_PN0P_} Q
