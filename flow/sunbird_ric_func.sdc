source [file join [file dirname [info script]] sunbird_ric_grade.sdc]
set core_period $functional_period
set apb_period 20.0

# Functional mode: scan shift off and both reset synchronizers in use
set scan_enable 0
set test_enable 0

source [file join [file dirname [info script]] sunbird_ric_common.sdc]
