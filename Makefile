# Shimmy-ILV: RTL to GDS and sign-off

SHELL := /bin/bash
CONFIG := signoff/shimmy_ilv.toml
SIGNOFF := signoff
SIGNOFF_THREADS ?= 8
OUT := build/signoff

.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk
-include scripts/checks.mk

.PHONY: help bench testbench mutants coverage early ci signoff release eco-bench eco-views eco-checks eco-ir

help:
	@echo "make bench      testbench on the RTL (lock, design, bench)"
	@echo "make mutants    mutants and coverage of the testbench"
	@echo "make model      Murphi models of the ordering rules (outside CI)"
	@echo "make place      synthesis, floorplan, scan and placement"
	@echo "make early      sign-off's early checks on the placed DEF"
	@echo "make ci         what CI runs on every landing"
	@echo "make eco        the functional ECO (eco/*.patch) on the routed layout, to GDS"
	@echo "make eco-bench  testbench on the ECO's patched copy (lock, design, bench)"
	@echo "make grade      the 1.2 GHz grade to GDS (grade-bench, grade-place, grade-views, grade-checks, grade-ir)"
	@echo "make eco2       ECO 2 on the grade's routed layout, to GDS (eco2-bench, eco2-views, eco2-checks, eco2-ir)"
	@echo "make lp         the low-power layout of release 1.4 to GDS (lp-bench, lp-views, lp-checks, lp-ir, lp-power)"
	@echo "make lp2        the second low-power layout of release 1.5 to GDS (lp2-bench, lp2-views, lp2-checks, lp2-ir, lp2-power)"
	@echo "make eco3       ECO 3 on release 1.5's routed layout, to GDS (eco3-bench, eco3-cases, eco3-views, eco3-checks, eco3-ir)"
	@echo "make signoff    every layout, then sign-off, own checks and the drop of releases 1.1, 1.3 and 1.6"

# Testbench and its quality
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants,coverage --out $(OUT)/mutants

testbench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(OUT)/testbench

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out $(OUT)/coverage

# Constraints and taps on the placed design
early: $(RESULTS)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) -D register_file_lef=$(RUN_DIR)/objects \
		--early $(RESULTS)/3_place.def --out $(OUT)/early

# CI: every step runs, and the last line counts them. The flow that CI runs is the second
# low-power layout's, which ECO 3 starts from.
CI_STEPS := testbench eco-bench grade-bench eco2-bench eco2-cases lp-bench lp2-bench eco3-bench eco3-cases lp2-place \
	lp2-early lp2-checks-ci lp2-check-cases-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO 1 on the block's routed layout: its patched copy, views, own checks and drop, with the
# same targets as the block's and the ECO's files. The checks name the ECO's run, so that the
# views they read (the supply netlist) are keyed to its database and not written again from
# the block's.
ECO_CONFIG := signoff/shimmy_ilv_eco1.toml
ECO_VIEWS := build/eco/views
ECO_CHECK_SETTINGS = RUN=$(ECO_RUN) CHECKS=build/eco/checks SOURCE_DIR=$(ECO_SRC) SYNTH_STAGES=$(ECO_SYNTH)/stages \
	PLACED_DEF=build/eco/final/final.def EQUIVALENCE_NETLIST=build/eco/final/final.def \
	FINAL_DEF=build/eco/final/final.def VIEWS_DIR=$(ECO_VIEWS) STACK_GDS=build/eco/final/final.gds \
	FINAL_SPEF=$(ECO_VIEWS)/$(notdir $(FINAL_SPEF))

eco-bench: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/eco_bench

# The netlist UPF among the views is written from the ECO's final DEF, not the block's
eco-views: eco
	$(MAKE) --no-print-directory views RUN=$(ECO_RUN) VIEWS_DIR=$(ECO_VIEWS) FINAL_DEF=build/eco/final/final.def

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

eco-ir: eco
	$(MAKE) --no-print-directory ir IR_RESULTS=$(ECO_RESULTS) IR_DIR=$(ECO_RUN_DIR)/ir IR_SOURCE_DIR=$(ECO_SRC)

# The 1.2 GHz grade: release 1.1's function (the ECO's patches on a copy of the sources) in a new
# layout of its own, with the grade's constraints folder and layout settings (flow/grade_1200.mk)
GRADE_CONFIG := signoff/shimmy_ilv_1200.toml
GRADE_RUN ?= g05
GRADE_DIR := build/grade_1200
GRADE_SRC := $(GRADE_DIR)/src
GRADE_FINAL ?= $(GRADE_DIR)/final
GRADE_CONSTRAINTS ?= constraints/grade_1200
GRADE_SETTINGS = GRADE=1200 RUN=$(GRADE_RUN) DESIGN_JSON=$(GRADE_SRC)/design.json CONSTRAINTS=$(GRADE_CONSTRAINTS) \
	FINAL_DIR=$(CURDIR)/$(GRADE_FINAL) VIEWS_DIR=$(CURDIR)/$(GRADE_DIR)/views
