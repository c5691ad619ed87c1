# ============================================================================
# func.sdc - revision C, functional mode
# ============================================================================

source [file join [file dirname [info script]] .. revb func.sdc]
