include = ["signoff/shimmy_ilv_eco1.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/src/design.json"
patience = 3

[vars]
final = "build/eco/final"
register_file_lef = "build/eco/final"

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The ECO's start: release 1.0's routed layout, as the block's sign-off reads it. The new
# flip-flops are new sinks of clk's tree, and the cells of the old read-data cones that nothing
# reads any more are removed (the list that make eco prints, from r22's synthesis names).
[frozen]
start = "build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "g_rob*.u_rob.dropped_slot*", "u_csr.drop_tag*", "rebuffer7996", "rebuffer7997", "rebuffer7999", "rebuffer8000", "rebuffer8912",
    "remap8538", "_41165_", "_41167_", "_41168_", "_41169_", "_41170_", "_41171_",
    "_41173_", "_41174_", "_41175_", "_41176_", "_41177_", "_41178_", "_41181_",
    "_41182_", "_41208_", "_41209_", "_41210_", "_41214_", "_41215_", "_41219_",
    "_41221_", "_41222_", "_41223_", "_41224_", "_41225_", "_41226_", "_41243_",
]
reason = "a functional ECO on the routed layout of release 1.0: the DROP_TAG patch adds 37 flip-flops as new sinks of clk's tree, and removes the 33 cells of the read-data cones that the resynthesised cones replace"

# Goals of the ECO on the frozen figures. The patched cones hold 211 cells as synthesized (174
# gates and 37 flip-flops, scripts/eco_cones.py in make eco), so at most twice that may be added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 422

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
