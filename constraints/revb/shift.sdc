# ============================================================================
# shift.sdc - revision B, scan shift mode
# ============================================================================

source [file join [file dirname [info script]] .. shift.sdc]
source [file join [file dirname [info script]] spare_gates.sdc]
