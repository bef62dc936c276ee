# Port budgets in the functional modes (ps)

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# West edge: vector address generators and the vector register file
set west_inputs [get_ports {req_valid* req_addr* load_ready*}]
set west_outputs [get_ports {req_ready* load_valid* load_data*}]
set_input_delay {*}$core_side -max 360 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max 360 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# East edge: memory channel controllers
set east_inputs [get_ports {mem_req_ready* mem_rsp_valid* mem_rsp_data* mem_rsp_tag*}]
set east_outputs [get_ports {mem_req_valid* mem_req_row* mem_req_tag* mem_rsp_ready*}]
set_input_delay {*}$core_side -max 450 $east_inputs
set_input_delay {*}$core_side -min 0 $east_inputs
set_output_delay {*}$core_side -max 450 $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# Register port, on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 4000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# The scan ports carry no data in the functional modes, so they get a bound of one core
# period instead of a tester's budget.
set_max_delay $functional_period -from [get_ports scan_in*]

# The scan outputs likewise get a bound of one core period instead of a budget.
set_max_delay $functional_period -to [get_ports scan_out*]
