# ============================================================================
# mbist.sdc - revision B, memory BIST mode
# ============================================================================

source [file join [file dirname [info script]] .. mbist.sdc]
source [file join [file dirname [info script]] spare_gates.sdc]
