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

# Check the floorplan check on a placed database with one spare flip-flop
# moved off its spare clock gate onto the clock net of the nearest ungated
# register
SPARES_UNGATED = $(FLOW_WORK)/spares_ungated
SPARES_UNGATE ?= spare_4_4_flop_core_0
.PHONY: spares-gate-bad
spares-gate-bad:
	test -f $(FLOW_RESULTS)/3_place.odb
	rm -rf $(SPARES_UNGATED)
	mkdir -p $(SPARES_UNGATED)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=spares_ungate \
	  SPARES_UNGATE=$(SPARES_UNGATE) SPARES_IN=$(FLOW_RESULTS)/3_place.odb SPARES_OUT=$(SPARES_UNGATED)/3_place.odb
	if $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_spares_ungated CHECK_ODB=$(SPARES_UNGATED)/3_place.odb \
	    > $(SPARES_UNGATED)/check.log 2>&1; then \
	  echo "spares-gate-bad: the check passed with $(SPARES_UNGATE) ungated"; exit 1; \
	fi
	grep "check_floorplan: FAIL .*spare clock gate of their own clock.*$(SPARES_UNGATE)" $(SPARES_UNGATED)/check.log
	@echo "spares-gate-bad: the check failed with $(SPARES_UNGATE) on an ungated leaf, as it must"

# Check the floorplan check on a placed database with one island near
# revision B's north record port buffers left with core flip-flops alone
SPARES_ONE_CLOCK_DIR = $(FLOW_WORK)/spares_one_clock
SPARES_ONE_CLOCK ?= 10_8
.PHONY: spares-clock-bad
spares-clock-bad:
	test -f $(FLOW_RESULTS)/3_place.odb
	rm -rf $(SPARES_ONE_CLOCK_DIR)
	mkdir -p $(SPARES_ONE_CLOCK_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=spares_one_clock \
	  SPARES_ONE_CLOCK=$(SPARES_ONE_CLOCK) SPARES_IN=$(FLOW_RESULTS)/3_place.odb \
	  SPARES_OUT=$(SPARES_ONE_CLOCK_DIR)/3_place.odb
	if $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_spares_one_clock CHECK_ODB=$(SPARES_ONE_CLOCK_DIR)/3_place.odb \
	    > $(SPARES_ONE_CLOCK_DIR)/check.log 2>&1; then \
	  echo "spares-clock-bad: the check passed with spare_$(SPARES_ONE_CLOCK) on one clock"; exit 1; \
	fi
	grep "check_floorplan: FAIL .*spare_$(SPARES_ONE_CLOCK) lies [0-9]* um from a unit cell with one clock" \
	  $(SPARES_ONE_CLOCK_DIR)/check.log
	@echo "spares-clock-bad: the check failed with spare_$(SPARES_ONE_CLOCK) on one clock, as it must"

# Report the spare clock branches at the tree step and at global route
.PHONY: spare-branches
spare-branches:
	ODB=$(FLOW_RESULTS)/4_cts.odb SDC=constraints/ftrk.sdc \
	  openroad -no_init -exit scripts/spare_branches.tcl
	ODB=$(FLOW_RESULTS)/5_1_grt.odb SDC=constraints/ftrk.sdc PARASITICS=global_route \
	  openroad -no_init -exit scripts/spare_branches.tcl

# Check the floorplan check on a database after the tree step with one
# spare pin's Metal2 obstruction shifted 2 um off its keep box
SPARES_KEEP_DIR = $(FLOW_WORK)/spares_keep
SPARES_KEEP_ODB ?= $(FLOW_RESULTS)/4_cts.odb
SPARES_SHIFT ?= spare_4_4_flop_core_0/D
.PHONY: spares-keep-bad
spares-keep-bad:
	test -f $(SPARES_KEEP_ODB)
	rm -rf $(SPARES_KEEP_DIR)
	mkdir -p $(SPARES_KEEP_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=spares_shift \
	  SPARES_SHIFT=$(SPARES_SHIFT) SPARES_IN=$(SPARES_KEEP_ODB) SPARES_OUT=$(SPARES_KEEP_DIR)/shifted.odb
	if $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_spares_keep CHECK_ODB=$(SPARES_KEEP_DIR)/shifted.odb \
	    > $(SPARES_KEEP_DIR)/check.log 2>&1; then \
	  echo "spares-keep-bad: the check passed with the obstruction of $(SPARES_SHIFT) shifted"; exit 1; \
	fi
	grep "check_floorplan: FAIL .*kept spare pins .*$(SPARES_SHIFT) on Metal2 (0 at its keep box)" $(SPARES_KEEP_DIR)/check.log
	grep "check_floorplan: FAIL .*obstructions lie on a kept pin's keep box .*1 on none: Metal2" $(SPARES_KEEP_DIR)/check.log
	@echo "spares-keep-bad: the check failed with the obstruction of $(SPARES_SHIFT) shifted, as it must"

# List the kept spare pins under other nets' Metal2 or Metal3 on a routed
# database
SPARE_COVER_ODB ?= $(FLOW_RESULTS)/5_2_route.odb
.PHONY: spare-cover
spare-cover:
	ODB=$(SPARE_COVER_ODB) openroad -no_init -exit -threads 1 scripts/spare_cover.tcl

# Take the tie wiring through three hold and release cycles, each with the
# round-trip check, design_is_routed and an extraction, then write it as DEF
# and read it back with the same shapes
TIE_CYCLES_ODB ?= $(FLOW_RESULTS)/6_final.odb
TIE_CYCLES_NAME ?= $(basename $(notdir $(TIE_CYCLES_ODB)))
TIE_CYCLES_DIR = $(FLOW_WORK)/tie_cycles/$(TIE_CYCLES_NAME)
.PHONY: ties-round-trip ties-round-trip-bad
ties-round-trip:
	test -f $(TIE_CYCLES_ODB)
	rm -rf $(TIE_CYCLES_DIR)
	mkdir -p $(TIE_CYCLES_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/tie_cycles.tcl \
	  RUN_LOG_NAME_STEM=tie_cycles_$(TIE_CYCLES_NAME) \
	  TIE_CYCLES_ODB=$(abspath $(TIE_CYCLES_ODB)) TIE_CYCLES_DIR=$(TIE_CYCLES_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/tie_readback.tcl \
	  RUN_LOG_NAME_STEM=tie_readback_$(TIE_CYCLES_NAME) TIE_CYCLES_DIR=$(TIE_CYCLES_DIR)

# Show the round-trip check failing on one tie net with a Via2 on its Via1
TIE_BREAK_NET ?= spare_4_4_lo
ties-round-trip-bad:
	test -f $(TIE_CYCLES_ODB)
	mkdir -p $(FLOW_WORK)/tie_cycles
	if $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/tie_break.tcl RUN_LOG_NAME_STEM=tie_break \
	    TIE_CYCLES_ODB=$(abspath $(TIE_CYCLES_ODB)) TIE_BREAK_NET=$(TIE_BREAK_NET) \
	    > $(FLOW_WORK)/tie_cycles/break.log 2>&1; then \
	  echo "ties-round-trip-bad: the round-trip check passed a broken wire on $(TIE_BREAK_NET)"; exit 1; \
	fi
	grep "spares: broken wire, tie net $(TIE_BREAK_NET) has a bad wire, piece [0-9]*: a via that cannot be read at (.*) on a path of Metal1" \
	  $(FLOW_WORK)/tie_cycles/break.log
	@echo "ties-round-trip-bad: the round-trip check stopped on $(TIE_BREAK_NET)'s broken wire, as it must"
