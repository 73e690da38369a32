# Steppings A1 and B1: metal-only ECO on the spare cells

# Each stepping copies its revision's final results to START, maps the patch
# onto the spare types with scripts/eco_map.py, applies the plan with
# flow/eco_metal.tcl in the work folder FLOW, and finishes there with the
# flow's own report and GDS steps. The work folders can be moved, for
# example to a cache disk, with STEP_A1_WORK and STEP_B1_WORK.
STEP_THREADS ?= 4
STEP_A1_WORK ?= $(FLOW_PROJECT)/build/a1
STEP_B1_WORK ?= $(FLOW_PROJECT)/build/b1
STEP_A1_SOURCE ?= $(FLOW_RESULTS)
STEP_B1_SOURCE ?= $(REVB_RESULTS)
STEP_A1_ARGS =
STEP_B1_ARGS = FTRK_REVISION=B FLOW_PIN_ORDER=$(FLOW_PROJECT)/flow/pin_order_revb.cfg

# The patched synthesis netlist comes from eco/a1.mk's a1-synth. STEP_SYNTH
# may be emptied to map against a netlist that already exists.
STEP_SYNTH ?= a1-synth
STEP_PATCHED ?= $(A1_NETLIST)

.PHONY: a1 a1-start a1-map a1-before a1-eco a1-precheck-stop a1-timing-stop a1-short-stop a1-gate-check \
  b1 b1-start b1-map b1-before b1-eco b1-precheck-stop b1-timing-stop b1-short-stop b1-gate-check

# Give the targets of one stepping
# $(1) is the lower-case name and $(2) the upper-case one.
define stepping
$(2)_WORK = $$(abspath $$(STEP_$(2)_WORK))
$(2)_START = $$($(2)_WORK)/start
$(2)_MAP = $$($(2)_WORK)/map
$(2)_RESULTS = $$($(2)_WORK)/flow/results/ihp-sg13g2/ftrk/base
$(2)_LOGS = $$($(2)_WORK)/flow/logs/ihp-sg13g2/ftrk/base
$(2)_REPORTS = $$($(2)_WORK)/flow/reports/ihp-sg13g2/ftrk/base
$(2)_MAKE = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$$($(2)_WORK)/flow \
  NUM_CORES=$$(STEP_THREADS) $$(STEP_$(2)_ARGS)
$(2)_RUN = $$($(2)_MAKE) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/eco_metal.tcl \
  ECO_METAL_PINS=$$($(2)_RESULTS)/eco_metal_pins.txt

# Copy the final results
# Only the ECO's own files are removed from the work folder, since the
# patched synthesis may share it.
$(1)-start:
	test -f $$(STEP_$(2)_SOURCE)/6_final.odb
	rm -rf $$($(2)_START) $$($(2)_MAP) $$($(2)_RESULTS)/eco_metal_scratch $$($(2)_RESULTS)/eco_metal_check
	rm -f $$($(2)_RESULTS)/6_* $$($(2)_RESULTS)/eco_metal_* $$($(2)_LOGS)/6_* $$($(2)_REPORTS)/eco_metal*
	mkdir -p $$($(2)_START) $$($(2)_RESULTS)
	cp $$(addprefix $$(STEP_$(2)_SOURCE)/,6_final.odb 6_final.sdc 6_final.v 6_final.spef) $$($(2)_START)/
	ln -f $$($(2)_START)/6_final.odb $$($(2)_RESULTS)/eco_metal_start.odb
	ln -f $$($(2)_START)/6_final.sdc $$($(2)_RESULTS)/eco_metal_start.sdc

# Map the patch onto the spare types
$(1)-map: $$(STEP_SYNTH)
	test -s "$$(STEP_PATCHED)"
	test -f $$($(2)_START)/6_final.v
	mkdir -p $$($(2)_MAP)
	python3 $$(FLOW_PROJECT)/scripts/eco_map.py --base $$($(2)_START)/6_final.v \
	  --patched $$(STEP_PATCHED) --plan $$($(2)_MAP)/plan.json --work $$($(2)_MAP)/work