GRADE_CHECK_SETTINGS = $(GRADE_SETTINGS) CHECKS=$(GRADE_DIR)/checks SOURCE_DIR=$(GRADE_SRC) \
	SYNTH_STAGES=build/flow/$(GRADE_RUN)/synth/stages FINAL_DEF=$(GRADE_FINAL)/final.def \
	STACK_GDS=$(GRADE_FINAL)/final.gds FINAL_SPEF=$(GRADE_DIR)/views/$(notdir $(FINAL_SPEF))

.PHONY: grade-source grade-bench grade-place grade-early grade-checks-ci grade-check-cases-ci grade grade-views \
	grade-checks grade-ir grade-picture grade-port-budgets

grade-source:
	python3 scripts/eco_source.py --out $(GRADE_SRC) --clock-period-ns 0.833 \
		--flow-sdc constraints/grade_1200/func.sdc $(ECO_PATCHES)

grade-bench: grade-source
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/grade_bench

grade-place: grade-source
	$(MAKE) --no-print-directory place $(GRADE_SETTINGS)

grade-early: grade-place
	$(MAKE) --no-print-directory early $(GRADE_SETTINGS) CONFIG=$(GRADE_CONFIG) OUT=$(OUT)/grade

grade-checks-ci: grade-place
	$(MAKE) --no-print-directory checks-ci $(GRADE_CHECK_SETTINGS)

grade-check-cases-ci: grade-place
	$(MAKE) --no-print-directory check-cases-ci $(GRADE_CHECK_SETTINGS)

grade: grade-source
	$(MAKE) --no-print-directory gds $(GRADE_SETTINGS)

grade-views: grade
	$(MAKE) --no-print-directory views $(GRADE_CHECK_SETTINGS)

grade-checks: grade-source
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_SETTINGS)

grade-ir: grade
	$(MAKE) --no-print-directory ir $(GRADE_SETTINGS) IR_SOURCE_DIR=$(GRADE_SRC) IR_PERIOD_NS=0.833 \
		RAM_MW=$(if $(filter liberty,$(RAM_MW)),liberty,1.64)

grade-port-budgets:
	$(MAKE) --no-print-directory port-budgets $(GRADE_CHECK_SETTINGS)

# Picture of the grade's layout with its spare cells highlighted
grade-picture: grade
	$(MAKE) --no-print-directory layout-picture $(GRADE_SETTINGS) IMAGE_OUT=$(CURDIR)/doc/images/layout_1200.png \
		IMAGE_HIGHLIGHT='*u_spares.g*'

# ECO 2 on the grade: a metal-only change on g05's routed layout, built from its spare cells.
# Its sources are the grade's with eco/eco2/*.patch applied after ECO 1's patches.
ECO2_CONFIG := signoff/shimmy_ilv_1200_eco2.toml
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-source eco2-bench

eco2-source:
	python3 scripts/eco_source.py --out $(ECO2_SRC) --clock-period-ns 0.833 \
		--flow-sdc constraints/grade_1200/func.sdc $(ECO2_PATCHES)

eco2-bench: eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/eco2_bench

# The layout: the ECO step writes the ECO run's routed database, which make is told not to rebuild
# from a global route of its own, and the run's synthesis of the patched copy is the netlist that
# sign-off's equivalence check compares with.
ECO2_SETTINGS = GRADE=1200 RUN=$(ECO2_RUN) DESIGN_JSON=$(ECO2_SRC)/design.json CONSTRAINTS=$(GRADE_CONSTRAINTS) \
	FINAL_DIR=$(CURDIR)/$(ECO2_DIR)/final VIEWS_DIR=$(CURDIR)/$(ECO2_DIR)/views
ECO2_CHECK_SETTINGS = $(ECO2_SETTINGS) CHECKS=$(ECO2_DIR)/checks SOURCE_DIR=$(ECO2_SRC) \
	SYNTH_STAGES=build/flow/$(ECO2_BASE)/synth/stages:build/flow/$(ECO2_RUN)/synth/stages FINAL_DEF=$(ECO2_DIR)/final/final.def \
	PLACED_DEF=$(ECO2_DIR)/final/final.def EQUIVALENCE_NETLIST=$(ECO2_DIR)/final/final.def \
	EQ_REGISTER_NAMES=$(ECO2_RUN_DIR)/eco2/registers.txt EQ_BUDGET_S=1800 \
	STACK_GDS=$(ECO2_DIR)/final/final.gds FINAL_SPEF=$(ECO2_DIR)/views/$(notdir $(FINAL_SPEF))
