# ============================================================================
# flow.sdc - revision B, synthesis and layout in all modes
# ============================================================================

source [file join [file dirname [info script]] .. flow.sdc]
source [file join [file dirname [info script]] spare_gates.sdc]
