# Physical flow targets

FLOW_PROJECT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ftrk/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS)

.PHONY: flow-synth flow-floorplan flow-place flow-grt flow-check flow-clean

# Run the stages
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan: flow-synth
	$(FLOW_MAKE) floorplan

flow-place: flow-floorplan
	$(FLOW_MAKE) place

flow-grt: flow-place
	$(FLOW_MAKE) grt

# Check the placed design against the floorplan
flow-check: flow-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/results