# Extract the start
# The ECO times its spare choice on this extraction, and the report's
# timing before the ECO reads it too.
$(1)-before:
	test -f $$($(2)_RESULTS)/eco_metal_start.odb
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_0_eco_metal_before_extract ECO_METAL_PHASE=extract \
	  ECO_METAL_LABEL=before ECO_METAL_ODB=eco_metal_start.odb ECO_METAL_SDC=eco_metal_start.sdc
	grep -q "^eco_metal: extraction done" $$($(2)_LOGS)/6_0_eco_metal_before_extract.log

# Apply the plan, finish, and time the start and the result
# Each timing session reads the SPEFs that a session of its own extracted.
$(2)_TIMED = ECO_METAL_TIMED=1 ECO_METAL_SDC=$$($(2)_START)/6_final.sdc \
  ECO_METAL_SPEF=$$($(2)_RESULTS)/eco_metal_before
$(1)-eco:
	test -f $$($(2)_MAP)/plan.json
	rm -f $$($(2)_RESULTS)/6_* $$($(2)_LOGS)/6_*
	$$(MAKE) --no-print-directory $(1)-before
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_0_eco_metal ECO_METAL_PHASE=eco $$($(2)_TIMED) \
	  ECO_METAL_ODB=$$($(2)_START)/6_final.odb ECO_METAL_PLAN=$$($(2)_MAP)/plan.json
	grep -q "^eco_metal: done" $$($(2)_LOGS)/6_0_eco_metal.log
	cp $$($(2)_START)/6_final.sdc $$($(2)_RESULTS)/6_1_fill.sdc
	cp $$($(2)_START)/6_final.sdc $$($(2)_RESULTS)/6_final.sdc
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_0_eco_metal_before ECO_METAL_PHASE=timing \
	  ECO_METAL_LABEL=before ECO_METAL_ODB=eco_metal_start.odb ECO_METAL_SDC=eco_metal_start.sdc
	grep -q "^eco_metal: timing done" $$($(2)_LOGS)/6_0_eco_metal_before.log
	$$($(2)_MAKE) do-6_report
	$$($(2)_MAKE) do-gds
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_9_eco_metal_after_extract ECO_METAL_PHASE=extract \
	  ECO_METAL_LABEL=after ECO_METAL_ODB=6_final.odb ECO_METAL_SDC=6_final.sdc
	grep -q "^eco_metal: extraction done" $$($(2)_LOGS)/6_9_eco_metal_after_extract.log
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_9_eco_metal_after ECO_METAL_PHASE=timing \
	  ECO_METAL_LABEL=after ECO_METAL_ODB=6_final.odb ECO_METAL_SDC=6_final.sdc
	grep -q "^eco_metal: timing done" $$($(2)_LOGS)/6_9_eco_metal_after.log
	@echo "$(1): report $$($(2)_REPORTS)/eco_metal.rpt"

# The map and the ECO run one after the other: under make signoff's -j4 the
# two goals of one sub-make ran side by side, and the ECO found no plan
# (run closing-6).
$(1): $(1)-start
	$$(MAKE) --no-print-directory $(1)-map
	$$(MAKE) --no-print-directory $(1)-eco

# Show the held-layer precheck stopping
# A register D pin whose stub climbs to Metal4 or above is found in the start
# and added to the plan as one more rewire. The target passes only when the
# precheck stops on it before any edit.
$(1)-precheck-stop:
	test -f $$($(2)_MAP)/plan.json
	rm -f $$($(2)_LOGS)/6_0_eco_metal_stop.log
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_0_eco_metal_stop ECO_METAL_PHASE=eco \
	  ECO_METAL_ODB=$$($(2)_START)/6_final.odb ECO_METAL_PLAN=$$($(2)_MAP)/plan.json \
	  ECO_METAL_BAD_PIN=auto ECO_METAL_PRECHECK_ONLY=1 || true
	grep "^eco_metal: bad input" $$($(2)_LOGS)/6_0_eco_metal_stop.log
	grep "^eco_metal: STOP: net" $$($(2)_LOGS)/6_0_eco_metal_stop.log
	grep -q "^eco_metal: stopped before any edit" $$($(2)_LOGS)/6_0_eco_metal_stop.log
	@echo "$(1)-precheck-stop: the precheck stopped on the bad input"

