# Revision B targets

# Revision B is made by ECO on the routed revision A, in a work folder of its
# own. A's results are copied there first and then only read, so that the ECO
# and the sign-off's frozen check both start from the same database.
REVB_SOURCE ?= $(FLOW_RESULTS)
REVB_WORK ?= $(FLOW_PROJECT)/build/revb
REVB_START = $(REVB_WORK)/a
REVB_RESULTS = $(REVB_WORK)/results/ihp-sg13g2/ftrk/base
REVB_LOG = $(REVB_WORK)/logs/ihp-sg13g2/ftrk/base/5_4_eco_revb.log
REVB_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(REVB_WORK) \
  NUM_CORES=$(FLOW_THREADS) FTRK_REVISION=B \
  FLOW_PIN_ORDER=$(FLOW_PROJECT)/flow/pin_order_revb.cfg

.PHONY: revb revb-start revb-eco revb-record

# Copy A's final results
revb-start:
	test -f $(REVB_SOURCE)/6_final.odb
	rm -rf $(REVB_START) $(REVB_WORK)/results $(REVB_WORK)/logs $(REVB_WORK)/reports $(REVB_WORK)/objects
	mkdir -p $(REVB_START) $(REVB_RESULTS)
	cp $(addprefix $(REVB_SOURCE)/,6_final.odb 6_final.sdc 6_final.spef 6_final.v 1_2_yosys.v) $(REVB_START)/
	ln -f $(REVB_START)/6_final.odb $(REVB_RESULTS)/revb_start.odb
	ln -f $(REVB_START)/6_final.sdc $(REVB_RESULTS)/revb_start.sdc
	ln -f $(REVB_START)/6_final.spef $(REVB_RESULTS)/revb_start.spef

# Run the ECO, then the flow's finish and GDS
# Finish and GDS are two sub-makes: given as two goals of one, under make
# signoff's -j4 they ran side by side and the GDS found no DEF (run
# closing-6).
define revb_eco
rm -f $(REVB_LOG)
$(REVB_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=5_4_eco_revb
grep -q "^eco_revb: done" $(REVB_LOG) || { rm -f $(REVB_LOG); exit 1; }
$(REVB_MAKE) do-finish
$(REVB_MAKE) do-gds
endef

revb: revb-start
	$(revb_eco)

revb-eco:
	test -f $(REVB_RESULTS)/revb_start.odb
	$(revb_eco)

# Count the disturbance and write the run record
# The record is written under build/ and named after the checkout's commit.
# A record for the repository (OWN_RECORD=runs/eco_revb.rst) is written only
# when OWN_RUN names the run, so that a plain make signoff leaves the
# committed records as they are.
OWN_RECORD ?= build/records/eco_revb.rst
OWN_RUN_DEFAULT = $(shell git -C $(FLOW_PROJECT) describe --always --dirty)
revb-record:
	@case "$(OWN_RECORD)" in build/*) ;; *) if [ -z "$(OWN_RUN)" ]; then \
	  echo "revb-record: set OWN_RUN to the run's name to write $(OWN_RECORD)"; exit 1; fi ;; esac
	cd $(FLOW_PROJECT) && REVB_WORK=$(REVB_WORK) openroad -python -no_splash -exit \
	  scripts/eco_disturbance.py --run "$(or $(OWN_RUN),$(OWN_RUN_DEFAULT))" \
	  --record $(OWN_RECORD) $(REVB_RECORD_ARGS)
