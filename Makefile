# Cornflower-FTRK build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ftrk.toml
export TMPDIR := /tmp

.PHONY: all pairs cases cases-check model-test bench ci-function early ci signoff views ir-sources own-checks pictures clean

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

include flow/revb.mk
include flow/views.mk

clean:
	rm -rf build/flow build/revb build/views build/signoff

# IR-drop feed points from the grid
ir-sources:
	IR_ODB=$(FLOW_RESULTS)/3_place.odb IR_OUT=signoff/ftrk_ir_sources.toml \
	  openroad -exit -no_splash scripts/gen_ir_sources.tcl

# Project's own checks on the final layouts of both revisions
# Each check runs whatever the others gave, and any failure fails the target.
# OWN_RUN and OWN_RECORD choose the run record's name and place (revb-record).
own-checks:
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -k idle-power-a idle-power-b || status=1; \
	scripts/four_state_sim.sh || status=1; \
	scripts/scan_flush.sh $(VIEWS_A_DIR)/ftrk.v || status=1; \
	scripts/scan_flush.sh $(VIEWS_B_DIR)/ftrk.v || status=1; \
	ODB=$(VIEWS_A_ODB) SDC=constraints/ftrk.sdc SPEF=$(VIEWS_A_DIR)/ftrk_slow.spef \
	  openroad -no_init -exit scripts/clock_tree_report.tcl || status=1; \
	ODB=$(VIEWS_A_ODB) SDC=constraints/ftrk.sdc SPEF=$(VIEWS_A_DIR)/ftrk_typ.spef CORNER=typ \
	  openroad -no_init -exit scripts/clock_tree_report.tcl || status=1; \
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=$(VIEWS_A_ODB) || status=1; \
	$(MAKE) --no-print-directory revb-record REVB_RECORD_ARGS="$(OWN_RECORD_ARGS)" || status=1; \
	exit $$status

# Layout pictures of both revisions and revision A's placement for the README
pictures: placement-pictures
	klayout -b -r scripts/layout_picture.py -rd gds=$(VIEWS_A_GDS) -rd png=runs/layout_a.png
	klayout -b -r scripts/layout_picture.py -rd gds=$(VIEWS_B_GDS) -rd png=runs/layout_b.png

# Cells by unit, macros and the core clock trunk, from the final database
.PHONY: placement-pictures
PICTURES_DIR := build/pic
PLACEMENT_A_PNG ?= runs/placement_a.png
placement-pictures:
	mkdir -p $(PICTURES_DIR)
	ODB=$(VIEWS_A_ODB) TSV=$(PICTURES_DIR)/placement_a.tsv \
	  openroad -no_init -exit -threads 1 scripts/placement_dump.tcl
	klayout -b -r scripts/placement_picture.py -rd tsv=$(PICTURES_DIR)/placement_a.tsv \
	  -rd png=$(PLACEMENT_A_PNG) -rd "title=ftrk revision A placement"

# Every stage to GDS for both revisions, then both sign-offs and the own checks
# Revision A's sign-off runs while revision B is made from A's database.
SIGNOFF_JOBS = 7
# A failed ECO stage fails the target, but sign-off still judges the
# database that it finished.
signoff:
	mkdir -p build/logs
	status=0; \
	$(MAKE) --no-print-directory flow-final || status=1; \
	[ -f $(FLOW_RESULTS)/6_final.odb ] || exit 1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) > build/logs/signoff_a.log 2>&1 & a=$$!; \
	{ $(MAKE) --no-print-directory revb && \
	  signoff run signoff/ftrk_revb.toml -j $(SIGNOFF_JOBS) > build/logs/signoff_b.log 2>&1; } || status=1; \
	wait $$a || status=1; \
	grep -h "^SIGNOFF" build/logs/signoff_a.log build/logs/signoff_b.log; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