# Show the timing before routing stopping
# The spares are chosen by distance alone, as closing-6's ECO chose them, and
# the target passes only when the timing before routing stops the ECO with
# nothing written.
$(1)-timing-stop:
	test -f $$($(2)_MAP)/plan.json
	test -f $$($(2)_RESULTS)/eco_metal_before_slow.spef || $$(MAKE) --no-print-directory $(1)-before
	rm -f $$($(2)_LOGS)/6_0_eco_metal_timing_stop.log
	$$($(2)_RUN) RUN_LOG_NAME_STEM=6_0_eco_metal_timing_stop ECO_METAL_PHASE=eco $$($(2)_TIMED) \
	  ECO_METAL_OPTIONS=1 ECO_METAL_PRECHECK_ONLY=1 \
	  ECO_METAL_ODB=$$($(2)_START)/6_final.odb ECO_METAL_PLAN=$$($(2)_MAP)/plan.json || true
	grep "^eco_metal: STOP: timing before routing" $$($(2)_LOGS)/6_0_eco_metal_timing_stop.log
	grep -q "^eco_metal: stopped before routing, nothing written" $$($(2)_LOGS)/6_0_eco_metal_timing_stop.log
	@echo "$(1)-timing-stop: the timing before routing stopped the distance choice"

# Show the ECO stopping on a short in its windows
# A copy of the start gets a Metal2 patch of an untouched net over the first
# rewired register pin. The ECO runs whole on the copy in a folder of its
# own, and the target passes only when it stops with the short reported and
# no database written.
$(2)_SHORT = $$($(2)_WORK)/short_stop
$(2)_SHORT_MAKE = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$$($(2)_SHORT)/flow \
  NUM_CORES=$$(STEP_THREADS) $$(STEP_$(2)_ARGS)
$(2)_SHORT_RESULTS = $$($(2)_SHORT)/flow/results/ihp-sg13g2/ftrk/base
$(2)_SHORT_LOGS = $$($(2)_SHORT)/flow/logs/ihp-sg13g2/ftrk/base
$(1)-short-stop:
	test -f $$($(2)_MAP)/plan.json
	rm -rf $$($(2)_SHORT)
	mkdir -p $$($(2)_SHORT_RESULTS)
	$$($(2)_SHORT_MAKE) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/eco_metal_plant.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_plant \
	  ECO_METAL_ODB=$$($(2)_START)/6_final.odb ECO_METAL_PLAN=$$($(2)_MAP)/plan.json \
	  ECO_METAL_PLANTED=$$($(2)_SHORT)/planted.odb
	grep "^eco_metal plant: " $$($(2)_SHORT_LOGS)/6_0_eco_metal_plant.log
	$$($(2)_SHORT_MAKE) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_short \
	  ECO_METAL_PINS=$$($(2)_SHORT_RESULTS)/eco_metal_pins.txt ECO_METAL_PHASE=eco \
	  ECO_METAL_ODB=$$($(2)_SHORT)/planted.odb ECO_METAL_PLAN=$$($(2)_MAP)/plan.json || true
	grep "^eco_metal: FAIL: " $$($(2)_SHORT_LOGS)/6_0_eco_metal_short.log
	grep -q "problems, database not written" $$($(2)_SHORT_LOGS)/6_0_eco_metal_short.log
	test ! -e $$($(2)_SHORT_RESULTS)/6_1_fill.odb
	@echo "$(1)-short-stop: the ECO stopped on the planted short and wrote no database"

# Show the ECO opening spare clock gates
# A copy of the start gets a spare clock gate for each island and clock (see
# flow/eco_metal_gates.tcl), and the precheck runs on it. The target passes
# when every flop in use hangs on a spare gate and each such gate moves from
# its tie-low's net to its tie-high's.
$(2)_GATES = $$($(2)_WORK)/gate_check
$(2)_GATES_MAKE = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$$($(2)_GATES)/flow \
  NUM_CORES=$$(STEP_THREADS) $$(STEP_$(2)_ARGS)
