# Cornflower-FTRK build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ftrk.toml
export TMPDIR := /tmp

.PHONY: all pairs cases cases-check model-test bench ci-function early ci signoff views ir-sources own-checks clean

all: bench

# Generated sources
pairs:
	$(PYTHON) scripts/gen_pairs.py

cases:
	$(PYTHON) tests/gen_cases.py

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench, mutants and coverage through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Generated cases must match their generator
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Constraints and taps on the placed database
early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Test command of the README
ci: model-test cases-check ci-function flow-check early

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff

# Hand-off views from the routed database
VIEWS_DIR := build/views
views:
	mkdir -p $(VIEWS_DIR)
	for corner in slow typ fast; do \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_SDC=constraints/ftrk.sdc openroad -exit -no_splash -threads 4 scripts/write_views.tcl \
	  > $(VIEWS_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/ftrk.gds
	cp constraints/ftrk.sdc $(VIEWS_DIR)/ftrk.sdc

# IR-drop feed points from the grid
ir-sources:
	IR_ODB=$(FLOW_RESULTS)/3_place.odb IR_OUT=signoff/ftrk_ir_sources.toml \
	  openroad -exit -no_splash scripts/gen_ir_sources.tcl

# Project's own checks on the final layout
own-checks: views
	scripts/four_state_sim.sh
	scripts/scan_flush.sh $(VIEWS_DIR)/ftrk.v
	ODB=$(FLOW_RESULTS)/6_final.odb SDC=constraints/ftrk.sdc SPEF=$(VIEWS_DIR)/ftrk_slow.spef \
	  openroad -no_init -exit scripts/clock_tree_report.tcl
	scripts/idle_power.sh $(VIEWS_DIR)/ftrk.v $(VIEWS_DIR)/ftrk_typ.spef
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=$(FLOW_RESULTS)/6_final.odb

# Every stage to GDS, then the sign-off and the project's own checks
signoff: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
