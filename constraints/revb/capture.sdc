# ============================================================================
# capture.sdc - revision B, scan capture mode
# ============================================================================

source [file join [file dirname [info script]] .. capture.sdc]
source [file join [file dirname [info script]] spare_gates.sdc]
