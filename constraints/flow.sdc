# Layout's constraints: the functional mode with scan_en left free, so that placement and
# repair also see the shift paths and fix their hold. Sign-off holds scan_en in each mode.

# The functional period: 909 ps unless a speed grade's file has set it
if {![info exists functional_period]} { set functional_period 909 }
set core_period $functional_period
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Test mode is tied off in layout, as in the functional modes.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints boundary.sdc]
source [file join $constraints functional_ports.sdc]

# Resets keep the functional modes' one-period bounds. Their removal checks stay, because in
# test mode the tester drives both resets on its clock edges, with no minimum delay.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]
set_input_delay {*}$register_side -min 0 [get_ports reg_rst_n]

# Layout times every scan port on its own clock (reg_clk for chain 15) within the functional
# modes' one-period bound, and with no minimum delay, so that their hold is repaired as well
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_chains -filter "direction == input"]
set core_scan_outputs [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$core_side -max 0 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 0 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$register_side -max 0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_side -max 0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[15]}]

# scan_en is static while the core clock runs, and in layout it stands in for the clamp
# register beside it, so it arrives with the clock edge rather than after a port budget
set_input_delay {*}$core_side -max 0 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
