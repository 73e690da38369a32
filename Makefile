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
ci: model-test cases-check ci-function races a1-ci flow-check early antenna-cases

include flow/flow.mk
include flow/spares.mk

include flow/revb.mk
include eco/a1.mk
include flow/steppings.mk
include flow/views.mk
include tb/races.mk

clean:
	rm -rf build/flow build/revb build/views build/signoff

# IR-drop feed points from the grid
ir-sources:
	IR_ODB=$(FLOW_RESULTS)/3_place.odb IR_OUT=signoff/ftrk_ir_sources.toml \
	  openroad -exit -no_splash scripts/gen_ir_sources.tcl

# Project's own checks on the final layouts of both revisions and both steppings
# Each revision's checks run beside the others', each check runs whatever the
# others gave, and any failure fails the target. OWN_RUN and OWN_RECORD choose
# the run record's name and place (revb-record).
OWN_REVISIONS = a b a1 b1
.PHONY: $(addprefix own-checks-,$(OWN_REVISIONS))
own-checks:
	$(MAKE) --no-print-directory -k -j4 --output-sync=target $(addprefix own-checks-,$(OWN_REVISIONS))

# Clock tree report and floorplan check of one database
# Arguments: name, database, slow SPEF, 1 for a stepping, the revision's flow
# variables
define own_layout_checks
	ODB=$(2) SDC=constraints/ftrk.sdc SPEF=$(3) \
	  openroad -no_init -exit scripts/clock_tree_report.tcl || status=1; \
	ODB=$(2) SDC=constraints/ftrk.sdc SPEF=$(3) SIGNOFF_MODE=shift \
	  openroad -no_init -exit scripts/clock_tree_report.tcl || status=1; \
	ODB=$(2) SDC=constraints/ftrk.sdc SPEF=$(subst _slow.spef,_typ.spef,$(3)) CORNER=typ \
	  openroad -no_init -exit scripts/clock_tree_report.tcl || status=1; \
	ODB=$(2) SDC=constraints/ftrk.sdc SPEF=$(subst _slow.spef,_typ.spef,$(3)) SIGNOFF_MODE=shift CORNER=typ \
	  openroad -no_init -exit scripts/clock_tree_report.tcl || status=1; \
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final_$(1) CHECK_ODB=$(abspath $(2)) CHECK_STEPPING=$(4) CHECK_FINAL=1 $(5) || status=1;
endef

own-checks-a:
	status=0; \
	$(MAKE) --no-print-directory views-a || status=1; \
	$(MAKE) --no-print-directory idle-power-a || status=1; \
	scripts/four_state_sim.sh || status=1; \
	SCAN_FLUSH_WORK=build/scripts/scan/a scripts/scan_flush.sh $(VIEWS_A_DIR)/ftrk.v || status=1; \
	$(call own_layout_checks,a,$(VIEWS_A_ODB),$(VIEWS_A_DIR)/ftrk_slow.spef) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_cts_a CHECK_ODB=$(abspath $(FLOW_RESULTS))/4_cts.odb || status=1; \
	$(MAKE) --no-print-directory slow-nets || status=1; \
	$(MAKE) --no-print-directory blocks-check-a || status=1; \
	$(MAKE) --no-print-directory ties-round-trip TIE_CYCLES_ODB=$(FLOW_RESULTS)/6_final.odb TIE_CYCLES_NAME=a_final || status=1; \
	$(MAKE) --no-print-directory ties-round-trip-bad TIE_CYCLES_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory diodes-a diodes-bad antenna-a || status=1; \
	exit $$status

