# Functional mode for the block's timing views: no driving cells on the inputs, because the
# parent's own drivers take their place in its timing

# The functional period: 909 ps unless a speed grade's file has set it
if {![info exists functional_period]} { set functional_period 909 }
set core_period $functional_period
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Test controls are tied off by the system in the functional modes.
set_case_analysis 0 [get_ports {test_mode scan_en}]

set_load 5 [all_outputs]
source [file join $constraints functional_ports.sdc]
source [file join $constraints functional_resets.sdc]
