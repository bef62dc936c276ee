# Tool commands and flow targets, included by the top Makefile.
#
# Each stage is keyed on a hash of its inputs' content and settings. The key file is rewritten
# only when that hash changes, so a stage is redone when its inputs change, not their dates.
# A stage removes only its own results: make reads each target's date once, so a later stage's
# result deleted by an earlier recipe would still count as present and be skipped.

PROJECT_DIR ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RUN ?= current
RUN_DIR := $(PROJECT_DIR)/build/flow/$(RUN)
RESULTS := $(RUN_DIR)/results
KEYS := $(RUN_DIR)/keys
FLOW_THREADS ?= 8

# Trial runs may set the return buffer depth without touching the RTL
RETURN_DEPTH ?=
SYNTH_PARAMETERS := $(if $(RETURN_DEPTH),-parameter RETURN_DEPTH=$(RETURN_DEPTH))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# A speed grade reads its own design description (its patched copy) and constraints folder
DESIGN_JSON ?= design.json
CONSTRAINTS ?= constraints
GRADE ?=
LAYOUT ?=
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc) $(wildcard $(CONSTRAINTS)/*.sdc))
# Synthesis libraries by threshold voltage; a grade may add SLVT
SYNTH_VT ?= RVT LVT
# Layout scripts that each keyed stage reads
FLOORPLAN_FILES := flow/config.mk $(if $(GRADE),flow/grade_$(GRADE).mk) $(if $(LAYOUT),flow/$(LAYOUT).mk) flow/register_file_lef.tcl flow/voltage_area.tcl flow/floorplan.tcl \
	flow/scan_swap.tcl flow/pdn.tcl flow/supply.tcl flow/grid_checks.tcl
PLACE_FILES := flow/scan_stitch.tcl flow/spare_cells.tcl flow/region_cells.tcl flow/supply.tcl
CTS_FILES := flow/cts_setup.tcl flow/input_buffers_at_pins.tcl flow/clock_gates_before_tree.tcl flow/register_file_clock.tcl flow/clock_gates_after_tree.tcl flow/scan_reorder.tcl flow/useful_skew.tcl flow/cts_repair.tcl flow/region_cells.tcl flow/supply.tcl
GRT_FILES := flow/route_setup.tcl flow/region_cells.tcl flow/supply.tcl
FINAL_FILES := flow/final_setup.tcl flow/vt_recovery.tcl flow/supply.tcl

# Layout scripts; a run may take them from a snapshot of the folder
LAYOUT_DIR ?= $(PROJECT_DIR)/flow

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and copies gates in
# the clock network unless told not to; the region's clock gate must stay one cell. The buffer
# list is the layout settings' own, expanded inside the flow. They must stand ahead of the flow
# command below, which expands them where it is defined.
CLOCK_SKEW_LIMIT ?= 30
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} \
	-max_skew $(CLOCK_SKEW_LIMIT) -no_gate_clones

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	FLOW_DIR=$(LAYOUT_DIR) \
	CONSTRAINTS_DIR=$(PROJECT_DIR)/$(CONSTRAINTS) \
	SHIMMY_GRADE=$(GRADE) \
	SHIMMY_LAYOUT=$(LAYOUT) \
	WORK_HOME=$(RUN_DIR) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(RUN_DIR)/logs \
	REPORTS_DIR=$(RUN_DIR)/reports \
	OBJECTS_DIR=$(RUN_DIR)/objects \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	CTS_ARGS='$(CTS_ARGS)'

# Rewrite $@ only if the hash of the files in $(1) and the words in $(2) has changed
define write_key
	@mkdir -p $(KEYS)
	@{ echo '$(2)'; cat $(1) | sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt route final gds views flow-keys

# Synthesis
$(KEYS)/synth.key: flow-keys
	$(call write_key,$(RTL_FILES) tools/synth.tcl $(CONSTRAINT_FILES),$(RTL_FILES) $(SYNTH_PARAMETERS) $(if $(GRADE),$(CONSTRAINTS) $(SYNTH_VT)) $(shell $(GATESYN) --version))

$(RUN_DIR)/synth/shimmy_ilv.v: $(KEYS)/synth.key
	mkdir -p $(RUN_DIR)/synth
	SYNTH_OUT=$(RUN_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_SDC=$(PROJECT_DIR)/$(CONSTRAINTS)/flow.sdc SYNTH_SDC_DIR=$(PROJECT_DIR)/constraints \
	$(GATESYN) tools/synth.tcl > $(RUN_DIR)/synth/synth.log 2>&1

synth: $(RUN_DIR)/synth/shimmy_ilv.v

# Floorplan, macros, taps, power grid and the scan flop swap
$(KEYS)/floorplan.key: $(RUN_DIR)/synth/shimmy_ilv.v flow-keys
	$(call write_key,$(RUN_DIR)/synth/shimmy_ilv.v $(FLOORPLAN_FILES) $(CONSTRAINT_FILES) $(wildcard upf/*.upf),$(shell $(LAYPNR) -version))

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_*
	cp $(RUN_DIR)/synth/shimmy_ilv.v $(RESULTS)/1_2_yosys.v
	echo "source $(PROJECT_DIR)/$(CONSTRAINTS)/flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	mkdir -p $(RUN_DIR)/objects
	tclsh $(LAYOUT_DIR)/register_file_lef.tcl $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		$(RUN_DIR)/objects/fakeregfile_128x64.lef
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Placement, with the scan chains stitched after global placement
$(KEYS)/place.key: $(RESULTS)/2_floorplan.odb flow-keys
	$(call write_key,$(RESULTS)/2_floorplan.odb $(PLACE_FILES),$(shell $(LAYPNR) -version))

$(RESULTS)/3_place.def: $(KEYS)/place.key
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	DB_IN=$(RESULTS)/3_place.odb DEF_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init tools/write_def.tcl > $(RUN_DIR)/logs/3_write_def.log 2>&1

place: $(RESULTS)/3_place.def

# Clock tree, with setup and hold repair after it
$(KEYS)/cts.key: $(RESULTS)/3_place.def flow-keys
	$(call write_key,$(RESULTS)/3_place.odb $(CTS_FILES) $(CONSTRAINT_FILES),$(CTS_ARGS) $(shell $(LAYPNR) -version))

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# Global routing with its repair; judged here before detailed routing starts
$(KEYS)/grt.key: $(RESULTS)/4_cts.odb flow-keys
	$(call write_key,$(RESULTS)/4_cts.odb $(GRT_FILES),$(shell $(LAYPNR) -version))

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	rm -f $(RESULTS)/5_1_*
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Final database, DEF and netlist, written before extraction; the files sign-off reads
FINAL_DIR ?= $(PROJECT_DIR)/build/final

$(KEYS)/final.key: $(RESULTS)/5_route.odb flow-keys
	$(call write_key,$(RESULTS)/5_route.odb $(FINAL_FILES),$(shell $(LAYPNR) -version))

$(RESULTS)/6_final.def: $(KEYS)/final.key
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

$(FINAL_DIR)/final.def: $(RESULTS)/6_final.def
	mkdir -p $(FINAL_DIR)
	cp $(RUN_DIR)/synth/shimmy_ilv.v $(FINAL_DIR)/synth.v
	cp $(RUN_DIR)/objects/fakeregfile_128x64.lef $(FINAL_DIR)/fakeregfile_128x64.lef
	cp $< $@

final: $(FINAL_DIR)/final.def

# GDS, with the register files left as empty cells
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

$(FINAL_DIR)/final.gds: $(RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $< $@

gds: $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.def

# Static drop at the bumps, from the workload's activity on the final netlist. The VCD file covers
# the bench's measuring window. Every net is analysed at each row offset of the stacked slices,
# and a drop above the limit, a net without a bump or a run that fails fails the target.
IR_DIR ?= $(RUN_DIR)/ir
# The ECO's drop reads the ECO run's results (make eco-ir)
IR_RESULTS ?= $(RESULTS)
IR_SOURCE_DIR ?= .
# RAM_MW=liberty: each SRAM at its Liberty power, as sign-off counts it
BUMP_DIR = $(IR_DIR)/sram_$(RAM_MW)
RAM_MW ?= 1.5
# A speed grade takes its own clock period for the workload and the cells' power
IR_PERIOD_NS ?= 0.909

$(IR_DIR)/workload.vcd: $(IR_RESULTS)/6_final.def tools/ir_workload.sh
	PLATFORM_DIR=$(PLATFORM_DIR) SIM_THREADS=4 SOURCE_DIR=$(IR_SOURCE_DIR) PERIOD_NS=$(IR_PERIOD_NS) \
	tools/ir_workload.sh $(IR_RESULTS)/6_final.v $(IR_DIR)

.PHONY: ir
ir: $(IR_DIR)/workload.vcd
	@status=0; mkdir -p $(BUMP_DIR); \
	DB_IN=$(IR_RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) BUMP_DIR=$(BUMP_DIR) RAM_MW=$(RAM_MW) \
	CLOCK_PERIOD_NS=$(IR_PERIOD_NS) \
	ACTIVITY_FILE=$< ACTIVITY_SCOPE=workload_dump/tb/dut \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/bumps.tcl > $(BUMP_DIR)/bumps.log 2>&1 \
		|| status=1; \
	grep -E '^(PASS|FAIL) ir|^bumps: |^offset|^[0-9.]+ +' $(BUMP_DIR)/bumps.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ir' $(BUMP_DIR)/bumps.log; then \
		echo "FAIL ir: the drop analysis did not finish (see $(BUMP_DIR)/bumps.log)"; fi; \
	exit $$status

# ECO round on the routed database against sign-off's parasitics, for the last misses only
ECO_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/route
ECO_SETTINGS := SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=15 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*' \
	FILL_CELLS='FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L'

.PHONY: timing-eco
timing-eco: $(RESULTS)/6_final.def
	DB_IN=$(RESULTS)/6_final.odb DB_OUT=$(RESULTS)/7_eco.odb DEF_OUT=$(RESULTS)/7_eco.def \
	ECO_SDC=$(PROJECT_DIR)/constraints/flow.sdc REPORTS_DIR=$(RUN_DIR)/reports \
	ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/slow.spef ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/fast.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) $(ECO_SETTINGS) \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/eco.tcl > $(RUN_DIR)/logs/7_eco.log 2>&1
	cp $(RESULTS)/7_eco.def $(FINAL_DIR)/final.def

# Hand-off views of a run's final database, each corner's timing in a session of its own. They
# read the database as it stands, so that any run can be handed off without its stages being
# rechecked. The source key redoes them all when the run or its results change.
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEW_WORK ?= $(VIEWS_DIR).work
VIEW_DB := $(RESULTS)/6_final.odb
VIEW_GDS_IN := $(RESULTS)/6_final.gds
VIEW_RAM_LEF := $(RUN_DIR)/objects/fakeregfile_128x64.lef
VIEW_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) DB_IN=$(VIEW_DB)
PYTHON_EXE ?= python3
MODES := func half shift
LIBERTY_CORNERS := slow fast
corner_process = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

$(VIEW_WORK)/source.key: $(VIEW_DB) $(VIEW_RAM_LEF) flow-keys
	@mkdir -p $(VIEW_WORK)/logs
	@test -s $(VIEW_GDS_IN) || { echo "FAIL views: $(VIEW_GDS_IN) is missing or empty"; exit 1; }
	$(call write_key,$(VIEW_DB) $(VIEW_RAM_LEF) $(VIEW_GDS_IN),$(VIEW_DB))

# One extraction for every corner, since the kit has a single set of extraction rules. Both
# Liberty views and the mode constraints are built from it.
VIEW_SPEF := $(VIEWS_DIR)/shimmy_ilv.spef

$(VIEW_SPEF): $(VIEW_WORK)/source.key flow/view_spef.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEW_SESSION) EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_OUT=$@ \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/view_spef.tcl > $(VIEW_WORK)/logs/spef.log 2>&1

$(VIEWS_DIR)/shimmy_ilv_%.lib: $(VIEW_SPEF) flow/view_liberty.tcl flow/view_libraries.tcl \
		$(CONSTRAINT_FILES)
	$(VIEW_SESSION) VIEW_CORNER=$* VIEW_PROCESS=$(call corner_process,$*) SPEF_IN=$< \
	VIEW_SDC=$(PROJECT_DIR)/$(CONSTRAINTS)/views.sdc LIBERTY_OUT=$@ \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/view_liberty.tcl > $(VIEW_WORK)/logs/liberty_$*.log 2>&1

$(VIEWS_DIR)/shimmy_ilv_%.sdc: $(VIEW_SPEF) flow/view_sdc.tcl flow/view_libraries.tcl \
		$(CONSTRAINT_FILES)
	$(VIEW_SESSION) SPEF_IN=$< MODE_SDC=$(PROJECT_DIR)/$(CONSTRAINTS)/$*.sdc SDC_OUT=$@ \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/view_sdc.tcl > $(VIEW_WORK)/logs/sdc_$*.log 2>&1

$(VIEWS_DIR)/shimmy_ilv.lef: $(VIEW_WORK)/source.key flow/view_lef.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEW_SESSION) LEF_OUT=$@ \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/view_lef.tcl > $(VIEW_WORK)/logs/lef.log 2>&1

$(VIEWS_DIR)/shimmy_ilv.v $(VIEWS_DIR)/shimmy_ilv_pg.v $(VIEW_WORK)/cells.txt &: $(VIEW_WORK)/source.key \
		flow/view_netlist.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEW_SESSION) NETLIST_OUT=$(VIEWS_DIR)/shimmy_ilv.v PG_NETLIST_OUT=$(VIEWS_DIR)/shimmy_ilv_pg.v \
	COUNT_OUT=$(VIEW_WORK)/cells.txt \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/view_netlist.tcl > $(VIEW_WORK)/logs/netlist.log 2>&1
	@grep '^view netlist:' $(VIEW_WORK)/logs/netlist.log

# The layout's GDS leaves the register files empty; they get their LEF abstract
$(VIEWS_DIR)/shimmy_ilv.gds: $(VIEW_WORK)/source.key flow/view_gds.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) flow/view_gds.py --gds-in $(VIEW_GDS_IN) --gds-out $@ \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
		$(VIEW_RAM_LEF) > $(VIEW_WORK)/logs/gds.log 2>&1 || { cat $(VIEW_WORK)/logs/gds.log; exit 1; }
	@cat $(VIEW_WORK)/logs/gds.log

# A layout with spare cells hands off their list
$(VIEWS_DIR)/shimmy_ilv_spares.csv: $(VIEW_WORK)/source.key flow/view_spares.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEW_SESSION) SPARES_OUT=$@ \
	$(LAYPNR) -exit -no_init -threads 1 flow/view_spares.tcl > $(VIEW_WORK)/logs/spares.log 2>&1
	@grep '^view spares:' $(VIEW_WORK)/logs/spares.log

# Scan chain list and pin order of the final DEF, and for ECO 2's run the masks that differ from
# its start layout
$(VIEWS_DIR)/shimmy_ilv_scan_chains.csv: $(VIEW_WORK)/source.key scripts/scan_chain_list.tcl scripts/scan_trace.tcl
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)/logs
	CHECK_DEF=$(RESULTS)/6_final.def CHAINS_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/scan_chain_list.tcl > $(VIEW_WORK)/logs/scan_chains.log 2>&1 \
		|| { grep '^FAIL' $(VIEW_WORK)/logs/scan_chains.log; rm -f $@; exit 1; }
	@grep '^PASS scan_chains' $(VIEW_WORK)/logs/scan_chains.log

$(VIEWS_DIR)/shimmy_ilv_pin_order.csv: $(VIEW_WORK)/source.key scripts/pin_order.tcl doc/pin_order.csv
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)/logs
	CHECK_DEF=$(RESULTS)/6_final.def PIN_ORDER_OUT=$@ PIN_ORDER_REFERENCE=doc/pin_order.csv PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl > $(VIEW_WORK)/logs/pin_order.log 2>&1 \
		|| { grep '^FAIL' $(VIEW_WORK)/logs/pin_order.log; rm -f $@; exit 1; }

ECO2_BASE := g05
ECO2_RUN := $(ECO2_BASE)_eco2
$(VIEWS_DIR)/shimmy_ilv_changed_masks.txt: $(VIEW_WORK)/source.key scripts/gds_xor.py
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)/logs
	$(PYTHON_EXE) scripts/gds_xor.py --reference $(PROJECT_DIR)/build/flow/$(ECO2_BASE)/results/6_final.gds \
		--layout $(RESULTS)/6_final.gds --top shimmy_ilv --allowed "M1 M2 M3 M4 M5 V1 V2 V3 V4" \
		--layermap $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(FLOW_THREADS) --report $@ \
		> $(VIEW_WORK)/logs/changed_masks.log 2>&1 || { grep '^FAIL' $(VIEW_WORK)/logs/changed_masks.log; rm -f $@; exit 1; }
	@grep '^PASS gds_xor' $(VIEW_WORK)/logs/changed_masks.log

VIEW_LIST := shimmy_ilv.gds:layout:flow/view_gds.py \
	shimmy_ilv.lef:abstract:flow/view_lef.tcl \
	$(foreach corner,$(LIBERTY_CORNERS),shimmy_ilv_$(corner).lib:$(call corner_process,$(corner)):flow/view_liberty.tcl) \
	shimmy_ilv.v:netlist:flow/view_netlist.tcl \
	shimmy_ilv_pg.v:netlist:flow/view_netlist.tcl \
	shimmy_ilv.upf:netlist:scripts/netlist_upf.tcl \
	shimmy_ilv.spef:SS,TT,FF:flow/view_spef.tcl \
	$(foreach mode,$(MODES),shimmy_ilv_$(mode).sdc:$(mode):flow/view_sdc.tcl) \
	$(if $(GRADE),shimmy_ilv_spares.csv:spares:flow/view_spares.tcl) \
	shimmy_ilv_scan_chains.csv:chains:scripts/scan_chain_list.tcl \
	shimmy_ilv_pin_order.csv:pins:scripts/pin_order.tcl \
	$(if $(filter $(ECO2_RUN),$(RUN)),shimmy_ilv_changed_masks.txt:masks:scripts/gds_xor.py)

$(VIEWS_DIR)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/,$(foreach entry,$(VIEW_LIST),$(firstword $(subst :, ,$(entry))))) \
		$(VIEW_WORK)/cells.txt scripts/view_manifest.tcl
	tclsh scripts/view_manifest.tcl $(VIEWS_DIR) $@ "run $(RUN) ($(VIEW_DB))" $(VIEW_WORK)/cells.txt $(VIEW_LIST)

# Every view is then opened by other programs than the one that wrote it
views: $(VIEWS_DIR)/MANIFEST.txt
	@$(MAKE) --no-print-directory check-views
	@cat $<

flow-keys:

# Placed timing in each sign-off mode
$(RUN_DIR)/reports/timing_%.txt: $(RESULTS)/3_place.def $(CONSTRAINTS)/%.sdc
	DB_IN=$(RESULTS)/3_place.odb MODE_SDC=$(PROJECT_DIR)/$(CONSTRAINTS)/$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/timing_report.tcl > $@ 2>&1

.PHONY: place-timing
place-timing: $(foreach mode,$(MODES),$(RUN_DIR)/reports/timing_$(mode).txt)
	@grep -h "^mode\|_wns\|_tns" $^

# Picture of the placed layout
IMAGE_WIDTH ?= 480
.PHONY: picture
picture: $(RESULTS)/3_place.def
	mkdir -p doc/images
	DEF_IN=$(RESULTS)/3_place.def IMAGE_OUT=$(PROJECT_DIR)/doc/images/placed.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(RUN_DIR)/logs/picture.log 2>&1

# Picture of the routed layout: cells, macros and the region, without wires
IMAGE_OUT ?= $(PROJECT_DIR)/doc/images/layout.png
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/final.def
	mkdir -p doc/images
	DEF_IN=$(FINAL_DIR)/final.def IMAGE_OUT=$(IMAGE_OUT) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(RUN_DIR)/logs/layout_picture.log 2>&1


# Drop estimate of a placed or routed database: SRAMs at ROB_MW and BANK_MW each, cells at CELL_MW
# (VDD) and SW_CELL_MW (VDD_SW) spread by area, fed at sign-off's feed points
ESTIMATE_DB ?= $(RESULTS)/3_place.odb
ESTIMATE_DIR := $(RUN_DIR)/drop_estimate
ROB_MW ?= 5.0
BANK_MW ?= 3.0
CELL_MW ?= 22.5
SW_CELL_MW ?= 2.6

.PHONY: drop-estimate
drop-estimate: $(ESTIMATE_DB)
	mkdir -p $(ESTIMATE_DIR)
	python3 -c 'import tomllib; d = tomllib.load(open("signoff/power_sources.toml", "rb"))["power"]["sources"]; \
		print("\n".join("dict set feed_points %s {%s}" % (n, " ".join("{%s %s}" % (x, y) for _, x, y in p)) for n, p in d.items()))' \
		> $(ESTIMATE_DIR)/feed_points.tcl
	status=0; for net in VDD VDD_SW VSS; do \
		DB_IN=$(ESTIMATE_DB) NET=$$net FEED_POINTS=$(ESTIMATE_DIR)/feed_points.tcl VOLTAGE_OUT=$(ESTIMATE_DIR)/$$net.voltage.csv \
		ROB_MW=$(ROB_MW) BANK_MW=$(BANK_MW) CELL_MW=$(CELL_MW) SW_CELL_MW=$(SW_CELL_MW) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYPNR) -exit -no_init -threads 2 $(LAYOUT_DIR)/drop_estimate.tcl > $(ESTIMATE_DIR)/$$net.log 2>&1 & \
	done; wait; \
	python3 scripts/drop_summary.py $(foreach net,VDD VDD_SW VSS,$(ESTIMATE_DIR)/$(net).voltage.csv)

# Functional ECO on the routed database of $(RUN): the patched RTL (eco/*.patch on a copy of the
# sources) is synthesized as the block is, and flow/functional_eco.tcl brings its changed cones
# into the routed database. The flow's final stage and GDS then run in an ECO run folder of their
# own. Every stage is keyed on the content of its inputs, like the block's.
ECO_NAME ?= eco1
ECO_DIR := $(PROJECT_DIR)/build/eco
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RUN := $(RUN)_$(ECO_NAME)
ECO_RUN_DIR := $(PROJECT_DIR)/build/flow/$(ECO_RUN)
ECO_RESULTS := $(ECO_RUN_DIR)/results
ECO_KEYS := $(ECO_RUN_DIR)/keys
ECO_FINAL := $(ECO_DIR)/final
ECO_HOLD_MARGIN ?= 15
ECO_FILL_CELLS := $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_R $(cell)_ASAP7_75t_L)
ECO_INPUTS := eco/changed_registers.txt scripts/eco_cones.py flow/functional_eco.tcl flow/supply.tcl

ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	FLOW_DIR=$(LAYOUT_DIR) \
	CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints \
	WORK_HOME=$(ECO_RUN_DIR) \
	RESULTS_DIR=$(ECO_RESULTS) \
	LOG_DIR=$(ECO_RUN_DIR)/logs \
	REPORTS_DIR=$(ECO_RUN_DIR)/reports \
	OBJECTS_DIR=$(ECO_RUN_DIR)/objects \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: eco-source eco-synth eco eco-keys

# The patched copy; files whose content is unchanged keep their dates
eco-source:
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

$(ECO_KEYS)/synth.key: eco-source
	@mkdir -p $(ECO_KEYS)
	$(call write_key,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINT_FILES),$(ECO_RTL_FILES) $(shell $(GATESYN) --version))

$(ECO_SYNTH)/shimmy_ilv.v: $(ECO_KEYS)/synth.key
	mkdir -p $(ECO_SYNTH)
	SYNTH_OUT=$(ECO_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS="" \
	SYNTH_SDC=$(PROJECT_DIR)/constraints/flow.sdc SYNTH_SDC_DIR=$(PROJECT_DIR)/constraints SYNTH_VT="$(SYNTH_VT)" \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1

eco-synth: $(ECO_SYNTH)/shimmy_ilv.v

$(ECO_KEYS)/eco.key: $(ECO_SYNTH)/shimmy_ilv.v $(RESULTS)/6_final.def eco-keys
	@mkdir -p $(ECO_KEYS)
	$(call write_key,$(ECO_SYNTH)/shimmy_ilv.v $(RESULTS)/6_final.odb $(ECO_INPUTS),$(ECO_HOLD_MARGIN) $(shell $(LAYPNR) -version))

# The routed ECO, written as the ECO run's routed database for the flow's final stage
$(ECO_RESULTS)/5_route.odb: $(ECO_KEYS)/eco.key
	rm -rf $(ECO_RESULTS) $(ECO_RUN_DIR)/logs $(ECO_RUN_DIR)/reports $(ECO_RUN_DIR)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_RUN_DIR)/logs $(ECO_RUN_DIR)/reports $(ECO_RUN_DIR)/objects
	cp $(RUN_DIR)/objects/fakeregfile_128x64.lef $(ECO_RUN_DIR)/objects/
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	tclsh scripts/register_names.tcl $(RUN_DIR)/synth/shimmy_ilv.v > $(ECO_RUN_DIR)/layout_registers.txt
	python3 scripts/eco_cones.py $(ECO_SYNTH)/shimmy_ilv.v eco/changed_registers.txt \
		$(ECO_RUN_DIR)/layout_registers.txt $(ECO_RUN_DIR)/patch.tcl --summary $(ECO_RUN_DIR)/cones.txt
	DB_IN=$(RESULTS)/6_final.odb DB_OUT=$@.tmp ECO_PATCH=$(ECO_RUN_DIR)/patch.tcl \
	ECO_SDC=$(PROJECT_DIR)/constraints/flow.sdc REPORTS_DIR=$(ECO_RUN_DIR)/reports \
	SUMMARY_OUT=$(ECO_RUN_DIR)/eco_summary.txt HOLD_MARGIN=$(ECO_HOLD_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(ECO_SETTINGS) FILL_CELLS="$(ECO_FILL_CELLS)" \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/functional_eco.tcl > $(ECO_RUN_DIR)/logs/5_eco.log 2>&1 \
		|| { tail -20 $(ECO_RUN_DIR)/logs/5_eco.log; exit 1; }
	mv $@.tmp $@
	@cat $(ECO_RUN_DIR)/eco_summary.txt | grep -v '^  '

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

$(ECO_FINAL)/final.def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_FINAL)
	cp $(ECO_SYNTH)/shimmy_ilv.v $(ECO_FINAL)/synth.v
	cp $(ECO_RUN_DIR)/objects/fakeregfile_128x64.lef $(ECO_FINAL)/fakeregfile_128x64.lef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/final.gds
	cp $< $@

eco: $(ECO_FINAL)/final.def

eco-keys:

# Picture of the ECO's layout with its new cells highlighted
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/final.def
	mkdir -p doc/images
	DEF_IN=$(ECO_FINAL)/final.def IMAGE_OUT=$(PROJECT_DIR)/doc/images/layout_eco1.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	IMAGE_HIGHLIGHT='eco1* u_csr.drop_tag* g_rob*.u_rob.dropped_slot*' \
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(ECO_RUN_DIR)/logs/layout_picture.log 2>&1

# ECO 2: a metal-only change on the 1.2 GHz grade's routed layout. scripts/eco2_spares.py maps
# eco/eco2/gates.tsv onto free spare cells of the start run; the router joins them on its final
# database (flow/eco2_connect.tcl), routes the touched nets on M1 to M5 in a scratch session that
# holds every other wire (flow/eco_route.tcl), and scripts/def_splice.py copies only that wiring
# into the DEF. The result is the ECO run's routed database; the flow's final stage and GDS then
# run in the ECO run's folder (make eco2 in the Makefile). Keyed on content like every stage.
ECO2_BASE_DIR := $(PROJECT_DIR)/build/flow/$(ECO2_BASE)
ECO2_RUN_DIR := $(PROJECT_DIR)/build/flow/$(ECO2_RUN)
ECO2_ROUTE_LAYER ?= M5
ECO2_INPUTS := eco/eco2/gates.tsv scripts/eco2_spares.py flow/eco2_connect.tcl flow/eco_route.tcl \
	scripts/def_splice.py flow/eco2_database.tcl

# The ECO run's own make calls (RUN=$(ECO2_RUN)) take its routed database as made
ifneq ($(RUN),$(ECO2_RUN))
.PHONY: eco2-route eco2-keys
$(ECO2_RUN_DIR)/keys/eco2.key: $(ECO2_BASE_DIR)/results/6_final.def eco2-keys
	@mkdir -p $(ECO2_RUN_DIR)/keys
	$(call write_key,$(ECO2_BASE_DIR)/results/6_final.odb $(ECO2_BASE_DIR)/results/6_final.def $(ECO2_INPUTS),$(ECO2_ROUTE_LAYER) $(shell $(LAYPNR) -version))

$(ECO2_RUN_DIR)/results/5_route.odb: $(ECO2_RUN_DIR)/keys/eco2.key
	rm -rf $(ECO2_RUN_DIR)/results $(ECO2_RUN_DIR)/logs $(ECO2_RUN_DIR)/reports $(ECO2_RUN_DIR)/objects $(ECO2_RUN_DIR)/eco2
	mkdir -p $(ECO2_RUN_DIR)/results $(ECO2_RUN_DIR)/logs $(ECO2_RUN_DIR)/reports $(ECO2_RUN_DIR)/objects $(ECO2_RUN_DIR)/eco2
	cp $(ECO2_BASE_DIR)/objects/fakeregfile_128x64.lef $(ECO2_RUN_DIR)/objects/
	cp $(ECO2_BASE_DIR)/results/5_route.sdc $(ECO2_RUN_DIR)/results/5_route.sdc
	python3 scripts/eco2_spares.py --gates eco/eco2/gates.tsv --netlist $(ECO2_BASE_DIR)/results/6_final.v \
		--def $(ECO2_BASE_DIR)/results/6_final.def --tcl $(ECO2_RUN_DIR)/eco2/patch.tcl \
		--csv $(ECO2_RUN_DIR)/eco2/spares_used.csv --registers $(ECO2_RUN_DIR)/eco2/registers.txt \
		> $(ECO2_RUN_DIR)/eco2/summary.txt
	@cat $(ECO2_RUN_DIR)/eco2/summary.txt
	DB_IN=$(ECO2_BASE_DIR)/results/6_final.odb ECO_PATCH=$(ECO2_RUN_DIR)/eco2/patch.tcl \
	ROUTE_NETS=$(ECO2_RUN_DIR)/eco2/route_nets.txt DEF_OUT=$(ECO2_RUN_DIR)/eco2/connected.def \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/eco2_connect.tcl > $(ECO2_RUN_DIR)/logs/5_1_connect.log 2>&1 \
		|| { tail -5 $(ECO2_RUN_DIR)/logs/5_1_connect.log; exit 1; }
	DEF_IN=$(ECO2_RUN_DIR)/eco2/connected.def ROUTE_NETS=$(ECO2_RUN_DIR)/eco2/route_nets.txt \
	MAX_LAYER=$(ECO2_ROUTE_LAYER) DEF_OUT=$(ECO2_RUN_DIR)/eco2/scratch.def REPORTS_DIR=$(ECO2_RUN_DIR)/reports \
	ADDITIONAL_LEFS=$(ECO2_RUN_DIR)/objects/fakeregfile_128x64.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/eco_route.tcl > $(ECO2_RUN_DIR)/logs/5_2_route.log 2>&1 \
		|| { tail -5 $(ECO2_RUN_DIR)/logs/5_2_route.log; exit 1; }
	python3 scripts/def_splice.py --edited $(ECO2_RUN_DIR)/eco2/connected.def --routed $(ECO2_RUN_DIR)/eco2/scratch.def \
		--nets $(ECO2_RUN_DIR)/eco2/route_nets.txt --max-layer $(ECO2_ROUTE_LAYER) \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(ECO2_RUN_DIR)/eco2/routed.def
	DEF_IN=$(ECO2_RUN_DIR)/eco2/routed.def DB_OUT=$@.tmp REGISTER_FILE_LEF=$(ECO2_RUN_DIR)/objects/fakeregfile_128x64.lef \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/eco2_database.tcl > $(ECO2_RUN_DIR)/logs/5_3_database.log 2>&1 \
		|| { tail -5 $(ECO2_RUN_DIR)/logs/5_3_database.log; exit 1; }
	mv $@.tmp $@

eco2-route: $(ECO2_RUN_DIR)/results/5_route.odb

eco2-keys:
endif

# ECO 3: a functional ECO on the second low-power layout's routed database q05, as ECO 1's. The
# patched copy (build/eco3/src, made by the Makefile) is synthesized in the ECO run's folder with
# q05's settings, and flow/functional_eco.tcl brings the changed cones into q05's final database.
# The new flip-flops go on reg_clk's tree and chain. The flow's final stage then runs in the ECO
# run's folder without threshold recovery, which q05 has had, so that no start cell changes.
ECO3_BASE := q05
ECO3_RUN := $(ECO3_BASE)_eco3
ECO3_BASE_DIR := $(PROJECT_DIR)/build/flow/$(ECO3_BASE)
ECO3_RUN_DIR := $(PROJECT_DIR)/build/flow/$(ECO3_RUN)
ECO3_HOLD_MARGIN ?= 15
ECO3_CONSTRAINTS := constraints/lp2_1200_eco3
ECO3_INPUTS := eco/eco3/changed_registers.txt scripts/eco_cones.py scripts/register_names.tcl flow/functional_eco.tcl \
	flow/supply.tcl $(sort $(wildcard constraints/*.sdc constraints/grade_1200/*.sdc constraints/lp2_1200/*.sdc \
	$(ECO3_CONSTRAINTS)/*.sdc))
ECO3_TOOL_SETTINGS := ECO_NAME=eco3 ECO_CLOCK=reg_clk ECO_VT='RVT LVT SLVT'

# The ECO run's own make calls (RUN=$(ECO3_RUN)) take its routed database as made
ifneq ($(RUN),$(ECO3_RUN))
.PHONY: eco3-route eco3-keys
$(ECO3_RUN_DIR)/keys/eco3.key: $(ECO3_RUN_DIR)/synth/shimmy_ilv.v $(ECO3_BASE_DIR)/results/6_final.def eco3-keys
	@mkdir -p $(ECO3_RUN_DIR)/keys
	$(call write_key,$(ECO3_RUN_DIR)/synth/shimmy_ilv.v $(ECO3_BASE_DIR)/results/6_final.odb $(ECO3_INPUTS),$(ECO3_HOLD_MARGIN) $(ECO3_TOOL_SETTINGS) $(shell $(LAYPNR) -version))

$(ECO3_RUN_DIR)/results/5_route.odb: $(ECO3_RUN_DIR)/keys/eco3.key
	rm -rf $(ECO3_RUN_DIR)/results $(ECO3_RUN_DIR)/logs $(ECO3_RUN_DIR)/reports $(ECO3_RUN_DIR)/objects $(ECO3_RUN_DIR)/eco3
	mkdir -p $(ECO3_RUN_DIR)/results $(ECO3_RUN_DIR)/logs $(ECO3_RUN_DIR)/reports $(ECO3_RUN_DIR)/objects $(ECO3_RUN_DIR)/eco3
	cp $(ECO3_BASE_DIR)/objects/fakeregfile_128x64.lef $(ECO3_RUN_DIR)/objects/
	cp $(ECO3_BASE_DIR)/results/5_route.sdc $(ECO3_RUN_DIR)/results/5_route.sdc
	tclsh scripts/register_names.tcl $(ECO3_BASE_DIR)/synth/shimmy_ilv.v > $(ECO3_RUN_DIR)/eco3/layout_registers.txt
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(ECO3_BASE_DIR)/results/6_final.def | tr -d '\\' \
		> $(ECO3_RUN_DIR)/eco3/layout_cells.txt
	python3 scripts/eco_cones.py $(ECO3_RUN_DIR)/synth/shimmy_ilv.v eco/eco3/changed_registers.txt \
		$(ECO3_RUN_DIR)/eco3/layout_registers.txt $(ECO3_RUN_DIR)/eco3/patch.tcl --summary $(ECO3_RUN_DIR)/eco3/cones.txt \
		--layout-cells $(ECO3_RUN_DIR)/eco3/layout_cells.txt
	DB_IN=$(ECO3_BASE_DIR)/results/6_final.odb DB_OUT=$@.tmp ECO_PATCH=$(ECO3_RUN_DIR)/eco3/patch.tcl \
	ECO_SDC=$(PROJECT_DIR)/$(ECO3_CONSTRAINTS)/flow.sdc REPORTS_DIR=$(ECO3_RUN_DIR)/reports \
	SUMMARY_OUT=$(ECO3_RUN_DIR)/eco3/summary.txt HOLD_MARGIN=$(ECO3_HOLD_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(ECO_SETTINGS) FILL_CELLS="$(ECO_FILL_CELLS)" $(ECO3_TOOL_SETTINGS) \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_DIR)/functional_eco.tcl > $(ECO3_RUN_DIR)/logs/5_eco.log 2>&1 \
		|| { tail -20 $(ECO3_RUN_DIR)/logs/5_eco.log; exit 1; }
	mv $@.tmp $@
	@grep -v '^  ' $(ECO3_RUN_DIR)/eco3/summary.txt

eco3-route: $(ECO3_RUN_DIR)/results/5_route.odb

eco3-keys:
endif