$(2)_GATES_LOGS = $$($(2)_GATES)/flow/logs/ihp-sg13g2/ftrk/base
$(1)-gate-check:
	test -f $$($(2)_MAP)/plan.json
	rm -rf $$($(2)_GATES)
	mkdir -p $$($(2)_GATES)/flow/results/ihp-sg13g2/ftrk/base
	$$($(2)_GATES_MAKE) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/eco_metal_gates.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_gates \
	  ECO_METAL_ODB=$$($(2)_START)/6_final.odb ECO_METAL_GATED=$$($(2)_GATES)/gated.odb
	$$($(2)_GATES_MAKE) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_gated \
	  ECO_METAL_PINS=$$($(2)_GATES)/eco_metal_pins.txt ECO_METAL_PHASE=eco ECO_METAL_PRECHECK_ONLY=1 \
	  ECO_METAL_ODB=$$($(2)_GATES)/gated.odb ECO_METAL_PLAN=$$($(2)_MAP)/plan.json
	log=$$($(2)_GATES_LOGS)/6_0_eco_metal_gated.log; \
	flops=$$$$(grep -c "^eco_metal: reg:" $$$$log); \
	hung=$$$$(grep -c "^eco_metal: spare_.* hangs on spare_clkgate_" $$$$log); \
	opened=$$$$(grep -c "^eco_metal: spare_.* opens spare_clkgate_.*, GATE from .*_gate to .*_high" $$$$log); \
	echo "$(1)-gate-check: $$$$flops flops in use, $$$$hung on spare gates, $$$$opened gates opened"; \
	test "$$$$flops" -gt 0 && test "$$$$hung" -eq "$$$$flops" && test "$$$$opened" -gt 0
	grep -q "^eco_metal: precheck only, nothing written" $$($(2)_GATES_LOGS)/6_0_eco_metal_gated.log
	@echo "$(1)-gate-check: every flop in use opened its spare clock gate"
endef

$(eval $(call stepping,a1,A1))
$(eval $(call stepping,b1,B1))

# Check a stepping's report and its ECO log
# $(1) is the report and $(2) the log folder. Every item prints, and a line
# that is missing counts as a failure.
STEP_HELD_LAYERS = Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2
define report_check
status=0; \
test -s $(1) || { echo "report-check: FAIL: no report $(1)"; exit 1; }; \
for layer in $(STEP_HELD_LAYERS); do \
  counts=$$(awk -v layer=$$layer '$$1 == layer && $$4 == "held" {print $$2, $$3}' $(1)); \
  if [ "$$counts" = "0 0" ]; then echo "report-check: $$layer unchanged"; \
  else echo "report-check: FAIL: $$layer added and removed: $${counts:-no line}"; status=1; fi; \
done; \
for item in "Cells changed" "Special wiring changed" "Open nets" "Shorts" "Router violations" "Rule check markers" \
  "Antenna violations" "Obstructions changed beyond the connected pins"; do \
  count=$$(awk -v item="$$item:" 'index($$0, item) == 1 {print $$NF}' $(1)); \
  if [ "$$count" = "0" ]; then echo "report-check: $$item: 0"; \
  else echo "report-check: FAIL: $$item: $${count:-no line}"; status=1; fi; \
done; \
for corner in slow fast; do \
  for check in setup hold; do \
    slack=$$(awk -v corner=$$corner -v check=$$check '$$1 == corner && $$2 == check && NF == 8 {print $$4}' $(1)); \
    if [ -n "$$slack" ] && awk -v slack=$$slack 'BEGIN {exit !(slack >= 0)}'; then \
      echo "report-check: $$corner $$check slack after $$slack ns"; \
    else echo "report-check: FAIL: $$corner $$check slack after $${slack:-missing}"; status=1; fi; \
  done; \