REVB_ARGS = FTRK_REVISION=B FLOW_PIN_ORDER=$(FLOW_PROJECT)/flow/pin_order_revb.cfg CHECK_A_ODB=$(abspath $(REVB_START))/6_final.odb
own-checks-b:
	status=0; \
	$(MAKE) --no-print-directory views-b || status=1; \
	$(MAKE) --no-print-directory idle-power-b || status=1; \
	SCAN_FLUSH_WORK=build/scripts/scan/b scripts/scan_flush.sh $(VIEWS_B_DIR)/ftrk.v || status=1; \
	$(call own_layout_checks,b,$(VIEWS_B_ODB),$(VIEWS_B_DIR)/ftrk_slow.spef,,$(REVB_ARGS)) \
	$(MAKE) --no-print-directory slow-nets-b || status=1; \
	$(MAKE) --no-print-directory blocks-check-b || status=1; \
	$(MAKE) --no-print-directory ties-round-trip TIE_CYCLES_ODB=$(REVB_RESULTS)/6_final.odb TIE_CYCLES_NAME=b_final || status=1; \
	$(MAKE) --no-print-directory revb-record REVB_RECORD_ARGS="$(OWN_RECORD_ARGS)" || status=1; \
	$(MAKE) --no-print-directory diodes-b antenna-b || status=1; \
	exit $$status

# A stepping's checks run on the patched sources
# A1 and B1 share the patched RTL, so its four-state simulation runs once.
STEPPING_a1 = A1
STEPPING_b1 = B1
own-checks-a1 own-checks-b1: own-checks-%:
	status=0; \
	$(MAKE) --no-print-directory views-$* || status=1; \
	$(MAKE) --no-print-directory idle-power-$* || status=1; \
	$(if $(filter a1,$*),scripts/four_state_sim.sh $(A1_SRC) || status=1;,\
	  echo "own-checks-$*: the patched RTL's four-state simulation runs in own-checks-a1";) \
	SCAN_FLUSH_WORK=build/scripts/scan/$* scripts/scan_flush.sh $(VIEWS_$(STEPPING_$*)_DIR)/ftrk.v || status=1; \
	$(call own_layout_checks,$*,$(VIEWS_$(STEPPING_$*)_ODB),$(VIEWS_$(STEPPING_$*)_DIR)/ftrk_slow.spef,1,$(STEP_$(STEPPING_$*)_ARGS) $(if $(filter b1,$*),CHECK_A_ODB=$(abspath $(REVB_START))/6_final.odb)) \
	$(MAKE) --no-print-directory $*-report-check || status=1; \
	$(MAKE) --no-print-directory diodes-$* antenna-$* || status=1; \
	exit $$status

# Strict antenna check of each final layout
# signoff does not judge nets across an SRAM's edge with the SRAM's own metal,
# so the kit's antenna deck, counting a driver or diode only from the metal
# that joins it, stands in for that part. antenna-cases must fail its bad
# case and pass its good one.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python3)
ANTENNA_GDS_a = $(FLOW_RESULTS)/6_final.gds
ANTENNA_GDS_b = $(REVB_RESULTS)/6_final.gds
ANTENNA_GDS_a1 = $(A1_RESULTS)/6_final.gds
ANTENNA_GDS_b1 = $(B1_RESULTS)/6_final.gds
ANTENNA_THREADS = 4
.PHONY: antenna-cases $(addprefix antenna-,$(OWN_REVISIONS)) $(addprefix diodes-,$(OWN_REVISIONS)) diodes-bad
$(addprefix antenna-,$(OWN_REVISIONS)): antenna-%:
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py $(ANTENNA_GDS_$*) ftrk build/antenna/$* --threads $(ANTENNA_THREADS)

antenna-cases:
	$(KLAYOUT_PYTHON) scripts/antenna_cases.py build/antenna/cases
	if $(KLAYOUT_PYTHON) scripts/antenna_strict.py build/antenna/cases/antenna_bad.gds antenna_case \
	    build/antenna/cases/bad --threads 2; then \
	  echo "antenna-cases: the bad case passed"; exit 1; \
	fi
	grep -q "^fails  gate at .* on Metal1$$" build/antenna/cases/bad/antenna.txt
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py build/antenna/cases/antenna_good.gds antenna_case \
	  build/antenna/cases/good --threads 2
	@echo "antenna-cases: the bad case failed and the good one passed"

