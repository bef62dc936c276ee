# Scan shift at 100 MHz on both clocks

# The functional period bounds the crossings: 909 ps unless a speed grade's file has set it
if {![info exists functional_period]} { set functional_period 909 }
set core_period 10000
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# The tester holds test mode and scan enable high through the shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $constraints boundary.sdc]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Register port, its reset and the register port's chain 15, on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$register_side -max 4000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Every other port on the tester's core-clock budget, rst_n included, since test mode
# takes it past the synchronizer
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {req_valid* req_addr* load_ready* mem_req_ready* mem_rsp_valid* mem_rsp_data* mem_rsp_tag* scan_en test_mode rst_n} $core_chains] -filter "direction == input"]
set core_outputs [get_ports [concat {req_ready* load_valid* load_data* mem_req_valid* mem_req_row* mem_req_tag* mem_rsp_ready*} $core_chains] -filter "direction == output"]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
