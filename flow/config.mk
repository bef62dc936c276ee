# Layout settings for shimmy_ilv in OpenROAD-flow-scripts, by stage

export DESIGN_NAME = shimmy_ilv
export DESIGN_NICKNAME = shimmy_ilv
export PLATFORM = asap7

# Netlist and constraints come from the project's synthesis step
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export SHIMMY_SDC = $(CONSTRAINTS_DIR)/flow.sdc

# Libraries: RVT first (flops, clock buffers, taps), LVT beside it, no SLVT
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
# The register file's abstract is a run-time copy with its supply bars clear of the pins
export ADDITIONAL_LEFS = $(OBJECTS_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and the platform's own list would replace this one
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Floorplan
#
# Slices stack at the die height, and the bump rows (40 um pitch) must fall at five offsets, so
# the height is a multiple of 8 um and not of 40 um: 112.0 um. The core keeps 2.16 um to the die
# on the west, east and south sides, which leaves 398 rows of 0.27 um (107.46 um) and 2.38 um on
# the north side.
#
# Synthesis gives 5,641 um2 of cells and 12 register files of 8.36 x 33.60 um (3,371 um2). The
# scan swap adds 0.073 um2 to each of 9,190 flops (671 um2), so 9,683 um2 in all. At 53% that
# needs 18,270 um2 of core, or 170.0 um of width. That die (174.4 um) has room for only three
# bump columns, since the columns sit 40 um apart from the one over the region's centre, and
# the east VSS column needs 178.6 um. We keep 1.6:1 instead: 3,240 sites (174.96 um) of core in
# a 179.28 um die, which starts at 51.5% of the core (52% with the taps).
export DIE_AREA = 0 0 179.28 112.0
export CORE_AREA = 2.16 2.16 177.12 109.62
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/voltage_area.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_checks.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_cells.tcl

# Clock tree, then setup and hold repair against the tree's own latencies
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/register_file_clock.tcl
# Hold is repaired to 8 ps on estimated wires. Sign-off read 3 ps less on the routed layout
# of r07 (15 ps in repair, 12.1 ps at FF). Without hold buffers, the tree of r07 had 2,653
# endpoints below 15 ps and 1,394 below 8 ps, most of the difference scan shift links.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# A copied gate joins no group and would land on the wrong side of the region boundary
export SKIP_GATE_CLONING = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl

# Final database and reports. The grid's drop is analysed from the bumps, not here.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Stage outputs are kept for sign-off's early check and for pictures
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# A speed grade changes only the settings in its own file
ifneq ($(SHIMMY_GRADE),)
include $(FLOW_DIR)/grade_$(SHIMMY_GRADE).mk
endif

# A layout of a grade adds its own settings to the grade's
ifneq ($(SHIMMY_LAYOUT),)
include $(FLOW_DIR)/$(SHIMMY_LAYOUT).mk
endif