# Every live SRAM input and every input that an SRAM drives has a diode
# diodes-bad runs the check on the tree step's database, which has none.
$(addprefix diodes-,$(OWN_REVISIONS)): diodes-%:
	DIODES_ODB=$(ANTENNA_GDS_$*:.gds=.odb) openroad -no_init -exit scripts/macro_diodes_check.tcl

diodes-bad:
	if DIODES_ODB=$(FLOW_RESULTS)/4_cts.odb openroad -no_init -exit scripts/macro_diodes_check.tcl \
	    > build/logs/diodes_bad.log 2>&1; then \
	  echo "diodes-bad: the check passed a database without diodes"; exit 1; \
	fi
	grep "pins without a diode in reach" build/logs/diodes_bad.log
	@echo "diodes-bad: the check stopped on the tree step's database, as it must"

# Layout pictures of both revisions and revision A's placement for the README
pictures: placement-pictures
	klayout -b -r scripts/layout_picture.py -rd gds=$(VIEWS_A_GDS) -rd png=runs/layout_a.png
	klayout -b -r scripts/layout_picture.py -rd gds=$(VIEWS_B_GDS) -rd png=runs/layout_b.png

# One spare island of revision A with its kept-pin obstructions and the
# wiring on Metal1 to Metal3
ISLAND ?= spare_10_8
ISLAND_PNG ?= runs/island_a.png
.PHONY: island-picture
island-picture:
	mkdir -p $(PICTURES_DIR)
	ODB=$(VIEWS_A_ODB) TSV=$(PICTURES_DIR)/placement_a.tsv \
	  openroad -no_init -exit -threads 1 scripts/placement_dump.tcl
	klayout -b -r scripts/island_picture.py -rd gds=$(VIEWS_A_GDS) -rd tsv=$(PICTURES_DIR)/placement_a.tsv \
	  -rd prefix=$(ISLAND) -rd png=$(ISLAND_PNG)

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

# Every stage to GDS for both revisions and both steppings, then the four
# sign-offs and the own checks
# Each sign-off starts as soon as its database is written: A's beside the
# making of B and A1, B1's once B is made. The patched RTL is synthesized
# beside revision A's flow. A failed ECO stage fails the target, but sign-off
# still judges the database that it finished.
SIGNOFF_JOBS = 5
.PHONY: signoff-all signoff-a signoff-b signoff-a1 signoff-b1 b1-after-revb
signoff:
	mkdir -p build/logs
	status=0; \
	$(MAKE) --no-print-directory a1-synth > build/logs/a1_synth.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory flow-final || status=1; \
	wait $$synth || { echo "signoff: patched synthesis failed, see build/logs/a1_synth.log"; status=1; }; \
	[ -f $(FLOW_RESULTS)/6_final.odb ] || exit 1; \
	$(MAKE) --no-print-directory -k -j4 signoff-all || status=1; \
	for level in a b a1 b1; do \
	  if [ -f build/logs/signoff_$$level.log ]; then \
	    echo "signoff: $$level: $$(grep -h "^SIGNOFF" build/logs/signoff_$$level.log || echo "no verdict in build/logs/signoff_$$level.log")"; \
	  else \
	    echo "signoff: $$level: FAILED, its database was not built, so it was not signed off"; \
	  fi; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-all: signoff-a signoff-b signoff-a1 signoff-b1

# Sign-off of one configuration into its log
# A verdict other than SIGNOFF PASS fails the step.
define signoff_step
	signoff run $(1) -j $(SIGNOFF_JOBS) > build/logs/$(2).log 2>&1; \
	grep -q "^SIGNOFF PASS" build/logs/$(2).log
endef

signoff-a:
	$(call signoff_step,$(SIGNOFF_CONFIG),signoff_a)

signoff-b: revb
	$(call signoff_step,signoff/ftrk_revb.toml,signoff_b)

signoff-a1: a1
	$(call signoff_step,signoff/ftrk_a1.toml,signoff_a1)

b1-after-revb: revb
	$(MAKE) --no-print-directory b1

signoff-b1: b1-after-revb
	$(call signoff_step,signoff/ftrk_b1.toml,signoff_b1)
