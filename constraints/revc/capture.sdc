# ============================================================================
# capture.sdc - revision C, scan capture mode
# ============================================================================

set sdc_dir [file join [file dirname [info script]] ..]

source $sdc_dir/clocks_test.sdc

# Test mode, scan enable low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/common.sdc
source [file join [file dirname [info script]] reset_test.sdc]
source $sdc_dir/ports_test.sdc
source $sdc_dir/revb/spare_gates.sdc
