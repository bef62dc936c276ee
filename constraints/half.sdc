# Half-memory mode: the region is off, the clamps closed and the hash on four banks

# The functional period: 909 ps unless a speed grade's file has set it
if {![info exists functional_period]} { set functional_period 909 }
set core_period $functional_period
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Test controls are tied off by the system in the functional modes.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The mode register holds four banks: its flop stores 0, so its inverting output reads 1.
set_case_analysis 1 [get_pins -of_objects [get_cells u_csr.eight_banks*] -filter "direction == output"]

# The clamp register holds the clamps closed: its flop stores 0, so its inverting output reads 1.
set_case_analysis 1 [get_pins -of_objects [get_cells u_csr.clamp_open*] -filter "direction == output"]

source [file join $constraints boundary.sdc]
source [file join $constraints functional_ports.sdc]
source [file join $constraints functional_resets.sdc]
