# Physical flow targets

FLOW_PROJECT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ftrk/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-check flow-clean

# Run the stages
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan: flow-synth
	$(FLOW_MAKE) floorplan

flow-place: flow-floorplan
	$(FLOW_MAKE) place

flow-cts: flow-place
	$(FLOW_MAKE) cts

flow-grt: flow-cts
	$(FLOW_MAKE) grt

flow-route: flow-grt
	$(FLOW_MAKE) route

# The ECO stage runs once on each new routed database, before finishing.
ECO_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/ftrk/base/5_4_eco.log
flow-final: flow-route
	if [ ! -f $(ECO_LOG) ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(ECO_LOG) ]; then \
	  $(MAKE) -f $(FLOW_PROJECT)/flow/flow.mk flow-eco || exit 1; \
	fi
	$(FLOW_MAKE) finish

# Restart one stage from the database that the stage before it saved
# These skip the dependency check, so that an edited SDC or RTL does not start
# synthesis again.
.PHONY: redo-place redo-cts redo-grt redo-route redo-final
redo-place:
	$(FLOW_MAKE) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

redo-cts:
	$(FLOW_MAKE) do-cts

redo-grt:
	$(FLOW_MAKE) do-5_1_grt

redo-route:
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

redo-final:
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

# Timing and electrical ECO on the routed database, then finish and GDS again
# flow/eco.tcl reads 5_3_fillcell.odb and writes 5_route.odb, so it can run
# again from the same routed input.
.PHONY: flow-eco
# When the electrical report fails, the stage still finishes the database it
# wrote, so that sign-off can judge it, and then fails.
# Later rounds, each from an extraction of its own, repair what the round
# before left. One runs when the last round's report failed or its own
# extraction reads a setup slack under ECO_SETUP_GOAL, up to ECO_ROUNDS in
# all, and the last round's report then decides. Run dev-7's first round
# ended at -0.026 ns with a passing electrical report, and its second at
# +0.004 ns. The goal keeps room for revision B, whose ECO may not touch
# A's logic: in closing-7 B read the same path 11.5 ps worse than A's
# +0.009 ns.
ECO_ROUNDS ?= 3
ECO_SETUP_GOAL ?= 0.03
ECO_LOG_DIR = $(FLOW_WORK)/logs/ihp-sg13g2/ftrk/base
# A base left under the goal after the last round is written to
# ECO_GOAL_FILE and the log, and the flow goes on to finish it.
ECO_GOAL_FILE = $(ECO_LOG_DIR)/5_4_eco_goal.txt
flow-eco:
	rm -f $(ECO_LOG) $(ECO_LOG_DIR)/5_4_eco_[0-9].log $(ECO_GOAL_FILE)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_PHASE=extract
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || true
	grep -q "^eco: written" $(ECO_LOG) || { rm -f $(ECO_LOG); exit 1; }
	last=$(ECO_LOG); round=1; \
	while :; do \
	  setup=$$(sed -n "/^eco: after round $$round, extracted/,\$$p" $$last | awk '/^worst slack max/ {print $$4}' | tail -1); \
	  echo "flow-eco: setup slack after round $$round: $${setup:-missing}"; \
	  if grep -q "^eco: done" $$last && [ -n "$$setup" ] && awk "BEGIN {exit !($$setup >= $(ECO_SETUP_GOAL))}"; then break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    if [ -z "$$setup" ] || awk "BEGIN {exit !($$setup < $(ECO_SETUP_GOAL))}"; then \
	      echo "flow-eco: UNDER GOAL: setup slack $${setup:-missing} ns after the last round ($$round) is under ECO_SETUP_GOAL $(ECO_SETUP_GOAL) ns" \
	        | tee $(ECO_GOAL_FILE); \
	    fi; \
	    break; \
	  fi; \
	  round=$$((round + 1)); last=$(ECO_LOG_DIR)/5_4_eco_$$round.log; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_extract \
	    ECO_PHASE=extract ECO_ROUND=$$round || { rm -f $(ECO_LOG); exit 1; }; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round ECO_ROUND=$$round; \
	  grep -q "^eco: written" $$last || { rm -f $(ECO_LOG); exit 1; }; \
	done; \
	$(FLOW_MAKE) do-finish || { rm -f $(ECO_LOG); exit 1; }; \
	$(FLOW_MAKE) do-gds || { rm -f $(ECO_LOG); exit 1; }; \
	grep -q "^eco: done" $$last || { echo "flow-eco: the electrical report failed"; rm -f $(ECO_LOG); exit 1; }