done; \
for pattern in "^eco_metal: done" "no open and no short" "timing before routing meets every limit"; do \
  if grep -q "$$pattern" $(2)/6_0_eco_metal.log 2>/dev/null; then echo "report-check: log has \"$$pattern\""; \
  else echo "report-check: FAIL: $(2)/6_0_eco_metal.log lacks \"$$pattern\""; status=1; fi; \
done; \
exit $$status
endef

.PHONY: a1-report-check b1-report-check steppings-report-bad
a1-report-check:
	@$(call report_check,$(A1_REPORTS)/eco_metal.rpt,$(A1_LOGS))

b1-report-check:
	@$(call report_check,$(B1_REPORTS)/eco_metal.rpt,$(B1_LOGS))

# Show the check failing on a report with Metal4 changed
STEP_BAD_REPORT = $(A1_WORK)/report_bad/eco_metal.rpt
steppings-report-bad:
	test -s $(A1_REPORTS)/eco_metal.rpt
	mkdir -p $(dir $(STEP_BAD_REPORT))
	awk '$$1 == "Metal4" && $$4 == "held" {$$2 = 1} {print}' $(A1_REPORTS)/eco_metal.rpt > $(STEP_BAD_REPORT)
	! cmp -s $(A1_REPORTS)/eco_metal.rpt $(STEP_BAD_REPORT)
	@if ($(call report_check,$(STEP_BAD_REPORT),$(A1_LOGS))); then \
	  echo "steppings-report-bad: FAIL: the check passed a report with Metal4 changed"; exit 1; \
	fi
	@echo "steppings-report-bad: the check failed on the bad report, as it must"

# Check that every free spare of a base is clear of other nets' wiring
# The ECO runs alone on the base, without a plan, and stops after its block
# report (eco_metal_blocks.txt in the check's reports folder). It fails when
# a kept pin of a free spare cell lies under another net's Metal2, or under
# Metal3 that leaves no point of the pin clear. The keep obstructions of the
# spares' own pins are no block.
BLOCKS_WORK = $(FLOW_PROJECT)/build/blocks
define blocks_check
	rm -rf $(BLOCKS_WORK)/$(1)
	mkdir -p $(BLOCKS_WORK)/$(1)/flow/results/ihp-sg13g2/ftrk/base
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	  WORK_HOME=$(BLOCKS_WORK)/$(1)/flow NUM_CORES=$(STEP_THREADS) $(3) \
	  run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_blocks \
	  ECO_METAL_PINS=$(BLOCKS_WORK)/$(1)/eco_metal_pins.txt ECO_METAL_PHASE=eco ECO_METAL_PRECHECK_ONLY=1 \
	  ECO_METAL_BLOCK_CHECK=1 ECO_METAL_ODB=$(abspath $(2))
endef

.PHONY: blocks-check-a blocks-check-b blocks-check-bad
blocks-check-a:
	test -f $(FLOW_RESULTS)/6_final.odb
	$(call blocks_check,a,$(FLOW_RESULTS)/6_final.odb,)
	@echo "blocks-check-a: every free spare of revision A is clear of other nets' wiring"

blocks-check-b:
	test -f $(REVB_RESULTS)/6_final.odb
	$(call blocks_check,b,$(REVB_RESULTS)/6_final.odb,$(STEP_B1_ARGS))
	@echo "blocks-check-b: every free spare of revision B is clear of other nets' wiring"

