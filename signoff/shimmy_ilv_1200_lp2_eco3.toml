include = ["signoff/shimmy_ilv_1200_lp2_eco3.limits.toml", "signoff/power_sources.toml"]
design = "build/eco3/src/design.json"
patience = 3

[vars]
final = "build/eco3/final"
register_file_lef = "build/eco3/final"

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lp2_1200_eco3/func.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/lp2_1200_eco3/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lp2_1200_eco3/shift.sdc"]

# SRAM macro: the kit's views, our own behavioural model
# The layout reads a run-time copy of the kit's abstract whose M4 supply bars start clear
# of the signal pins (flow/register_file_lef.tcl); size, pins and obstructions are the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lef = "$register_file_lef/fakeregfile_128x64.lef"

# Scan is inserted by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"

[power]
mode = "func"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_req", "u_csr.core_ack", "u_csr.core_busy", "u_csr.core_restart"]
reason = "four-phase request, acknowledge, busy and restart levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write", "u_reg_port.port_addr", "u_reg_port.port_wdata"]
to = ["u_csr.write_q", "u_csr.addr_q", "u_csr.wdata_q"]
reason = "loaded by the register port at the reg_clk edge that raises its request and unchanged until the port is idle with the core's acknowledge, busy and restart seen low; the core captures them at its third edge after the request reaches its synchronizer at the earliest, and their paths are bounded to one core period, so a register reset that withdraws the request leaves them as forwarded"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held stable by the core while core_ack is high; the port captures it only after its synchronized copy of the acknowledge is high"

# Reset ports into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_stage1", "u_rst_core.u_stage2"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_rst_reg.u_stage1", "u_rst_reg.u_stage2"]
reason = "register port reset, asserted asynchronously and released through a two-flop synchronizer"

# Register fields are narrower than the write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable field is one bit wide (CTRL, BIST, DROPPED clear), so the upper write data bits have no register"

# A functional ECO on the routed layout q05 of release 1.5
[frozen]
start = "build/lp2_1200/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_reg_port.port_write*", "u_reg_port.port_addr*", "u_reg_port.port_wdata*",
    "_47256_", "_47257_", "_47258_", "_47259_", "_47260_", "_47261_", "_47262_", "_47263_", "_47264_",
    "_51582_", "_55814_",
]
reason = "a functional ECO on the routed layout q05 of release 1.5: the register port's access hold adds eight flip-flops as new sinks of reg_clk's tree, and the 11 cells of the core's old access capture, which read the ports, make way for the resynthesized cones"

# Goals of the ECO on the frozen figures. The patched cones hold 48 cells as synthesized (40
# gates and 8 flip-flops, scripts/eco_cones.py in make eco3), so at most twice that may be added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 96

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