# Check the placed design against the floorplan
flow-check: flow-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/results

# Global-route estimates against the ECO start's extraction
# Needs 5_1_grt.odb, 5_3_fillcell.odb and the ECO start's SPEF files, which
# the ECO stage keeps. CORR_RUN names the run in the report.
CORR_DIR = $(FLOW_PROJECT)/build/corr
CORR_RUN ?= this build
.PHONY: rc-correlation
rc-correlation:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/rc_correlation.tcl \
	  RUN_LOG_NAME_STEM=corr_estimate PHASE=estimate CORR_OUT=$(CORR_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/rc_correlation.tcl \
	  RUN_LOG_NAME_STEM=corr_extract PHASE=extract CORR_OUT=$(CORR_DIR)
	python3 $(FLOW_PROJECT)/scripts/rc_correlation.py --out $(CORR_DIR) --results $(FLOW_RESULTS) \
	  --run "$(CORR_RUN)" --report $(CORR_DIR)/report.rst

# Worst setup paths at global route with the buffers on them
.PHONY: worst-paths
worst-paths:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
	  PATHS_ODB=5_1_grt.odb PATHS_SDC=5_1_grt.sdc

# Data nets over 0.75 ns at the slow corner on sign-off's extraction, with
# the stage whose database first holds each driver
# The check fails on any such net. Revision B's drivers are traced through
# A's stages and B's own ECO.
SLOW_NETS_ODB ?= $(FLOW_RESULTS)/6_final.odb
SLOW_NETS_SPEF ?= build/signoff/ftrk/parasitics/slow_1p08V_125C.spef
SLOW_NETS_OUT ?= build/records/slow_nets_a.tsv
SLOW_NETS_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_4_eco_1 5_4_eco_2 5_4_eco_3
SLOW_NETS_MORE ?=
.PHONY: slow-nets slow-nets-b
slow-nets:
	mkdir -p $(dir $(SLOW_NETS_OUT))
	ODB=$(SLOW_NETS_ODB) SDC=$(FLOW_PROJECT)/constraints/ftrk.sdc SPEF=$(SLOW_NETS_SPEF) \
	  OUT=$(SLOW_NETS_OUT) STAGES="$(foreach stage,$(SLOW_NETS_STAGES),$(if $(wildcard $(FLOW_RESULTS)/$(stage).odb),$(stage)=$(FLOW_RESULTS)/$(stage).odb)) $(SLOW_NETS_MORE)" \
	  openroad -no_init -exit -threads 2 $(FLOW_PROJECT)/scripts/slow_nets.tcl

slow-nets-b:
	$(MAKE) --no-print-directory slow-nets SLOW_NETS_ODB=$(REVB_RESULTS)/6_final.odb \
	  SLOW_NETS_SPEF=build/signoff/ftrk_revb/parasitics/slow_1p08V_125C.spef SLOW_NETS_OUT=build/records/slow_nets_b.tsv \
	  SLOW_NETS_MORE="$(if $(wildcard $(FLOW_RESULTS)/6_final.odb),revision_a=$(FLOW_RESULTS)/6_final.odb)"

# Write the tie wiring of the routed database again, then finish and GDS
# For a database whose ECO released its ties with the release before the
# merged-geometry form (flow/ties_rewrite.tcl). A new build needs no such
# stage, because every release since writes that form.
.PHONY: flow-ties-rewrite
flow-ties-rewrite:
	test -f $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/ties_rewrite.tcl RUN_LOG_NAME_STEM=5_5_ties_rewrite
	grep -q "^ties rewrite: written" $(FLOW_WORK)/logs/ihp-sg13g2/ftrk/base/5_5_ties_rewrite.log
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
