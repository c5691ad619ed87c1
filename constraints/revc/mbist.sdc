# ============================================================================
# mbist.sdc - revision C, memory BIST mode
# ============================================================================

source [file join [file dirname [info script]] .. revb mbist.sdc]