# Show the block check failing on a wire across a spare pin
# A copy of revision A gets a Metal2 patch of a nearby net that no spare
# uses over one kept pin, and the check must then fail on that pin's cell
# and name the net.
BLOCKS_BAD = $(BLOCKS_WORK)/bad_input
BLOCKS_BAD_PIN ?= spare_4_4_nand2_1/A
blocks-check-bad:
	test -f $(FLOW_RESULTS)/6_final.odb
	rm -rf $(BLOCKS_BAD)
	mkdir -p $(BLOCKS_BAD)/flow/results/ihp-sg13g2/ftrk/base
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	  WORK_HOME=$(BLOCKS_BAD)/flow NUM_CORES=$(STEP_THREADS) \
	  run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_metal_plant.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_plant \
	  ECO_METAL_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_METAL_PLANT_PIN=$(BLOCKS_BAD_PIN) \
	  ECO_METAL_PLANTED=$(BLOCKS_BAD)/planted.odb > $(BLOCKS_BAD)/plant.log 2>&1
	grep "^eco_metal plant: " $(BLOCKS_BAD)/plant.log
	if $(MAKE) --no-print-directory blocks-check-planted > $(BLOCKS_BAD)/check.log 2>&1; then \
	  echo "blocks-check-bad: FAIL: the check passed with a wire across $(BLOCKS_BAD_PIN)"; exit 1; \
	fi
	net=$$(sed -n 's/^eco_metal plant: \(.*\) gains a Metal2 patch over .*/\1/p' $(BLOCKS_BAD)/plant.log); \
	test -n "$$net" && grep -F "eco_metal: FAIL: $(firstword $(subst /, ,$(BLOCKS_BAD_PIN))): " $(BLOCKS_BAD)/check.log \
	  | grep -F "$(lastword $(subst /, ,$(BLOCKS_BAD_PIN))) under Metal2 of" | grep -F "$$net"
	grep -q "^eco_metal: block check failed" $(BLOCKS_BAD)/check.log
	@echo "blocks-check-bad: the check failed on the wire across $(BLOCKS_BAD_PIN), as it must"

.PHONY: blocks-check-planted
blocks-check-planted:
	$(call blocks_check,planted,$(BLOCKS_BAD)/planted.odb,)

# Show the block check failing on a wire 0.15 um beside a spare pin
# The same copy gets a Metal2 patch of a nearby net 0.15 um off the pin's
# right edge, under the 0.21 um spacing that a Via1 pad on the pin needs.
BLOCKS_NEAR = $(BLOCKS_WORK)/near_input
BLOCKS_NEAR_PIN ?= spare_4_4_nand2_1/A
.PHONY: blocks-check-near-bad blocks-check-near
blocks-check-near-bad:
	test -f $(FLOW_RESULTS)/6_final.odb
	rm -rf $(BLOCKS_NEAR)
	mkdir -p $(BLOCKS_NEAR)/flow/results/ihp-sg13g2/ftrk/base
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	  WORK_HOME=$(BLOCKS_NEAR)/flow NUM_CORES=$(STEP_THREADS) \
	  run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_metal_plant.tcl RUN_LOG_NAME_STEM=6_0_eco_metal_plant \
	  ECO_METAL_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_METAL_PLANT_PIN=$(BLOCKS_NEAR_PIN) \
	  ECO_METAL_PLANT_GAP=0.15 ECO_METAL_PLANTED=$(BLOCKS_NEAR)/planted.odb > $(BLOCKS_NEAR)/plant.log 2>&1
	grep "^eco_metal plant: .* 0.15 um beside " $(BLOCKS_NEAR)/plant.log
	if $(MAKE) --no-print-directory blocks-check-near > $(BLOCKS_NEAR)/check.log 2>&1; then \
	  echo "blocks-check-near-bad: FAIL: the check passed with a wire 0.15 um beside $(BLOCKS_NEAR_PIN)"; exit 1; \
	fi
	net=$$(sed -n 's/^eco_metal plant: \(.*\) gains a Metal2 patch .*/\1/p' $(BLOCKS_NEAR)/plant.log); \
	test -n "$$net" && grep -F "eco_metal: FAIL: $(firstword $(subst /, ,$(BLOCKS_NEAR_PIN))): " $(BLOCKS_NEAR)/check.log \
	  | grep -F "$(lastword $(subst /, ,$(BLOCKS_NEAR_PIN))) under Metal2 of" | grep -F "$$net"
	grep -q "^eco_metal: block check failed" $(BLOCKS_NEAR)/check.log
	@echo "blocks-check-near-bad: the check failed on the wire 0.15 um beside $(BLOCKS_NEAR_PIN), as it must"

blocks-check-near:
	$(call blocks_check,near,$(BLOCKS_NEAR)/planted.odb,)