ECO2_KEEP = -o $(ECO2_RUN_DIR)/results/5_route.odb

.PHONY: eco2 eco2-views eco2-checks eco2-ir eco2-paths eco2-picture eco2-port-budgets

eco2-port-budgets:
	$(MAKE) --no-print-directory port-budgets $(ECO2_CHECK_SETTINGS) $(ECO2_KEEP)

# Picture of ECO 2's layout with the spares it uses highlighted
eco2-picture: eco2
	$(MAKE) --no-print-directory layout-picture $(ECO2_SETTINGS) $(ECO2_KEEP) IMAGE_OUT=$(CURDIR)/doc/images/layout_eco2.png \
		IMAGE_HIGHLIGHT="$$(tail -n +2 $(ECO2_RUN_DIR)/eco2/spares_used.csv | cut -d, -f2 | tr '\n' ' ')"

# The worst setup (SS) and hold (FF) path in func of each of ECO 2's own paths, on sign-off's
# parasitics: from the hold-off register and its copy, into and out of the close register, the
# ready's reset term in the region, and REVISION's read data
ECO2_SIGNOFF ?= $(OUT)/shimmy_ilv_1200_eco2
ECO2_PATHS := hold_off:PATH_FROM=u_spares.g33_sdfh0/CLK hold_seen:PATH_FROM=u_spares.g33_sdfh1/CLK \
	close_ready_in:PATH_TO=u_spares.g23_sdfh1/D close_ready_out:PATH_FROM=u_spares.g23_sdfh1/CLK \
	ready_reset:PATH_THROUGH=u_banks_sw.u_spares.g30_ao0/Y revision:PATH_THROUGH=u_spares.g36_ao1/Y
