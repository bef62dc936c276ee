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
	@echo "make signoff    the block and then its ECO: flow to GDS, views, a full sign-off run, own checks and the drop"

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

# CI: every step runs, and the last line counts them
CI_STEPS := testbench eco-bench place early check-floorplan check-pin-order check-equivalence check-cases-ci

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
GRADE_RUN ?= g1200
GRADE_DIR := build/grade_1200
GRADE_SRC := $(GRADE_DIR)/src
GRADE_SETTINGS = GRADE=1200 RUN=$(GRADE_RUN) DESIGN_JSON=$(GRADE_SRC)/design.json CONSTRAINTS=constraints/grade_1200 \
	FINAL_DIR=$(CURDIR)/$(GRADE_DIR)/final VIEWS_DIR=$(CURDIR)/$(GRADE_DIR)/views
GRADE_CHECK_SETTINGS = $(GRADE_SETTINGS) CHECKS=$(GRADE_DIR)/checks SOURCE_DIR=$(GRADE_SRC) \
	SYNTH_STAGES=build/flow/$(GRADE_RUN)/synth/stages FINAL_DEF=$(GRADE_DIR)/final/final.def \
	STACK_GDS=$(GRADE_DIR)/final/final.gds FINAL_SPEF=$(GRADE_DIR)/views/$(notdir $(FINAL_SPEF))

.PHONY: grade-source grade-bench grade-place grade-early grade grade-views grade-checks grade-ir

grade-source:
	python3 scripts/eco_source.py --out $(GRADE_SRC) --clock-period-ns 0.833 \
		--flow-sdc constraints/grade_1200/func.sdc $(ECO_PATCHES)

grade-bench: grade-source
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/grade_bench

grade-place: grade-source
	$(MAKE) --no-print-directory place $(GRADE_SETTINGS)

grade-early: grade-place
	$(MAKE) --no-print-directory early $(GRADE_SETTINGS) CONFIG=$(GRADE_CONFIG) OUT=$(OUT)/grade

grade: grade-source
	$(MAKE) --no-print-directory gds $(GRADE_SETTINGS)

grade-views: grade
	$(MAKE) --no-print-directory views $(GRADE_SETTINGS)

grade-checks: grade-source
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_SETTINGS)

grade-ir: grade
	$(MAKE) --no-print-directory ir $(GRADE_SETTINGS) IR_SOURCE_DIR=$(GRADE_SRC) IR_PERIOD_NS=0.833 \
		RAM_MW=$(if $(filter liberty,$(RAM_MW)),liberty,1.64)

# Whole flow to GDS and the hand-off views, then sign-off and the project's own checks: the
# block's configuration first, then the ECO's on the block's routed layout. Every step runs, and
# the target fails if any failed.
SIGNOFF_STEPS = "$(MAKE) --no-print-directory gds views" \
	"$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --out $(OUT)/shimmy_ilv" \
	"$(MAKE) --no-print-directory checks" \
	"$(MAKE) --no-print-directory ir" \
	"$(MAKE) --no-print-directory ir RAM_MW=liberty" \
	"$(MAKE) --no-print-directory eco eco-views" \
	"$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out $(OUT)/shimmy_ilv_eco1" \
	"$(MAKE) --no-print-directory eco-checks" \
	"$(MAKE) --no-print-directory eco-ir" \
	"$(MAKE) --no-print-directory eco-ir RAM_MW=liberty"

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if ! eval "$$step"; then failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; echo "make signoff: $$failed steps failed"; test $$failed -eq 0

release:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --release --out $(OUT)/release
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --release --out $(OUT)/release_eco1
