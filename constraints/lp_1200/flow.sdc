# 1.2 GHz low-power layout: the grade's flow constraints, with hold margin at the channel returns
source [file join [file dirname [info script]] .. grade_1200 flow.sdc]

# The parent times the hand-off views from an ideal edge at each port, which reaches the return
# buffers about 23 ps sooner than the specification's BUFx2 driver does (review row G-8). Layout
# therefore repairs the hold of these inputs against an arrival 25 ps before the clock edge.
set_input_delay {*}$core_side -min -25 [get_ports {mem_rsp_valid* mem_rsp_data* mem_rsp_tag*}]
