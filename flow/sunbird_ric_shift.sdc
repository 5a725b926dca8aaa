source [file join [file dirname [info script]] sunbird_ric_grade.sdc]
set core_period 40.0
set apb_period 40.0

# Shift mode: clock gates forced open, resets straight from their ports
set scan_enable 1
set test_enable 1

source [file join [file dirname [info script]] sunbird_ric_common.sdc]
