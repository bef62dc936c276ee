include = ["signoff/shimmy_ilv_1200_eco2.limits.toml", "signoff/power_sources.toml"]
design = "build/eco2/src/design.json"
patience = 3

[vars]
final = "build/eco2/final"
register_file_lef = "build/eco2/final"

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1200/func.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/grade_1200/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/shift.sdc"]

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
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["u_csr.write_q", "u_csr.addr_q", "u_csr.wdata_q"]
reason = "held stable by the master while reg_req is high; the core captures them only after its synchronized copy of the request is high. A register reset that drops reg_req ends that hold while the request may still be on its way, so the core can then capture a changed access. Release 1.6's register port holds the access itself"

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

# A metal-only change on the 1.2 GHz grade's routed layout g05: every cell keeps its place,
# orientation and fill, spare cells are reconnected, and M6 to M9 with their vias are untouched.
[frozen]
start = "build/grade_1200/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "M7", "M8", "M9", "V6", "V7", "V8", "V9"]
except = ["u_spares.g*_sdfh*"]
reason = "ECO 2 reconnects spare cells of g05 by metal only; the spare flip-flops that it uses take their clock from a leaf net of clk's tree and become sinks of it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