eco2-paths:
	@$(foreach entry,$(ECO2_PATHS),$(MAKE) --no-print-directory worst-paths-func_SS worst-paths-func_FF \
		$(ECO2_CHECK_SETTINGS) WORST_SIGNOFF=$(ECO2_SIGNOFF) WORST_DIR=$(ECO2_DIR)/checks/paths/$(firstword $(subst :, ,$(entry))) \
		$(lastword $(subst :, ,$(entry))) && \
		sed -n '/^worst/,/^$$/p' $(ECO2_DIR)/checks/paths/$(firstword $(subst :, ,$(entry)))/*.log && ) true

eco2: eco2-source
	$(MAKE) --no-print-directory eco2-route
	$(MAKE) --no-print-directory synth gds $(ECO2_SETTINGS) $(ECO2_KEEP)

eco2-views: eco2
	$(MAKE) --no-print-directory views $(ECO2_CHECK_SETTINGS) $(ECO2_KEEP)

# The own checks, and the clamp multicycle check with unowed returns in every switch window on
# ECO 2 and, where it must fail, on release 1.2's RTL and final netlist
eco2-checks: eco2-source grade-source
	$(MAKE) --no-print-directory checks check-clamp-window check-clamp-window-netlist $(ECO2_CHECK_SETTINGS) $(ECO2_KEEP)
	$(MAKE) --no-print-directory check-cases-clamp-window $(ECO2_CHECK_SETTINGS) $(ECO2_KEEP)
	$(call expect_failure,$(MAKE) --no-print-directory check-clamp-window-netlist $(GRADE_CHECK_SETTINGS) \
		CHECKS=$(ECO2_DIR)/checks/cases/clamp_window_1200_netlist,$(ECO2_DIR)/checks/cases/clamp_window_1200_netlist.log,bad_clamp_window_1200_netlist,region in use at a change of the clamp register)

eco2-ir: eco2
	$(MAKE) --no-print-directory ir $(ECO2_SETTINGS) $(ECO2_KEEP) IR_SOURCE_DIR=$(ECO2_SRC) IR_PERIOD_NS=0.833 \
		RAM_MW=$(if $(filter liberty,$(RAM_MW)),liberty,1.64)

# Layer-by-layer XOR of ECO 2's GDS against g05's: only M1 to M5 and V1 to V4 may change (the
# routing stops at M5, so V5 stays too), and no cell may move. The bad input moves one cell.
XOR_REFERENCE ?= build/flow/$(GRADE_RUN)/results/6_final.gds
XOR_MASKS := M1 M2 M3 M4 M5 V1 V2 V3 V4
GDS_XOR = $(PYTHON_EXE) scripts/gds_xor.py --reference $(XOR_REFERENCE) --top shimmy_ilv \
	--allowed "$(XOR_MASKS)" --layermap $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(CHECK_THREADS)

.PHONY: eco2-xor eco2-xor-case

eco2-xor:
	@mkdir -p $(ECO2_DIR)/checks/xor
	@$(GDS_XOR) --layout $(ECO2_DIR)/final/final.gds --report $(ECO2_DIR)/checks/xor/report.txt \
		> $(ECO2_DIR)/checks/xor/check.log 2>&1; status=$$?; \
	grep '^\(PASS\|FAIL\) gds_xor' $(ECO2_DIR)/checks/xor/check.log \
		|| { echo "FAIL gds_xor: no result (see $(ECO2_DIR)/checks/xor/check.log)"; status=1; }; exit $$status

eco2-xor-case:
	@mkdir -p $(ECO2_DIR)/checks/cases/xor
	$(PYTHON_EXE) tests/cases/bad_gds_xor_moved_cell.py --gds $(XOR_REFERENCE) --out $(ECO2_DIR)/checks/cases/xor/moved_cell.gds
	$(call expect_failure,$(GDS_XOR) --layout $(ECO2_DIR)/checks/cases/xor/moved_cell.gds \
		--report $(ECO2_DIR)/checks/cases/xor/moved_cell.txt,$(ECO2_DIR)/checks/cases/xor/moved_cell.log,bad_gds_xor_moved_cell,1 moved)

# The 1.2 GHz low-power layout: release 1.3's function with the clock gating of lp/rtl.patch,
# applied after ECO 2's patches, in a new full layout with its own settings (flow/lp_1200.mk)
# and flow constraints. Its testbench is 1.3's, with the cases of lp/tb.patch where present.
LP_CONFIG := signoff/shimmy_ilv_1200_lp.toml
LP_RUN ?= p02
LP_DIR := build/lp_1200
LP_SRC := $(LP_DIR)/src
LP_FINAL ?= $(LP_DIR)/final
LP_CONSTRAINTS := constraints/lp_1200
LP_PATCHES := $(ECO2_PATCHES) lp/rtl.patch $(wildcard lp/tb.patch)
LP_SETTINGS = GRADE=1200 LAYOUT=lp_1200 RUN=$(LP_RUN) DESIGN_JSON=$(LP_SRC)/design.json CONSTRAINTS=$(LP_CONSTRAINTS) \
	FINAL_DIR=$(CURDIR)/$(LP_FINAL) VIEWS_DIR=$(CURDIR)/$(LP_DIR)/views
LP_CHECK_SETTINGS = $(LP_SETTINGS) CHECKS=$(LP_DIR)/checks SOURCE_DIR=$(LP_SRC) \
	SYNTH_STAGES=build/flow/$(LP_RUN)/synth/stages FINAL_DEF=$(LP_FINAL)/final.def \
	STACK_GDS=$(LP_FINAL)/final.gds FINAL_SPEF=$(LP_DIR)/views/$(notdir $(FINAL_SPEF))

.PHONY: lp-equivalence-1300 eco2-cases lp-source lp-bench lp-place lp-early lp-checks-ci lp-check-cases-ci lp lp-views lp-checks lp-ir lp-port-budgets lp-picture lp-power

lp-source:
	python3 scripts/eco_source.py --out $(LP_SRC) --clock-period-ns 0.833 \
		--flow-sdc $(LP_CONSTRAINTS)/func.sdc $(LP_PATCHES)

lp-bench: lp-source
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/lp_bench

# Release 1.3's RTL with the cases of lp/tb.patch, so that the new cases also run on it
eco2-cases:
	python3 scripts/eco_source.py --out build/eco2_cases/src --clock-period-ns 0.833 \
		--flow-sdc constraints/grade_1200/func.sdc $(ECO2_PATCHES) lp/tb.patch
	$(SIGNOFF) run signoff/shimmy_ilv_1200_eco2_cases.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
		--out $(OUT)/eco2_cases

lp-place: lp-source
	$(MAKE) --no-print-directory place $(LP_SETTINGS)

lp-early: lp-place
	$(MAKE) --no-print-directory early $(LP_SETTINGS) CONFIG=$(LP_CONFIG) OUT=$(OUT)/lp

lp-checks-ci: lp-place
	$(MAKE) --no-print-directory checks-ci $(LP_CHECK_SETTINGS)

lp-check-cases-ci: lp-place
	$(MAKE) --no-print-directory check-cases-ci $(LP_CHECK_SETTINGS)

lp: lp-source
	$(MAKE) --no-print-directory gds $(LP_SETTINGS)

lp-views: lp
	$(MAKE) --no-print-directory views $(LP_CHECK_SETTINGS)

lp-checks: lp-source
	$(MAKE) --no-print-directory checks $(LP_CHECK_SETTINGS)
	$(MAKE) --no-print-directory check-clamp-window check-clamp-window-netlist $(LP_CHECK_SETTINGS)

lp-ir: lp
	$(MAKE) --no-print-directory ir $(LP_SETTINGS) IR_SOURCE_DIR=$(LP_SRC) IR_PERIOD_NS=0.833 \
		RAM_MW=$(if $(filter liberty,$(RAM_MW)),liberty,1.64)

# 1.4's RTL against 1.3's, through 1.4's synthesized netlist: that netlist against a copy of 1.3's
# sources of its own, with 1.4's synthesis stages as hints
lp-equivalence-1300: lp
	python3 scripts/eco_source.py --out $(LP_DIR)/src_1300 --clock-period-ns 0.833 \
		--flow-sdc constraints/grade_1200/func.sdc $(ECO2_PATCHES)
	$(MAKE) --no-print-directory check-equivalence $(LP_CHECK_SETTINGS) SOURCE_DIR=$(LP_DIR)/src_1300 \
		EQUIVALENCE_NETLIST=build/flow/$(LP_RUN)/synth/shimmy_ilv.v CHECKS=$(LP_DIR)/checks/rtl_1300 EQ_BUDGET_S=1800

lp-port-budgets:
	$(MAKE) --no-print-directory port-budgets $(LP_CHECK_SETTINGS)

lp-picture: lp
	$(MAKE) --no-print-directory layout-picture $(LP_SETTINGS) IMAGE_OUT=$(CURDIR)/doc/images/layout_lp.png \
		IMAGE_HIGHLIGHT='*clock_gate*'

# The second low-power layout of the grade (release 1.5): release 1.4's function exactly, in a new
# full layout whose clock gates hang at the leaves of the tree (flow/lp2_1200.mk) and with its own
# flow constraints. Its testbench is 1.4's.
LP2_CONFIG := signoff/shimmy_ilv_1200_lp2.toml
LP2_RUN ?= q05
LP2_DIR := build/lp2_1200
LP2_SRC := $(LP2_DIR)/src
LP2_FINAL ?= $(LP2_DIR)/final
LP2_CONSTRAINTS := constraints/lp2_1200
LP2_SETTINGS = GRADE=1200 LAYOUT=lp2_1200 RUN=$(LP2_RUN) DESIGN_JSON=$(LP2_SRC)/design.json CONSTRAINTS=$(LP2_CONSTRAINTS) \
	FINAL_DIR=$(CURDIR)/$(LP2_FINAL) VIEWS_DIR=$(CURDIR)/$(LP2_DIR)/views
LP2_CHECK_SETTINGS = $(LP2_SETTINGS) CHECKS=$(LP2_DIR)/checks SOURCE_DIR=$(LP2_SRC) \
	SYNTH_STAGES=build/flow/$(LP2_RUN)/synth/stages FINAL_DEF=$(LP2_FINAL)/final.def \
	STACK_GDS=$(LP2_FINAL)/final.gds FINAL_SPEF=$(LP2_DIR)/views/$(notdir $(FINAL_SPEF))

.PHONY: lp2-source lp2-bench lp2-place lp2-early lp2-checks-ci lp2-check-cases-ci lp2-check-cases lp2 lp2-views lp2-checks lp2-ir \
	lp2-port-budgets lp2-equivalence-1400 lp2-picture lp2-power lp2-clock-tree

lp2-source:
	python3 scripts/eco_source.py --out $(LP2_SRC) --clock-period-ns 0.833 \
		--flow-sdc $(LP2_CONSTRAINTS)/func.sdc $(LP_PATCHES)

lp2-bench: lp2-source
	$(SIGNOFF) run $(LP2_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/lp2_bench

lp2-place: lp2-source
	$(MAKE) --no-print-directory place $(LP2_SETTINGS)

lp2-early: lp2-place
	$(MAKE) --no-print-directory early $(LP2_SETTINGS) CONFIG=$(LP2_CONFIG) OUT=$(OUT)/lp2

lp2-checks-ci: lp2-place
	$(MAKE) --no-print-directory checks-ci $(LP2_CHECK_SETTINGS)

lp2-check-cases-ci: lp2-place
	$(MAKE) --no-print-directory check-cases-ci $(LP2_CHECK_SETTINGS)

lp2-check-cases: lp2-source
	$(MAKE) --no-print-directory check-cases $(LP2_CHECK_SETTINGS)

lp2: lp2-source
	$(MAKE) --no-print-directory gds $(LP2_SETTINGS)

lp2-views: lp2
	$(MAKE) --no-print-directory views $(LP2_CHECK_SETTINGS)

lp2-checks: lp2-source
	$(MAKE) --no-print-directory checks $(LP2_CHECK_SETTINGS)
	$(MAKE) --no-print-directory check-clamp-window check-clamp-window-netlist $(LP2_CHECK_SETTINGS)

lp2-ir: lp2
	$(MAKE) --no-print-directory ir $(LP2_SETTINGS) IR_SOURCE_DIR=$(LP2_SRC) IR_PERIOD_NS=0.833 \
		RAM_MW=$(if $(filter liberty,$(RAM_MW)),liberty,1.64)

# 1.5's synthesized netlist against 1.4's RTL, from a copy of 1.4's sources of its own
lp2-equivalence-1400: lp2-source
	$(MAKE) --no-print-directory synth $(LP2_SETTINGS)
	python3 scripts/eco_source.py --out $(LP2_DIR)/src_1400 --clock-period-ns 0.833 \
		--flow-sdc $(LP_CONSTRAINTS)/func.sdc $(LP_PATCHES)
	$(MAKE) --no-print-directory check-equivalence $(LP2_CHECK_SETTINGS) SOURCE_DIR=$(LP2_DIR)/src_1400 \
		EQUIVALENCE_NETLIST=build/flow/$(LP2_RUN)/synth/shimmy_ilv.v CHECKS=$(LP2_DIR)/checks/rtl_1400 EQ_BUDGET_S=1800

lp2-port-budgets:
	$(MAKE) --no-print-directory port-budgets $(LP2_CHECK_SETTINGS)

lp2-clock-tree:
	$(MAKE) --no-print-directory clock-tree-report $(LP2_CHECK_SETTINGS)

lp2-picture: lp2
	$(MAKE) --no-print-directory layout-picture $(LP2_SETTINGS) IMAGE_OUT=$(CURDIR)/doc/images/layout_lp2.png \
		IMAGE_HIGHLIGHT='*clock_gate*'

# ECO 3 on the second low-power layout (release 1.6): the register port holds each access it
# forwards (eco/eco3/rtl.patch on a copy of 1.5's sources), built as a functional ECO on q05's
# routed database. Its testbench is 1.5's with the cases of eco/eco3/tb.patch.
ECO3_CONFIG := signoff/shimmy_ilv_1200_lp2_eco3.toml
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-source eco3-bench eco3-cases

eco3-source:
	python3 scripts/eco_source.py --out $(ECO3_SRC) --clock-period-ns 0.833 \
		--flow-sdc $(ECO3_CONSTRAINTS)/func.sdc $(ECO3_PATCHES)

eco3-bench: eco3-source
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/eco3_bench

# Release 1.5's RTL with ECO 3's testbench cases, where the bench must fail on the cut access
BENCH_CHECKS := lock,design,bench
eco3-cases:
	python3 scripts/eco_source.py --out build/eco3_cases/src --clock-period-ns 0.833 \
		--flow-sdc $(LP2_CONSTRAINTS)/func.sdc $(LP_PATCHES) $(wildcard eco/eco3/tb.patch)
	$(call expect_failure,$(SIGNOFF) run signoff/shimmy_ilv_1200_lp2_eco3_cases.toml -j $(SIGNOFF_THREADS) -v \
		--only $(BENCH_CHECKS) --out $(OUT)/eco3_cases,$(OUT)/eco3_cases.log,bad_register_reset_1500,bench)

# The layout: the ECO step writes the ECO run's routed database, which make is told not to rebuild
# from a global route of its own, and the final stage runs without threshold recovery. The run's
# synthesis of the patched copy is the netlist that sign-off's equivalence check compares with.
ECO3_SETTINGS = GRADE=1200 LAYOUT=lp2_1200 RUN=$(ECO3_RUN) DESIGN_JSON=$(ECO3_SRC)/design.json \
	CONSTRAINTS=$(ECO3_CONSTRAINTS) FINAL_DIR=$(CURDIR)/$(ECO3_DIR)/final VIEWS_DIR=$(CURDIR)/$(ECO3_DIR)/views
ECO3_CHECK_SETTINGS = $(ECO3_SETTINGS) CHECKS=$(ECO3_DIR)/checks SOURCE_DIR=$(ECO3_SRC) \
	SYNTH_STAGES=build/flow/$(ECO3_RUN)/synth/stages FINAL_DEF=$(ECO3_DIR)/final/final.def \
	PLACED_DEF=$(ECO3_DIR)/final/final.def EQUIVALENCE_NETLIST=$(ECO3_DIR)/final/final.def EQ_BUDGET_S=1800 \
	STACK_GDS=$(ECO3_DIR)/final/final.gds FINAL_SPEF=$(ECO3_DIR)/views/$(notdir $(FINAL_SPEF))
ECO3_KEEP = -o $(ECO3_RUN_DIR)/results/5_route.odb VT_RECOVERY_MARGIN=

.PHONY: eco3 eco3-views eco3-checks eco3-ir eco3-port-budgets eco3-clock-tree eco3-picture eco3-power

eco3: eco3-source
	$(MAKE) --no-print-directory lp2
	$(MAKE) --no-print-directory synth $(ECO3_SETTINGS)
	$(MAKE) --no-print-directory eco3-route
	$(MAKE) --no-print-directory gds $(ECO3_SETTINGS) $(ECO3_KEEP)

eco3-views: eco3
	$(MAKE) --no-print-directory views $(ECO3_CHECK_SETTINGS) $(ECO3_KEEP)

eco3-checks: eco3-source
	$(MAKE) --no-print-directory checks $(ECO3_CHECK_SETTINGS) $(ECO3_KEEP)
	$(MAKE) --no-print-directory check-clamp-window check-clamp-window-netlist $(ECO3_CHECK_SETTINGS) $(ECO3_KEEP)

eco3-ir: eco3
	$(MAKE) --no-print-directory ir $(ECO3_SETTINGS) $(ECO3_KEEP) IR_SOURCE_DIR=$(ECO3_SRC) IR_PERIOD_NS=0.833 \
		RAM_MW=$(if $(filter liberty,$(RAM_MW)),liberty,1.64)

eco3-port-budgets:
	$(MAKE) --no-print-directory port-budgets $(ECO3_CHECK_SETTINGS) $(ECO3_KEEP)

eco3-clock-tree:
	$(MAKE) --no-print-directory clock-tree-report $(ECO3_CHECK_SETTINGS) $(ECO3_KEEP)

# Picture of ECO 3's layout with its new cells highlighted
eco3-picture: eco3
	$(MAKE) --no-print-directory layout-picture $(ECO3_SETTINGS) $(ECO3_KEEP) IMAGE_OUT=$(CURDIR)/doc/images/layout_eco3.png \
		IMAGE_HIGHLIGHT='eco3* u_reg_port.port_*'

# Power by group, unit and register group, from the inputs of a sign-off power run in
# POWER_SIGNOFF (a whole run, or one with --only power)
POWER_SIGNOFF ?= $(OUT)/shimmy_ilv_1200_lp
POWER_PERIOD_NS ?= 0.833
lp2-power: POWER_SIGNOFF = $(OUT)/shimmy_ilv_1200_lp2
eco3-power: POWER_SIGNOFF = $(OUT)/shimmy_ilv_1200_lp2_eco3
lp-power lp2-power eco3-power:
	@mkdir -p $(POWER_SIGNOFF).split
	SIGNOFF_OUT=$(CURDIR)/$(POWER_SIGNOFF) REPORT_DIR=$(CURDIR)/$(POWER_SIGNOFF).split PERIOD_NS=$(POWER_PERIOD_NS) \
		$(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/power_split.tcl > $(POWER_SIGNOFF).split/split.log 2>&1
	@grep '^power split' $(POWER_SIGNOFF).split/split.log && column -t -s '	' $(POWER_SIGNOFF).split/groups.tsv

# Whole flow to GDS and the hand-off views of every layout, then sign-off, the project's own
# checks and the drop of the three current releases: 1.1 (ECO 1), 1.3 (ECO 2) and 1.6 (ECO 3).
# The layouts of 1.0, 1.2, 1.4 and 1.5 are rebuilt and compared with their releases' checksums in
# runs/release_defs.sha256, 1.0, 1.2 and 1.5 also because the ECOs start from them. The block's
# layout comes first, since ECO 1 starts from it and the grades' sign-off compares their outlines
# and pins with it. Three lanes then run side by side: ECO 1's, which then rebuilds 1.4; the
# grade's layout, which then hands over to ECO 2's; and the second low-power layout's, which then
# hands over to ECO 3's.
# Each lane runs at LANE_THREADS with a log of its own in build/signoff_logs. Every step runs, and
# the target fails if any failed.
LANE_THREADS ?= 4
SIGNOFF_LOGS := build/signoff_logs
LANE = FLOW_THREADS=$(LANE_THREADS) CHECK_THREADS=$(LANE_THREADS)

# $(1) release, $(2) final DEF
compare_release = ( grep -q "^$$(sha256sum $(2) | cut -d' ' -f1)  $(1)$$" runs/release_defs.sha256 \
	&& echo "PASS release layout $(1): $(2) equals the release byte for byte" \
	|| { echo "FAIL release layout $(1): $(2) differs from the release's checksum"; false; } )

ECO_STEPS = "$(MAKE) --no-print-directory eco eco-views $(LANE)" \
	"$(SIGNOFF) run $(ECO_CONFIG) -j $(LANE_THREADS) --out $(OUT)/shimmy_ilv_eco1" \
	"$(MAKE) --no-print-directory eco-checks $(LANE)" \
	"$(MAKE) --no-print-directory eco-ir $(LANE)" \
	"$(MAKE) --no-print-directory eco-ir RAM_MW=liberty $(LANE)" \
	"$(MAKE) --no-print-directory release-compare RELEASE=1.1 RELEASE_DEF=build/eco/final/final.def" \
	"$(MAKE) --no-print-directory lp $(LANE)" \
	"$(MAKE) --no-print-directory release-compare RELEASE=1.4 RELEASE_DEF=$(LP_FINAL)/final.def"

ECO2_STEPS = "$(MAKE) --no-print-directory eco2 eco2-views $(LANE)" \
	"$(SIGNOFF) run $(ECO2_CONFIG) -j $(LANE_THREADS) --out $(OUT)/shimmy_ilv_1200_eco2" \
	"$(MAKE) --no-print-directory eco2-checks $(LANE)" \
	"$(MAKE) --no-print-directory eco2-xor eco2-xor-case $(LANE)" \
	"$(MAKE) --no-print-directory eco2-ir $(LANE)" \
	"$(MAKE) --no-print-directory eco2-ir RAM_MW=liberty $(LANE)" \
	"$(MAKE) --no-print-directory release-compare RELEASE=1.3 RELEASE_DEF=$(ECO2_DIR)/final/final.def"

LP2_STEPS = "$(MAKE) --no-print-directory lp2 $(LANE)" \
	"$(MAKE) --no-print-directory release-compare RELEASE=1.5 RELEASE_DEF=$(LP2_FINAL)/final.def" \
	"$(MAKE) --no-print-directory eco3 eco3-views $(LANE)" \
	"$(SIGNOFF) run $(ECO3_CONFIG) -j $(LANE_THREADS) --out $(OUT)/shimmy_ilv_1200_lp2_eco3" \
	"$(MAKE) --no-print-directory eco3-checks $(LANE)" \
	"$(MAKE) --no-print-directory eco3-cases SIGNOFF_THREADS=$(LANE_THREADS)" \
	"$(MAKE) --no-print-directory eco3-port-budgets $(LANE)" \
	"$(MAKE) --no-print-directory eco3-clock-tree $(LANE)" \
	"$(MAKE) --no-print-directory eco3-ir $(LANE)" \
	"$(MAKE) --no-print-directory eco3-ir RAM_MW=liberty $(LANE)" \
	"$(MAKE) --no-print-directory eco3-power $(LANE)" \
	"$(MAKE) --no-print-directory release-compare RELEASE=1.6 RELEASE_DEF=$(ECO3_DIR)/final/final.def"

.PHONY: release-compare
release-compare:
	@$(call compare_release,$(RELEASE),$(RELEASE_DEF))

# $(1) lane, $(2) its steps
define signoff_lane
( failed=0; for step in $(2); do \
	echo "=== $$step"; \
	if ! eval "$$step"; then failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
  done; echo $$failed > $(SIGNOFF_LOGS)/$(1).failed ) > $(SIGNOFF_LOGS)/$(1).log 2>&1
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.failed; start=$$(date +%s); failed=0; \
	echo "=== $(MAKE) --no-print-directory gds views"; \
	$(MAKE) --no-print-directory gds views FLOW_THREADS=$(SIGNOFF_THREADS) CHECK_THREADS=$(SIGNOFF_THREADS) \
		|| { failed=1; echo "FAILED: the block's layout and views"; }; \
	$(call compare_release,1.0,build/final/final.def) || failed=$$((failed + 1)); \
	$(call signoff_lane,eco,$(ECO_STEPS)) & \
	( if $(MAKE) --no-print-directory grade $(LANE) > $(SIGNOFF_LOGS)/grade_layout.log 2>&1 \
		&& $(call compare_release,1.2,$(GRADE_FINAL)/final.def) >> $(SIGNOFF_LOGS)/grade_layout.log; then \
		$(call signoff_lane,eco2,$(ECO2_STEPS)); \
	  else echo 1 > $(SIGNOFF_LOGS)/eco2.failed; \
		echo "FAILED: the grade's layout (see $(SIGNOFF_LOGS)/grade_layout.log)" >> $(SIGNOFF_LOGS)/eco2.log; fi ) & \
	$(call signoff_lane,lp2,$(LP2_STEPS)) & \
	wait; \
	grep -E '^(PASS|FAIL) release' $(SIGNOFF_LOGS)/grade_layout.log; \
	for lane in eco eco2 lp2; do \
		echo "=== $$lane ($(SIGNOFF_LOGS)/$$lane.log)"; \
		grep -E '^(===|FAILED|SIGNOFF|PASS|FAIL|MISS)' $(SIGNOFF_LOGS)/$$lane.log; \
		lane_failed=$$(cat $(SIGNOFF_LOGS)/$$lane.failed 2>/dev/null || echo 1); \
		failed=$$((failed + lane_failed)); \
	done; \
	echo "make signoff: $$failed steps failed, $$(( ($$(date +%s) - start) / 60 )) minutes"; test $$failed -eq 0

release:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --release --out $(OUT)/release_eco1
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) --release --out $(OUT)/release_1200_eco2
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_THREADS) --release --out $(OUT)/release_1200_lp2_eco3
