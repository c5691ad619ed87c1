# ============================================================================
# func.sdc - revision B, functional mode
# ============================================================================

source [file join [file dirname [info script]] .. func.sdc]
source [file join [file dirname [info script]] spare_gates.sdc]
