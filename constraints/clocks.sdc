# Clocks, margins and the crossing between the two domains (ps, fF)

# Core clock, period set by the mode
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The clamp register changes only while the slice is drained and requests are held off, and
# the channel controllers return no tag they do not owe (integration notes), so every valid
# leaving the region is low around a change and what passes the clamps in the next cycle is
# never used. make check-clamp-multicycle asserts this. A core reset also clears it, at the
# first clk edge in reset. Since rst_n stays low for at least one clk period (integration
# notes), that edge comes at least two edges before the logic that reads it leaves reset
# through the two-stage synchronizer. Its paths get two cycles.
set_multicycle_path 2 -setup -from [get_cells u_csr.clamp_open*]

# The hold check of those paths stays on the launching edge.
set_multicycle_path 1 -hold -from [get_cells u_csr.clamp_open*]

# Register port to core: the request passes a two-flop synchronizer, and the core takes the
# access only once its copy of the request is high. Up to release 1.5 the core takes it from the
# ports, which the master holds from a reg_clk period before the request until reg_ack, so a
# register reset that ends the request early can let the core take a changed access
# (integration notes). The crossing is bounded to one reg_clk period. From release 1.6 the port
# holds the access in reg_clk registers that switch with the request, and release 1.6's
# constraints bound those to one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# No hold check across the asynchronous boundary, since the bound above replaces it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Core to register port: acknowledge, busy and restart pass synchronizers and the read data is
# held while the acknowledge is high. One core period keeps these wires short.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# No hold check across the asynchronous boundary, since the bound above replaces it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
