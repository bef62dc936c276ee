# Register port's access hold into the core (release 1.6)

# The hold registers switch at the reg_clk edge that raises the request, and the core takes
# them at the third of its edges after the request reaches the synchronizer at the earliest.
# One core period bounds them, in place of the reg_clk period of the port's other paths.
set_max_delay $functional_period -ignore_clock_latency \
    -from [get_cells {u_reg_port.port_write* u_reg_port.port_addr* u_reg_port.port_wdata*}] -to [get_clocks clk]
