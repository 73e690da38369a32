# Spare island targets

# Check the floorplan check on a placed database without one island
# The copy loses every cell of the island, its flip-flops' chain closed round
# them, and the check must then fail on the island count and on the logic
# cells that the island alone reached.
SPARES_BAD = $(FLOW_WORK)/spares_bad
SPARES_DROP ?= 4_4
.PHONY: spares-bad
spares-bad:
	test -f $(FLOW_RESULTS)/3_place.odb
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=spares_drop \
	  SPARES_DROP=$(SPARES_DROP) SPARES_IN=$(FLOW_RESULTS)/3_place.odb SPARES_OUT=$(SPARES_BAD)/3_place.odb
	if $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_spares_bad CHECK_ODB=$(SPARES_BAD)/3_place.odb \
	    > $(SPARES_BAD)/check.log 2>&1; then \
	  echo "spares-bad: the check passed without island $(SPARES_DROP)"; exit 1; \
	fi
	grep "check_floorplan: FAIL .*missing spare_$(SPARES_DROP)" $(SPARES_BAD)/check.log
	grep "check_floorplan: FAIL .*logic cells .* beyond" $(SPARES_BAD)/check.log
	@echo "spares-bad: the check failed without island $(SPARES_DROP), as it must"
