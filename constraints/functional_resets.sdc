# Asynchronous resets in the functional modes (ps)

# rst_n asserts through the synchronizer's set and clear pins and gates the handshakes at once,
# at any time, so it is bounded to one core period from the port instead of a budget.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]

# No hold check from the asynchronous core reset, since the bound above replaces it.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n asserts asynchronously in the same way, bounded to one reg_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]

# No hold check from the asynchronous register port reset, since the bound above replaces it.
set_false_path -hold -from [get_ports reg_rst_n]
